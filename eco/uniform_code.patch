Respin change 1: the uniform-tile metadata code

meta_enc writes code 1 into a destination metadata word whose count field
is 0 (one fragment), and code 0 otherwise. The code is decoded from the
count bits that meta_enc already registers for each of the four words, so
the count's path into meta_enc is unchanged and no flop is added.

diff --git a/rtl/meta_enc.sv b/rtl/meta_enc.sv
--- a/rtl/meta_enc.sv
+++ b/rtl/meta_enc.sv
@@ -10,11 +10,13 @@ module meta_enc (
   input  logic [1:0]   tile_index,
   input  logic         beat_taken,
 
-  output logic [127:0] beat_data,
+  output logic [127:0] beat_word,
   output logic [15:0]  beat_strobe
 );
 
-  // Code 0, reserved bits 0
+  // Offset and count of each tile, code and reserved bits 0
+  logic [127:0] beat_data;
+
   always_ff @(posedge clk) begin
     for (int index = 0; index < 4; index++) begin
       if (tile_start && (tile_index == 2'(index))) begin
@@ -23,6 +25,16 @@ module meta_enc (
     end
   end
 
+  // Code 1 for a tile of one fragment, else 0. It is decoded from the count
+  // that each word already holds, so the count's path into the beat gets no
+  // logic.
+  always_comb begin
+    beat_word = beat_data;
+    for (int index = 0; index < 4; index++) begin
+      beat_word[32*index + 27] = (beat_data[32*index + 24 +: 3] == 3'd0);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       beat_strobe <= '0;
diff --git a/rtl/relayout_slice.sv b/rtl/relayout_slice.sv
--- a/rtl/relayout_slice.sv
+++ b/rtl/relayout_slice.sv
@@ -388,7 +388,7 @@ module relayout_slice #(
     .tile_count  (send_count),
     .tile_index  (send_tile),
     .beat_taken  (meta_taken),
-    .beat_data   (meta_beat),
+    .beat_word   (meta_beat),
     .beat_strobe (meta_strobe)
   );
 
