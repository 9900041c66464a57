--- a/rtl/sre_regfile_128x64.sv
+++ b/rtl/sre_regfile_128x64.sv
@@ -1,21 +1,47 @@
 // Two-port register file of 128 words of 64 bits, one read and one masked write port.
+// Each port's clock is gated by a clock enable of its own, which must hold in
+// every cycle in which the port's enable holds and may be wider (an earlier
+// superset), so that an idle port's clock does not toggle the macro.
 module sre_regfile_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        read_clock_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
+  input  logic        write_clock_enable,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
   input  logic [63:0] write_mask
 );
 
+  logic read_clock;
+  logic write_clock;
+
+  // PORT CLOCK GATES
+  // The flow swaps in a stronger master and places each gate at the leaf of
+  // the tree nearest the macro, so the macro pin keeps its arrival.
+  sre_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (read_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  sre_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (write_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (write_clock)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clock),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clock),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/sre_regfile_64x64.sv
+++ b/rtl/sre_regfile_64x64.sv
@@ -1,21 +1,47 @@
 // Two-port register file of 64 words of 64 bits, one read and one masked write port.
+// Each port's clock is gated by a clock enable of its own, which must hold in
+// every cycle in which the port's enable holds and may be wider (an earlier
+// superset), so that an idle port's clock does not toggle the macro.
 module sre_regfile_64x64 (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        read_clock_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
+  input  logic        write_clock_enable,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
   input  logic [63:0] write_data,
   input  logic [63:0] write_mask
 );
 
+  logic read_clock;
+  logic write_clock;
+
+  // PORT CLOCK GATES
+  // The flow swaps in a stronger master and places each gate at the leaf of
+  // the tree nearest the macro, so the macro pin keeps its arrival.
+  sre_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (read_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  sre_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (write_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (write_clock)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clock),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clock),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/sre_slice_shard.sv
+++ b/rtl/sre_slice_shard.sv
@@ -68,16 +68,22 @@
     assign lane_mask[16*lane +: 16] = {16{decision_index[1:0] == lane}};
   end
 
+  // The write port's clock opens on the decision stage holding a record of
+  // the quarter, an earlier superset of the write enable that keeps the gate
+  // off the newest-wins loop.
   for (genvar part = 0; part < 4; part++) begin : g_table
     sre_regfile_128x64 u_table (
-      .clk           (clk),
-      .read_enable   (record_valid && record_index[3:2] == part),
-      .read_address  (record_index[10:4]),
-      .read_data     (table_data[part]),
-      .write_enable  (applied && decision_index[3:2] == part),
-      .write_address (decision_index[10:4]),
-      .write_data    ({4{decision_version}}),
-      .write_mask    (lane_mask)
+      .clk                (clk),
+      .scan_en            (scan_en),
+      .read_clock_enable  (record_valid && record_index[3:2] == part),
+      .read_enable        (record_valid && record_index[3:2] == part),
+      .read_address       (record_index[10:4]),
+      .read_data          (table_data[part]),
+      .write_clock_enable (decision_valid && decision_index[3:2] == part),
+      .write_enable       (applied && decision_index[3:2] == part),
+      .write_address      (decision_index[10:4]),
+      .write_data         ({4{decision_version}}),
+      .write_mask         (lane_mask)
     );
   end
 
--- a/rtl/sre_slice_staging.sv
+++ b/rtl/sre_slice_staging.sv
@@ -4,6 +4,7 @@
 (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
   input  logic         write_enable,
   input  logic [255:0] write_data,
   output logic [6:0]   write_slot,        // reserved one cycle ahead
@@ -94,14 +95,17 @@
   // BUFFER MACROS
   for (genvar part = 0; part < 4; part++) begin : g_buffer
     sre_regfile_128x64 u_buffer (
-      .clk           (clk),
-      .read_enable   (read_enable),
-      .read_address  (release_slot),
-      .read_data     (read_data[64*part +: 64]),
-      .write_enable  (write_enable),
-      .write_address (write_slot),
-      .write_data    (write_data[64*part +: 64]),
-      .write_mask    ({64{1'b1}})
+      .clk                (clk),
+      .scan_en            (scan_en),
+      .read_clock_enable  (read_enable),
+      .read_enable        (read_enable),
+      .read_address       (release_slot),
+      .read_data          (read_data[64*part +: 64]),
+      .write_clock_enable (write_enable),
+      .write_enable       (write_enable),
+      .write_address      (write_slot),
+      .write_data         (write_data[64*part +: 64]),
+      .write_mask         ({64{1'b1}})
     );
   end
 
--- a/rtl/sre_slice.sv
+++ b/rtl/sre_slice.sv
@@ -111,6 +111,7 @@
   sre_slice_staging u_staging (
     .clk           (clk),
     .reset         (reset),
+    .scan_en       (scan_en),
     .write_enable  (record_valid),
     .write_data    (record_data),
     .write_slot    (record_slot),
--- a/rtl/sre_front_fifo.sv
+++ b/rtl/sre_front_fifo.sv
@@ -2,6 +2,7 @@
 module sre_front_fifo (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
   input  logic         abort,
 
   input  logic         write_enable,
@@ -26,6 +27,7 @@
   logic        head_occupied;
   logic        following_occupied;
   logic        read_enable;
+  logic        read_clock_enable;
   logic [63:0] header_word;
 
   // POINTERS
@@ -37,6 +39,11 @@
   assign read_address       = pop ? read_following : read_pointer;
   assign read_enable        = !abort & (pop ? following_occupied : head_occupied);
 
+  // The macros' read clock opens on an occupied head outside an abort. A pop
+  // implies an occupied head, so this is an earlier superset of read_enable
+  // that leaves the pop, late in the cycle, off the gate's enable.
+  assign read_clock_enable  = !abort & head_occupied;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       write_pointer <= '0;
@@ -59,26 +66,32 @@
   // MACROS
   for (genvar lane = 0; lane < 4; lane++) begin : g_data
     sre_regfile_64x64 u_data (
-      .clk           (clk),
-      .read_enable   (read_enable),
-      .read_address  (read_address[5:0]),
-      .read_data     (head_data[64*lane +: 64]),
-      .write_enable  (write_enable),
-      .write_address (write_pointer[5:0]),
-      .write_data    (write_data[64*lane +: 64]),
-      .write_mask    ({64{1'b1}})
+      .clk                (clk),
+      .scan_en            (scan_en),
+      .read_clock_enable  (read_clock_enable),
+      .read_enable        (read_enable),
+      .read_address       (read_address[5:0]),
+      .read_data          (head_data[64*lane +: 64]),
+      .write_clock_enable (write_enable),
+      .write_enable       (write_enable),
+      .write_address      (write_pointer[5:0]),
+      .write_data         (write_data[64*lane +: 64]),
+      .write_mask         ({64{1'b1}})
     );
   end
 
   sre_regfile_64x64 u_header (
-    .clk           (clk),
-    .read_enable   (read_enable),
-    .read_address  (read_address[5:0]),
-    .read_data     (header_word),
-    .write_enable  (write_enable),
-    .write_address (write_pointer[5:0]),
-    .write_data    ({35'd0, write_header}),
-    .write_mask    (HEADER_MASK)
+    .clk                (clk),
+    .scan_en            (scan_en),
+    .read_clock_enable  (read_clock_enable),
+    .read_enable        (read_enable),
+    .read_address       (read_address[5:0]),
+    .read_data          (header_word),
+    .write_clock_enable (write_enable),
+    .write_enable       (write_enable),
+    .write_address      (write_pointer[5:0]),
+    .write_data         ({35'd0, write_header}),
+    .write_mask         (HEADER_MASK)
   );
 
   assign head_header = header_word[28:0];
--- a/rtl/sre_front.sv
+++ b/rtl/sre_front.sv
@@ -116,6 +116,7 @@
   sre_front_fifo u_fifo (
     .clk          (clk),
     .reset        (core_reset),
+    .scan_en      (scan_en),
     .abort        (abort_q),
     .write_enable (forward),
     .write_data   (beat_data),
--- a/tb/sre_internal_checks.sv
+++ b/tb/sre_internal_checks.sv
@@ -31,6 +31,39 @@
 
 endmodule
 
+// REGISTER-FILE PORT CLOCK
+// A port whose enable holds before an edge must see its gated clock rise at
+// that edge, so that a port clock gate never closes on a read or a write.
+module sre_port_clock_check (
+  input logic clk,
+  input logic gclk,
+  input logic port_enable,
+  input logic active
+);
+
+  import sre_tb_model_pkg::*;
+
+  logic        enable_at_edge;
+  int unsigned openings = 0;
+  int unsigned openings_seen = 0;
+
+  always @(posedge clk)
+    enable_at_edge <= port_enable;
+
+  always @(posedge gclk)
+    openings <= openings + 1;
+
+  always @(negedge clk) begin
+    if (active && enable_at_edge !== 1'b0) begin
+      checks_done++;
+      if (openings == openings_seen)
+        fail($sformatf("power intent: %m port enabled at an edge at which its clock gate stayed closed"));
+    end
+    openings_seen = openings;
+  end
+
+endmodule
+
 // MACRO READ
 module sre_read_check (
   input logic clk,
@@ -125,6 +158,71 @@
     );
   end
 
+  // table port clocks: the read clock on a record of the quarter in the
+  // input register, the write clock on a record of the quarter in the
+  // decision stage
+  for (genvar part = 0; part < 4; part++) begin : g_table_clock
+    sre_gate_check u_read_gate (
+      .clk       (clk),
+      .gclk      (u_shard.g_table[part].u_table.read_clock),
+      .condition (record_valid && record_index[3:2] == 2'(part)),
+      .active    (active)
+    );
+
+    sre_port_clock_check u_read_port (
+      .clk         (clk),
+      .gclk        (u_shard.g_table[part].u_table.read_clock),
+      .port_enable (u_shard.g_table[part].u_table.u_macro.ren_in),
+      .active      (active)
+    );
+
+    sre_gate_check u_write_gate (
+      .clk       (clk),
+      .gclk      (u_shard.g_table[part].u_table.write_clock),
+      .condition (u_shard.decision_valid && u_shard.decision_index[3:2] == 2'(part)),
+      .active    (active)
+    );
+
+    sre_port_clock_check u_write_port (
+      .clk         (clk),
+      .gclk        (u_shard.g_table[part].u_table.write_clock),
+      .port_enable (u_shard.g_table[part].u_table.u_macro.wen_in),
+      .active      (active)
+    );
+  end
+
+  // staging port clocks: the read clock on a picked write, the write clock
+  // on a record in the input register
+  for (genvar part = 0; part < 4; part++) begin : g_buffer_clock
+    sre_gate_check u_read_gate (
+      .clk       (clk),
+      .gclk      (u_staging.g_buffer[part].u_buffer.read_clock),
+      .condition (u_scheduler.pick),
+      .active    (active)
+    );
+
+    sre_port_clock_check u_read_port (
+      .clk         (clk),
+      .gclk        (u_staging.g_buffer[part].u_buffer.read_clock),
+      .port_enable (u_staging.g_buffer[part].u_buffer.u_macro.ren_in),
+      .active      (active)
+    );
+
+    sre_gate_check u_write_gate (
+      .clk       (clk),
+      .gclk      (u_staging.g_buffer[part].u_buffer.write_clock),
+      .condition (record_valid),
+      .active    (active)
+    );
+
+    sre_port_clock_check u_write_port (
+      .clk         (clk),
+      .gclk        (u_staging.g_buffer[part].u_buffer.write_clock),
+      .port_enable (u_staging.g_buffer[part].u_buffer.u_macro.wen_in),
+      .active      (active)
+    );
+  end
+
   // bank queue entries: the tail entry of the bank being decided
   for (genvar bank = 0; bank < 8; bank++) begin : g_queue
     for (genvar position = 0; position < BANK_QUEUE_DEPTH; position++) begin : g_entry
@@ -233,6 +331,59 @@
     .active      (active)
   );
 
+  // FIFO port clocks: the read clock on an occupied head outside an abort,
+  // the write clock on a beat written into the FIFO
+  logic fifo_read_clock_condition;
+
+  assign fifo_read_clock_condition = !u_fifo.abort && u_fifo.head_occupied;
+
+  for (genvar lane = 0; lane < 5; lane++) begin : g_fifo_clock
+    logic read_clock;
+    logic write_clock;
+    logic read_enable;
+    logic write_enable;
+
+    if (lane < 4) begin : g_data
+      assign read_clock   = u_fifo.g_data[lane].u_data.read_clock;
+      assign write_clock  = u_fifo.g_data[lane].u_data.write_clock;
+      assign read_enable  = u_fifo.g_data[lane].u_data.u_macro.ren_in;
+      assign write_enable = u_fifo.g_data[lane].u_data.u_macro.wen_in;
+    end else begin : g_header
+      assign read_clock   = u_fifo.u_header.read_clock;
+      assign write_clock  = u_fifo.u_header.write_clock;
+      assign read_enable  = u_fifo.u_header.u_macro.ren_in;
+      assign write_enable = u_fifo.u_header.u_macro.wen_in;
+    end
+
+    sre_gate_check u_read_gate (
+      .clk       (clk),
+      .gclk      (read_clock),
+      .condition (fifo_read_clock_condition),
+      .active    (active)
+    );
+
+    sre_port_clock_check u_read_port (
+      .clk         (clk),
+      .gclk        (read_clock),
+      .port_enable (read_enable),
+      .active      (active)
+    );
+
+    sre_gate_check u_write_gate (
+      .clk       (clk),
+      .gclk      (write_clock),
+      .condition (u_fifo.write_enable),
+      .active    (active)
+    );
+
+    sre_port_clock_check u_write_port (
+      .clk         (clk),
+      .gclk        (write_clock),
+      .port_enable (write_enable),
+      .active      (active)
+    );
+  end
+
   // DISTRIBUTOR CREDITS
   // Every send takes one slot credit and one bank credit of its slice, and
   // every return gives one of each back. Records out of a slice therefore
