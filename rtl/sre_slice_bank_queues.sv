// Eight bank queues of staging slot and row, filled in decision order.
module sre_slice_bank_queues
  import sre_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            candidate,      // a record of push_bank is being decided
  input  logic            push,           // and is applied
  input  logic [2:0]      push_bank,
  input  logic [6:0]      push_slot,
  input  logic [7:0]      push_row,
  input  logic [7:0]      pop,
  output logic [7:0]      occupied,
  output logic [7:0][6:0] head_slot,
  output logic [7:0][7:0] head_row
);

  localparam int POINTER_WIDTH = $clog2(BANK_QUEUE_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_POSITION = POINTER_WIDTH'(BANK_QUEUE_DEPTH - 1);

  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    logic                     bank_candidate;
    logic                     bank_push;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic                     write_lap;      // flips at each wrap, tells full from empty
    logic                     read_lap;
    logic [14:0]              entries [BANK_QUEUE_DEPTH];

    assign bank_candidate = candidate && push_bank == 3'(bank);
    assign bank_push      = push && bank_candidate;

    // POINTERS
    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        write_lap     <= 1'b0;
      end else if (bank_push) begin
        write_pointer <= (write_pointer == LAST_POSITION) ? '0 : write_pointer + 1'b1;
        write_lap     <= write_lap ^ (write_pointer == LAST_POSITION);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        read_lap     <= 1'b0;
      end else if (pop[bank]) begin
        read_pointer <= (read_pointer == LAST_POSITION) ? '0 : read_pointer + 1'b1;
        read_lap     <= read_lap ^ (read_pointer == LAST_POSITION);
      end
    end

    // ENTRIES
    // Every record in the decision stage is written at the tail, and only an
    // applied one moves the write pointer. This keeps the decision off the
    // entry clock gates. The bank credit that the record holds means the tail
    // entry is free.
    for (genvar position = 0; position < BANK_QUEUE_DEPTH; position++) begin : g_entry
      logic        entry_clock;
      logic [14:0] entry;

      sre_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (bank_candidate && write_pointer == POINTER_WIDTH'(position)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= {push_slot, push_row};
      end

      assign entries[position] = entry;
    end

    // HEAD
    assign occupied[bank]  = {write_lap, write_pointer} != {read_lap, read_pointer};
    assign head_slot[bank] = entries[read_pointer][14:8];
    assign head_row[bank]  = entries[read_pointer][7:0];
  end

endmodule
