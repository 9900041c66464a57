module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chain_pkg::*;

  localparam int PATTERN_BITS = 200;
  localparam real PERIOD_NS = 10.0;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = 'x;
  wire  [WIDTH-1:0] scan_out;

  scan_harness harness (
    .shift_clock(shift_clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  // PATTERN
  // One 16-bit LFSR for each chain, seeded apart, so that a chain of the
  // wrong length or one that shares bits with another cannot match.
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];

  function automatic logic [15:0] step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  int longest;
  int early_known [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_mismatch [CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f35);
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      early_known[chain] = 0;
      matched[chain] = 0;
      mismatched[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // SHIFT
    // Inputs change and outputs are read at the falling edge. After k rising
    // edges the chain output holds the bit sent k - LENGTH edges earlier.
    for (int edges = 0; edges <= longest + PATTERN_BITS; edges++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic seen;
        seen = scan_out[BIT[chain]];
        if (edges < LENGTH[chain]) begin
          if (!$isunknown(seen))
            early_known[chain]++;
        end else if (edges < LENGTH[chain] + PATTERN_BITS) begin
          expected = sent[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
          if (seen === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = edges;
          end
        end
        scan_in[BIT[chain]] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    // VERDICT
    // Every flop starts unknown, so an output that is known before LENGTH
    // edges means a shorter chain.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early_known[chain] == 0 && mismatched[chain] == 0 && matched[chain] == PATTERN_BITS) begin
        $display("SCAN chain %0d: %0d flops, %s, %0d bits out as sent", BIT[chain], LENGTH[chain],
                 INVERTED[chain] ? "inverting" : "not inverting", matched[chain]);
      end else begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d flops, %0d outputs known too early, %0d of %0d bits wrong, first at edge %0d",
                 BIT[chain], LENGTH[chain], early_known[chain], mismatched[chain], PATTERN_BITS, first_mismatch[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
