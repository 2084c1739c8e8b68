Testbench of the respin

The scoreboard predicts code 1 for a tile of one fragment and PTR_ERR for a
tile with a sample pointer at or beyond its fragment count, and reads a
case's files from tests/cases/respin where the respin has its own. The runs
add uniform tiles in every pair of sample counts (classes), PTR_ERR in the
middle of the traffic, its clears and single out-of-range pointers at both
of the decoder's lanes (errors), and PTR_ERR across a reset of each domain
(core_reset, axil_reset). The reset windows of the ports start no earlier
after a short reset than they would during a long one.

diff --git a/tb/fabric_hub.sv b/tb/fabric_hub.sv
--- a/tb/fabric_hub.sv
+++ b/tb/fabric_hub.sv
@@ -159,6 +159,8 @@ module fabric_hub (
             last_read_beat = now;
             if (first_read_beat < 0)
               first_read_beat = now;
+            if (watch_cycle < 0 && window_word(read_queue[lane][0].address + 44'(read_queue[lane][0].done)) == watch_word)
+              watch_cycle = now;
             read_queue[lane][0].done++;
             if (read_queue[lane][0].done == read_queue[lane][0].beats)
               void'(read_queue[lane].pop_front());
diff --git a/tb/relayout_bench_pkg.sv b/tb/relayout_bench_pkg.sv
--- a/tb/relayout_bench_pkg.sv
+++ b/tb/relayout_bench_pkg.sv
@@ -215,6 +215,7 @@ package relayout_bench_pkg;
     bit [127:0] data;
     bit dropped;
     bit meta_error;
+    bit ptr_error;
     int tiles;
     int runs;
     int read_beats;
@@ -235,11 +236,15 @@ package relayout_bench_pkg;
   int sb_done_count = 0;
   bit sb_desc_error = 1'b0;
   bit sb_meta_error = 1'b0;
+  bit sb_ptr_error = 1'b0;
   bit sb_done_flag = 1'b0;
   int sb_tiles = 0;
   int sb_read_beats = 0;
   int sb_write_beats = 0;
 
+  // uniform tiles predicted, by the destination's sample code
+  int sb_uniform_tiles [3];
+
   // last data word of every tile, per lane in order, for the tile completion times
   int lane_tile_last [8][$];
   longint lane_tile_done [8][$];
@@ -250,10 +255,13 @@ package relayout_bench_pkg;
     sb_done_count = 0;
     sb_desc_error = 1'b0;
     sb_meta_error = 1'b0;
+    sb_ptr_error = 1'b0;
     sb_done_flag = 1'b0;
     sb_tiles = 0;
     sb_read_beats = 0;
     sb_write_beats = 0;
+    for (int code = 0; code < 3; code++)
+      sb_uniform_tiles[code] = 0;
     for (int lane = 0; lane < 8; lane++) begin
       lane_tile_last[lane].delete();
       lane_tile_done[lane].delete();
@@ -324,13 +332,15 @@ package relayout_bench_pkg;
 
   // Ports of a domain must hold ready and valid low while its chain flops are
   // asserted: two synchronizer flops then three chain flops give edges 5 after the
-  // reset falls (registered outputs) up to edge 5 after it rises.
+  // reset falls (registered outputs) up to edge 5 after it rises. A reset
+  // shorter than the window's start ends before the window opens, so the
+  // window after the rise starts no earlier than it would in the reset.
   function automatic bit core_ports_closed();
     if (core_rise_ps == 0)
       return 1'b0;
     if (core_in_reset)
       return clk_edges_since(core_fall_ps) >= 5;
-    return core_rise_ps != 0 && clk_edges_since(core_rise_ps) <= 5;
+    return clk_edges_since(core_fall_ps) >= 5 && clk_edges_since(core_rise_ps) <= 5;
   endfunction
 
   // The AXI front sees the core's chain at its own edges, one axil_clk cycle later.
@@ -339,7 +349,7 @@ package relayout_bench_pkg;
       return 1'b0;
     if (core_in_reset)
       return clk_edges_since(core_fall_ps) >= 6;
-    return core_rise_ps != 0 && clk_edges_since(core_rise_ps) <= 5;
+    return clk_edges_since(core_fall_ps) >= 6 && clk_edges_since(core_rise_ps) <= 5;
   endfunction
 
   function automatic bit axil_ports_closed();
@@ -347,7 +357,7 @@ package relayout_bench_pkg;
       return 1'b0;
     if (axil_in_reset)
       return clk_edges_since(axil_fall_ps) >= 10;
-    return axil_rise_ps != 0 && clk_edges_since(axil_rise_ps) <= 10;
+    return clk_edges_since(axil_fall_ps) >= 10 && clk_edges_since(axil_rise_ps) <= 10;
   endfunction
 
   // Window in which fab_rd_ready may be low: the core reset and a few cycles after it
@@ -407,6 +417,11 @@ package relayout_bench_pkg;
   longint first_write_beat = -1;
   longint last_write_beat = -1;
 
+  // First return of one watched source word, such as a mask with an
+  // out-of-range pointer
+  int watch_word = -1;
+  longint watch_cycle = -1;
+
   // Longest run of write beats on consecutive cycles per lane, inside a window
   longint streak_from [8];
   longint streak_until [8];
@@ -498,7 +513,10 @@ package relayout_bench_pkg;
 
   // Writes one random source tile: per pixel a random subset of fragments, at
   // least one pixel using as many as the samples allow, random planes and
-  // random bits above the mask.
+  // random bits above the mask. pixel_fragment_limit caps the subsets, so
+  // that a limit of 1 gives uniform tiles whatever the fragment count.
+  int pixel_fragment_limit = 8;
+
   function automatic void write_source_tile(int word, bit [4:0] format, int fragments, int out_of_range_percent);
     bench_core::write_source_tile(word, format, fragments, out_of_range_percent);
   endfunction
@@ -563,6 +581,8 @@ package relayout_bench_pkg;
   endfunction
 
   // Reference model cases
+  // A case's files that differ in the respin are in tests/cases/respin, and
+  // the others are taken from tests/cases.
   bit [127:0] case_image [WINDOW_WORDS];
   bit [127:0] case_descriptors [0:4095];
   bit [31:0] case_check [0:7];
@@ -579,6 +599,11 @@ package relayout_bench_pkg;
     return bench_core::load_image(path);
   endfunction
 
+  function automatic string case_file(string name, string suffix);
+    string respin = {"tests/cases/respin/", name, ".", suffix};
+    return file_exists(respin) ? respin : {"tests/cases/", name, ".", suffix};
+  endfunction
+
   // Loads NAME.mem into both memories, NAME.desc and NAME.chk, and returns the
   // descriptor count, or -1 when a file is missing.
   function automatic int load_case(string name);
@@ -601,6 +626,16 @@ package relayout_bench_pkg;
       return value;
     endfunction
 
+    static function automatic bit pointer_error(bit [4:0] format, int fragments);
+      int samples = format_samples(format);
+      int width = pointer_width(format, fragments);
+      for (int p = 0; p < tile_pixels; p++)
+        for (int j = 0; j < samples; j++)
+          if (source_field((p * samples + j) * width, width) >= fragments)
+            return 1'b1;
+      return 1'b0;
+    endfunction
+
     static function automatic void convert_tile(input bit [4:0] src_format, input int src_fragments,
                                          input bit [4:0] dst_format, output int dst_fragments,
                                          output int dst_words);
@@ -707,6 +742,7 @@ package relayout_bench_pkg;
       record.data = descriptor;
       record.dropped = 1'b0;
       record.meta_error = 1'b0;
+      record.ptr_error = 1'b0;
       record.tiles = 0;
       record.runs = 0;
       record.read_beats = 0;
@@ -770,6 +806,10 @@ package relayout_bench_pkg;
           int dst_words;
           for (int w = 0; w < 70; w++)
             tile_source[w] = w < src_size[t % 4] ? expect_mem[window_word(src_base + 44'(src_offset[t % 4] + w))] : '0;
+          if (pointer_error(src_format, src_fragments[t % 4])) begin
+            record.ptr_error = 1'b1;
+            sb_ptr_error = 1'b1;
+          end
           convert_tile(src_format, src_fragments[t % 4], dst_format, dst_fragments, dst_words);
           for (int w = 0; w < dst_words; w++) begin
             int word = window_word(dst_base + 44'(32'((sb_offset + w) % (1 << 24))));
@@ -777,7 +817,9 @@ package relayout_bench_pkg;
             mark_write(word, lane, 16'hFFFF, owner);
           end
           lane_tile_last[lane].push_back(window_word(dst_base + 44'(32'((sb_offset + dst_words - 1) % (1 << 24)))));
-          dst_meta[32 * (t % 4) +: 32] = {5'b00000, 3'(dst_fragments - 1), 24'(sb_offset)};
+          dst_meta[32 * (t % 4) +: 32] = {4'b0000, dst_fragments == 1, 3'(dst_fragments - 1), 24'(sb_offset)};
+          if (dst_fragments == 1)
+            sb_uniform_tiles[dst_format[1:0]]++;
           meta_bytes[4 * (t % 4) +: 4] = 4'hF;
           sb_offset = (sb_offset + dst_words) % (1 << 24);
           record.write_beats += dst_words;
@@ -832,8 +874,7 @@ package relayout_bench_pkg;
     endfunction
 
     static function automatic int load_case(string name);
-      string base = {"tests/cases/", name};
-      if (!file_exists({base, ".desc"}) || !file_exists({base, ".chk"})) begin
+      if (!file_exists(case_file(name, "desc")) || !file_exists(case_file(name, "chk"))) begin
         bench_error($sformatf("case %s is incomplete", name));
         return -1;
       end
@@ -841,9 +882,9 @@ package relayout_bench_pkg;
         case_check[i] = '0;
       for (int i = 0; i < 4096; i++)
         case_descriptors[i] = '0;
-      $readmemh({base, ".chk"}, case_check);
-      $readmemh({base, ".desc"}, case_descriptors);
-      if (!load_image({base, ".mem"}))
+      $readmemh(case_file(name, "chk"), case_check);
+      $readmemh(case_file(name, "desc"), case_descriptors);
+      if (!load_image(case_file(name, "mem")))
         return -1;
       for (int w = 0; w < WINDOW_WORDS; w++) begin
         mem[w] = case_image[w];
@@ -858,7 +899,7 @@ package relayout_bench_pkg;
 
     static function automatic void cross_check_case(string name);
       int differences = 0;
-      if (!load_image({"tests/cases/", name, ".exp"}))
+      if (!load_image(case_file(name, "exp")))
         return;
       for (int w = 0; w < WINDOW_WORDS; w++) begin
         if (expect_mem[w] != case_image[w]) begin
@@ -874,9 +915,9 @@ package relayout_bench_pkg;
         bench_error($sformatf("case %s: DONE_COUNT %0d in the case, %0d predicted", name, case_check[1], sb_done_count));
       if (case_check[2] != 32'(sb_offset))
         bench_error($sformatf("case %s: DST_OFFSET 0x%0h in the case, 0x%0h predicted", name, case_check[2], sb_offset));
-      if (case_check[3][2:0] != {sb_meta_error, sb_desc_error, sb_done_count != 0} || case_check[3][3])
+      if (case_check[3][3:0] != {sb_ptr_error, sb_meta_error, sb_desc_error, sb_done_count != 0})
         bench_error($sformatf("case %s: STATUS 0x%0h in the case, 0x%0h predicted", name, case_check[3],
-                              {sb_meta_error, sb_desc_error, sb_done_count != 0}));
+                              {sb_ptr_error, sb_meta_error, sb_desc_error, sb_done_count != 0}));
       if (case_check[4] != 32'(sb_tiles))
         bench_error($sformatf("case %s: %0d tiles in the case, %0d predicted", name, case_check[4], sb_tiles));
       if (case_check[5] != 32'(sb_read_beats))
@@ -904,11 +945,12 @@ package relayout_bench_pkg;
       int width = pointer_width(format, fragments);
       int masks = mask_words(format, fragments);
       int widest = random_below(32);
+      int cap = samples < pixel_fragment_limit ? samples : pixel_fragment_limit;
       bit [127:0] tile [70];
       for (int w = 0; w < 70; w++)
         tile[w] = random128();
       for (int p = 0; p < tile_pixels; p++) begin
-        int limit = fragments < samples ? fragments : samples;
+        int limit = fragments < cap ? fragments : cap;
         int used = p == widest ? limit : 1 + random_below(limit);
         int choice [8];
         int start = random_below(fragments);
diff --git a/tb/relayout_engine_tb.sv b/tb/relayout_engine_tb.sv
--- a/tb/relayout_engine_tb.sv
+++ b/tb/relayout_engine_tb.sv
@@ -519,9 +519,9 @@ module relayout_engine_tb;
       reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'(sb_done_count), {label, " DONE_COUNT"});
       reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, 32'(sb_offset), {label, " DST_OFFSET"});
       reg_read(REG_STATUS, status);
-      if (status[3:0] != {1'b0, sb_meta_error, sb_desc_error, sb_done_flag} || status[8] || status[19:16] != 0)
+      if (status[3:0] != {sb_ptr_error, sb_meta_error, sb_desc_error, sb_done_flag} || status[8] || status[19:16] != 0)
         bench_error($sformatf("%s: STATUS reads 0x%08h, expected bits 3:0 = %0h, not busy, queue empty", label,
-                              status, {1'b0, sb_meta_error, sb_desc_error, sb_done_flag}));
+                              status, {sb_ptr_error, sb_meta_error, sb_desc_error, sb_done_flag}));
     end
     $display("%s: %0d descriptors, %0d tiles, %0d read and %0d write beats, done at cycle %0d", label,
              descriptors.size(), sb_tiles, read_beats, write_beats, current_cycle());
@@ -624,6 +624,50 @@ module relayout_engine_tb;
       $display("FIGURE write_bytes_per_cycle %0d", write_bytes_figure());
   endtask
 
+  // A one-tile conversion whose mask has sample pointers beyond its fragment
+  // count: packed 8x with five fragments, so pointers 5 to 7 are out of range.
+  // The tile's first mask word is watched.
+  function automatic conversion_t pointer_error_conversion();
+    conversion_t conversion;
+    bit [31:0] meta;
+    conversion = new_conversion(make_format(8, 1'b0, 1), make_format(4, 1'b1, 0), random_below(4), 1,
+                                FRAGMENTS_FIXED, 5, 0, 5);
+    meta = expect_mem[conversion.source_slot * 4096 + conversion.first_tile / 4][32 * (conversion.first_tile % 4) +: 32];
+    watch_word = conversion.source_slot * 4096 + int'(meta[23:0]);
+    watch_cycle = -1;
+    return conversion;
+  endfunction
+
+  // A one-tile conversion to 2x whose mask has one pointer beyond the
+  // fragment count, at a chosen pixel and sample, and no other.
+  function automatic conversion_t single_pointer_conversion(bit [4:0] src_format, int fragments, int pixel,
+                                                            int sample);
+    conversion_t conversion;
+    bit [31:0] meta;
+    int word;
+    int samples = format_samples(src_format);
+    int width = pointer_width(src_format, fragments);
+    int value = (1 << width) - 1;
+    conversion = new_conversion(src_format, make_format(2, 1'b0, 0), 0, 1, FRAGMENTS_FIXED, fragments, 0, 0);
+    meta = expect_mem[conversion.source_slot * 4096 + conversion.first_tile / 4][32 * (conversion.first_tile % 4) +: 32];
+    word = conversion.source_slot * 4096 + int'(meta[23:0]);
+    for (int b = 0; b < width; b++) begin
+      int n = (pixel * samples + sample) * width + b;
+      mem[word + n / 128][n % 128] = value[b];
+      expect_mem[word + n / 128][n % 128] = value[b];
+    end
+    return conversion;
+  endfunction
+
+  // Sets PTR_ERR with one such conversion, and checks it in STATUS.
+  task automatic set_pointer_error(string label);
+    submit(pointer_error_conversion().descriptor);
+    if (!descriptors[descriptors.size() - 1].ptr_error)
+      bench_error({label, ": the conversion has no pointer beyond its fragment count"});
+    finish_phase(label, 20000);
+    reg_expect(REG_STATUS, 32'h8, 32'h8, {label, " PTR_ERR"});
+  endtask
+
   // classes: the model's case, then every sample-count and encoding pair with
   // the tiling pairs in rotation, random fragment counts and junk pointers
   task automatic test_classes();
@@ -639,6 +683,32 @@ module relayout_engine_tb;
       submit(conversion.descriptor);
     end
     finish_phase("classes", 40000);
+
+    // Uniform tiles, whose pixels each hold one fragment, in every pair of
+    // sample counts and from sources of any fragment count, between tiles
+    // that allow two fragments a pixel and are mostly not uniform
+    run_case("uniform", 20000);
+    new_phase();
+    reg_write(REG_CTRL, 32'h1);
+    for (int pair = 0; pair < 18; pair++) begin
+      bit [4:0] src_format = make_format(2 << (pair / 6), pair[0], pair % 3);
+      bit [4:0] dst_format = make_format(2 << ((pair / 2) % 3), pair[1], (pair + 1) % 3);
+      pixel_fragment_limit = 1;
+      submit(new_conversion(src_format, dst_format, random_below(4), 1 + random_below(4), FRAGMENTS_ANY, 0, 0,
+                            0).descriptor);
+      pixel_fragment_limit = 2;
+      submit(new_conversion(src_format, dst_format, random_below(4), 1 + random_below(4), FRAGMENTS_ANY, 0, 0,
+                            5).descriptor);
+    end
+    pixel_fragment_limit = 8;
+    for (int code = 0; code < 3; code++)
+      if (sb_uniform_tiles[code] < 4)
+        bench_error($sformatf("classes: only %0d uniform %0dx tiles", sb_uniform_tiles[code], 2 << code));
+    if (sb_uniform_tiles[0] + sb_uniform_tiles[1] + sb_uniform_tiles[2] >= sb_tiles)
+      bench_error("classes: no tile of the uniform phase keeps two fragments");
+    $display("classes: uniform tiles %0d, %0d and %0d (2x, 4x, 8x) of %0d", sb_uniform_tiles[0], sb_uniform_tiles[1],
+             sb_uniform_tiles[2], sb_tiles);
+    finish_phase("classes uniform", 20000);
   endtask
 
   // mixed: a surface the engine wrote is converted again behind wait, and a
@@ -844,6 +914,7 @@ module relayout_engine_tb;
     if (descriptors_taken == taken || clk_edges_since(core_rise_ps) > 8)
       bench_error($sformatf("core_reset round %0d: descriptor offered after the reset taken %0d cycles after rst_n rose",
                             round, clk_edges_since(core_rise_ps)));
+    reg_expect(REG_STATUS, 32'hC, 32'h0, "META_ERR and PTR_ERR after core reset");
     reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after core reset");
     reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after core reset");
     reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, 32'h0, "DST_OFFSET after core reset");
@@ -854,6 +925,8 @@ module relayout_engine_tb;
 
   task automatic test_core_reset();
     new_phase();
+    reg_write(REG_CTRL, 32'h1);
+    set_pointer_error("core_reset pointer error");
     core_reset_round(0, 1'b1, 12);
     wr_ready_percent = 40;
     core_reset_round(1, 1'b0, 12);
@@ -874,6 +947,7 @@ module relayout_engine_tb;
 
     new_phase();
     reg_write(REG_CTRL, 32'h1);
+    set_pointer_error("axil_reset pointer error");
     for (int d = 0; d < 4; d++)
       submit(new_conversion(src_format, dst_format, 0, 32, FRAGMENTS_ANY, 0, 0, 0).descriptor);
     while (write_beats < 100)
@@ -905,8 +979,29 @@ module relayout_engine_tb;
         bench_error($sformatf("axil_reset round %0d: IRQ_ENABLE reads 0x%0h, neither before nor after the lost write",
                               round, data));
       reg_write(REG_IRQ_ENABLE, 32'h0);
+      reg_expect(REG_STATUS, 32'h8, 32'h8, $sformatf("axil_reset round %0d: PTR_ERR after the AXI reset", round));
       wait_cycles(100 + random_below(100));
     end
+
+    // PTR_ERR enabled into irq across an AXI reset: irq falls with the
+    // front's reset and rises again once the front is out of it
+    expect_irq(0, 0);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    expect_irq(1, 2);
+    wait_cycles(8);
+    expect_irq(0, 0);
+    axil_reset(6);
+    while (axil_in_reset || axil_ports_closed())
+      @(posedge axil_clk);
+    expect_irq(1, 1);
+    reg_expect(REG_STATUS, 32'h8, 32'h8, "axil_reset: PTR_ERR after the AXI reset with its irq enabled");
+    wait_cycles(8);
+    expect_irq(0, 0);
+    reg_write(REG_STATUS, 32'h8);
+    sb_ptr_error = 1'b0;
+    expect_irq(2, 4);
+    reg_expect(REG_STATUS, 32'h8, 32'h0, "axil_reset: PTR_ERR after its clear");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
     finish_phase("axil_reset", 30000);
   endtask
 
@@ -1159,6 +1254,126 @@ module relayout_engine_tb;
       irq_done_enabled = 1'b1;
     end
     response_delay_max = 4;
+    test_pointer_errors();
+  endtask
+
+  // PTR_ERR: one tile in the middle of the traffic has pointers beyond its
+  // fragment count. STATUS is read throughout. PTR_ERR must read 0 until
+  // that tile's mask has come back from the fabric, must read 1 once its
+  // descriptor has finished, and must stay set while the traffic goes on.
+  // It clears through STATUS bit 3 or bit 2 only.
+  task automatic test_pointer_errors();
+    conversion_t bad;
+    int bad_index;
+    int clean_reads = 0;
+    int set_reads = 0;
+    bit seen = 1'b0;
+    int probe_samples [6] = '{8, 8, 8, 4, 2, 4};
+    bit probe_fixed [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
+    int probe_fragments [6] = '{5, 5, 3, 3, 1, 2};
+    int probe_pixels [6] = '{0, 31, 1, 30, 17, 14};
+    int probe_sample [6] = '{0, 7, 5, 3, 1, 2};
+
+    new_phase();
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    reg_write(REG_CTRL, 32'h1);
+    for (int d = 0; d < 6; d++)
+      submit(new_conversion(random_format(), random_format(), 0, 8, FRAGMENTS_ANY, 0, 0, 0).descriptor);
+    bad = pointer_error_conversion();
+    submit(bad.descriptor);
+    bad_index = descriptors.size() - 1;
+    if (!descriptors[bad_index].ptr_error)
+      bench_error("errors pointer: the conversion has no pointer beyond its fragment count");
+    for (int d = 0; d < 10; d++)
+      submit(new_conversion(random_format(), random_format(), 0, 8, FRAGMENTS_ANY, 0, 0, 0).descriptor);
+
+    // irq may rise from the cycle in which the mask comes back
+    fork
+      begin
+        while (watch_cycle < 0)
+          @(posedge clk);
+        expect_irq(0, 0);
+      end
+    join_none
+
+    while (descriptor_fifo.size() != 0 || !descriptors_answered()) begin
+      axil_result_t result;
+      longint accepted;
+      longint answered;
+      axil_access(new_command(1'b0, 1'b1, REG_STATUS, '0, '0), result);
+      accepted = (result.ar_ps - first_edge_ps) / period_ps;
+      answered = (result.r_ps - first_edge_ps) / period_ps;
+      if (result.aborted || result.rresp != RESP_OKAY) begin
+        bench_error("errors pointer: STATUS read failed");
+      end else if (result.rdata[3]) begin
+        if (watch_cycle < 0 || answered <= watch_cycle)
+          bench_error($sformatf("errors pointer: PTR_ERR read 1 at cycle %0d, before the mask came back (cycle %0d)",
+                                answered, watch_cycle));
+        if (!seen)
+          expect_irq(1, 2);
+        seen = 1'b1;
+        if (!descriptors_answered())
+          set_reads++;
+      end else begin
+        if (seen)
+          bench_error($sformatf("errors pointer: PTR_ERR fell to 0 at cycle %0d with no clear", answered));
+        if (descriptors[bad_index].finish_cycle >= 0 && accepted > descriptors[bad_index].finish_cycle)
+          bench_error($sformatf("errors pointer: PTR_ERR still 0 at cycle %0d, after its descriptor finished at %0d",
+                                accepted, descriptors[bad_index].finish_cycle));
+        if (watch_cycle < 0)
+          clean_reads++;
+      end
+      wait_cycles(random_below(20));
+    end
+    if (clean_reads == 0 || set_reads == 0)
+      bench_error($sformatf("errors pointer: %0d reads before the bad tile and %0d with PTR_ERR set during the traffic",
+                            clean_reads, set_reads));
+    $display("errors pointer: mask back at cycle %0d, descriptor %0d finished at cycle %0d, %0d reads before, %0d set in traffic",
+             watch_cycle, bad_index, descriptors[bad_index].finish_cycle, clean_reads, set_reads);
+    finish_phase("errors pointer", 20000);
+
+    // W1C of DONE and DESC_ERR leaves PTR_ERR, bit 3 clears it
+    reg_write(REG_STATUS, 32'h3);
+    sb_done_flag = 1'b0;
+    reg_expect(REG_STATUS, 32'h000F_010F, 32'h8, "errors pointer: STATUS after writing 1 to DONE and DESC_ERR");
+    expect_irq(0, 0);
+    reg_write(REG_STATUS, 32'h8);
+    sb_ptr_error = 1'b0;
+    expect_irq(2, 4);
+    reg_expect(REG_STATUS, 32'h000F_010F, 32'h0, "errors pointer: STATUS after writing 1 to PTR_ERR");
+
+    // set again, then cleared through META_ERR's bit
+    expect_irq(0, 0);
+    set_pointer_error("errors pointer again");
+    expect_irq(1, 2);
+    sb_done_flag = 1'b0;
+    reg_write(REG_STATUS, 32'h1);
+    reg_expect(REG_STATUS, 32'h000F_010F, 32'h8, "errors pointer: STATUS after writing 1 to DONE");
+    expect_irq(0, 0);
+    reg_write(REG_STATUS, 32'h4);
+    sb_ptr_error = 1'b0;
+    expect_irq(2, 4);
+    reg_expect(REG_STATUS, 32'h000F_010F, 32'h0, "errors pointer: STATUS after writing 1 to META_ERR");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    // One pointer a tile, at pixels of both parities (the decoder's lanes),
+    // at the first and last pixel and sample, and at samples that a 2x
+    // destination never reads
+    for (int probe = 0; probe < 6; probe++) begin
+      bit [4:0] format;
+      string label;
+      format = make_format(probe_samples[probe], probe_fixed[probe], probe % 3);
+      label = $sformatf("errors pointer probe %0d", probe);
+      submit(single_pointer_conversion(format, probe_fragments[probe], probe_pixels[probe],
+                                       probe_sample[probe]).descriptor);
+      if (!descriptors[descriptors.size() - 1].ptr_error)
+        bench_error({label, ": the conversion has no pointer beyond its fragment count"});
+      finish_phase(label, 20000);
+      reg_write(REG_STATUS, 32'h9);
+      sb_ptr_error = 1'b0;
+      sb_done_flag = 1'b0;
+      reg_expect(REG_STATUS, 32'h8, 32'h0, {label, ": PTR_ERR after its clear"});
+    end
   endtask
 
   // backpressure: a full descriptor queue while disabled, slow AXI, hub and descriptor handshakes
@@ -1330,6 +1545,7 @@ module relayout_engine_tb;
     case (name)
       "classes": watchdog_cycles = 70000;
       "random", "workload", "large", "reset_edges": watchdog_cycles = 16000;
+      "errors": watchdog_cycles = 24000;
       default: watchdog_cycles = 10000;
     endcase
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
