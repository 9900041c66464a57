interface sre_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  // CORE PORTS
  logic              clk;
  logic              rst_n;
  logic              jin_valid;
  logic              jin_ready;
  logic [255:0]      jin_data;
  logic [63:0]       jin_hdr;
  logic [3:0]        mw_valid;
  logic [3:0][255:0] mw_data;
  logic [3:0][7:0]   mw_row;
  logic [3:0][2:0]   mw_bank;
  logic [3:0]        mw_credit;
  logic              frz_req;
  logic              frz_ack;
  logic              frz_done;
  logic              frz_error;

  // RING PORTS
  logic              ring_clk;
  logic              ring_rst_n;
  logic              ring_si;
  logic              ring_so;
  logic              ring_capture;
  logic              ring_shift;
  logic              ring_update;

  // SCAN PORTS
  logic              scan_en;
  logic [11:0]       scan_in;
  logic [11:0]       scan_out;

  // EDGE COUNT
  // Rising clk edges so far, so the edge about to come is cycle + 1.
  int unsigned       cycle = 0;
  logic              rst_n_sampled = 1'b0;
  int unsigned       ring_edge_cycle = 0;  // clk edges before the last ring_clk edge

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_sampled <= rst_n;
  end

  always @(posedge ring_clk)
    ring_edge_cycle = cycle;

endinterface
