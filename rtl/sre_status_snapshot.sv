// Core-side status snapshot, loaded when the synchronized ring_capture rises.
module sre_status_snapshot #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             reset,           // core reset, synchronous, active high
  input  logic             ring_capture,    // raw, from the ring_clk domain
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] snapshot
);

  logic capture_sync;
  logic capture_last;

  sre_sync u_capture_sync (
    .clk (clk),
    .d   (ring_capture),
    .q   (capture_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_last <= 1'b0;
      snapshot     <= '0;
    end else begin
      capture_last <= capture_sync;
      if (capture_sync && !capture_last)
        snapshot <= status;
    end
  end

endmodule
