--- a/rtl/sre_version_compare.sv
+++ b/rtl/sre_version_compare.sv
@@ -1,10 +1,15 @@
-// Tells whether version a is newer than version b.
+// Tells whether version a is newer than version b in modulo-65,536 serial order.
 module sre_version_compare (
   input  logic [15:0] version_a,
   input  logic [15:0] version_b,
   output logic        a_newer
 );
 
-  assign a_newer = version_a > version_b;
+  // Newer when (a - b) mod 65,536 lies in 1..32,767. At exactly 32,768
+  // apart neither is newer.
+  logic same_half;
+
+  assign same_half = version_a[15] == version_b[15];
+  assign a_newer   = same_half ? version_a[14:0] > version_b[14:0] : version_a[14:0] < version_b[14:0];
 
 endmodule
--- a/rtl/sre_slice_shard.sv
+++ b/rtl/sre_slice_shard.sv
@@ -106,17 +106,22 @@
   end
 
   // DECISION
+  logic target_newer;
   logic beyond_target;
   logic newer_than_stored;
   logic forward;
   logic newest;
 
+  // The filter takes the target as its first operand, so that a record
+  // 32,768 from the target, which neither side is newer than, is beyond it.
   sre_version_compare u_filter_compare (
-    .version_a (decision_version),
-    .version_b (target_version),
-    .a_newer   (beyond_target)
+    .version_a (target_version),
+    .version_b (decision_version),
+    .a_newer   (target_newer)
   );
 
+  assign beyond_target = !(decision_version == target_version || target_newer);
+
   sre_version_compare u_stored_compare (
     .version_a (decision_version),
     .version_b (stored_version),
