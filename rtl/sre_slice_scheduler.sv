// Round-robin write scheduler over the bank queues, with the model-port credits and output register.
module sre_slice_scheduler
  import sre_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_now,      // also set at the first edge of a core reset
  input  logic            scan_en,
  input  logic            abort,
  input  logic            credit,
  input  logic [7:0]      occupied,
  input  logic [7:0][6:0] head_slot,
  input  logic [7:0][7:0] head_row,
  output logic [7:0]      pop,
  output logic [6:0]      pop_slot,
  output logic            pick,
  input  logic [255:0]    read_data,
  output logic            released,
  output logic [2:0]      released_bank,
  output logic            discarded,
  output logic            mw_valid,
  output logic [255:0]    mw_data,
  output logic [7:0]      mw_row,
  output logic [2:0]      mw_bank,
  output logic [3:0]      credits,
  output logic            credit_error,
  output logic            credits_home
);

  function automatic logic [7:0] first_of_8(input logic [7:0] bits);
    return bits & ~(bits - 8'd1);
  endfunction

  // ELIGIBLE BANKS
  // A bank is busy for two cycles after its pick, and the two picks before
  // this one sit in the pick and output registers.
  logic       picked;
  logic [7:0] busy;
  logic [7:0] request;

  for (genvar bank = 0; bank < 8; bank++) begin : g_busy
    assign busy[bank] = (picked && released_bank == 3'(bank)) || (mw_valid && mw_bank == 3'(bank));
  end

  assign request = abort ? occupied : occupied & ~busy & {8{credits != 4'd0}};

  // ROUND ROBIN
  // Under abort the same arbiter drains one entry a cycle, with no read.
  logic [7:0] after_last;
  logic       any_request;
  logic [2:0] pop_bank;
  logic [7:0] pop_row;

  assign after_last  = request & (8'hFE << released_bank);
  assign pop         = (|after_last) ? first_of_8(after_last) : first_of_8(request);
  assign any_request = |request;
  assign pick        = any_request && !abort;

  always_comb begin
    pop_bank = '0;
    pop_slot = '0;
    pop_row  = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (pop[bank]) begin
        pop_bank = pop_bank | 3'(bank);
        pop_slot = pop_slot | head_slot[bank];
        pop_row  = pop_row | head_row[bank];
      end
    end
  end

  // PICK REGISTER
  logic [7:0] picked_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      released      <= 1'b0;
      picked        <= 1'b0;
      released_bank <= '0;
    end else begin
      released <= any_request;
      picked   <= pick;
      if (any_request)
        released_bank <= pop_bank;
    end
  end

  always_ff @(posedge clk) begin
    picked_row <= pop_row;
  end

  assign discarded = released && !picked;

  // MODEL CREDITS
  // A credit is owed only for writes that the port took before the edge that
  // sampled it. The count already holds the picks of up to three later writes
  // (port_write, mw_valid and picked), so they are added back for the compare.
  logic credit_surplus;
  logic port_write;                     // the port took a write at the last edge

  assign credit_surplus = credit && (credits + 4'(picked) + 4'(mw_valid) + 4'(port_write) == 4'(MODEL_CREDITS));

  always_ff @(posedge clk) begin
    if (reset) begin
      credits      <= 4'(MODEL_CREDITS);
      credit_error <= 1'b0;
      credits_home <= 1'b1;
      port_write   <= 1'b0;
    end else begin
      credits      <= credits - 4'(pick) + 4'(credit && !credit_surplus);
      port_write   <= mw_valid;
      credit_error <= credit_error || credit_surplus;
      credits_home <= credits == 4'(MODEL_CREDITS);
    end
  end

  // OUTPUT REGISTER
  logic output_clock;

  sre_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (picked),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge clk) begin
    if (reset_now)
      mw_valid <= 1'b0;
    else
      mw_valid <= picked;
  end

  always_ff @(posedge output_clock) begin
    mw_data <= read_data;
    mw_row  <= picked_row;
    mw_bank <= released_bank;
  end

endmodule
