A1 reference model and testbenches: full banks are unreadable in the model and in the full-flag test, and STATUS bit 2 (WAIT_SEEN) is predicted and checked.

--- a/model/rwpb_slice_model.svh
+++ b/model/rwpb_slice_model.svh
@@ -79,10 +79,10 @@
   logic [15:0] reads;
   logic [15:0] waits;
   logic [15:0] expiries;
-  bit          sticky [2];                  // EXPIRED_SEEN, FULL_SEEN
-  bit          sticky_unknown [2];
-  bit          sticky_set_in_window [2];
-  realtime     sticky_clear_until [2];
+  bit          sticky [3];                  // EXPIRED_SEEN, FULL_SEEN, WAIT_SEEN
+  bit          sticky_unknown [3];
+  bit          sticky_set_in_window [3];
+  realtime     sticky_clear_until [3];
 
   // TOTALS
   longint cycle;
@@ -102,7 +102,7 @@
     max_occupancy = 0;
     max_expired_banks = 0;
     wait_cycles = 0;
-    for (int s = 0; s < 2; s++) begin
+    for (int s = 0; s < 3; s++) begin
       sticky_unknown[s] = 0;
       sticky_set_in_window[s] = 0;
       sticky_clear_until[s] = 0;
@@ -144,7 +144,7 @@
     reads = 0;
     waits = 0;
     expiries = 0;
-    for (int s = 0; s < 2; s++) begin
+    for (int s = 0; s < 3; s++) begin
       sticky[s] = 0;
       sticky_set_in_window[s] = 0;
     end
@@ -163,7 +163,7 @@
   endfunction
 
   function void status_cleared(logic [31:0] mask, realtime deadline);
-    for (int s = 0; s < 2; s++) begin
+    for (int s = 0; s < 3; s++) begin
       if (mask[s]) begin
         sticky_unknown[s] = 1;
         if (deadline > sticky_clear_until[s]) sticky_clear_until[s] = deadline;
@@ -211,7 +211,7 @@
     cycle++;
     if (in_reset) begin
       reset_state();
-      for (int s = 0; s < 2; s++) update_sticky(s, 0, now);
+      for (int s = 0; s < 3; s++) update_sticky(s, 0, now);
       return;
     end
 
@@ -225,7 +225,7 @@
       head = request;
     end
     readable = 0;
-    for (int b = 0; b < BANKS; b++) readable += !expired[b];
+    for (int b = 0; b < BANKS; b++) readable += !expired[b] && !full[b];
     issued = head.valid && readable >= 4;
     waited = head.valid && !issued;
     left_first = -1;
@@ -350,6 +350,7 @@
     wait_cycles += longint'(waited);
     update_sticky(0, any_expired, now);
     update_sticky(1, any_full, now);
+    update_sticky(2, waited, now);
   endfunction
 
   // REGISTER VALUES NOW, WITH THE BITS THAT CANNOT BE PREDICTED
@@ -362,8 +363,8 @@
     end
     value[REG_CONTROL] = 32'(threshold);
     unknown[REG_CONTROL] = (threshold_other >= 0 && threshold_other != threshold) ? 32'hFF : 32'h0;
-    value[REG_STATUS] = {10'b0, expired_bits, 2'b0, full_bits, 5'b0, 1'b0, sticky[1], sticky[0]};
-    unknown[REG_STATUS] = {30'b0, sticky_unknown[1], sticky_unknown[0]};
+    value[REG_STATUS] = {10'b0, expired_bits, 2'b0, full_bits, 5'b0, sticky[2], sticky[1], sticky[0]};
+    unknown[REG_STATUS] = {29'b0, sticky_unknown[2], sticky_unknown[1], sticky_unknown[0]};
     value[REG_COUNT_IO] = {reads, writes};
     unknown[REG_COUNT_IO] = 0;
     value[REG_COUNT_WAIT] = {expiries, waits};
--- a/tb/rainwater_pb_tb.sv
+++ b/tb/rainwater_pb_tb.sv
@@ -466,8 +466,8 @@
         lags = '{0};
       end
       REG_STATUS: begin
-        fields = '{32'h0000_0001, 32'h0000_0002, 32'h0000_3F00, 32'h003F_0000};
-        lags = '{1, 1, 0, 0};
+        fields = '{32'h0000_0001, 32'h0000_0002, 32'h0000_0004, 32'h0000_3F00, 32'h003F_0000};
+        lags = '{1, 1, 1, 0, 0};
       end
       default: begin
         fields = '{32'h0000_FFFF, 32'hFFFF_0000};
@@ -668,6 +668,13 @@
     end
   endtask
 
+  task automatic check_wait_seen(bit wait_seen);
+    logic [31:0] value;
+    wait_ring(16);
+    ring_read(REG_STATUS, value);
+    if (value[2] !== wait_seen) fail($sformatf("STATUS reads %h, expected WAIT_SEEN %b", value, wait_seen));
+  endtask
+
   task automatic clear_status(logic [31:0] mask);
     ring_write(REG_STATUS, mask);
   endtask
@@ -920,6 +927,7 @@
     ring_read(REG_CONTROL, value);
     if (value !== 32'd8) fail($sformatf("CONTROL reads %h after reset", value));
     check_status(0, 0);
+    check_wait_seen(0);
 
     // CONTROL written, read at once and after 16 ring cycles
     repeat (4) begin
@@ -977,6 +985,32 @@
     for (int index = 0; index < 4; index++) ring_read(index, value);
     check_status(1, 0);
 
+    // WAIT_SEEN is set by those waits and cleared alone by its own mask bit
+    require(model.wait_cycles > 0, "a read that waited");
+    check_wait_seen(1);
+    clear_status(32'h0000_0004);
+    check_wait_seen(0);
+    check_status(1, 0);
+
+    // STATUS read in every ring cycle while the first waits after a clear set WAIT_SEEN, so
+    // that the snapshots around the set are read whole
+    set_threshold(0);
+    repeat (6) begin
+      longint waits_before;
+      clear_status(32'h0000_0005);
+      check_wait_seen(0);
+      waits_before = model.wait_cycles;
+      repeat (12) ring_queue.push_back('{{CMD_READ, 4'd0, 2'(REG_STATUS), 32'($urandom)}, 0});
+      wait_cycles(int'($urandom_range(40)));
+      traffic(60, 100);
+      for (int i = 0; i < 500 && model.wait_cycles == waits_before; i++) wait_cycles(1);
+      require(model.wait_cycles > waits_before, "a wait after WAIT_SEEN was cleared");
+      traffic(0, 0);
+      ring_settle();
+      drain();
+    end
+    set_threshold(3);
+
     // frames for other slices and responses, with register reads among them
     ring_random_percent = 70;
     ring_poll_every = 3;
--- a/tests/full_flag/full_flag_tb.sv
+++ b/tests/full_flag/full_flag_tb.sv
@@ -5,7 +5,7 @@
   import rwpb_model_pkg::*;
 
   // A full bank leaves the read set in A1 and stays readable in A0.
-  localparam bit FULL_UNREADABLE = 1'b0;
+  localparam bit FULL_UNREADABLE = 1'b1;
 
   localparam int ERROR_LIMIT = 10;
   localparam int PRELOAD = 160;
