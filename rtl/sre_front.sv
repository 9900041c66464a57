// Front-end partition: journal ingress and order check, record FIFO, slice distributor and ring segment.
module sre_front (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         jin_valid,
  output logic         jin_ready,
  input  logic [255:0] jin_data,
  input  logic [63:0]  jin_hdr,

  output logic [3:0]   dist_valid,
  output logic [255:0] dist_data,
  output logic [26:0]  dist_hdr,
  input  logic [3:0]   cr_drop_valid,
  input  logic [11:0]  cr_drop_bank,
  input  logic [3:0]   cr_write_valid,
  input  logic [11:0]  cr_write_bank,

  input  logic         ctl_clear,
  input  logic         ctl_run,
  input  logic         ctl_abort,
  input  logic [7:0]   ctl_stream_enable,
  output logic         st_ends_done,
  output logic         st_idle,
  output logic         st_stream_error,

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

  logic         core_reset;
  logic         port_reset;
  logic         ring_reset_held;
  logic         ring_reset;

  logic         clear_q;
  logic         run_q;
  logic         abort_q;
  logic [7:0]   stream_enable_q;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [28:0]  beat_header;
  logic         forward;
  logic [7:0]   stream_error;
  logic [7:0]   stream_ended;
  logic [15:0]  dropped;

  logic         head_valid;
  logic [255:0] head_data;
  logic [28:0]  head_header;
  logic         pop;
  logic [6:0]   fifo_used;
  logic         fifo_empty;

  logic         credits_full;
  logic [15:0]  forwarded;

  logic [47:0]  status;
  logic [47:0]  snapshot;
  logic [47:0]  ring_image;

  // RESETS
  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  assign port_reset = core_reset | !rst_n;

  always_ff @(posedge ring_clk) begin
    ring_reset_held <= !ring_rst_n;
  end

  assign ring_reset = ring_reset_held | !ring_rst_n;

  // CONTROL INPUTS
  always_ff @(posedge clk) begin
    clear_q         <= ctl_clear;
    run_q           <= ctl_run;
    abort_q         <= ctl_abort;
    stream_enable_q <= ctl_stream_enable;
  end

  // PIPELINE
  sre_front_ingress u_ingress (
    .clk           (clk),
    .reset         (core_reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .jin_valid     (jin_valid),
    .jin_ready     (jin_ready),
    .jin_data      (jin_data),
    .jin_hdr       (jin_hdr),
    .clear         (clear_q),
    .run           (run_q),
    .abort         (abort_q),
    .stream_enable (stream_enable_q),
    .fifo_used     (fifo_used),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_header   (beat_header),
    .forward       (forward),
    .stream_error  (stream_error),
    .stream_ended  (stream_ended),
    .dropped       (dropped)
  );

  sre_front_fifo u_fifo (
    .clk          (clk),
    .reset        (core_reset),
    .abort        (abort_q),
    .write_enable (forward),
    .write_data   (beat_data),
    .write_header (beat_header),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_header  (head_header),
    .used         (fifo_used),
    .empty        (fifo_empty)
  );

  sre_front_distributor u_distributor (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .clear          (clear_q),
    .abort          (abort_q),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_header    (head_header),
    .pop            (pop),
    .cr_drop_valid  (cr_drop_valid),
    .cr_drop_bank   (cr_drop_bank),
    .cr_write_valid (cr_write_valid),
    .cr_write_bank  (cr_write_bank),
    .dist_valid     (dist_valid),
    .dist_data      (dist_data),
    .dist_hdr       (dist_hdr),
    .credits_full   (credits_full),
    .forwarded      (forwarded)
  );

  // STATUS TO THE CONTROLLER
  // All three come from the same cycle's state, so ends done is never seen
  // with idle while a page record accepted before the last end is inside.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      st_ends_done    <= 1'b0;
      st_idle         <= 1'b0;
      st_stream_error <= 1'b0;
    end else begin
      st_ends_done    <= !clear_q & (&(stream_ended | ~stream_enable_q));
      st_idle         <= !beat_valid & fifo_empty & credits_full;
      st_stream_error <= !clear_q & (|stream_error);
    end
  end

  // RING SEGMENT
  assign status = {forwarded, dropped, stream_ended, stream_error};

  sre_status_snapshot #(
    .WIDTH (48)
  ) u_snapshot (
    .clk          (clk),
    .reset        (core_reset),
    .ring_capture (ring_capture),
    .status       (status),
    .snapshot     (snapshot)
  );

  sre_ring_segment #(
    .WIDTH (48)
  ) u_ring_segment (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .ring_capture  (ring_capture),
    .ring_shift    (ring_shift),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .capture_image (snapshot),
    .shift_image   (ring_image)
  );

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = 2'b00;

endmodule
