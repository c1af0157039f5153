A1 change 1 for the tracker: a bank whose write queue is full is left out of the read set, as if its timer had expired.

--- a/rtl/rwpb_tracker.sv
+++ b/rtl/rwpb_tracker.sv
@@ -100,7 +100,7 @@
   // entries are queued, so the top bit is the full flag and comparisons take
   // two gate levels.
   logic [5:0][WQ_DEPTH-2:0] level;          // thermometer below the full flag
-  logic [5:0]               full_q;         // kept: read by the status now and by change 1 in readable
+  logic [5:0]               full_q;         // kept: read by the status and by readable
   logic [5:0][WQ_DEPTH-1:0] occupancy;
   logic [5:0]               occupied;
   logic [5:0][7:0]          timer;          // age of the head entry
@@ -115,8 +115,9 @@
   end
 
   // READABLE BANKS
-  // Change 1 adds full_q here, and nothing else in the choice needs to change:
-  // unreadable banks always rank first, so they are left out of every read.
+  // A full bank is unreadable as well as an expired one. Nothing else in the
+  // choice changes, because unreadable banks always rank first and so are
+  // left out of every read.
   logic [5:0] readable;
   logic [5:0] unreadable;
   logic       low_one;
@@ -127,7 +128,7 @@
   logic       high_three;
   logic       enough_readable;
 
-  assign readable = ~expired_q;
+  assign readable = ~(expired_q | full_q);
   assign unreadable = ~readable;
 
   // At most two unreadable, from the counts of banks 0 to 2 and 3 to 5
