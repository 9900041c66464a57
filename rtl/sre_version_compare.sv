// Tells whether version a is newer than version b.
module sre_version_compare (
  input  logic [15:0] version_a,
  input  logic [15:0] version_b,
  output logic        a_newer
);

  assign a_newer = version_a > version_b;

endmodule
