--- a/tb/sre_tb_model_pkg.sv
+++ b/tb/sre_tb_model_pkg.sv
@@ -183,6 +183,14 @@
     endfunction
   endclass
 
+  // VERSION ORDER
+  // Version a is newer than b when (a - b) mod 65,536 lies in 1..32,767.
+  function automatic bit newer(bit [15:0] a, bit [15:0] b);
+    bit [15:0] distance;
+    distance = a - b;
+    return distance != 0 && distance < 16'h8000;
+  endfunction
+
   // REFERENCE MODEL
   typedef enum int {OUTCOME_APPLIED, OUTCOME_FILTERED, OUTCOME_DROPPED, OUTCOME_END} outcome_e;
 
@@ -308,7 +316,8 @@
       forwarded++;
 
       // checkpoint filter and newest wins
-      if (record_version > target || (valid[page] && record_version <= version[page])) begin
+      if (!(record_version == target || newer(target, record_version))
+          || (valid[page] && !newer(record_version, version[page]))) begin
         filtered[slice]++;
         return OUTCOME_FILTERED;
       end
--- a/tb/windlass_sre_tb.sv
+++ b/tb/windlass_sre_tb.sv
@@ -5,6 +5,7 @@
 
   import sre_tb_model_pkg::*;
   import sre_tb_pkg::*;
+  import sre_tb_wrap_pkg::*;
 
   sre_tb_if bus ();
 
@@ -222,7 +223,7 @@
     journal.finish_all(8'h07);
     env.credit_delay(1, 24);
     env.driver.spacing = 40;
-    env.run(journal, 16'hFFFF, 8'h07, "latency restore");
+    env.run(journal, 16'h7FFF, 8'h07, "latency restore");
     env.driver.spacing = 0;
     check(env.board.min_latency == 9 && env.board.max_latency == 9,
           $sformatf("latency: isolated records took %0d to %0d cycles, expected 9",
@@ -469,7 +470,7 @@
     journal = env.journal();
     journal.page(0, random_page_on(0), 7);
     journal.finish(0);
-    env.run(journal, 16'hFFFF, 8'h01, "DR-01 one record and its end on port 0");
+    env.run(journal, 16'h7FFF, 8'h01, "DR-01 one record and its end on port 0");
     journal = env.journal();
     journal.page(0, random_page_on(3), 7);
     journal.finish(0);
@@ -506,11 +507,11 @@
     journal = env.journal();
     for (int bank = 0; bank < 8; bank++)
       for (int row = 0; row < 68; row++)
-        journal.page(row % 8, page_of(0, bank, row), env.random.below(65536));
+        journal.page(row % 8, page_of(0, bank, row), env.random.below(32768));
     journal.finish_all(8'hFF);
     env.credit_delay(1, 24);
     env.memory[0].spacing = 8;
-    env.run(journal, 16'hFFFF, 8'hFF, "bank storms on port 0 with full queues");
+    env.run(journal, 16'h7FFF, 8'hFF, "bank storms on port 0 with full queues");
     env.memory[0].spacing = 1;
 
     // one slice, slow credits
@@ -519,7 +520,7 @@
       journal.page(i % 2, random_page_on(2), 1 + i);
     journal.finish_all(8'h03);
     env.credit_delay(24, 24);
-    env.run(journal, 16'hFFFF, 8'h03, "slice storm on port 2 with credits after 24 cycles");
+    env.run(journal, 16'h7FFF, 8'h03, "slice storm on port 2 with credits after 24 cycles");
 
     // two banks in turn on one port
     journal = env.journal();
@@ -527,14 +528,14 @@
       journal.page(0, page_of(0, 3 + i % 2, env.random.below(256)), i);
     journal.finish(0);
     env.credit_delay(1, 24);
-    env.run(journal, 16'hFFFF, 8'h01, "banks 3 and 4 in turn on port 0");
+    env.run(journal, 16'h7FFF, 8'h01, "banks 3 and 4 in turn on port 0");
 
     // every port, credits back at once
     journal = env.journal();
-    journal.traffic(600, 8'hFF, 0, PAGES, 0, 16'hFFFF);
+    journal.traffic(600, 8'hFF, 0, PAGES, 0, 16'h7FFF);
     journal.finish_all(8'hFF);
     env.credit_delay(1, 1);
-    env.run(journal, 16'hFFFF, 8'hFF, "uniform traffic with credits after one cycle");
+    env.run(journal, 16'h7FFF, 8'hFF, "uniform traffic with credits after one cycle");
 
     // Each bank of each port in turn gets more records than its queue holds
     // while the port's credits are held, so the front end must stop at the
@@ -544,8 +545,8 @@
     journal = env.journal();
     for (int pair = 0; pair < 32; pair++)
       for (int row = 0; row < 44; row++)
-        journal.page(row % 8, page_of(pair % 4, pair / 4, row), env.random.below(65536));
-    journal.traffic(3200, 8'hFF, 0, PAGES, 0, 16'hFFFF);
+        journal.page(row % 8, page_of(pair % 4, pair / 4, row), env.random.below(32768));
+    journal.traffic(3200, 8'hFF, 0, PAGES, 0, 16'h7FFF);
     journal.finish_all(8'hFF);
     env.credit_delay(1, 24);
     env.memory[0].hold = 1'b1;
@@ -921,7 +922,7 @@
     count = env.board.done_count + 1;
     expected = env.board.expected_status();
     env.board.start_expected = 1'b1;
-    env.ring.transfer(start_then_abort_image(16'hFFFF, 8'h01), captured, 1, 1);
+    env.ring.transfer(start_then_abort_image(16'h7FFF, 8'h01), captured, 1, 1);
     env.board.check_status(captured, expected, "status after an abort before frz_ack");
     // The abort's update is the ninth ring action from this edge, so it loads
     // 9 ring periods of 20 ns later.
@@ -986,11 +987,11 @@
     journal.finish(0);
     env.driver.load(journal);
     count = env.board.done_count + 1;
-    env.start(16'hFFFF, 8'h01, 1, "status after DR-13");
+    env.start(16'h7FFF, 8'h01, 1, "status after DR-13");
     env.wait_stall(64, 20000, "slice 2 queues filling");
     // The abort image is the next start image moved up one place, so one
     // shift after the abort leaves the start ready for an update.
-    next_image = settings_image(16'hFFFF, 8'h03, 1, 0);
+    next_image = settings_image(16'h7FFF, 8'h03, 1, 0);
     env.ring.transfer(next_image << 1, captured, 0, 1);
     env.memory[2].hold = 1'b0;
     env.ring.shift({255'b0, next_image[255]}, 1);
@@ -1034,13 +1035,13 @@
     env.memory[1].hold = 1'b1;
     journal = env.journal();
     for (int i = 0; i < 2 * STALL_BEATS; i++)
-      journal.page(i % 8, page_of(1, i % 8, i / 8), env.random.below(65536));
-    journal.traffic(2600, 8'hFF, 0, PAGES, 0, 16'hFFFF);
+      journal.page(i % 8, page_of(1, i % 8, i / 8), env.random.below(32768));
+    journal.traffic(2600, 8'hFF, 0, PAGES, 0, 16'h7FFF);
     journal.finish_all(8'hFF);
     env.driver.load(journal);
     count = env.board.done_count + 1;
     accepted = env.driver.accepted;
-    env.start(16'hFFFF, 8'hFF, 1, "status before DR-04");
+    env.start(16'h7FFF, 8'hFF, 1, "status before DR-04");
     env.wait_stall(200, 30000, "DR-04 port 1 credits held");
     check(env.driver.accepted - accepted == STALL_BEATS,
           $sformatf("DR-04: %0d beats taken before jin_ready stayed low, expected %0d",
@@ -1054,7 +1055,7 @@
 
     // a start while the credit is owed is refused
     expected = env.board.expected_status();
-    env.ring.transfer(settings_image(16'hFFFF, 8'hFF, 1, 0), captured, 1, 1);
+    env.ring.transfer(settings_image(16'h7FFF, 8'hFF, 1, 0), captured, 1, 1);
     env.board.check_status(captured, expected, "DR-04 after the abort");
     env.expect_quiet(600, "DR-04 start with credits owed");
     env.read_status("DR-04 after the refused start");
@@ -1063,9 +1064,9 @@
     env.core_reset(6, first_edge);
     env.memory[1].hold = 1'b0;
     journal = env.journal();
-    journal.traffic(1200, 8'hFF, 0, PAGES, 0, 16'hFFFF);
+    journal.traffic(1200, 8'hFF, 0, PAGES, 0, 16'h7FFF);
     journal.finish_all(8'hFF);
-    env.run(journal, 16'hFFFF, 8'hFF, "DR-04 restore after the core reset");
+    env.run(journal, 16'h7FFF, 8'hFF, "DR-04 restore after the core reset");
     env.read_status("after the credit hold run");
     $display("run credit_hold: credit line held low then abort (DR-04), start refused with credits owed, core reset, full restore");
   endtask
@@ -1127,7 +1128,7 @@
     void'($value$plusargs("seed=%d", seed));
     case (test)
       "workload":  watchdog_us = 80.0;
-      "journal":   watchdog_us = 150.0;
+      "journal":   watchdog_us = 250.0;
       "abort":     watchdog_us = 120.0;
       default:     watchdog_us = 100.0;
     endcase
@@ -1143,7 +1144,9 @@
       "workload":    test_workload();
       "latency":     test_latency();
       "merge":       test_merge();
-      "journal":     test_journal();
+      // The serial-arithmetic ECO's wrap case follows the journal run's own
+      // cases, so that the ECO design keeps every run of the closed design.
+      "journal":     begin test_journal(); test_wrap(env, seed); end
       "drain":       test_drain();
       "storm":       test_storm();
       "core_reset":  test_core_reset();
@@ -1151,6 +1154,7 @@
       "abort":       test_abort();
       "credit_hold": test_credit_hold();
       "random":      test_random();
+      "wrap":        test_wrap(env, seed);
       default:       fail($sformatf("unknown test %s", test));
     endcase
     env.edges(20);
--- /dev/null
+++ b/tb/sre_tb_wrap_pkg.sv
@@ -0,0 +1,210 @@
+package sre_tb_wrap_pkg;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import sre_tb_model_pkg::*;
+  import sre_tb_pkg::*;
+
+  localparam int WRAP_CASES = 9;
+  localparam int NO_RECORD  = -1000000;
+
+  // WRAP RESTORE
+  // One restore of directed cases, each placed on every port so that all four
+  // slices see it. A case is a page that takes early records, then records
+  // after a spacer (stored compare) and after a second spacer. Records given
+  // together go back to back (forwarded compare).
+  class sre_tb_wrap_restore;
+    sre_tb_env     env;
+    sre_tb_journal journal;
+    bit [15:0]     target;
+    int            row_base;
+    int            record_phases[$];
+    int            record_pages[$];
+    int            record_versions[$];
+    int            expected[WRAP_CASES];   // final version, -1 for a page left unwritten
+    bit            used[WRAP_CASES];
+
+    function new(sre_tb_env env, bit [15:0] target, int row_base);
+      this.env = env;
+      this.target = target;
+      this.row_base = row_base;
+      journal = env.journal();
+    endfunction
+
+    function int case_page(int port, int number);
+      return page_of(port, number % 8, row_base + number);
+    endfunction
+
+    function void add(int number, int phase, int v0, int v1 = NO_RECORD, int v2 = NO_RECORD, int v3 = NO_RECORD);
+      int versions[4] = '{v0, v1, v2, v3};
+      used[number] = 1'b1;
+      for (int port = 0; port < PORTS; port++)
+        foreach (versions[i])
+          if (versions[i] != NO_RECORD) begin
+            record_phases.push_back(phase);
+            record_pages.push_back(case_page(port, number));
+            record_versions.push_back(versions[i] & 16'hFFFF);
+          end
+    endfunction
+
+    function void expect_final(int number, int version);
+      expected[number] = version;
+    endfunction
+
+    // Records of pages outside the cases, far enough apart that no case
+    // record is forwarded across them.
+    function void spacer(int count);
+      for (int i = 0; i < count; i++)
+        journal.page(i % 4, page_of(i % 4, i % 8, 200 + env.random.below(40)),
+                     (target - env.random.below(2000)) & 16'hFFFF);
+    endfunction
+
+    task run(string when);
+      logic [255:0] data;
+      int page;
+      for (int phase = 0; phase < 3; phase++) begin
+        if (phase != 0)
+          spacer(48);
+        foreach (record_pages[i])
+          if (record_phases[i] == phase)
+            journal.page(i % 4, record_pages[i], record_versions[i]);
+      end
+      journal.finish_all(8'h0F);
+      env.run(journal, target, 8'h0F, when);
+
+      // The page data carries the journal's tag and the record's version.
+      for (int number = 0; number < WRAP_CASES; number++)
+        if (used[number])
+          for (int port = 0; port < PORTS; port++) begin
+            page = case_page(port, number);
+            data = env.board.memory_page(page);
+            if (expected[number] < 0)
+              check(data[255:240] !== journal.tag[15:0],
+                    $sformatf("%s: case %0d, page %0d written with version %0d, expected none",
+                              when, number, page, data[239:224]));
+            else
+              check(data[255:240] === journal.tag[15:0] && data[239:224] === expected[number],
+                    $sformatf("%s: case %0d, page %0d holds version %0d (tag %0d), expected %0d",
+                              when, number, page, data[239:224], data[255:240], expected[number]));
+          end
+    endtask
+  endclass
+
+  // WINDOW RESTORE
+  // Random records within 3,000 versions of a target near the wrap, on a few
+  // pages of every port. Each page must end at its newest record at or before
+  // the target, counted in true order.
+  task automatic wrap_window_restore(sre_tb_env env, bit [15:0] target, string when);
+    sre_tb_journal journal;
+    int best[int];
+    int pages[$];
+    int page;
+    int offset;
+    logic [255:0] data;
+
+    journal = env.journal();
+    for (int port = 0; port < PORTS; port++)
+      for (int i = 0; i < 6; i++)
+        pages.push_back(page_of(port, i, 240 + i));
+    for (int i = 0; i < 800; i++) begin
+      page = pages[env.random.below(pages.size())];
+      offset = env.random.range(-3000, 3000);
+      journal.page(env.random.below(4), page, (target + offset) & 16'hFFFF);
+      if (offset <= 0 && (!best.exists(page) || offset > best[page]))
+        best[page] = offset;
+    end
+    journal.finish_all(8'h0F);
+    env.run(journal, target, 8'h0F, when);
+
+    foreach (pages[i]) begin
+      page = pages[i];
+      data = env.board.memory_page(page);
+      if (best.exists(page))
+        check(data[255:240] === journal.tag[15:0] && data[239:224] === ((target + best[page]) & 16'hFFFF),
+              $sformatf("%s: page %0d holds version %0d (tag %0d), expected %0d", when, page,
+                        data[239:224], data[255:240], (target + best[page]) & 16'hFFFF));
+      else
+        check(data[255:240] !== journal.tag[15:0],
+              $sformatf("%s: page %0d written, with no record at or before the target", when, page));
+    end
+  endtask
+
+  // WRAP RUN
+  task automatic test_wrap(sre_tb_env env, int unsigned seed);
+    sre_tb_wrap_restore restore;
+    int target;
+
+    env.credit_delay(1, 24);
+
+    // target 100, versions through 65,535 to 0
+    restore = new(env, 100, 0);
+    restore.add(0, 0, 65534, 65535, 0, 1);
+    restore.expect_final(0, 1);
+    restore.add(1, 0, 1, 0, 65535);
+    restore.expect_final(1, 1);
+    restore.add(2, 0, 65500);
+    restore.add(2, 1, 50);
+    restore.add(2, 2, 65535);
+    restore.expect_final(2, 50);
+    restore.add(3, 0, 90);
+    restore.add(3, 1, 101, 65535, 100);
+    restore.expect_final(3, 100);
+    restore.add(4, 0, 100 + 32768);
+    restore.expect_final(4, -1);
+    restore.add(5, 0, 101, 100 + 32767);
+    restore.expect_final(5, -1);
+    restore.add(6, 0, 100 - 32767);
+    restore.add(6, 1, 100);
+    restore.expect_final(6, 100);
+    restore.add(7, 0, 100 - 32767, 100);
+    restore.expect_final(7, 100);
+    restore.add(8, 0, 100);
+    restore.add(8, 1, 100 - 32767);
+    restore.expect_final(8, 100);
+    restore.run("wrap restore with the target at 100");
+
+    // target 65,530, records after it across the wrap
+    restore = new(env, 65530, 16);
+    restore.add(0, 0, 65529, 65530, 65531, 0);
+    restore.expect_final(0, 65530);
+    restore.add(1, 0, 5);
+    restore.expect_final(1, -1);
+    restore.add(2, 0, 65530 + 32768);
+    restore.expect_final(2, -1);
+    restore.add(3, 0, 65530 - 32767);
+    restore.add(3, 1, 65530);
+    restore.expect_final(3, 65530);
+    restore.add(4, 0, 65000);
+    restore.add(4, 1, 65535, 3, 65100);
+    restore.expect_final(4, 65100);
+    restore.add(5, 0, 65530 - 32767, 65530);
+    restore.expect_final(5, 65530);
+    restore.run("wrap restore with the target at 65530");
+
+    // target 40,000, the window's edges and records outside it
+    restore = new(env, 40000, 32);
+    restore.add(0, 0, 40000 + 32768);
+    restore.expect_final(0, -1);
+    restore.add(1, 0, 40000 - 32767);
+    restore.expect_final(1, 40000 - 32767);
+    restore.add(2, 0, 40000 - 32767);
+    restore.add(2, 1, 40000);
+    restore.expect_final(2, 40000);
+    restore.add(3, 0, 40000 + 40000);
+    restore.expect_final(3, (40000 + 40000) & 16'hFFFF);
+    restore.add(4, 0, 40000 - 40000);
+    restore.expect_final(4, -1);
+    restore.add(5, 0, 39999, 40000 + 32768, 40000);
+    restore.expect_final(5, 40000);
+    restore.run("wrap restore with the target at 40000");
+
+    // random records around a target near the wrap
+    target = (65536 - 1000 + env.random.below(2000)) & 16'hFFFF;
+    wrap_window_restore(env, target, $sformatf("window restore with the target at %0d", target));
+    env.read_status("after the wrap restores");
+    $display("run wrap: versions through 65535 to 0 back to back and apart, targets at 100, 65530 and 40000 with records on both sides, 32768 from the target on unwritten pages, stored T-32767 then T, window restore at %0d (seed %0d)",
+             target, seed);
+  endtask
+
+endpackage
