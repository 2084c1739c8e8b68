// Shared state of the relayout engine testbench: memory, scoreboard, checks
`timescale 1ps/1ps
package relayout_bench_pkg;

  // Fabric window and registers
  localparam int WINDOW_BITS = 18;
  localparam int WINDOW_WORDS = 1 << WINDOW_BITS;
  localparam int FABRIC_LATENCY = 64;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] REG_DONE_COUNT = 12'h010;
  localparam bit [11:0] REG_DST_OFFSET = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h5352_0100;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef class bench_core;

  // Error reporting
  int error_count = 0;
  localparam int ERROR_LIMIT = 20;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

  // Random numbers
  // Private xorshift generators keep every run repeatable from +seed,
  // whatever the simulator does with $urandom. The hub, the AXI master and the
  // descriptor driver each draw from their own stream, so that the order in
  // which the simulator runs processes of one time step changes no stimulus.
  typedef enum int {
    STREAM_TEST,
    STREAM_HUB,
    STREAM_AXIL,
    STREAM_DESCRIPTOR
  } random_stream_t;

  bit [31:0] random_state [4] = '{32'h1234_5678, 32'h2345_6789, 32'h3456_789A, 32'h4567_89AB};

  function automatic void random_seed(int unsigned seed);
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = (seed + 32'(stream) * 32'h3C6E_F372) * 32'h9E37_79B9 + 32'h6A09_E667;
      if (random_state[stream] == 0)
        random_state[stream] = 32'h1;
      void'(random32(random_stream_t'(stream)));
      void'(random32(random_stream_t'(stream)));
    end
  endfunction

  function automatic bit [31:0] random32(random_stream_t stream = STREAM_TEST);
    bit [31:0] x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int limit, random_stream_t stream = STREAM_TEST);
    if (limit <= 1)
      return 0;
    return int'(random32(stream) % limit);
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Formats
  function automatic int format_samples(bit [4:0] format);
    return 2 << format[1:0];
  endfunction

  function automatic bit format_fixed(bit [4:0] format);
    return format[2];
  endfunction

  function automatic int format_tiling(bit [4:0] format);
    return int'(format[4:3]);
  endfunction

  function automatic bit format_legal(bit [4:0] format);
    return format[1:0] != 2'd3 && format[4:3] != 2'd3;
  endfunction

  function automatic bit [4:0] make_format(int samples, bit fixed, int tiling);
    bit [1:0] code = samples == 2 ? 2'd0 : samples == 4 ? 2'd1 : 2'd2;
    return {2'(tiling), fixed, code};
  endfunction

  function automatic int ceil_log2(int value);
    int width = 0;
    while ((1 << width) < value)
      width++;
    return width;
  endfunction

  function automatic int pointer_width(bit [4:0] format, int fragments);
    if (format_fixed(format))
      return ceil_log2(format_samples(format));
    return ceil_log2(fragments);
  endfunction

  function automatic int mask_words(bit [4:0] format, int fragments);
    return (format_samples(format) * pointer_width(format, fragments) + 3) / 4;
  endfunction

  function automatic int tile_words(bit [4:0] format, int fragments);
    return mask_words(format, fragments) + 8 * fragments;
  endfunction

  // Tiling modes
  function automatic void pixel_position(int tiling, int index, output int x, output int y);
    int word = index / 4;
    int slot = index % 4;
    case (tiling)
      0: begin
        x = 4 * (word % 2) + slot;
        y = word / 2;
      end
      1: begin
        x = 2 * (word % 4) + (slot % 2);
        y = 2 * (word / 4) + slot / 2;
      end
      default: begin
        x = 4 * ((word / 2) % 2) + slot;
        y = 2 * (word / 4) + word % 2;
      end
    endcase
  endfunction

  // Pixel index of (x, y) in each tiling mode, filled once by pixel_tables().
  // Loops over pixels run to tile_pixels, a variable, so that the simulator
  // keeps them as loops instead of unrolling them into every caller.
  int tile_pixels = 32;
  int pixel_at [3][8][4];

  function automatic void pixel_tables();
    bench_core::pixel_tables();
  endfunction

  // Tile conversion
  // convert_tile reads tile_source and writes tile_result, both up to 70 words.
  bit [127:0] tile_source [70];
  bit [127:0] tile_result [70];

  function automatic int source_field(int position, int width);
    return bench_core::source_field(position, width);
  endfunction

  function automatic void convert_tile(input bit [4:0] src_format, input int src_fragments,
                                       input bit [4:0] dst_format, output int dst_fragments,
                                       output int dst_words);
    bench_core::convert_tile(src_format, src_fragments, dst_format, dst_fragments, dst_words);
  endfunction

  // Memories
  // mem is the hub's memory and expect_mem the scoreboard's prediction.
  // unchecked marks words that a descriptor cut short by a reset may have left
  // in any state.
  bit [127:0] mem [WINDOW_WORDS];
  bit [127:0] expect_mem [WINDOW_WORDS];
  bit unchecked [WINDOW_WORDS];

  // Lanes allowed to read or write each word, and the bytes a write may enable
  bit [7:0] read_lanes [WINDOW_WORDS];
  bit [7:0] write_lanes [WINDOW_WORDS];
  bit [15:0] write_bytes [WINDOW_WORDS];

  // Descriptor that last claimed each word, plus one (0: none)
  int read_owner [WINDOW_WORDS];

  // Descriptors that will write each word, in acceptance order (key: 4 x word,
  // plus the tile slot for metadata words, which two descriptors of a split
  // surface can share). The hub takes the oldest claimer of each beat.
  int write_claims [longint][$];

  function automatic void clear_window();
    bench_core::clear_window();
  endfunction

  // The window is mapped at every address whose bits above it are one of the
  // window tags. Tag 0 is always mapped, and a phase can map more to place
  // surfaces high in the address space or to let a destination wrap at 2^24.
  bit window_tags [bit [43-WINDOW_BITS:0]];
  bit [43-WINDOW_BITS:0] surface_tag = '0;

  function automatic int window_word(bit [43:0] address);
    return int'(address[WINDOW_BITS-1:0]);
  endfunction

  function automatic bit in_window(bit [43:0] address);
    return address[43:WINDOW_BITS] == '0 || window_tags.exists(address[43:WINDOW_BITS]);
  endfunction

  function automatic void map_window(bit [43:0] address);
    window_tags[address[43:WINDOW_BITS]] = 1'b1;
  endfunction

  // Surfaces made from here on lie at the window mapped by this tag.
  function automatic void place_surfaces(bit [43-WINDOW_BITS:0] tag);
    surface_tag = tag;
    window_tags[tag] = 1'b1;
  endfunction

  // Scoreboard
  typedef struct {
    bit [127:0] data;
    bit dropped;
    bit meta_error;
    int tiles;
    int runs;
    int read_beats;
    int write_beats;
    int end_offset;
    // filled in by the hub
    longint first_read_cycle;
    longint finish_cycle;
    int written_beats;
    int answered_beats;
    bit aborted;
  } descriptor_record_t;

  descriptor_record_t descriptors [$];

  int sb_offset = 0;
  int sb_run_count = 0;
  int sb_done_count = 0;
  bit sb_desc_error = 1'b0;
  bit sb_meta_error = 1'b0;
  bit sb_done_flag = 1'b0;
  int sb_tiles = 0;
  int sb_read_beats = 0;
  int sb_write_beats = 0;

  // last data word of every tile, per lane in order, for the tile completion times
  int lane_tile_last [8][$];
  longint lane_tile_done [8][$];

  function automatic void scoreboard_reset();
    sb_offset = 0;
    sb_run_count = 0;
    sb_done_count = 0;
    sb_desc_error = 1'b0;
    sb_meta_error = 1'b0;
    sb_done_flag = 1'b0;
    sb_tiles = 0;
    sb_read_beats = 0;
    sb_write_beats = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_tile_last[lane].delete();
      lane_tile_done[lane].delete();
    end
  endfunction

  function automatic bit descriptor_legal(bit [127:0] descriptor);
    bit [19:0] first_tile = descriptor[83:64];
    bit [15:0] tile_count = descriptor[111:96];
    return format_legal(descriptor[88:84]) && format_legal(descriptor[93:89]) && tile_count != 0
           && (int'(first_tile) + int'(tile_count)) <= (1 << 20);
  endfunction

  function automatic void mark_read(int word, int lane, int owner);
    read_lanes[word][lane] = 1'b1;
    read_owner[word] = owner;
  endfunction

  function automatic void mark_write(int word, int lane, bit [15:0] bytes, int owner);
    write_lanes[word][lane] = 1'b1;
    write_bytes[word] |= bytes;
    if (bytes == 16'hFFFF) begin
      write_claims[4 * longint'(word)].push_back(owner);
    end else begin
      for (int slot = 0; slot < 4; slot++)
        if (bytes[4 * slot])
          write_claims[4 * longint'(word) + slot].push_back(owner);
    end
  endfunction

  // Predicts one descriptor in acceptance order and returns its index.
  function automatic int scoreboard_descriptor(bit [127:0] descriptor);
    return bench_core::scoreboard_descriptor(descriptor);
  endfunction

  // Marks every word that a descriptor could write as free to hold anything.
  function automatic void release_descriptor_writes(int index);
    bench_core::release_descriptor_writes(index);
  endfunction

  // Full window comparison, returns the number of differing words.
  function automatic int compare_window(string label);
    return bench_core::compare_window(label);
  endfunction

  // Clock and reset timing
  // The bench drives both resets itself, so every window below is computed from
  // the times of its own reset edges and never from a clocked monitor, to avoid
  // races between the two clocks' processes.
  longint period_ps = 909;
  longint first_edge_ps = 455;
  longint core_fall_ps = 0;
  longint core_rise_ps = 0;
  longint axil_fall_ps = 0;
  longint axil_rise_ps = 0;
  bit core_in_reset = 1'b1;
  bit axil_in_reset = 1'b1;

  function automatic longint current_cycle();
    return ($time - first_edge_ps) / period_ps;
  endfunction

  // clk edges after an event, counting the edge at the current time
  function automatic longint clk_edges_since(longint event_ps);
    longint previous = event_ps < first_edge_ps ? -1 : (event_ps - first_edge_ps) / period_ps;
    return current_cycle() - previous;
  endfunction

  // Ports of a domain must hold ready and valid low while its chain flops are
  // asserted: two synchronizer flops then three chain flops give edges 5 after the
  // reset falls (registered outputs) up to edge 5 after it rises.
  function automatic bit core_ports_closed();
    if (core_rise_ps == 0)
      return 1'b0;
    if (core_in_reset)
      return clk_edges_since(core_fall_ps) >= 5;
    return core_rise_ps != 0 && clk_edges_since(core_rise_ps) <= 5;
  endfunction

  // The AXI front sees the core's chain at its own edges, one axil_clk cycle later.
  function automatic bit core_closed_to_axil();
    if (core_rise_ps == 0)
      return 1'b0;
    if (core_in_reset)
      return clk_edges_since(core_fall_ps) >= 6;
    return core_rise_ps != 0 && clk_edges_since(core_rise_ps) <= 5;
  endfunction

  function automatic bit axil_ports_closed();
    if (axil_rise_ps == 0)
      return 1'b0;
    if (axil_in_reset)
      return clk_edges_since(axil_fall_ps) >= 10;
    return axil_rise_ps != 0 && clk_edges_since(axil_rise_ps) <= 10;
  endfunction

  // Window in which fab_rd_ready may be low: the core reset and a few cycles after it
  function automatic bit read_ready_free();
    return core_in_reset || clk_edges_since(core_rise_ps) <= 8;
  endfunction

  // Hub settings
  int rq_ready_percent = 100;
  int wq_ready_percent = 100;
  int wr_ready_percent = 100;
  longint stall_from [8];
  longint stall_until [8];
  int response_delay_max = 4;
  int read_latency = FABRIC_LATENCY;

  // Hub state
  typedef struct {
    bit [43:0] address;
    int beats;
    int done;
    longint due;
  } read_request_t;

  typedef struct {
    bit [43:0] address;
    int beats;
    int done;
    int owner;
  } write_request_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0] strobes;
    longint cycle;
  } write_beat_t;

  typedef struct {
    longint due;
    int owner;
    int beats;
  } response_t;

  read_request_t read_queue [8][$];
  write_request_t write_queue [8][$];
  write_beat_t beat_queue [8][$];
  response_t response_queue [8][$];

  // Hub counters
  longint read_requests = 0;
  longint read_beats = 0;
  longint write_requests = 0;
  longint write_beats = 0;
  longint write_responses = 0;
  longint first_read_request = -1;
  longint last_read_beat = -1;
  longint first_read_beat = -1;
  longint first_write_beat = -1;
  longint last_write_beat = -1;

  // Longest run of write beats on consecutive cycles per lane, inside a window
  longint streak_from [8];
  longint streak_until [8];
  int streak_now [8];
  int streak_best [8];
  longint streak_last [8];

  // Write beats per lane from a cycle on, and the idle cycles before its last beat
  longint rate_from [8];
  int rate_beats [8];
  longint rate_last [8];
  longint rate_idle [8][$];

  function automatic void hub_clear();
    for (int lane = 0; lane < 8; lane++) begin
      read_queue[lane].delete();
      write_queue[lane].delete();
      beat_queue[lane].delete();
      response_queue[lane].delete();
    end
  endfunction

  function automatic void counters_clear();
    read_requests = 0;
    read_beats = 0;
    write_requests = 0;
    write_beats = 0;
    write_responses = 0;
    first_read_request = -1;
    last_read_beat = -1;
    first_read_beat = -1;
    first_write_beat = -1;
    last_write_beat = -1;
    for (int lane = 0; lane < 8; lane++) begin
      streak_now[lane] = 0;
      streak_best[lane] = 0;
      streak_last[lane] = -2;
      streak_from[lane] = 0;
      streak_until[lane] = 0;
      stall_from[lane] = 0;
      stall_until[lane] = 0;
      rate_from[lane] = -1;
      rate_beats[lane] = 0;
      rate_last[lane] = -1;
      rate_idle[lane].delete();
    end
  endfunction

  function automatic bit hub_idle();
    for (int lane = 0; lane < 8; lane++) begin
      if (read_queue[lane].size() != 0 || write_queue[lane].size() != 0
          || beat_queue[lane].size() != 0 || response_queue[lane].size() != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Leftovers once the engine is idle: requests without beats or beats without requests
  function automatic void hub_check_idle(string label);
    bench_core::hub_check_idle(label);
  endfunction

  // True when every accepted descriptor that was not dropped has all its write responses
  function automatic bit descriptors_answered();
    foreach (descriptors[d]) begin
      if (!descriptors[d].dropped && !descriptors[d].aborted
          && descriptors[d].answered_beats < descriptors[d].write_beats)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Surfaces
  // The window holds 64 surface slots of 64 KiB. Slot 0 is left empty so that
  // stray accesses to address 0 stand out.
  int next_slot = 1;

  function automatic int take_slots(int count);
    int slot = next_slot;
    next_slot += count;
    if (next_slot > (1 << (WINDOW_BITS - 12)))
      $fatal(1, "bench surfaces exceed the memory window");
    return slot;
  endfunction

  function automatic void put_word(int word, bit [127:0] value);
    mem[word] = value;
    expect_mem[word] = value;
  endfunction

  // Fragment count picks
  // FRAGMENTS_ALTERNATE gives even tiles the stated count and odd tiles one.
  typedef enum int {
    FRAGMENTS_ANY,
    FRAGMENTS_FIXED,
    FRAGMENTS_ANY_UP_TO_8,
    FRAGMENTS_ALTERNATE
  } fragment_pick_t;

  // Writes one random source tile: per pixel a random subset of fragments, at
  // least one pixel using as many as the samples allow, random planes and
  // random bits above the mask.
  function automatic void write_source_tile(int word, bit [4:0] format, int fragments, int out_of_range_percent);
    bench_core::write_source_tile(word, format, fragments, out_of_range_percent);
  endfunction

  // Writes a source run of tiles: the metadata groups get random words first,
  // so that tiles outside the run carry junk, and the data is packed within
  // each group with small gaps between groups. Returns the words used.
  function automatic int make_source(int slot, int data_start, int first_tile, int count, bit [4:0] format,
                                     fragment_pick_t pick, int fragments, int bad_meta_percent,
                                     int out_of_range_percent);
    return bench_core::make_source(slot, data_start, first_tile, count, format, pick, fragments, bad_meta_percent, out_of_range_percent);
  endfunction

  // Surface pool
  // Descriptors share source and destination slots. Each takes whole groups of
  // tile indices, the same in both, so no two descriptors touch one metadata
  // word. Tiles 0 to 1023 keep their metadata in the first 4 KiB of a slot.
  int pool_tile = 0;
  int pool_source_slot = -1;
  int pool_source_word = 0;
  int pool_source_end = 0;
  int pool_dest_slot = -1;
  int pool_dest_unit = 0;
  int pool_dest_end = 0;

  function automatic void pool_clear();
    pool_source_slot = -1;
    pool_dest_slot = -1;
    pool_tile = 0;
  endfunction

  function automatic void pool_take(int first_in_group, int count, int source_words, int dest_words,
                                    output int source_slot, output int data_start, output int dest_slot,
                                    output int dst_start, output int first_tile);
    bench_core::pool_take(first_in_group, count, source_words, dest_words, source_slot, data_start, dest_slot, dst_start, first_tile);
  endfunction

  function automatic bit [127:0] make_descriptor(int src_slot, int dst_slot, int first_tile, bit [4:0] src_format,
                                                 bit [4:0] dst_format, bit continue_offset, bit wait_flag,
                                                 int count, int dst_start);
    return {16'(dst_start), 16'(count), wait_flag, continue_offset, dst_format, src_format, 20'(first_tile),
            surface_tag, 6'(dst_slot), surface_tag, 6'(src_slot)};
  endfunction

  // A conversion on surfaces from the pool
  typedef struct {
    bit [127:0] descriptor;
    int source_slot;
    int dest_slot;
    int first_tile;
    int dst_start;
  } conversion_t;

  function automatic conversion_t new_conversion(bit [4:0] src_format, bit [4:0] dst_format, int first_in_group,
                                                 int count, fragment_pick_t pick, int fragments,
                                                 int bad_meta_percent, int out_of_range_percent);
    return bench_core::new_conversion(src_format, dst_format, first_in_group, count, pick, fragments, bad_meta_percent, out_of_range_percent);
  endfunction

  function automatic bit [4:0] random_format();
    return make_format(2 << random_below(3), bit'(random_below(2)), random_below(3));
  endfunction

  // Reference model cases
  bit [127:0] case_image [WINDOW_WORDS];
  bit [127:0] case_descriptors [0:4095];
  bit [31:0] case_check [0:7];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_image(string path);
    return bench_core::load_image(path);
  endfunction

  // Loads NAME.mem into both memories, NAME.desc and NAME.chk, and returns the
  // descriptor count, or -1 when a file is missing.
  function automatic int load_case(string name);
    return bench_core::load_case(name);
  endfunction

  // Compares the scoreboard's prediction of a whole case with NAME.exp and NAME.chk.
  function automatic void cross_check_case(string name);
    bench_core::cross_check_case(name);
  endfunction

  // Heavy functions live in a class so that the simulator builds each of them
  // once instead of inlining it into every caller.
  class bench_core;

    static function automatic int source_field(int position, int width);
      int value = 0;
      for (int b = 0; b < width; b++)
        value |= int'(tile_source[(position + b) / 128][(position + b) % 128]) << b;
      return value;
    endfunction

    static function automatic void convert_tile(input bit [4:0] src_format, input int src_fragments,
                                         input bit [4:0] dst_format, output int dst_fragments,
                                         output int dst_words);
      int src_samples = format_samples(src_format);
      int dst_samples = format_samples(dst_format);
      int src_width = pointer_width(src_format, src_fragments);
      int src_mask = mask_words(src_format, src_fragments);
      int dst_width;
      int dst_mask;
      bit [7:0] referenced [32];
      int pointer [32][8];
      int source_pixel [32];

      dst_fragments = 1;
      for (int pd = 0; pd < tile_pixels; pd++) begin
        int x;
        int y;
        pixel_position(format_tiling(dst_format), pd, x, y);
        source_pixel[pd] = pixel_at[format_tiling(src_format)][x][y];
        referenced[pd] = 8'h00;
        for (int j = 0; j < dst_samples; j++) begin
          int source_sample = j * src_samples / dst_samples;
          int fragment = source_field((source_pixel[pd] * src_samples + source_sample) * src_width, src_width);
          if (fragment >= src_fragments)
            fragment = 0;
          pointer[pd][j] = fragment;
          referenced[pd][fragment] = 1'b1;
        end
        if ($countones(referenced[pd]) > dst_fragments)
          dst_fragments = $countones(referenced[pd]);
      end

      dst_width = pointer_width(dst_format, dst_fragments);
      dst_mask = mask_words(dst_format, dst_fragments);
      for (int w = 0; w < tile_pixels * 2 + 6; w++)
        tile_result[w] = '0;

      // new pointers
      for (int pd = 0; pd < tile_pixels; pd++) begin
        for (int j = 0; j < dst_samples; j++) begin
          bit [7:0] below = referenced[pd] & ((8'd1 << pointer[pd][j]) - 8'd1);
          int value = $countones(below);
          for (int b = 0; b < dst_width; b++) begin
            int n = (pd * dst_samples + j) * dst_width + b;
            tile_result[n / 128][n % 128] = value[b];
          end
        end
      end

      // kept planes
      for (int pd = 0; pd < tile_pixels; pd++) begin
        int k = 0;
        int ps = source_pixel[pd];
        for (int f = 0; f < 8; f++) begin
          if (referenced[pd][f]) begin
            tile_result[dst_mask + 8 * k + pd / 4][32 * (pd % 4) +: 32] =
              tile_source[src_mask + 8 * f + ps / 4][32 * (ps % 4) +: 32];
            k++;
          end
        end
      end

      dst_words = dst_mask + 8 * dst_fragments;
    endfunction

    static function automatic void pixel_tables();
      for (int tiling = 0; tiling < 3; tiling++) begin
        for (int index = 0; index < tile_pixels; index++) begin
          int x;
          int y;
          pixel_position(tiling, index, x, y);
          pixel_at[tiling][x][y] = index;
        end
      end
    endfunction

    static function automatic void clear_window();
      for (int w = 0; w < WINDOW_WORDS; w++) begin
        mem[w] = '0;
        expect_mem[w] = '0;
        unchecked[w] = 1'b0;
        read_lanes[w] = '0;
        write_lanes[w] = '0;
        write_bytes[w] = '0;
        read_owner[w] = 0;
      end
      write_claims.delete();
      window_tags.delete();
      surface_tag = '0;
    endfunction

    static function automatic int scoreboard_descriptor(bit [127:0] descriptor);
      descriptor_record_t record;
      bit [43:0] src_base = {descriptor[31:0], 12'h000};
      bit [43:0] dst_base = {descriptor[63:32], 12'h000};
      int first_tile = int'(descriptor[83:64]);
      bit [4:0] src_format = descriptor[88:84];
      bit [4:0] dst_format = descriptor[93:89];
      bit continue_offset = descriptor[94];
      int tile_count = int'(descriptor[111:96]);
      int owner = descriptors.size() + 1;
      int last_tile = first_tile + tile_count - 1;

      record.data = descriptor;
      record.dropped = 1'b0;
      record.meta_error = 1'b0;
      record.tiles = 0;
      record.runs = 0;
      record.read_beats = 0;
      record.write_beats = 0;
      record.first_read_cycle = -1;
      record.finish_cycle = -1;
      record.written_beats = 0;
      record.answered_beats = 0;
      record.aborted = 1'b0;

      if (!descriptor_legal(descriptor)) begin
        record.dropped = 1'b1;
        record.end_offset = sb_offset;
        sb_desc_error = 1'b1;
        descriptors.push_back(record);
        return owner - 1;
      end

      if (!continue_offset)
        sb_offset = (int'(descriptor[127:112]) * 256) % (1 << 24);

      for (int group = first_tile / 4; group <= last_tile / 4; group++) begin
        int lane = sb_run_count % 8;
        int run_first = group * 4 < first_tile ? first_tile : group * 4;
        int run_last = group * 4 + 3 > last_tile ? last_tile : group * 4 + 3;
        bit [31:0] meta [4];
        int src_offset [4];
        int src_fragments [4];
        int src_size [4];
        int run_mask_words = 0;
        int span;
        bit [15:0] meta_bytes = '0;
        int meta_word = window_word(src_base + 44'(group));
        int dst_meta_word = window_word(dst_base + 44'(group));
        bit [127:0] dst_meta = expect_mem[dst_meta_word];

        sb_run_count++;
        record.runs++;
        mark_read(meta_word, lane, owner);

        // source metadata and fetch span
        for (int t = run_first; t <= run_last; t++) begin
          meta[t % 4] = expect_mem[meta_word][32 * (t % 4) +: 32];
          src_offset[t % 4] = int'(meta[t % 4][23:0]);
          src_fragments[t % 4] = int'(meta[t % 4][26:24]) + 1;
          src_size[t % 4] = tile_words(src_format, src_fragments[t % 4]);
          run_mask_words += mask_words(src_format, src_fragments[t % 4]);
          if (meta[t % 4][28:27] >= 2'd2 || src_fragments[t % 4] > format_samples(src_format)) begin
            record.meta_error = 1'b1;
            sb_meta_error = 1'b1;
          end
        end
        span = src_offset[run_last % 4] + src_size[run_last % 4] - src_offset[run_first % 4];
        for (int w = 0; w < span; w++)
          mark_read(window_word(src_base + 44'(src_offset[run_first % 4] + w)), lane, owner);
        record.read_beats += 1 + span + (span > 192 ? run_mask_words : 0);

        // conversion and destination
        for (int t = run_first; t <= run_last; t++) begin
          int dst_fragments;
          int dst_words;
          for (int w = 0; w < 70; w++)
            tile_source[w] = w < src_size[t % 4] ? expect_mem[window_word(src_base + 44'(src_offset[t % 4] + w))] : '0;
          convert_tile(src_format, src_fragments[t % 4], dst_format, dst_fragments, dst_words);
          for (int w = 0; w < dst_words; w++) begin
            int word = window_word(dst_base + 44'(32'((sb_offset + w) % (1 << 24))));
            expect_mem[word] = tile_result[w];
            mark_write(word, lane, 16'hFFFF, owner);
          end
          lane_tile_last[lane].push_back(window_word(dst_base + 44'(32'((sb_offset + dst_words - 1) % (1 << 24)))));
          dst_meta[32 * (t % 4) +: 32] = {5'b00000, 3'(dst_fragments - 1), 24'(sb_offset)};
          meta_bytes[4 * (t % 4) +: 4] = 4'hF;
          sb_offset = (sb_offset + dst_words) % (1 << 24);
          record.write_beats += dst_words;
          record.tiles++;
        end
        expect_mem[dst_meta_word] = dst_meta;
        mark_write(dst_meta_word, lane, meta_bytes, owner);
        record.write_beats += 1;
      end

      record.end_offset = sb_offset;
      sb_done_count++;
      sb_done_flag = 1'b1;
      sb_tiles += record.tiles;
      sb_read_beats += record.read_beats;
      sb_write_beats += record.write_beats;
      descriptors.push_back(record);
      return owner - 1;
    endfunction

    static function automatic void release_descriptor_writes(int index);
      foreach (write_claims[key]) begin
        foreach (write_claims[key][i])
          if (write_claims[key][i] == index + 1)
            unchecked[int'(key / 4)] = 1'b1;
      end
    endfunction

    static function automatic int compare_window(string label);
      int differences = 0;
      for (int w = 0; w < WINDOW_WORDS; w++) begin
        if (!unchecked[w] && mem[w] != expect_mem[w]) begin
          differences++;
          if (differences <= 4)
            bench_error($sformatf("%s: word 0x%05h is %032h, expected %032h", label, w, mem[w], expect_mem[w]));
        end
      end
      if (differences > 4)
        bench_error($sformatf("%s: %0d words differ in all", label, differences));
      return differences;
    endfunction

    static function automatic bit load_image(string path);
      if (!file_exists(path)) begin
        bench_error($sformatf("cannot open %s", path));
        return 1'b0;
      end
      for (int w = 0; w < WINDOW_WORDS; w++)
        case_image[w] = '0;
      $readmemh(path, case_image);
      return 1'b1;
    endfunction

    static function automatic int load_case(string name);
      string base = {"tests/cases/", name};
      if (!file_exists({base, ".desc"}) || !file_exists({base, ".chk"})) begin
        bench_error($sformatf("case %s is incomplete", name));
        return -1;
      end
      for (int i = 0; i < 8; i++)
        case_check[i] = '0;
      for (int i = 0; i < 4096; i++)
        case_descriptors[i] = '0;
      $readmemh({base, ".chk"}, case_check);
      $readmemh({base, ".desc"}, case_descriptors);
      if (!load_image({base, ".mem"}))
        return -1;
      for (int w = 0; w < WINDOW_WORDS; w++) begin
        mem[w] = case_image[w];
        expect_mem[w] = case_image[w];
      end
      if (case_check[0] == 0 || case_check[0] > 4096) begin
        bench_error($sformatf("case %s: descriptor count %0d out of range", name, case_check[0]));
        return -1;
      end
      return int'(case_check[0]);
    endfunction

    static function automatic void cross_check_case(string name);
      int differences = 0;
      if (!load_image({"tests/cases/", name, ".exp"}))
        return;
      for (int w = 0; w < WINDOW_WORDS; w++) begin
        if (expect_mem[w] != case_image[w]) begin
          differences++;
          if (differences <= 4)
            bench_error($sformatf("scoreboard and case %s differ at word 0x%05h: %032h against %032h",
                                  name, w, expect_mem[w], case_image[w]));
        end
      end
      if (differences > 0)
        bench_error($sformatf("scoreboard and case %s differ in %0d words", name, differences));
      if (case_check[1] != 32'(sb_done_count))
        bench_error($sformatf("case %s: DONE_COUNT %0d in the case, %0d predicted", name, case_check[1], sb_done_count));
      if (case_check[2] != 32'(sb_offset))
        bench_error($sformatf("case %s: DST_OFFSET 0x%0h in the case, 0x%0h predicted", name, case_check[2], sb_offset));
      if (case_check[3][2:0] != {sb_meta_error, sb_desc_error, sb_done_count != 0} || case_check[3][3])
        bench_error($sformatf("case %s: STATUS 0x%0h in the case, 0x%0h predicted", name, case_check[3],
                              {sb_meta_error, sb_desc_error, sb_done_count != 0}));
      if (case_check[4] != 32'(sb_tiles))
        bench_error($sformatf("case %s: %0d tiles in the case, %0d predicted", name, case_check[4], sb_tiles));
      if (case_check[5] != 32'(sb_read_beats))
        bench_error($sformatf("case %s: %0d read beats in the case, %0d predicted", name, case_check[5], sb_read_beats));
      if (case_check[6] != 32'(sb_write_beats))
        bench_error($sformatf("case %s: %0d write beats in the case, %0d predicted", name, case_check[6], sb_write_beats));
    endfunction

    static function automatic void hub_check_idle(string label);
      for (int lane = 0; lane < 8; lane++) begin
        if (write_queue[lane].size() != 0)
          bench_error($sformatf("%s: lane %0d has %0d write requests short of %0d beats", label, lane,
                                write_queue[lane].size(),
                                write_queue[lane][0].beats - write_queue[lane][0].done));
        if (beat_queue[lane].size() != 0)
          bench_error($sformatf("%s: lane %0d has %0d write beats with no request", label, lane,
                                beat_queue[lane].size()));
        if (read_queue[lane].size() != 0 || response_queue[lane].size() != 0)
          bench_error($sformatf("%s: lane %0d still has reads or responses pending", label, lane));
      end
    endfunction

    static function automatic void write_source_tile(int word, bit [4:0] format, int fragments, int out_of_range_percent);
      int samples = format_samples(format);
      int width = pointer_width(format, fragments);
      int masks = mask_words(format, fragments);
      int widest = random_below(32);
      bit [127:0] tile [70];
      for (int w = 0; w < 70; w++)
        tile[w] = random128();
      for (int p = 0; p < tile_pixels; p++) begin
        int limit = fragments < samples ? fragments : samples;
        int used = p == widest ? limit : 1 + random_below(limit);
        int choice [8];
        int start = random_below(fragments);
        for (int k = 0; k < used; k++)
          choice[k] = p == widest ? (start + k) % fragments : random_below(fragments);
        for (int j = 0; j < samples; j++) begin
          int value = j < used && p == widest ? choice[j] : choice[random_below(used)];
          if (width > 0 && (1 << width) > fragments && random_below(100) < out_of_range_percent)
            value = fragments + random_below((1 << width) - fragments);
          for (int b = 0; b < width; b++) begin
            int n = (p * samples + j) * width + b;
            tile[n / 128][n % 128] = value[b];
          end
        end
      end
      for (int w = 0; w < masks + 8 * fragments; w++)
        put_word(word + w, tile[w]);
    endfunction

    static function automatic int make_source(int slot, int data_start, int first_tile, int count, bit [4:0] format,
                                       fragment_pick_t pick, int fragments, int bad_meta_percent,
                                       int out_of_range_percent);
      int last_tile = first_tile + count - 1;
      int base = slot * 4096;
      int offset = data_start;
      int samples = format_samples(format);

      for (int group = first_tile / 4; group <= last_tile / 4; group++)
        put_word(base + group, random128());
      for (int t = first_tile; t <= last_tile; t++) begin
        int frags;
        bit [1:0] code = 2'(random_below(2));
        bit [31:0] meta;
        case (pick)
          FRAGMENTS_FIXED: frags = fragments;
          FRAGMENTS_ANY_UP_TO_8: frags = 1 + random_below(8);
          FRAGMENTS_ALTERNATE: frags = t % 2 == 0 ? fragments : 1;
          default: frags = 1 + random_below(samples);
        endcase
        if (random_below(100) < bad_meta_percent) begin
          if (random_below(2) == 0 && samples < 8)
            frags = samples + 1 + random_below(8 - samples);
          else
            code = 2'd2 + 2'(random_below(2));
        end
        if (t % 4 == 0 && t != first_tile)
          offset += random_below(3);
        meta = {3'(random32()), code, 3'(frags - 1), 24'(offset)};
        expect_mem[base + t / 4][32 * (t % 4) +: 32] = meta;
        mem[base + t / 4][32 * (t % 4) +: 32] = meta;
        write_source_tile(base + offset, format, frags, out_of_range_percent);
        offset += tile_words(format, frags);
      end
      return offset - data_start;
    endfunction

    static function automatic void pool_take(int first_in_group, int count, int source_words, int dest_words,
                                      output int source_slot, output int data_start, output int dest_slot,
                                      output int dst_start, output int first_tile);
      int groups = (first_in_group + count + 3) / 4;
      int dest_units = (dest_words + 255) / 256;
      if (pool_source_slot < 0 || pool_tile + 4 * groups > 1024 || pool_source_word + source_words > pool_source_end
          || pool_dest_unit + dest_units > pool_dest_end) begin
        int source_slots = (256 + source_words + 4095) / 4096;
        int dest_slots = (16 + dest_units + 15) / 16;
        if (source_slots < 2)
          source_slots = 2;
        if (dest_slots < 2)
          dest_slots = 2;
        pool_source_slot = take_slots(source_slots);
        pool_source_word = 256;
        pool_source_end = source_slots * 4096;
        pool_dest_slot = take_slots(dest_slots);
        for (int w = 0; w < dest_slots * 4096; w++)
          put_word(pool_dest_slot * 4096 + w, random128());
        pool_dest_unit = 1;
        pool_dest_end = dest_slots * 16;
        pool_tile = 0;
      end
      source_slot = pool_source_slot;
      data_start = pool_source_word;
      dest_slot = pool_dest_slot;
      dst_start = pool_dest_unit;
      first_tile = pool_tile + first_in_group;
      pool_tile += 4 * groups;
      pool_source_word += source_words;
      pool_dest_unit += dest_units;
    endfunction

    static function automatic conversion_t new_conversion(bit [4:0] src_format, bit [4:0] dst_format, int first_in_group,
                                                   int count, fragment_pick_t pick, int fragments,
                                                   int bad_meta_percent, int out_of_range_percent);
      conversion_t conversion;
      int data_start;
      pool_take(first_in_group, count, count * 70 + 8, count * 70, conversion.source_slot, data_start,
                conversion.dest_slot, conversion.dst_start, conversion.first_tile);
      void'(make_source(conversion.source_slot, data_start, conversion.first_tile, count, src_format, pick,
                        fragments, bad_meta_percent, out_of_range_percent));
      conversion.descriptor = make_descriptor(conversion.source_slot, conversion.dest_slot, conversion.first_tile,
                                              src_format, dst_format, 1'b0, 1'b0, count, conversion.dst_start);
      return conversion;
    endfunction

  endclass

endpackage
