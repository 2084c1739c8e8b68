Respin change 2: the sticky pointer error

fmask_dec's ptr_range_err register becomes an output. tile_ctl holds
stat_ptr_err as a sticky bit beside stat_meta_err, set by ptr_range_err and
cleared by the same registered clear, and relayout_slice drives its port
stat_ptr_err from it in place of the tie cell, whose module goes.

diff --git a/rtl/fmask_dec.sv b/rtl/fmask_dec.sv
--- a/rtl/fmask_dec.sv
+++ b/rtl/fmask_dec.sv
@@ -4,10 +4,9 @@
 // window and take one group of PIXELS_PER_CYCLE pixels out of it each cycle
 // that the window holds the group's bits. Each pixel's pointers are unpacked
 // into eight canonical 3-bit samples, and a pointer at or above the tile's
-// fragment count is read as fragment 0. ptr_range_err records that for a
-// later sticky status bit and is kept even though nothing reads it yet. A
-// packed tile with one fragment has no mask, and its one group stands for
-// the whole tile.
+// fragment count is read as fragment 0. ptr_range_err records that for the
+// sticky pointer error in tile_ctl. A packed tile with one fragment has no
+// mask, and its one group stands for the whole tile.
 
 module fmask_dec #(
   // 2, 4 or 8; it must divide the 32 pixels of a tile
@@ -36,7 +35,8 @@ module fmask_dec #(
   output logic                            pixels_first,
   output logic                            pixels_last,
   output logic [PIXELS_PER_CYCLE*24-1:0]  pixels_pointers,
-  output logic [27:0]                     tile_record
+  output logic [27:0]                     tile_record,
+  output logic                            ptr_range_err
 );
 
   localparam int GROUPS = 32 / PIXELS_PER_CYCLE;
@@ -269,9 +269,7 @@ module fmask_dec #(
     end
   end
 
-  // Out-of-range indication, reserved for the sticky pointer error
-  (* keep *) logic ptr_range_err;
-
+  // Out-of-range indication for the sticky pointer error
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ptr_range_err <= 1'b0;
diff --git a/rtl/relayout_slice.sv b/rtl/relayout_slice.sv
--- a/rtl/relayout_slice.sv
+++ b/rtl/relayout_slice.sv
@@ -62,10 +62,6 @@ module relayout_slice #(
   // Scan chains are stitched in the flow.
   assign scan_out = '0;
 
-  tie_low u_tie_low (
-    .low (stat_ptr_err)
-  );
-
   // Read side
   logic         kind_push;
   logic         kind_meta;
@@ -183,6 +179,7 @@ module relayout_slice #(
   logic                           pixels_last;
   logic [PIXELS_PER_CYCLE*24-1:0] pixels_pointers;
   logic [27:0]                    tile_record;
+  logic                           ptr_range_err;
 
   fmask_dec #(
     .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
@@ -206,7 +203,8 @@ module relayout_slice #(
     .pixels_first    (pixels_first),
     .pixels_last     (pixels_last),
     .pixels_pointers (pixels_pointers),
-    .tile_record     (tile_record)
+    .tile_record     (tile_record),
+    .ptr_range_err   (ptr_range_err)
   );
 
   logic         decoded_valid;
@@ -282,8 +280,10 @@ module relayout_slice #(
     .send_tile      (send_tile),
     .send_pop       (send_pop),
     .meta_error     (meta_error),
+    .ptr_range_err  (ptr_range_err),
     .stat_clear     (stat_clear),
-    .stat_meta_err  (stat_meta_err)
+    .stat_meta_err  (stat_meta_err),
+    .stat_ptr_err   (stat_ptr_err)
   );
 
   // Conversion
diff --git a/rtl/tie_low.sv b/rtl/tie_low.sv
deleted file mode 100644
--- a/rtl/tie_low.sv
+++ /dev/null
@@ -1,11 +0,0 @@
-// Kept tie-low cell
-
-module tie_low (
-  output logic low
-);
-
-  (* keep *) TIELOx1_ASAP7_75t_R u_tie (
-    .L (low)
-  );
-
-endmodule
diff --git a/rtl/tile_ctl.sv b/rtl/tile_ctl.sv
--- a/rtl/tile_ctl.sv
+++ b/rtl/tile_ctl.sv
@@ -42,8 +42,10 @@ module tile_ctl (
 
   // status
   input  logic         meta_error,
+  input  logic         ptr_range_err,
   input  logic         stat_clear,
-  output logic         stat_meta_err
+  output logic         stat_meta_err,
+  output logic         stat_ptr_err
 );
 
   // Pin registers
@@ -164,4 +166,15 @@ module tile_ctl (
     end
   end
 
+  // Sticky pointer error, under the same clear
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stat_ptr_err <= 1'b0;
+    end else if (ptr_range_err) begin
+      stat_ptr_err <= 1'b1;
+    end else if (clear) begin
+      stat_ptr_err <= 1'b0;
+    end
+  end
+
 endmodule
