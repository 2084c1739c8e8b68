// Fragment remapping
//
// We take PIXELS_PER_CYCLE decoded pixels a cycle, pick each destination
// sample's source sample, and find the pixel's referenced set and its new
// pointers. Results are stored by destination pixel index: the referenced
// sets in two banks for the crossbar, so the next tile can be decoded while
// the crossbar works, and the new pointers in one buffer for fmask_enc. The
// largest referenced set gives the tile's fragment count and size.

module frag_remap #(
  // 2, 4 or 8; it must divide the 32 pixels of a tile
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            pixels_valid,
  input  logic                            pixels_first,
  input  logic                            pixels_last,
  input  logic [PIXELS_PER_CYCLE*24-1:0]  pixels_pointers,
  input  logic [27:0]                     tile_record,

  output logic                            bank_room,
  output logic                            pointers_room,

  // decoded tile
  output logic                            decoded_valid,
  output logic [27:0]                     decoded_record,
  output logic [2:0]                      decoded_count,
  output logic [6:0]                      decoded_size,

  // tiles to convert, one for each bank
  output logic [1:0]                      queue_full,
  output logic [55:0]                     queue_record,
  output logic [5:0]                      queue_count,
  output logic [13:0]                     queue_size,
  input  logic [1:0]                      queue_release,

  output logic [511:0]                    referenced,
  output logic [767:0]                    new_pointers,
  input  logic                            pointers_release
);

  localparam int LANES = PIXELS_PER_CYCLE;
  localparam int GROUPS = 32 / PIXELS_PER_CYCLE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS = $clog2(LANES);

  function automatic logic uniform(input logic [27:0] tile);
    return !tile[15] && (tile[12:10] == 3'd0);
  endfunction

  // Tile context
  // The decoder holds its record until the cycle after its last pixels, so
  // stage A reads it directly and later stages use our own copy.
  logic [27:0] record;
  logic [1:0]  src_sample_bits;
  logic [1:0]  src_tiling;
  logic [1:0]  dst_sample_bits;
  logic [1:0]  dst_tiling;
  logic [1:0]  size_sample_bits;
  logic        dst_fixed;
  logic        convert;

  always_ff @(posedge clk) begin
    if (pixels_first) begin
      record <= tile_record;
    end
  end

  assign src_sample_bits = tile_record[14:13] + 2'd1;
  assign src_tiling = tile_record[17:16];
  assign dst_sample_bits = tile_record[19:18] + 2'd1;
  assign dst_tiling = tile_record[22:21];
  assign size_sample_bits = record[19:18] + 2'd1;
  assign dst_fixed = record[20];
  assign convert = record[27];

  // Stage A: sample mapping, referenced sets, destination index
  logic [GROUP_BITS-1:0] group;
  logic                  stage_valid;
  logic                  stage_last;
  logic [LANES*24-1:0]   stage_pointers;
  logic [LANES*8-1:0]    stage_sets;
  logic [LANES*5-1:0]    stage_index;

  logic [GROUP_BITS-1:0] current_group;
  logic [LANES*24-1:0]   mapped;
  logic [LANES*8-1:0]    sets;
  logic [LANES*5-1:0]    index;

  assign current_group = pixels_first ? '0 : group;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] pixel;
      logic [2:0] word;
      logic [1:0] slot;
      logic [2:0] x;
      logic [1:0] y;

      sets[lane*8 +: 8] = '0;
      for (int sample = 0; sample < 8; sample++) begin
        logic [2:0] source;
        logic [2:0] pointer;
        source = 3'((sample << src_sample_bits) >> dst_sample_bits);
        pointer = pixels_pointers[lane*24 + source*3 +: 3];
        if (sample >= (1 << dst_sample_bits)) begin
          pointer = '0;
        end else begin
          sets[lane*8 + int'(pointer)] = 1'b1;
        end
        mapped[lane*24 + sample*3 +: 3] = pointer;
      end

      // source pixel to (x, y) to destination pixel
      pixel = {current_group, LANE_BITS'(lane)};
      word = pixel[4:2];
      slot = pixel[1:0];
      unique case (src_tiling)
        2'd1: begin
          x = {word[1:0], slot[0]};
          y = {word[2], slot[1]};
        end
        2'd2: begin
          x = {word[1], slot};
          y = {word[2], word[0]};
        end
        default: begin
          x = {word[0], slot};
          y = word[2:1];
        end
      endcase
      unique case (dst_tiling)
        2'd1: index[lane*5 +: 5] = {y[1], x[2:1], y[0], x[0]};
        2'd2: index[lane*5 +: 5] = {y[1], x[2], y[0], x[1:0]};
        default: index[lane*5 +: 5] = {y, x};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= pixels_valid;
      stage_last <= pixels_valid && pixels_last;
      if (pixels_first) begin
        group <= GROUP_BITS'(1);
      end else if (pixels_valid) begin
        group <= group + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixels_valid) begin
      stage_pointers <= mapped;
      stage_sets <= sets;
      stage_index <= index;
    end
  end

  // Stage B: new pointers and fragment counts
  logic [LANES*24-1:0] renamed;
  logic [3:0]          largest;
  logic [3:0]          tile_largest;

  always_comb begin
    largest = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] set;
      logic [2:0] below [8];
      logic [3:0] total;
      set = stage_sets[lane*8 +: 8];
      total = '0;
      for (int fragment = 0; fragment < 8; fragment++) begin
        below[fragment] = total[2:0];
        total = total + 4'(set[fragment]);
      end
      for (int sample = 0; sample < 8; sample++) begin
        renamed[lane*24 + sample*3 +: 3] = below[stage_pointers[lane*24 + sample*3 +: 3]];
      end
      if (total > largest) begin
        largest = total;
      end
    end
  end

  // Samples above the destination count map to pointer 0, which is below
  // every other fragment, so their renamed pointer is 0 as the mask needs.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_largest <= '0;
    end else if (pixels_first) begin
      tile_largest <= '0;
    end else if (stage_valid && largest > tile_largest) begin
      tile_largest <= largest;
    end
  end

  // Result buffers
  logic       write_bank;
  logic [1:0] bank_busy;
  logic [1:0] bank_full;
  logic       pointers_busy;
  logic       writing;

  // A packed one-fragment tile is left out of the buffers: the crossbar takes
  // fragment 0 for its every pixel and the mask encoder writes zeros.
  assign writing = stage_valid && convert && !uniform(record);

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic       hit;
    logic [7:0] set_in;
    logic [23:0] pointers_in;

    // A pixel keeps its slot parity in every tiling, so only lanes of the
    // entry's parity can write it.
    always_comb begin
      hit = 1'b0;
      set_in = '0;
      pointers_in = '0;
      for (int lane = entry % 2; lane < LANES; lane += 2) begin
        if (stage_index[lane*5 +: 5] == 5'(entry)) begin
          hit = 1'b1;
          set_in = set_in | stage_sets[lane*8 +: 8];
          pointers_in = pointers_in | renamed[lane*24 +: 24];
        end
      end
    end

    logic pointers_clk;

    clock_gate u_pointers_gate (
      .clk         (clk),
      .enable      (writing && hit),
      .test_enable (scan_en),
      .gated_clk   (pointers_clk)
    );

    logic [23:0] pointers_word;

    always_ff @(posedge pointers_clk) begin
      pointers_word <= pointers_in;
    end

    assign new_pointers[entry*24 +: 24] = pointers_word;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic set_clk;

      clock_gate u_set_gate (
        .clk         (clk),
        .enable      (writing && hit && (write_bank == 1'(bank))),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
      );

      logic [7:0] set_word;

      always_ff @(posedge set_clk) begin
        set_word <= set_in;
      end

      assign referenced[bank*256 + entry*8 +: 8] = set_word;
    end
  end

  // Tile size from the fragment count
  logic       finish;
  logic [3:0] fragments;
  logic [1:0] width;
  logic [4:0] pixel_bits;
  logic [2:0] mask_words;

  assign fragments = tile_largest;

  always_comb begin
    if (dst_fixed) begin
      width = size_sample_bits;
    end else if (fragments <= 4'd1) begin
      width = 2'd0;
    end else if (fragments == 4'd2) begin
      width = 2'd1;
    end else if (fragments <= 4'd4) begin
      width = 2'd2;
    end else begin
      width = 2'd3;
    end
  end

  assign pixel_bits = {3'b0, width} << size_sample_bits;
  assign mask_words = 3'((pixel_bits + 5'd3) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      decoded_record <= record;
      decoded_count <= 3'(fragments - 4'd1);
      decoded_size <= 7'(mask_words) + {fragments, 3'b0};
    end
  end

  // Tiles to convert, one for each bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (decoded_valid && decoded_record[27] && (write_bank == 1'(bank))) begin
        queue_record[bank*28 +: 28] <= decoded_record;
        queue_count[bank*3 +: 3] <= decoded_count;
        queue_size[bank*7 +: 7] <= decoded_size;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_busy <= '0;
      bank_full <= '0;
      pointers_busy <= 1'b0;
    end else begin
      if (pixels_first && tile_record[27]) begin
        bank_busy[write_bank] <= 1'b1;
        pointers_busy <= !uniform(tile_record);
      end
      if (decoded_valid && decoded_record[27]) begin
        bank_full[write_bank] <= 1'b1;
        write_bank <= !write_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (queue_release[bank]) begin
          bank_busy[bank] <= 1'b0;
          bank_full[bank] <= 1'b0;
        end
      end
      if (pointers_release) begin
        pointers_busy <= 1'b0;
      end
    end
  end

  assign bank_room = !bank_busy[write_bank];
  assign pointers_room = !pointers_busy;

  assign queue_full = bank_full;

endmodule
