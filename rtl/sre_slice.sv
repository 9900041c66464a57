// Slice partition: one shard of the page-version table, its staging buffer and one model write port.
module sre_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dist_valid,
  input  logic [255:0] dist_data,
  input  logic [26:0]  dist_hdr,
  output logic         cr_drop_valid,
  output logic [2:0]   cr_drop_bank,
  output logic         cr_write_valid,
  output logic [2:0]   cr_write_bank,
  output logic         mw_valid,
  output logic [255:0] mw_data,
  output logic [7:0]   mw_row,
  output logic [2:0]   mw_bank,
  input  logic         mw_credit,
  input  logic         ctl_clear,
  input  logic         ctl_abort,
  input  logic [15:0]  ctl_target_version,
  output logic         st_credits_home,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_capture,
  input  logic         ring_shift,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // RESETS
  logic rst_n_registered;
  logic ring_rst_n_registered;
  logic reset;
  logic reset_now;
  logic ring_reset;

  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_registered <= ring_rst_n;
  end

  // The input register and mw_valid also take the raw reset, so that they are
  // quiet from the first edge at which rst_n is sampled low.
  assign reset      = !rst_n_registered;
  assign reset_now  = !rst_n || !rst_n_registered;
  assign ring_reset = !ring_rst_n || !ring_rst_n_registered;

  // CONTROL INPUTS
  logic        clear;
  logic        abort;
  logic        credit;
  logic [15:0] target_version;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear  <= 1'b0;
      abort  <= 1'b0;
      credit <= 1'b0;
    end else begin
      clear  <= ctl_clear;
      abort  <= ctl_abort;
      credit <= mw_credit;
    end
  end

  always_ff @(posedge clk) begin
    target_version <= ctl_target_version;
  end

  // INPUT REGISTER
  logic         record_valid;
  logic [255:0] record_data;
  logic [10:0]  record_index;
  logic [15:0]  record_version;
  logic         input_clock;

  sre_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (dist_valid),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge clk) begin
    if (reset_now)
      record_valid <= 1'b0;
    else
      record_valid <= dist_valid;
  end

  always_ff @(posedge input_clock) begin
    record_data    <= dist_data;
    record_index   <= dist_hdr[10:0];
    record_version <= dist_hdr[26:11];
  end

  // STAGING BUFFER
  logic [6:0]   record_slot;
  logic         dropped;
  logic [6:0]   decision_slot;
  logic [7:0]   pop;
  logic [6:0]   pop_slot;
  logic         pick;
  logic [255:0] read_data;

  sre_slice_staging u_staging (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (record_valid),
    .write_data    (record_data),
    .write_slot    (record_slot),
    .drop          (dropped),
    .drop_slot     (decision_slot),
    .release_valid (|pop),
    .release_slot  (pop_slot),
    .read_enable   (pick),
    .read_data     (read_data)
  );

  // TABLE SHARD
  logic        decision_valid;
  logic        applied;
  logic [10:0] decision_index;
  logic        applied_last;
  logic        dropped_last;

  sre_slice_shard u_shard (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .clear          (clear),
    .abort          (abort),
    .target_version (target_version),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_version (record_version),
    .record_slot    (record_slot),
    .decision_valid (decision_valid),
    .applied        (applied),
    .dropped        (dropped),
    .decision_index (decision_index),
    .decision_slot  (decision_slot),
    .applied_last   (applied_last),
    .dropped_last   (dropped_last),
    .dropped_bank   (cr_drop_bank)
  );

  assign cr_drop_valid = dropped_last;

  // BANK QUEUES
  logic [7:0]      occupied;
  logic [7:0][6:0] head_slot;
  logic [7:0][7:0] head_row;

  sre_slice_bank_queues u_queues (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .candidate (decision_valid),
    .push      (applied),
    .push_bank (decision_index[2:0]),
    .push_slot (decision_slot),
    .push_row  (decision_index[10:3]),
    .pop       (pop),
    .occupied  (occupied),
    .head_slot (head_slot),
    .head_row  (head_row)
  );

  // WRITE SCHEDULER
  logic       discarded;
  logic [3:0] credits;
  logic       credit_error;

  sre_slice_scheduler u_scheduler (
    .clk           (clk),
    .reset         (reset),
    .reset_now     (reset_now),
    .scan_en       (scan_en),
    .abort         (abort),
    .credit        (credit),
    .occupied      (occupied),
    .head_slot     (head_slot),
    .head_row      (head_row),
    .pop           (pop),
    .pop_slot      (pop_slot),
    .pick          (pick),
    .read_data     (read_data),
    .released      (cr_write_valid),
    .released_bank (cr_write_bank),
    .discarded     (discarded),
    .mw_valid      (mw_valid),
    .mw_data       (mw_data),
    .mw_row        (mw_row),
    .mw_bank       (mw_bank),
    .credits       (credits),
    .credit_error  (credit_error),
    .credits_home  (st_credits_home)
  );

  // STATUS
  sre_slice_status u_status (
    .clk          (clk),
    .reset        (reset),
    .clear        (clear),
    .applied      (applied_last),
    .dropped      (dropped_last),
    .discarded    (discarded),
    .credits      (credits),
    .credit_error (credit_error),
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_si      (ring_si),
    .ring_so      (ring_so)
  );

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = 2'b00;

endmodule
