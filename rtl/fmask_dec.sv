// Fragment mask decoder
//
// We stream a tile's mask words from the source ring through a two-word
// window and take one group of PIXELS_PER_CYCLE pixels out of it each cycle
// that the window holds the group's bits. Each pixel's pointers are unpacked
// into eight canonical 3-bit samples, and a pointer at or above the tile's
// fragment count is read as fragment 0. ptr_range_err records that for a
// later sticky status bit and is kept even though nothing reads it yet. A
// packed tile with one fragment has no mask, and its one group stands for
// the whole tile.

module fmask_dec #(
  // 2, 4 or 8; it must divide the 32 pixels of a tile
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            record_valid,
  output logic                            record_ready,
  input  logic [27:0]                     record,

  input  logic [9:0]                      src_written,
  output logic                            read_request,
  output logic [6:0]                      read_address,
  input  logic                            read_grant,
  input  logic                            read_return,
  input  logic [127:0]                    read_data,

  input  logic                            bank_room,
  input  logic                            pointers_room,
  input  logic                            report_room,

  output logic                            pixels_valid,
  output logic                            pixels_first,
  output logic                            pixels_last,
  output logic [PIXELS_PER_CYCLE*24-1:0]  pixels_pointers,
  output logic [27:0]                     tile_record
);

  localparam int GROUPS = 32 / PIXELS_PER_CYCLE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int WINDOW = PIXELS_PER_CYCLE * 24;
  localparam int GRAIN = PIXELS_PER_CYCLE * 2;

  // Current tile
  logic [9:0] start;
  logic [2:0] count;
  logic [1:0] sample_bits;
  logic       fixed;
  logic       report;
  logic       convert;
  logic       active;

  assign start = tile_record[9:0];
  assign count = tile_record[12:10];
  assign sample_bits = tile_record[14:13] + 2'd1;
  assign fixed = tile_record[15];
  assign report = tile_record[26];
  assign convert = tile_record[27];
  assign record_ready = !active;

  always_ff @(posedge clk) begin
    if (record_valid && record_ready) begin
      tile_record <= record;
    end
  end

  // Pointer width and mask words
  logic [1:0] width;
  logic [4:0] pixel_bits;
  logic [2:0] mask_words;
  logic [7:0] group_size;
  logic       uniform;

  always_comb begin
    if (fixed) begin
      width = sample_bits;
    end else if (count == 3'd0) begin
      width = 2'd0;
    end else if (count == 3'd1) begin
      width = 2'd1;
    end else if (count[2] == 1'b0) begin
      width = 2'd2;
    end else begin
      width = 2'd3;
    end
  end

  assign pixel_bits = {3'b0, width} << sample_bits;
  assign mask_words = 3'((pixel_bits + 5'd3) >> 2);
  assign group_size = 8'(pixel_bits * PIXELS_PER_CYCLE);
  assign uniform = (width == 2'd0);

  // Window
  // A group's bits start at offset in the low word and never reach past the
  // high word. A read is issued only while the window and the reads in
  // flight hold less than two words, so every word finds a place.
  logic [127:0] low;
  logic [127:0] high;
  logic [1:0]   held;
  logic [1:0]   in_flight;
  logic [6:0]   offset;
  logic [8:0]   span;
  logic [1:0]   needed;
  logic [1:0]   consumed;
  logic [1:0]   remaining;

  assign span = {2'b0, offset} + {1'b0, group_size};
  assign needed = 2'((span + 9'd127) >> 7);

  // Fetch
  logic [2:0] issued;
  logic [9:0] next_word;
  logic [9:0] lead;
  logic       arrived;

  assign next_word = start + 10'(issued);
  assign lead = src_written - next_word;
  assign arrived = (lead != 10'd0) && !lead[9];

  assign read_request = active && (issued != mask_words) && arrived && ({1'b0, held} + {1'b0, in_flight} < 3'd2);
  assign read_address = next_word[6:0];

  // Sequencing
  // A tile waits for room in the remap banks and the size entries before
  // its first group only. A tile without a mask needs no pointer buffer.
  logic [GROUP_BITS-1:0] group;
  logic                  decoding;
  logic                  go;
  logic                  emit;
  logic                  tile_end;

  assign go = (!convert || (bank_room && (uniform || pointers_room))) && (!report || report_room);
  assign emit = active && (held >= needed) && (decoding || go);
  assign tile_end = emit && (uniform || (group == GROUP_BITS'(GROUPS - 1)));
  assign consumed = emit ? 2'(span >> 7) : 2'd0;
  assign remaining = held - consumed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      decoding <= 1'b0;
      issued <= '0;
      in_flight <= '0;
      held <= '0;
      offset <= '0;
      group <= '0;
    end else begin
      if (record_valid && record_ready) begin
        active <= 1'b1;
      end
      if (read_request && read_grant) begin
        issued <= issued + 3'd1;
      end
      in_flight <= in_flight + 2'(read_request && read_grant) - 2'(read_return);
      held <= remaining + 2'(read_return);
      if (emit) begin
        decoding <= 1'b1;
        group <= group + 1'b1;
        offset <= span[6:0];
      end
      if (tile_end) begin
        active <= 1'b0;
        decoding <= 1'b0;
        issued <= '0;
        held <= '0;
        offset <= '0;
        group <= '0;
      end
    end
  end

  // Each word has its own clock gate, opened by a returning word for it or
  // by the high word moving down.
  logic low_shift;
  logic low_load;
  logic high_load;
  logic low_clk;
  logic high_clk;

  assign low_shift = (consumed != 2'd0) && (remaining != 2'd0);
  assign low_load = low_shift || (read_return && (remaining == 2'd0));
  assign high_load = read_return && (remaining == 2'd1);

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= low_shift ? high : read_data;
  end

  always_ff @(posedge high_clk) begin
    high <= read_data;
  end

  // Group bits
  logic [WINDOW+255:0] pair;
  logic [WINDOW-1:0]   window;

  assign pair = {{WINDOW{1'b0}}, high, low};

  always_comb begin
    window = '0;
    for (int position = 0; position < 128 / GRAIN; position++) begin
      if (offset == 7'(position * GRAIN)) begin
        window = pair[position*GRAIN +: WINDOW];
      end
    end
  end

  // Unpack one group of pixels
  logic [PIXELS_PER_CYCLE*24-1:0] pointers;
  logic out_of_range;

  always_comb begin
    out_of_range = 1'b0;
    for (int lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin
      for (int sample = 0; sample < 8; sample++) begin
        logic [2:0] raw;
        raw = '0;
        for (int shift = 1; shift <= 3; shift++) begin
          for (int w = 1; w <= 3; w++) begin
            if (sample_bits == 2'(shift) && width == 2'(w)) begin
              for (int b = 0; b < w; b++) begin
                raw[b] = window[(lane * (1 << shift) + sample) * w + b];
              end
            end
          end
        end
        if (sample >= (1 << sample_bits)) begin
          raw = '0;
        end else if (raw > count) begin
          raw = '0;
          out_of_range = 1'b1;
        end
        pointers[lane*24 + sample*3 +: 3] = raw;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixels_valid <= 1'b0;
      pixels_first <= 1'b0;
      pixels_last <= 1'b0;
    end else begin
      pixels_valid <= emit;
      pixels_first <= emit && (group == '0);
      pixels_last <= tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pixels_pointers <= pointers;
    end
  end

  // Out-of-range indication, reserved for the sticky pointer error
  (* keep *) logic ptr_range_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_range_err <= 1'b0;
    end else begin
      ptr_range_err <= emit && out_of_range;
    end
  end

endmodule
