// Control ring shift register that captures a status image and shifts toward ring_so.
module sre_ring_segment #(
  parameter int WIDTH = 40
) (
  input  logic             ring_clk,
  input  logic             ring_reset,      // synchronous, active high
  input  logic             ring_capture,
  input  logic             ring_shift,
  input  logic             ring_si,
  output logic             ring_so,
  input  logic [WIDTH-1:0] capture_image,   // held stable by the core around capture
  output logic [WIDTH-1:0] shift_image
);

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      shift_image <= '0;
    else if (ring_capture)
      shift_image <= capture_image;
    else if (ring_shift)
      shift_image <= {ring_si, shift_image[WIDTH-1:1]};
  end

  assign ring_so = shift_image[0];

endmodule
