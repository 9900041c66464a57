module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  real clk_period_ns = 1.25;                   // +period_ns for a speed grade
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_OFFSET_NS = 0.9;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_CYCLES_AFTER = 400;
  localparam int RING_CYCLES_AFTER = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         jin_ready;
  logic [3:0]   mw_valid;
  logic [255:0] mw_data [4];
  logic [7:0]   mw_row [4];
  logic [2:0]   mw_bank [4];
  logic         frz_req;
  logic         frz_done;
  logic         frz_error;
  logic         ring_so;
  logic [11:0]  scan_out;

  // Journal, model memory, clock controller and ring are all idle.
  windlass_sre dut (
    .clk(clk),
    .rst_n(rst_n),
    .jin_valid(1'b0),
    .jin_ready(jin_ready),
    .jin_data('0),
    .jin_hdr('0),
    .mw0_valid(mw_valid[0]),
    .mw0_data(mw_data[0]),
    .mw0_row(mw_row[0]),
    .mw0_bank(mw_bank[0]),
    .mw0_credit(1'b0),
    .mw1_valid(mw_valid[1]),
    .mw1_data(mw_data[1]),
    .mw1_row(mw_row[1]),
    .mw1_bank(mw_bank[1]),
    .mw1_credit(1'b0),
    .mw2_valid(mw_valid[2]),
    .mw2_data(mw_data[2]),
    .mw2_row(mw_row[2]),
    .mw2_bank(mw_bank[2]),
    .mw2_credit(1'b0),
    .mw3_valid(mw_valid[3]),
    .mw3_data(mw_data[3]),
    .mw3_row(mw_row[3]),
    .mw3_bank(mw_bank[3]),
    .mw3_credit(1'b0),
    .frz_req(frz_req),
    .frz_ack(1'b0),
    .frz_done(frz_done),
    .frz_error(frz_error),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(1'b0),
    .ring_so(ring_so),
    .ring_capture(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  // Each reset is released at a falling edge after RESET_CYCLES rising edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CHECKS
  // A core output is judged at each falling clk edge once one rising edge has
  // seen the core reset, and ring_so once one rising ring_clk edge has seen
  // the ring reset.
  string names [10] = '{"jin_ready", "frz_req", "frz_done", "frz_error", "mw0_valid", "mw1_valid",
                        "mw2_valid", "mw3_valid", "scan_out", "ring_so"};
  int unknown [10];
  realtime first_unknown [10];
  int core_samples;
  int ring_samples;
  realtime first_core_sample;
  realtime first_ring_sample;
  bit core_armed;
  bit ring_armed;

  always @(posedge clk)
    if (!rst_n)
      core_armed <= 1'b1;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_armed <= 1'b1;

  function automatic void note(int index, logic [11:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      if (core_samples++ == 0)
        first_core_sample = $realtime;
      note(0, 12'(jin_ready));
      note(1, 12'(frz_req));
      note(2, 12'(frz_done));
      note(3, 12'(frz_error));
      for (int port = 0; port < 4; port++)
        note(4 + port, 12'(mw_valid[port]));
      note(8, scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if (ring_samples++ == 0)
        first_ring_sample = $realtime;
      note(9, 12'(ring_so));
    end
  end

  // START STATE
  // Registers must start unknown, or the check proves nothing.
  bit started_unknown;

  initial begin
    #(clk_period_ns / 4);
    started_unknown = $isunknown({jin_ready, frz_req, frz_done, frz_error, mw_valid, ring_so});
  end

  // VERDICT
  initial begin
    int failures;
    @(posedge ring_rst_n);
    fork
      repeat (CORE_CYCLES_AFTER) @(posedge clk);
      repeat (RING_CYCLES_AFTER) @(posedge ring_clk);
    join
    failures = 0;
    for (int index = 0; index < 10; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("RESET X FAIL %s unknown in %0d samples, first at %0.3f ns", names[index], unknown[index],
                 first_unknown[index]);
      end else begin
        $display("RESET X %s known in every sample", names[index]);
      end
    end
    $display("RESET X %0d core samples from %0.3f ns, %0d ring samples from %0.3f ns", core_samples,
             first_core_sample, ring_samples, first_ring_sample);
    if (!started_unknown) begin
      failures++;
      $display("RESET X FAIL the control outputs were known before the first clock edge");
    end
    if (core_samples < CORE_CYCLES_AFTER || ring_samples < RING_CYCLES_AFTER) begin
      failures++;
      $display("RESET X FAIL too few samples");
    end
    if (failures == 0)
      $display("RESET X PASS");
    else
      $error("RESET X FAIL in %0d checks", failures);
    $finish;
  end

endmodule
