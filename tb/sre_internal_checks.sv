// CLOCK GATE
// A gate may open only at an edge before which its load condition holds. The
// opening is seen as a rising edge of the gated clock at the same time.
module sre_gate_check (
  input logic clk,
  input logic gclk,
  input logic condition,
  input logic active
);

  import sre_tb_model_pkg::*;

  logic        condition_at_edge;
  int unsigned openings = 0;
  int unsigned openings_seen = 0;

  always @(posedge clk)
    condition_at_edge <= condition;

  always @(posedge gclk)
    openings <= openings + 1;

  always @(negedge clk) begin
    if (active && openings != openings_seen) begin
      checks_done++;
      if (condition_at_edge !== 1'b1)
        fail($sformatf("power intent: %m opened without its load condition"));
    end
    openings_seen = openings;
  end

endmodule

// MACRO READ
module sre_read_check (
  input logic clk,
  input logic read_enable,
  input logic condition,
  input logic active
);

  import sre_tb_model_pkg::*;

  always @(posedge clk)
    if (active && read_enable !== 1'b0) begin
      checks_done++;
      if (read_enable !== 1'b1 || condition !== 1'b1)
        fail($sformatf("power intent: %m read enable %b without its read condition", read_enable));
    end

endmodule

// ARMING
// Armed one edge after the level's reset has first been seen, so that the
// unknown start of the registers is not judged. Checks go on through later resets.
module sre_check_arm (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic active
);

  logic reset_seen = 1'b0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    armed <= reset_seen;
    if (reset === 1'b1)
      reset_seen <= 1'b1;
  end

  assign active = armed && scan_en === 1'b0;

endmodule

// SLICE
module sre_slice_checks
  import sre_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        reset_now,
  input logic        scan_en,
  input logic        dist_valid,
  input logic        input_clock,
  input logic        record_valid,
  input logic [10:0] record_index,
  input logic        mw_valid
);

  import sre_tb_model_pkg::*;

  logic active;

  sre_check_arm u_arm (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  // input register: a record for this slice on the bus
  sre_gate_check u_input_gate (
    .clk       (clk),
    .gclk      (input_clock),
    .condition (dist_valid),
    .active    (active)
  );

  // decision stage: a record in the input register
  sre_gate_check u_decision_gate (
    .clk       (clk),
    .gclk      (u_shard.decision_clock),
    .condition (record_valid),
    .active    (active)
  );

  // table: only the quarter that holds the record's version
  for (genvar part = 0; part < 4; part++) begin : g_table
    sre_read_check u_read (
      .clk         (clk),
      .read_enable (u_shard.g_table[part].u_table.u_macro.ren_in),
      .condition   (record_valid && record_index[3:2] == 2'(part)),
      .active      (active)
    );
  end

  // bank queue entries: the tail entry of the bank being decided
  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    for (genvar position = 0; position < BANK_QUEUE_DEPTH; position++) begin : g_entry
      sre_gate_check u_entry_gate (
        .clk       (clk),
        .gclk      (u_queues.g_queue[bank].g_entry[position].entry_clock),
        .condition (u_shard.decision_valid && u_shard.decision_index[2:0] == 3'(bank)
                    && int'(u_queues.g_queue[bank].write_pointer) == position),
        .active    (active)
      );
    end
  end

  // output register: a write picked at the edge before
  sre_gate_check u_output_gate (
    .clk       (clk),
    .gclk      (u_scheduler.output_clock),
    .condition (u_scheduler.picked),
    .active    (active)
  );

  // Staging: every read is the data of a write that leaves two edges later.
  // A core reset in between may cancel the write.
  logic [1:0] read_history;
  logic [1:0] reset_history;

  always @(posedge clk) begin
    read_history  <= {read_history[0], u_staging.g_buffer[0].u_buffer.u_macro.ren_in};
    reset_history <= {reset_history[0], reset_now};
  end

  for (genvar part = 0; part < 4; part++) begin : g_buffer
    always @(posedge clk)
      if (active && u_staging.g_buffer[part].u_buffer.u_macro.ren_in !== u_staging.g_buffer[0].u_buffer.u_macro.ren_in)
        fail($sformatf("power intent: %m staging macros %0d and 0 read apart", part));
  end

  always @(negedge clk)
    if (active && read_history[1] === 1'b1 && reset_history === 2'b00) begin
      checks_done++;
      if (mw_valid !== 1'b1)
        fail($sformatf("power intent: %m staging read two edges ago and no write at the port"));
    end

endmodule

// FRONT END
module sre_front_checks
  import sre_pkg::*;
(
  input logic clk,
  input logic core_reset,
  input logic scan_en,
  input logic jin_valid,
  input logic jin_ready
);

  import sre_tb_model_pkg::*;

  localparam int SLOT_WIDTH = $clog2(SLOT_COUNT + 1);
  localparam int BANK_WIDTH = $clog2(BANK_QUEUE_DEPTH + 1);

  logic active;

  sre_check_arm u_arm (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .active  (active)
  );

  // input register: an accepted beat
  sre_gate_check u_input_gate (
    .clk       (clk),
    .gclk      (u_ingress.input_clock),
    .condition (jin_valid && jin_ready),
    .active    (active)
  );

  // bus register: a valid FIFO head
  sre_gate_check u_output_gate (
    .clk       (clk),
    .gclk      (u_distributor.output_clock),
    .condition (u_fifo.head_valid),
    .active    (active)
  );

  // FIFO: only an entry that holds a record, and never during an abort
  logic fifo_read_condition;

  assign fifo_read_condition = !u_fifo.abort && u_fifo.read_address != u_fifo.write_pointer;

  for (genvar lane = 0; lane < 4; lane++) begin : g_data
    sre_read_check u_read (
      .clk         (clk),
      .read_enable (u_fifo.g_data[lane].u_data.u_macro.ren_in),
      .condition   (fifo_read_condition),
      .active      (active)
    );
  end

  sre_read_check u_header_read (
    .clk         (clk),
    .read_enable (u_fifo.u_header.u_macro.ren_in),
    .condition   (fifo_read_condition),
    .active      (active)
  );

  // DISTRIBUTOR CREDITS
  // Every send takes one slot credit and one bank credit of its slice, and
  // every return gives one of each back. Records out of a slice therefore
  // equal the sum over its banks, and all slot credits home means all bank
  // credits home.
  for (genvar slice = 0; slice < 4; slice++) begin : g_credits
    int unsigned slot_out;
    int unsigned bank_out;

    always_comb begin
      slot_out = SLOT_COUNT - int'(u_distributor.slot_credits[slice]);
      bank_out = 0;
      for (int bank = 0; bank < 8; bank++)
        bank_out += BANK_QUEUE_DEPTH - int'(u_distributor.bank_credits[slice][bank]);
    end

    always @(negedge clk)
      if (active) begin
        checks_done++;
        if (u_distributor.slot_credits[slice] > SLOT_WIDTH'(SLOT_COUNT))
          fail($sformatf("credits: slice %0d holds %0d slot credits", slice, u_distributor.slot_credits[slice]));
        for (int bank = 0; bank < 8; bank++)
          if (u_distributor.bank_credits[slice][bank] > BANK_WIDTH'(BANK_QUEUE_DEPTH))
            fail($sformatf("credits: slice %0d bank %0d holds %0d credits", slice, bank,
                           u_distributor.bank_credits[slice][bank]));
        if (slot_out != bank_out)
          fail($sformatf("credits: slice %0d has %0d slot credits out and %0d bank credits out",
                         slice, slot_out, bank_out));
      end
  end

endmodule

// BINDING
// The checks read internal nets, so they are bound here and listed only in the
// project's own simulator runs. Sign-off's bench stays at the top's ports,
// because it also runs on the netlists.
bind sre_slice sre_slice_checks u_checks (
  .clk          (clk),
  .reset        (reset),
  .reset_now    (reset_now),
  .scan_en      (scan_en),
  .dist_valid   (dist_valid),
  .input_clock  (input_clock),
  .record_valid (record_valid),
  .record_index (record_index),
  .mw_valid     (mw_valid)
);

bind sre_front sre_front_checks u_checks (
  .clk        (clk),
  .core_reset (core_reset),
  .scan_en    (scan_en),
  .jin_valid  (jin_valid),
  .jin_ready  (jin_ready)
);
