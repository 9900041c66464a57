// Credit-checked distributor from the FIFO head to the four slices.
module sre_front_distributor
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         abort,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [28:0]  head_header,    // {version, page}
  output logic         pop,

  input  logic [3:0]   cr_drop_valid,
  input  logic [11:0]  cr_drop_bank,
  input  logic [3:0]   cr_write_valid,
  input  logic [11:0]  cr_write_bank,

  output logic [3:0]   dist_valid,
  output logic [255:0] dist_data,
  output logic [26:0]  dist_hdr,       // {version, page[12:2]}

  output logic         credits_full,
  output logic [15:0]  forwarded
);

  localparam int SLOT_WIDTH = $clog2(SLOT_COUNT + 1);
  localparam int BANK_WIDTH = $clog2(BANK_QUEUE_DEPTH + 1);

  logic [3:0]       drop_valid;
  logic [3:0][2:0]  drop_bank;
  logic [3:0]       write_valid;
  logic [3:0][2:0]  write_bank;

  logic [3:0][SLOT_WIDTH-1:0]      slot_credits;
  logic [3:0][7:0][BANK_WIDTH-1:0] bank_credits;
  logic [3:0][7:0]                 available;
  logic [3:0]                      slot_full;
  logic [3:0][7:0]                 bank_full;

  logic [1:0]  head_slice;
  logic [2:0]  head_bank;
  logic        output_clock;

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    drop_valid  <= cr_drop_valid;
    drop_bank   <= cr_drop_bank;
    write_valid <= cr_write_valid;
    write_bank  <= cr_write_bank;
  end

  // SEND DECISION
  assign head_slice = head_header[1:0];
  assign head_bank  = head_header[4:2];
  assign pop        = head_valid & !abort & available[head_slice][head_bank];

  // CREDIT COUNTS
  // A send is taken off its counts one cycle late, from the output register,
  // so that the send decision does not feed the adders. Until then the
  // decision treats that one credit as spent.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [1:0] slot_returned;
    logic       slot_pending;
    logic       slot_left;

    assign slot_returned    = {1'b0, drop_valid[slice]} + {1'b0, write_valid[slice]};
    assign slot_pending     = dist_valid[slice];
    assign slot_full[slice] = slot_credits[slice] == SLOT_WIDTH'(SLOT_COUNT);
    assign slot_left        = slot_pending ? (slot_credits[slice] > SLOT_WIDTH'(1)) : (|slot_credits[slice]);

    always_ff @(posedge clk) begin
      if (reset)
        slot_credits[slice] <= SLOT_WIDTH'(SLOT_COUNT);
      else
        slot_credits[slice] <= slot_credits[slice] + SLOT_WIDTH'(slot_returned) - SLOT_WIDTH'(slot_pending);
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      logic       drop_here;
      logic       write_here;
      logic [1:0] bank_returned;
      logic       bank_pending;
      logic       bank_left;

      assign drop_here     = drop_valid[slice] & (drop_bank[slice] == 3'(bank));
      assign write_here    = write_valid[slice] & (write_bank[slice] == 3'(bank));
      assign bank_returned = {1'b0, drop_here} + {1'b0, write_here};
      assign bank_pending  = slot_pending & (dist_hdr[2:0] == 3'(bank));
      assign bank_full[slice][bank] = bank_credits[slice][bank] == BANK_WIDTH'(BANK_QUEUE_DEPTH);

      assign bank_left = bank_pending ? (bank_credits[slice][bank] > BANK_WIDTH'(1)) : (|bank_credits[slice][bank]);
      assign available[slice][bank] = slot_left & bank_left;

      always_ff @(posedge clk) begin
        if (reset)
          bank_credits[slice][bank] <= BANK_WIDTH'(BANK_QUEUE_DEPTH);
        else
          bank_credits[slice][bank] <= bank_credits[slice][bank] + BANK_WIDTH'(bank_returned) - BANK_WIDTH'(bank_pending);
      end
    end
  end

  // The last send is still in the output register when its counts are full.
  assign credits_full = (&slot_full) & (&bank_full) & !(|dist_valid);

  // OUTPUT REGISTER
  // The data register loads whenever the head is valid. A blocked head is
  // re-read with the same contents, so the bus does not toggle while it waits.
  sre_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (head_valid),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    dist_data <= head_data;
    dist_hdr  <= head_header[28:2];
  end

  always_ff @(posedge clk) begin
    if (reset)
      dist_valid <= '0;
    else if (pop)
      dist_valid <= 4'b0001 << head_slice;
    else
      dist_valid <= '0;
  end

  // FORWARDED COUNT
  always_ff @(posedge clk) begin
    if (reset || clear)
      forwarded <= '0;
    else if (|dist_valid)
      forwarded <= forwarded + 16'd1;
  end

endmodule
