// Snapshot restore engine: restore controller, control ring and the front end with four slices.
module windlass_sre (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         jin_valid,
  output logic         jin_ready,
  input  logic [255:0] jin_data,
  input  logic [63:0]  jin_hdr,

  output logic         mw0_valid,
  output logic [255:0] mw0_data,
  output logic [7:0]   mw0_row,
  output logic [2:0]   mw0_bank,
  input  logic         mw0_credit,

  output logic         mw1_valid,
  output logic [255:0] mw1_data,
  output logic [7:0]   mw1_row,
  output logic [2:0]   mw1_bank,
  input  logic         mw1_credit,

  output logic         mw2_valid,
  output logic [255:0] mw2_data,
  output logic [7:0]   mw2_row,
  output logic [2:0]   mw2_bank,
  input  logic         mw2_credit,

  output logic         mw3_valid,
  output logic [255:0] mw3_data,
  output logic [7:0]   mw3_row,
  output logic [2:0]   mw3_bank,
  input  logic         mw3_credit,

  output logic         frz_req,
  input  logic         frz_ack,
  output logic         frz_done,
  output logic         frz_error,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_capture,
  input  logic         ring_shift,
  input  logic         ring_update,

  input  logic         scan_en,
  // Bits 11:10 are the top's own chains, which scan insertion stitches after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // RESETS

  logic rst_n_registered;
  logic ring_rst_n_registered;
  logic core_reset;
  logic ring_reset;

  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_registered <= ring_rst_n;
  end

  assign core_reset = !rst_n || !rst_n_registered;
  assign ring_reset = !ring_rst_n || !ring_rst_n_registered;

  // PARTITION LINKS

  logic [3:0]   dist_valid;
  logic [255:0] dist_data;
  logic [26:0]  dist_hdr;
  logic [3:0]   cr_drop_valid;
  logic [11:0]  cr_drop_bank;
  logic [3:0]   cr_write_valid;
  logic [11:0]  cr_write_bank;

  logic         ctl_clear;
  logic         ctl_run;
  logic         ctl_abort;
  logic [15:0]  ctl_target_version;
  logic [7:0]   ctl_stream_enable;

  logic         st_ends_done;
  logic         st_idle;
  logic         st_stream_error;
  logic [3:0]   st_credits_home;

  // ring order: ring_si, slices 0 to 3, controller, front end, ring_so
  logic [3:0]   slice_ring_so;
  logic         controller_ring_so;

  // RESTORE CONTROLLER

  logic       start_command;
  logic       abort_command;
  logic       restore_idle;
  logic [9:0] controller_status;

  sre_top_controller u_controller (
    .clk             (clk),
    .core_reset      (core_reset),
    .start_command   (start_command),
    .abort_command   (abort_command),
    .frz_ack         (frz_ack),
    .frz_req         (frz_req),
    .frz_done        (frz_done),
    .frz_error       (frz_error),
    .ctl_clear       (ctl_clear),
    .ctl_run         (ctl_run),
    .ctl_abort       (ctl_abort),
    .st_ends_done    (st_ends_done),
    .st_idle         (st_idle),
    .st_stream_error (st_stream_error),
    .st_credits_home (st_credits_home),
    .restore_idle    (restore_idle),
    .status          (controller_status)
  );

  // SETTINGS AND CONTROLLER SEGMENT

  sre_top_settings u_settings (
    .clk            (clk),
    .core_reset     (core_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_capture   (ring_capture),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_si        (slice_ring_so[3]),
    .ring_so        (controller_ring_so),
    .status         (controller_status),
    .restore_idle   (restore_idle),
    .start_command  (start_command),
    .abort_command  (abort_command),
    .target_version (ctl_target_version),
    .stream_enable  (ctl_stream_enable)
  );

  // FRONT END

  sre_front u_front (
    .clk               (clk),
    .rst_n             (rst_n),
    .jin_valid         (jin_valid),
    .jin_ready         (jin_ready),
    .jin_data          (jin_data),
    .jin_hdr           (jin_hdr),
    .dist_valid        (dist_valid),
    .dist_data         (dist_data),
    .dist_hdr          (dist_hdr),
    .cr_drop_valid     (cr_drop_valid),
    .cr_drop_bank      (cr_drop_bank),
    .cr_write_valid    (cr_write_valid),
    .cr_write_bank     (cr_write_bank),
    .ctl_clear         (ctl_clear),
    .ctl_run           (ctl_run),
    .ctl_abort         (ctl_abort),
    .ctl_stream_enable (ctl_stream_enable),
    .st_ends_done      (st_ends_done),
    .st_idle           (st_idle),
    .st_stream_error   (st_stream_error),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_capture      (ring_capture),
    .ring_shift        (ring_shift),
    .ring_si           (controller_ring_so),
    .ring_so           (ring_so),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  // SLICES

  sre_slice u_slice0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dist_valid         (dist_valid[0]),
    .dist_data          (dist_data),
    .dist_hdr           (dist_hdr),
    .cr_drop_valid      (cr_drop_valid[0]),
    .cr_drop_bank       (cr_drop_bank[2:0]),
    .cr_write_valid     (cr_write_valid[0]),
    .cr_write_bank      (cr_write_bank[2:0]),
    .mw_valid           (mw0_valid),
    .mw_data            (mw0_data),
    .mw_row             (mw0_row),
    .mw_bank            (mw0_bank),
    .mw_credit          (mw0_credit),
    .ctl_clear          (ctl_clear),
    .ctl_abort          (ctl_abort),
    .ctl_target_version (ctl_target_version),
    .st_credits_home    (st_credits_home[0]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_capture       (ring_capture),
    .ring_shift         (ring_shift),
    .ring_si            (ring_si),
    .ring_so            (slice_ring_so[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  sre_slice u_slice1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dist_valid         (dist_valid[1]),
    .dist_data          (dist_data),
    .dist_hdr           (dist_hdr),
    .cr_drop_valid      (cr_drop_valid[1]),
    .cr_drop_bank       (cr_drop_bank[5:3]),
    .cr_write_valid     (cr_write_valid[1]),
    .cr_write_bank      (cr_write_bank[5:3]),
    .mw_valid           (mw1_valid),
    .mw_data            (mw1_data),
    .mw_row             (mw1_row),
    .mw_bank            (mw1_bank),
    .mw_credit          (mw1_credit),
    .ctl_clear          (ctl_clear),
    .ctl_abort          (ctl_abort),
    .ctl_target_version (ctl_target_version),
    .st_credits_home    (st_credits_home[1]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_capture       (ring_capture),
    .ring_shift         (ring_shift),
    .ring_si            (slice_ring_so[0]),
    .ring_so            (slice_ring_so[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  sre_slice u_slice2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dist_valid         (dist_valid[2]),
    .dist_data          (dist_data),
    .dist_hdr           (dist_hdr),
    .cr_drop_valid      (cr_drop_valid[2]),
    .cr_drop_bank       (cr_drop_bank[8:6]),
    .cr_write_valid     (cr_write_valid[2]),
    .cr_write_bank      (cr_write_bank[8:6]),
    .mw_valid           (mw2_valid),
    .mw_data            (mw2_data),
    .mw_row             (mw2_row),
    .mw_bank            (mw2_bank),
    .mw_credit          (mw2_credit),
    .ctl_clear          (ctl_clear),
    .ctl_abort          (ctl_abort),
    .ctl_target_version (ctl_target_version),
    .st_credits_home    (st_credits_home[2]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_capture       (ring_capture),
    .ring_shift         (ring_shift),
    .ring_si            (slice_ring_so[1]),
    .ring_so            (slice_ring_so[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  sre_slice u_slice3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dist_valid         (dist_valid[3]),
    .dist_data          (dist_data),
    .dist_hdr           (dist_hdr),
    .cr_drop_valid      (cr_drop_valid[3]),
    .cr_drop_bank       (cr_drop_bank[11:9]),
    .cr_write_valid     (cr_write_valid[3]),
    .cr_write_bank      (cr_write_bank[11:9]),
    .mw_valid           (mw3_valid),
    .mw_data            (mw3_data),
    .mw_row             (mw3_row),
    .mw_bank            (mw3_bank),
    .mw_credit          (mw3_credit),
    .ctl_clear          (ctl_clear),
    .ctl_abort          (ctl_abort),
    .ctl_target_version (ctl_target_version),
    .st_credits_home    (st_credits_home[3]),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_capture       (ring_capture),
    .ring_shift         (ring_shift),
    .ring_si            (slice_ring_so[2]),
    .ring_so            (slice_ring_so[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8])
  );

  // TOP SCAN CHAINS

  assign scan_out[11:10] = 2'b00;

endmodule
