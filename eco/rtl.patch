diff --git a/rtl/zsw.sv b/rtl/zsw.sv
index 471af4a..56ac22a 100644
--- a/rtl/zsw.sv
+++ b/rtl/zsw.sv
@@ -193,6 +193,7 @@ module zsw
     logic              append;
     logic              segment_end;
     logic              segment_full;
+    logic              fill;
 
     zsw_frontend u_frontend (
       .clk          (clk),
@@ -232,7 +233,8 @@ module zsw
       .entry_busy    (entry_busy[c]),
       .segment_full  (segment_full),
       .append        (append),
-      .segment_end   (segment_end)
+      .segment_end   (segment_end),
+      .fill          (fill)
     );
 
     zsw_packer #(
@@ -249,6 +251,7 @@ module zsw
       .open_bank     (open_bank[c]),
       .open_slot     (open_slot[c]),
       .segment_end   (segment_end),
+      .fill          (fill),
       .entry_busy    (entry_busy[c]),
       .entry_bank    (entry_bank[c]),
       .segment_full  (segment_full),
diff --git a/rtl/zsw_packer.sv b/rtl/zsw_packer.sv
index 7eaf2f7..8834867 100644
--- a/rtl/zsw_packer.sv
+++ b/rtl/zsw_packer.sv
@@ -21,6 +21,7 @@ module zsw_packer
   input  slot_t       open_slot,
   input  logic        append,
   input  logic        segment_end,
+  input  logic        fill,
   output logic [1:0]  entry_busy,
   output bank_t [1:0] entry_bank,
   output logic        segment_full,
@@ -207,12 +208,33 @@ module zsw_packer
   // Header word 1 and header mux
   // ----------------------------------------------------------------------
 
-  // Reserved flags, 0 in this revision
+  // Continuation flags
+  // fill_flag holds from a fill until the filled segment's header word 1
+  // takes the slot. Header words leave in segment order, so each header
+  // word 1 passes continuation_flag on to the next segment. It is set only
+  // when a filled segment leaves as the older entry, which is the case
+  // exactly when its continuation has opened.
   logic fill_flag;
   logic continuation_flag;
 
-  assign fill_flag         = 1'b0;
-  assign continuation_flag = 1'b0;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_flag         <= 1'b0;
+      continuation_flag <= 1'b0;
+    end else begin
+      if (fill) begin
+        fill_flag <= 1'b1;
+      end else if (take_header && header_second) begin
+        fill_flag <= 1'b0;
+      end
+      if (take_header && header_second) begin
+        continuation_flag <= older_pending && fill_flag;
+      end
+
+      // A segment fills only after the last fill's header word 1 has left
+      assert (!fill || !fill_flag);
+    end
+  end
 
   // Header word 1 is built when header word 0 of the same segment takes
   // the slot, and no other header word can come between the two.
diff --git a/rtl/zsw_window.sv b/rtl/zsw_window.sv
index c49e4fe..ed91bae 100644
--- a/rtl/zsw_window.sv
+++ b/rtl/zsw_window.sv
@@ -26,7 +26,8 @@ module zsw_window
   input  logic [1:0]             entry_busy,
   input  logic                   segment_full,
   output logic                   append,
-  output logic                   segment_end
+  output logic                   segment_end,
+  output logic                   fill
 );
 
   // Reach of a crossing
@@ -90,7 +91,6 @@ module zsw_window
   logic last_stored;
   logic start;
   logic going_on;
-  logic fill;
   logic need;
   logic store;
   logic entry_free;
