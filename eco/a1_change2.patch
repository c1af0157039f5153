A1 change 2 for the register block: the sticky WAIT_SEEN bit (STATUS bit 2), set by the registered wait and cleared from the ring.

--- a/rtl/rwpb_csr_cdc.sv
+++ b/rtl/rwpb_csr_cdc.sv
@@ -38,7 +38,7 @@
   logic       status_strobe_last;
   logic [7:0] staged_threshold;
   (* keep *)
-  logic [2:0] staged_clear;                 // bit 2 (WAIT_SEEN) has no reader in A0 and is kept for the A1 sticky bit
+  logic [2:0] staged_clear;                 // WAIT_SEEN, FULL_SEEN, EXPIRED_SEEN
 
   always_ff @(posedge ring_clk) begin
     status_strobe_last <= status_strobe;
@@ -103,10 +103,8 @@
   logic full_seen;
   logic expired_seen_clear;
   logic full_seen_clear;
-  // verilator lint_off UNUSEDSIGNAL
   (* keep *)
-  logic wait_seen_clear;                    // registered pulse for the A1 WAIT_SEEN flop, no reader in A0
-  // verilator lint_on UNUSEDSIGNAL
+  logic wait_seen_clear;
 
   always_ff @(posedge clk) begin
     if (!rst_n_edge) begin
@@ -133,7 +131,7 @@
 
   // WAIT REGISTER
   (* keep *)
-  logic read_wait_q;                        // counted by WAITS, and the set input of the A1 WAIT_SEEN flop
+  logic read_wait_q;                        // counted by WAITS, and sets WAIT_SEEN
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -143,6 +141,19 @@
     end
   end
 
+  // WAIT_SEEN
+  // Set from the registered wait, so that the spare flop and its gates stay off the bank-choice
+  // loop. A set wins over a clear in the same cycle.
+  logic wait_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_seen <= 1'b0;
+    end else begin
+      wait_seen <= read_wait_q | (wait_seen & ~wait_seen_clear);
+    end
+  end
+
   // COUNTERS
   logic [15:0] writes;
   logic [15:0] reads;
@@ -193,7 +204,7 @@
   logic [11:0] snapshot_flags;              // expired, full
   logic [1:0]  snapshot_seen;               // FULL_SEEN, EXPIRED_SEEN
   (* keep *)
-  logic        snapshot_wait_seen;          // loaded with 0 in A0, kept so that A1 can load it from its sticky flop
+  logic        snapshot_wait_seen;
   logic [7:0]  snapshot_threshold;
   logic        snapshot_request;
 
@@ -228,7 +239,7 @@
     snapshot_counts    <= {expiries, waits, reads, writes};
     snapshot_flags     <= {expired_flags, full_flags};
     snapshot_seen      <= {full_seen, expired_seen};
-    snapshot_wait_seen <= 1'b0;
+    snapshot_wait_seen <= wait_seen;
     snapshot_threshold <= threshold;
   end
 
@@ -239,7 +250,7 @@
   logic [11:0] copy_flags;
   logic [1:0]  copy_seen;
   (* keep *)
-  logic        copy_wait_seen;              // carries the A1 WAIT_SEEN value to STATUS bit 2
+  logic        copy_wait_seen;
   logic [7:0]  copy_threshold;
 
   rwpb_sync u_ack_sync (
