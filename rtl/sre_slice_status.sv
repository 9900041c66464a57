// Restore counters and the slice segment of the control ring.
module sre_slice_status (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,
  input  logic       applied,
  input  logic       dropped,
  input  logic       discarded,
  input  logic [3:0] credits,
  input  logic       credit_error,
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_capture,
  input  logic       ring_shift,
  input  logic       ring_si,
  output logic       ring_so
);

  // RESTORE COUNTERS
  logic [15:0] applied_count;
  logic [15:0] filtered_count;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      applied_count  <= '0;
      filtered_count <= '0;
    end else begin
      applied_count  <= applied_count + 16'(applied);
      filtered_count <= filtered_count + 16'(dropped) + 16'(discarded);
    end
  end

  // SNAPSHOT AND RING SEGMENT
  // Bits 39:37 capture 0, so the snapshot holds only the 37 live bits.
  logic [36:0] snapshot;

  sre_status_snapshot #(
    .WIDTH (37)
  ) u_snapshot (
    .clk          (clk),
    .reset        (reset),
    .ring_capture (ring_capture),
    .status       ({credit_error, credits, filtered_count, applied_count}),
    .snapshot     (snapshot)
  );

  sre_ring_segment #(
    .WIDTH (40)
  ) u_segment (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .ring_capture  (ring_capture),
    .ring_shift    (ring_shift),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .capture_image ({3'b000, snapshot}),
    .shift_image   ()
  );

endmodule
