// Page-version table shard with the checkpoint filter and the newest-wins decision.
module sre_slice_shard (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        abort,
  input  logic [15:0] target_version,
  input  logic        record_valid,
  input  logic [10:0] record_index,      // page[12:2]
  input  logic [15:0] record_version,
  input  logic [6:0]  record_slot,
  output logic        decision_valid,
  output logic        applied,
  output logic        dropped,
  output logic [10:0] decision_index,
  output logic [6:0]  decision_slot,
  output logic        applied_last,
  output logic        dropped_last,
  output logic [2:0]  dropped_bank
);

  // DECISION STAGE
  logic [15:0] decision_version;
  logic        same_page;               // same page as the record decided one cycle before
  logic        newer_than_last;         // newer than the record decided one cycle before
  logic        record_newer;
  logic        decision_clock;
  logic [10:0] index_last;

  sre_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (record_valid),
    .scan_en (scan_en),
    .gclk    (decision_clock)
  );

  // The forward compare runs one stage early, against the record now in the
  // decision stage, so that only its registered result reaches the loop.
  sre_version_compare u_forward_compare (
    .version_a (record_version),
    .version_b (decision_version),
    .a_newer   (record_newer)
  );

  always_ff @(posedge clk) begin
    if (reset)
      decision_valid <= 1'b0;
    else
      decision_valid <= record_valid;
  end

  always_ff @(posedge decision_clock) begin
    decision_index   <= record_index;
    decision_version <= record_version;
    decision_slot    <= record_slot;
    same_page        <= record_index == decision_index;
    newer_than_last  <= record_newer;
  end

  // VERSION TABLE
  logic [3:0][63:0] table_data;
  logic [63:0]      lane_mask;
  logic [63:0]      stored_word;
  logic [15:0]      stored_version;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_mask[16*lane +: 16] = {16{decision_index[1:0] == lane}};
  end

  for (genvar part = 0; part < 4; part++) begin : g_table
    sre_regfile_128x64 u_table (
      .clk           (clk),
      .read_enable   (record_valid && record_index[3:2] == part),
      .read_address  (record_index[10:4]),
      .read_data     (table_data[part]),
      .write_enable  (applied && decision_index[3:2] == part),
      .write_address (decision_index[10:4]),
      .write_data    ({4{decision_version}}),
      .write_mask    (lane_mask)
    );
  end

  assign stored_word    = table_data[decision_index[3:2]];
  assign stored_version = stored_word[16*decision_index[1:0] +: 16];

  // VALID ARRAY
  // An applied record sets its bit one edge after its decision. The bit is
  // read with the table, at the edge where the record two ahead may set it,
  // so that set is bypassed. The record right behind takes the forward.
  logic [2047:0] page_valid;
  logic          stored_valid;

  always_ff @(posedge clk) begin
    if (reset || clear)
      page_valid <= '0;
    else if (applied_last)
      page_valid[index_last] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      stored_valid <= 1'b0;
    else
      stored_valid <= page_valid[record_index] || (applied_last && index_last == record_index);
  end

  // DECISION
  logic beyond_target;
  logic newer_than_stored;
  logic forward;
  logic newest;

  sre_version_compare u_filter_compare (
    .version_a (decision_version),
    .version_b (target_version),
    .a_newer   (beyond_target)
  );

  sre_version_compare u_stored_compare (
    .version_a (decision_version),
    .version_b (stored_version),
    .a_newer   (newer_than_stored)
  );

  assign forward = applied_last && same_page;
  assign newest  = forward ? newer_than_last : (!stored_valid || newer_than_stored);
  assign applied = decision_valid && !abort && !beyond_target && newest;
  assign dropped = decision_valid && !applied;

  // DECISION REGISTER
  // A clear cancels the forward and the pending valid bit of the record
  // decided at the same edge, so no version crosses into the next restore.
  always_ff @(posedge clk) begin
    if (reset) begin
      applied_last <= 1'b0;
      dropped_last <= 1'b0;
    end else begin
      applied_last <= applied && !clear;
      dropped_last <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    index_last <= decision_index;
  end

  assign dropped_bank = index_last[2:0];

endmodule
