--- a/rtl/sre_status_snapshot.sv
+++ b/rtl/sre_status_snapshot.sv
@@ -6,7 +6,8 @@
   input  logic             reset,           // core reset, synchronous, active high
   input  logic             ring_capture,    // raw, from the ring_clk domain
   input  logic [WIDTH-1:0] status,
-  output logic [WIDTH-1:0] snapshot
+  output logic [WIDTH-1:0] snapshot,
+  output logic             load             // the snapshot loads at the next edge
 );
 
   logic capture_sync;
@@ -18,13 +19,15 @@
     .q   (capture_sync)
   );
 
+  assign load = capture_sync && !capture_last;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       capture_last <= 1'b0;
       snapshot     <= '0;
     end else begin
       capture_last <= capture_sync;
-      if (capture_sync && !capture_last)
+      if (load)
         snapshot <= status;
     end
   end
--- a/rtl/sre_slice_status.sv
+++ b/rtl/sre_slice_status.sv
@@ -13,7 +13,8 @@
   input  logic       ring_capture,
   input  logic       ring_shift,
   input  logic       ring_si,
-  output logic       ring_so
+  output logic       ring_so,
+  output logic       snapshot_load
 );
 
   // RESTORE COUNTERS
@@ -41,7 +42,8 @@
     .reset        (reset),
     .ring_capture (ring_capture),
     .status       ({credit_error, credits, filtered_count, applied_count}),
-    .snapshot     (snapshot)
+    .snapshot     (snapshot),
+    .load         (snapshot_load)
   );
 
   sre_ring_segment #(
--- a/rtl/sre_slice.sv
+++ b/rtl/sre_slice.sv
@@ -176,6 +176,7 @@
   logic       discarded;
   logic [3:0] credits;
   logic       credit_error;
+  logic       snapshot_load;
 
   sre_slice_scheduler u_scheduler (
     .clk           (clk),
@@ -184,6 +185,7 @@
     .scan_en       (scan_en),
     .abort         (abort),
     .credit        (credit),
+    .snapshot_load (snapshot_load),
     .occupied      (occupied),
     .head_slot     (head_slot),
     .head_row      (head_row),
@@ -218,7 +220,8 @@
     .ring_capture (ring_capture),
     .ring_shift   (ring_shift),
     .ring_si      (ring_si),
-    .ring_so      (ring_so)
+    .ring_so      (ring_so),
+    .snapshot_load (snapshot_load)
   );
 
   // SCAN
--- a/rtl/sre_slice_scheduler.sv
+++ b/rtl/sre_slice_scheduler.sv
@@ -8,6 +8,7 @@
   input  logic            scan_en,
   input  logic            abort,
   input  logic            credit,
+  input  logic            snapshot_load,  // the status snapshot takes credit_error at the next edge
   input  logic [7:0]      occupied,
   input  logic [7:0][6:0] head_slot,
   input  logic [7:0][7:0] head_row,
@@ -95,6 +96,8 @@
   // A credit is owed only for writes that the port took before the edge that
   // sampled it. The count already holds the picks of up to three later writes
   // (port_write, mw_valid and picked), so they are added back for the compare.
+  // credit_error is cleared at the edge that loads the status snapshot, but a
+  // surplus in that cycle sets it again, so the next capture reports it.
   logic credit_surplus;
   logic port_write;                     // the port took a write at the last edge
 
@@ -109,7 +112,7 @@
     end else begin
       credits      <= credits - 4'(pick) + 4'(credit && !credit_surplus);
       port_write   <= mw_valid;
-      credit_error <= credit_error || credit_surplus;
+      credit_error <= (credit_error && !snapshot_load) || credit_surplus;
       credits_home <= credits == 4'(MODEL_CREDITS);
     end
   end
--- a/tb/sre_tb_if.sv
+++ b/tb/sre_tb_if.sv
@@ -38,11 +38,13 @@
   // Rising clk edges so far, so the edge about to come is cycle + 1.
   int unsigned       cycle = 0;
   logic              rst_n_sampled = 1'b0;
+  logic              ring_capture_sampled = 1'b0;
   int unsigned       ring_edge_cycle = 0;  // clk edges before the last ring_clk edge
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
     rst_n_sampled <= rst_n;
+    ring_capture_sampled <= ring_capture;
   end
 
   always @(posedge ring_clk)
--- a/tb/sre_tb_pkg.sv
+++ b/tb/sre_tb_pkg.sv
@@ -95,7 +95,14 @@
         injected = 1'b1;
         probe_surplus = 1'b0;
         hold_until = edge_no + 120;
-        board.exp_credit_error[port] = 1'b1;
+      end
+
+      // The count takes an unowed credit as a returned one while a credit is
+      // owed, so only one sent with nothing owed is a surplus.
+      if (injected) begin
+        check(outstanding == 0,
+              $sformatf("port %0d: unowed credit at edge %0d with %0d credits owed (bench)", port, edge_no, outstanding));
+        board.surplus(port, edge_no);
       end
 
       if (!credit && !hold && edge_no > hold_until && due.size() != 0 && due[0] <= edge_no) begin
@@ -293,7 +300,6 @@
     bit [15:0] applied[PORTS];
     bit [15:0] filtered[PORTS];
     int        credits[PORTS];
-    bit [3:0]  credit_error;
   endclass
 
   class sre_tb_scoreboard;
@@ -343,7 +349,15 @@
     int unsigned       exp_abort_writes[PORTS];
     bit                exp_applied_exact;
     int unsigned       exp_applied_limit[PORTS];
-    bit [3:0]          exp_credit_error;
+
+    // credit errors
+    int                credit_error_delay = -1;  // edges from a sampled surplus credit to the bit, measured by the credit run
+    int unsigned       surplus_edges[PORTS][$];  // surplus credits that no snapshot holds yet, by sampled edge
+    bit                capture_meta;             // ring_capture through the core's synchronizer
+    bit                capture_sync;
+    bit                capture_last;
+    bit [3:0]          snapshot_credit_error;    // credit_error as the last snapshot holds it
+    bit                snapshot_exact;           // no surplus near that load while the delay was unknown
 
     // summary
     int unsigned       restores;
@@ -562,7 +576,44 @@
       exp_counters_exact = 1'b1;
       exp_counters_after_abort = 1'b0;
       exp_applied_exact = 1'b0;
-      exp_credit_error = '0;
+    endfunction
+
+    function void surplus(int port, int unsigned edge_no);
+      surplus_edges[port].push_back(edge_no);
+    endfunction
+
+    // The core loads its status snapshot at the second edge after the first
+    // one that samples ring_capture high, and clears each slice's
+    // credit_error at that edge. A surplus whose bit is set at the load edge
+    // or later is left for the next capture. Until the credit run has
+    // measured the delay, a surplus within 8 edges of a load is a bench error
+    // at the next status check.
+    function void snapshot_step(int unsigned edge_no, bit in_reset, bit in_reset_prev);
+      bit load;
+      capture_last = capture_sync && !in_reset_prev;
+      capture_sync = capture_meta;
+      capture_meta = vif.ring_capture_sampled === 1'b1;
+      load = capture_sync && !capture_last && !in_reset;
+
+      if (in_reset) begin
+        foreach (surplus_edges[n])
+          surplus_edges[n].delete();
+        snapshot_credit_error = '0;
+        snapshot_exact = 1'b1;
+      end
+      else if (load) begin
+        snapshot_exact = 1'b1;
+        foreach (surplus_edges[n]) begin
+          snapshot_credit_error[n] = 1'b0;
+          while (surplus_edges[n].size() != 0
+                 && (credit_error_delay < 0 || surplus_edges[n][0] + credit_error_delay < edge_no)) begin
+            if (credit_error_delay < 0 && surplus_edges[n][0] + 8 >= edge_no)
+              snapshot_exact = 1'b0;
+            snapshot_credit_error[n] = 1'b1;
+            void'(surplus_edges[n].pop_front());
+          end
+        end
+      end
     endfunction
 
     function void restore_ended(int unsigned edge_no, bit error);
@@ -709,7 +760,6 @@
         status.filtered[n] = model.filtered[n];
         status.credits[n] = CREDITS - memory[n].outstanding;
       end
-      status.credit_error = exp_credit_error;
       return status;
     endfunction
 
@@ -780,6 +830,8 @@
       end
 
       // slice segments
+      // credit_error is judged at the load edge, after the expectation was taken.
+      check(snapshot_exact, $sformatf("%s: a surplus credit came near the snapshot load before its delay was measured (bench)", when));
       for (int n = 0; n < PORTS; n++) begin
         base = slice_base(n);
         if (status.counters_exact) begin
@@ -787,7 +839,7 @@
           field(when, $sformatf("slice %0d filtered", n), ring, base + 16, 16, status.filtered[n]);
         end
         field(when, $sformatf("slice %0d credits", n), ring, base + 32, 4, status.credits[n]);
-        field(when, $sformatf("slice %0d credit_error", n), ring, base + 36, 1, status.credit_error[n]);
+        field(when, $sformatf("slice %0d credit_error", n), ring, base + 36, 1, snapshot_credit_error[n]);
         field(when, $sformatf("slice %0d bits 39:37", n), ring, base + 37, 3, 0);
       end
     endfunction
@@ -814,7 +866,7 @@
         field(when, $sformatf("slice %0d applied", n), ring, base, 16, status.applied[n]);
         field(when, $sformatf("slice %0d filtered", n), ring, base + 16, 16, status.filtered[n]);
         field(when, $sformatf("slice %0d credits", n), ring, base + 32, 4, status.credits[n]);
-        field(when, $sformatf("slice %0d credit_error", n), ring, base + 36, 1, status.credit_error[n]);
+        field(when, $sformatf("slice %0d credit_error", n), ring, base + 36, 1, snapshot_credit_error[n]);
       end
     endfunction
 
@@ -1070,6 +1122,7 @@
       in_reset = !rst_n_out || !vif.rst_n_sampled;
       freeze.step(edge_no);
       board.monitor(edge_no, in_reset, in_reset_prev, freeze.ack);
+      board.snapshot_step(edge_no, in_reset, in_reset_prev);
       driver.step(edge_no, in_reset);
       foreach (memory[n])
         memory[n].step(edge_no, in_reset);
--- a/tb/windlass_sre_tb.sv
+++ b/tb/windlass_sre_tb.sv
@@ -494,7 +494,8 @@
     journal.finish(0);
     env.restart(journal, "DR-01 dropped record and its end");
     env.read_status("after the drain restores");
-    $display("run drain: end record right behind the last page record (DR-01), credits back after 24 cycles, unowed credit with a write");
+    env.read_status("after the drain restores, read again");
+    $display("run drain: end record right behind the last page record (DR-01), credits back after 24 cycles, unowed credit with a write, reported by the next capture alone");
   endtask
 
   // STORMS
@@ -582,7 +583,6 @@
     env.core_reset(count, first_edge);
     env.edges(16);
     env.driver.flush();
-    env.board.exp_credit_error[0] = 1'b1;
     env.read_status(when);
   endtask
 
@@ -1019,6 +1019,14 @@
   // more beat in.
   localparam int STALL_BEATS = CREDITS + 128 + 64 - 4 + 2;
 
+  // The status snapshot loads at the second clk edge after the first one
+  // that samples ring_capture high, and that edge clears credit_error. The
+  // credit_error case counts from that load edge to the edge that sets the
+  // bit.
+  localparam real RING_PERIOD_NS = 20.0;
+  localparam int  SWEEP_FIRST    = -2;
+  localparam int  SWEEP_CAPTURES = 7;
+
   task automatic test_credit_hold();
     sre_tb_journal journal;
     int unsigned count;
@@ -1068,7 +1076,129 @@
     journal.finish_all(8'hFF);
     env.run(journal, 16'h7FFF, 8'hFF, "DR-04 restore after the core reset");
     env.read_status("after the credit hold run");
-    $display("run credit_hold: credit line held low then abort (DR-04), start refused with credits owed, core reset, full restore");
+    credit_error_per_capture();
+    $display("run credit_hold: credit line held low then abort (DR-04), start refused with credits owed, core reset, full restore, credit_error set %0d edge after a surplus credit and read by the first capture after a core reset, surplus in a restore read by the next capture alone, surplus between a capture and its restore's clear (MO-4), surpluses setting the bit from %0d edges before to %0d after the snapshot load in successive captures (MO-3)",
+             env.board.credit_error_delay, -SWEEP_FIRST, SWEEP_FIRST + SWEEP_CAPTURES - 1);
+  endtask
+
+  // CREDIT ERROR PER CAPTURE
+  // Queue one idle ring cycle, so that a surplus can still be placed ahead of
+  // the capture that follows it, and return that capture's load edge.
+  task automatic capture_ahead(output int unsigned load_edge);
+    env.ring.tick();
+    env.ring.push(1, 0, 0, 0, 0, 0);
+    load_edge = clk_edge_after($realtime + RING_PERIOD_NS + 2.0) + 2;
+  endtask
+
+  task automatic surplus_at(int port, int unsigned edge_no);
+    check(edge_no > bus.cycle + 1, $sformatf("surplus on port %0d at edge %0d, already past (bench)", port, edge_no));
+    env.memory[port].inject_edge = edge_no;
+  endtask
+
+  task automatic capture_status(int unsigned load_edge, bit judge, string when, output logic [255:0] captured);
+    sre_tb_expected_status expected;
+    expected = env.board.expected_status();
+    env.ring.transfer(settings_image(env.board.ring_settings[15:0], env.board.ring_settings[23:16], 0, 0),
+                      captured, 1, 0);
+    check(env.ring.capture_cycle + 3 == load_edge,
+          $sformatf("%s: ring_capture driven after edge %0d, aimed at a load at edge %0d (bench)",
+                    when, env.ring.capture_cycle, load_edge));
+    if (judge)
+      env.board.check_status(captured, expected, when);
+  endtask
+
+  task automatic credit_error_per_capture();
+    sre_tb_journal journal;
+    logic [255:0] captured;
+    int unsigned first_edge;
+    int unsigned load_edge;
+    int unsigned count;
+    int unsigned waited;
+    int reads;
+    bit read_high[SWEEP_CAPTURES + 1][PORTS];
+    string when;
+
+    // DELAY OF THE BIT
+    // After a core reset the bit is clear, so the first capture shows a
+    // surplus exactly when its bit was set before the load edge. The surplus
+    // moves one edge earlier each time until a capture shows it.
+    for (int lead = 1; lead <= 8 && env.board.credit_error_delay < 0; lead++) begin
+      env.core_reset(6, first_edge);
+      env.edges(8);
+      capture_ahead(load_edge);
+      surplus_at(0, load_edge - lead);
+      capture_status(load_edge, 0, "credit delay", captured);
+      check(!$isunknown(captured), "credit delay: status image has unknown bits");
+      for (int n = 1; n < PORTS; n++)
+        check(captured[slice_base(n) + 36] === 1'b0,
+              $sformatf("credit delay: slice %0d credit_error reads 1 after a core reset with no surplus on its port", n));
+      if (captured[slice_base(0) + 36] === 1'b1)
+        env.board.credit_error_delay = lead - 1;
+    end
+    check(env.board.credit_error_delay >= 0,
+          "credit delay: no surplus up to 8 edges ahead of the load was read by the first capture after a core reset");
+    if (env.board.credit_error_delay < 0)
+      return;
+
+    // A surplus at the first edge after a core reset is read by the first
+    // capture, the start of restore A. A surplus with a write of restore A is
+    // read by the start of restore B alone.
+    env.probe_reset_exit = 1'b1;
+    env.core_reset(6, first_edge);
+    journal = env.journal();
+    for (int i = 0; i < 12; i++)
+      journal.page(0, page_of(2, i % 8, 40 + i), 7);
+    journal.finish(0);
+    env.memory[2].probe_surplus = 1'b1;
+    env.run(journal, 16'h7FFF, 8'h01, "restore A, surplus credit on port 2");
+    check(!env.memory[2].probe_surplus, "restore A: no write found port 2 with nothing owed (bench)");
+
+    // MO-4 surplus on port 3 while frz_req waits for frz_ack, between the
+    // capture that starts restore B and its clear. The first capture below
+    // reads it.
+    journal = env.journal();
+    journal.page(0, page_of(1, 3, 60), 7);
+    journal.finish(0);
+    env.freeze.rise_delay = 200;
+    env.driver.load(journal);
+    count = env.board.done_count + 1;
+    env.start(16'h7FFF, 8'h01, 1, "status before restore B");
+    waited = 0;
+    while (bus.frz_req !== 1'b1 && waited < 100) begin
+      env.edges(1);
+      waited++;
+    end
+    surplus_at(3, bus.cycle + 20);
+    env.edges(24);
+    check(env.board.phase == PHASE_WAIT_ACK, "MO-4: frz_ack sampled high before the surplus (bench)");
+    env.wait_done(count, 4000, "restore B, surplus before its clear");
+    env.driver.flush();
+    env.freeze.rise_delay = 3;
+
+    // MO-3 one surplus a capture, on the ports in turn, with its bit set from
+    // the first edge that samples ring_capture high (2 before the load edge)
+    // to 4 edges after the load edge. A bit set before the load edge is read
+    // by its own capture, one set at the load edge or later by the next, and
+    // never by both.
+    for (int capture = 0; capture <= SWEEP_CAPTURES; capture++) begin
+      capture_ahead(load_edge);
+      if (capture < SWEEP_CAPTURES)
+        surplus_at(capture % PORTS, load_edge + SWEEP_FIRST + capture - env.board.credit_error_delay);
+      when = $sformatf("MO-3 capture %0d", capture);
+      if (capture == 0)
+        when = {when, ", the first after restore B (MO-4)"};
+      capture_status(load_edge, 1, when, captured);
+      for (int n = 0; n < PORTS; n++)
+        read_high[capture][n] = captured[slice_base(n) + 36] === 1'b1;
+    end
+    for (int capture = 0; capture < SWEEP_CAPTURES; capture++) begin
+      reads = 0;
+      for (int later = capture; later <= SWEEP_CAPTURES && later < capture + PORTS; later++)
+        reads += read_high[later][capture % PORTS];
+      check(reads == 1,
+            $sformatf("MO-3: surplus on port %0d setting the bit %0d edges from the load edge read by %0d captures, expected exactly one",
+                      capture % PORTS, SWEEP_FIRST + capture, reads));
+    end
   endtask
 
   // RANDOM
@@ -1129,6 +1259,7 @@
     case (test)
       "workload":  watchdog_us = 80.0;
       "journal":   watchdog_us = 250.0;
+      "credit_hold": watchdog_us = 200.0;
       "abort":     watchdog_us = 120.0;
       default:     watchdog_us = 100.0;
     endcase
