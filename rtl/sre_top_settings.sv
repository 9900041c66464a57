// Controller ring segment with its update register, and the settings crossing into the core.
module sre_top_settings (
  input  logic        clk,
  input  logic        core_reset,          // synchronous, active high
  input  logic        ring_clk,
  input  logic        ring_reset,          // synchronous, active high
  input  logic        ring_capture,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic [9:0]  status,
  input  logic        restore_idle,
  output logic        start_command,
  output logic        abort_command,
  output logic [15:0] target_version,
  output logic [7:0]  stream_enable
);

  localparam int RESET_WINDOW = 3;

  // RING SIDE

  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] shift_image;             // bits 47:26 only shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] capture_image;
  logic [9:0]  status_snapshot;
  logic [15:0] update_target_version;
  logic [7:0]  update_stream_enable;
  logic        update_start;
  logic        update_abort;
  logic        update_toggle;
  logic        update_load;

  assign capture_image = {6'b0, status_snapshot, 8'b0, update_stream_enable, update_target_version};

  sre_ring_segment #(
    .WIDTH (48)
  ) u_segment (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .ring_capture  (ring_capture),
    .ring_shift    (ring_shift),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .capture_image (capture_image),
    .shift_image   (shift_image)
  );

  assign update_load = ring_update && !ring_capture && !ring_shift;

  // update register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      update_target_version <= '0;
      update_stream_enable  <= '0;
      update_start          <= 1'b0;
      update_abort          <= 1'b0;
    end else if (update_load) begin
      update_target_version <= shift_image[15:0];
      update_stream_enable  <= shift_image[23:16];
      update_start          <= shift_image[24];
      update_abort          <= shift_image[25];
    end
  end

  // A ring reset that clears a set toggle looks like an update of the default image to the core,
  // which starts and aborts nothing.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      update_toggle <= 1'b0;
    else if (update_load)
      update_toggle <= !update_toggle;
  end

  // CORE SIDE

  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] window_count;
  logic       update_event;

  sre_sync u_toggle_sync (
    .clk (clk),
    .d   (update_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // A toggle change is dropped during a core reset and for three cycles after it, so that an
  // update made before or during the reset is never replayed.
  always_ff @(posedge clk) begin
    if (core_reset)
      window_count <= 2'(RESET_WINDOW);
    else if (window_count != 2'd0)
      window_count <= window_count - 2'd1;
  end

  assign update_event = (toggle_sync != toggle_seen) && (window_count == 2'd0);

  // qualified commands and settings
  assign start_command = update_event && update_start && !update_abort;
  assign abort_command = update_event && update_abort;

  // The copy only follows updates while idle, so it holds the settings of the start for the whole restore.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      target_version <= '0;
      stream_enable  <= '0;
    end else if (update_event && restore_idle) begin
      target_version <= update_target_version;
      stream_enable  <= update_stream_enable;
    end
  end

  // STATUS SNAPSHOT

  sre_status_snapshot #(
    .WIDTH (10)
  ) u_snapshot (
    .clk          (clk),
    .reset        (core_reset),
    .ring_capture (ring_capture),
    .status       (status),
    .snapshot     (status_snapshot)
  );

endmodule
