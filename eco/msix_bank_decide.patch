--- a/rtl/bank/msix_bank_decide.sv
+++ b/rtl/bank/msix_bank_decide.sv
@@ -129,6 +129,20 @@
   assign merged_bad     = (current_bad & e6_keep_bad) | e6_force_bad;
 
   // --------------------------------------------------------------------------
+  // Replay and event merge
+  // --------------------------------------------------------------------------
+  // An event that would send, one or two slots after a replay of its entry
+  // that sent, sends nothing and returns its credit. Stage two is not used
+  // when stage one matches, so e7_replay_near is also set for an op whose own
+  // stage one was such a replay. An op right after a sent replay never sends,
+  // so e7_send tells the replay itself apart for stage two.
+  logic e7_replay_near;
+  logic e8_replay_sent;
+  logic replay_in_window;
+
+  assign replay_in_window = (e6_use_stage1 && e7_replay_near) || (e6_use_stage2 && e8_replay_sent);
+
+  // --------------------------------------------------------------------------
   // Send or pend
   // --------------------------------------------------------------------------
   // Every outcome is first formed as if parity were good; parity_ok then
@@ -152,7 +166,7 @@
   assign replay_hit = e6_replay_eligible && current_pending && !current_mask;
   assign unmask_hit = e6_unmask_eligible && current_pending && current_mask;
 
-  assign credited_send_if_ok = (e6_event && !masked) || replay_hit;
+  assign credited_send_if_ok = (e6_event && !masked && !replay_in_window) || replay_hit;
   assign send_if_ok          = credited_send_if_ok || (unmask_hit && spare_available);
   assign pending_if_ok       = (e6_event && masked) || (current_pending && !send_if_ok);
 
@@ -213,6 +227,7 @@
     e7_function <= e6_function;
     e7_credited <= e6_event || e6_replay;
     e7_qword    <= e6_qword;
+    e7_replay_near <= (send && !e6_event) || (e6_use_stage1 && e7_replay_near && e7_send);
   end
 
   // --------------------------------------------------------------------------
@@ -238,6 +253,7 @@
     e8_mask    <= e7_mask;
     e8_bad     <= e7_bad;
     e8_pending <= e7_pending;
+    e8_replay_sent <= e7_replay_near && e7_send;
   end
 
   // --------------------------------------------------------------------------
