// Two-flip-flop synchronizer for one level signal.
module sre_sync (
  input  logic clk,
  input  logic d,       // from another clock domain
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
