// Fragment mask decoder
//
// We fetch a tile's mask words from the source ring into a 768-bit register
// and then shift it down by one group of PIXELS_PER_CYCLE pixels a cycle.
// Each pixel's pointers are unpacked into eight canonical 3-bit samples, and
// a pointer at or above the tile's fragment count is read as fragment 0.
// ptr_range_err records that for a later sticky status bit and is kept even
// though nothing reads it yet.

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

  input  logic                            convert_room,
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

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    HOLD,
    DECODE
  } state_t;

  state_t state;

  // Current tile
  logic [9:0] start;
  logic [2:0] count;
  logic [1:0] sample_bits;
  logic       fixed;
  logic       report;
  logic       convert;

  assign start = tile_record[9:0];
  assign count = tile_record[12:10];
  assign sample_bits = tile_record[14:13] + 2'd1;
  assign fixed = tile_record[15];
  assign report = tile_record[26];
  assign convert = tile_record[27];

  always_ff @(posedge clk) begin
    if (record_valid && record_ready) begin
      tile_record <= record;
    end
  end

  // Pointer width and mask words
  logic [1:0] width;
  logic [4:0] pixel_bits;
  logic [2:0] mask_words;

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

  // Fetch
  logic [2:0] issued;
  logic [2:0] returned;
  logic [9:0] next_word;
  logic [9:0] lead;
  logic       arrived;

  assign next_word = start + 10'(issued);
  assign lead = src_written - next_word;
  assign arrived = (lead != 10'd0) && !lead[9];

  assign read_request = (state == LOAD) && (issued != mask_words) && arrived;
  assign read_address = next_word[6:0];
  assign record_ready = (state == IDLE);

  // Sequencing
  logic [GROUP_BITS-1:0]     group;
  logic                      go;

  assign go = (!convert || convert_room) && (!report || report_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issued <= '0;
      returned <= '0;
      group <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          issued <= '0;
          returned <= '0;
          group <= '0;
          if (record_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (read_request && read_grant) begin
            issued <= issued + 3'd1;
          end
          if (read_return) begin
            returned <= returned + 3'd1;
          end
          if (returned == mask_words) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (go) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          group <= group + 1'b1;
          if (group == GROUP_BITS'(GROUPS - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Mask register
  // Each 128-bit slot has its own clock gate, opened by a returning word for
  // that slot or by a shift of the whole register.
  logic [767:0] mask;
  logic [767:0] shifted;
  logic         shifting;

  assign shifting = (state == DECODE);

  always_comb begin
    unique case (pixel_bits)
      5'd2:    shifted = mask >> (2 * PIXELS_PER_CYCLE);
      5'd4:    shifted = mask >> (4 * PIXELS_PER_CYCLE);
      5'd6:    shifted = mask >> (6 * PIXELS_PER_CYCLE);
      5'd8:    shifted = mask >> (8 * PIXELS_PER_CYCLE);
      5'd12:   shifted = mask >> (12 * PIXELS_PER_CYCLE);
      5'd16:   shifted = mask >> (16 * PIXELS_PER_CYCLE);
      default: shifted = mask >> (24 * PIXELS_PER_CYCLE);
    endcase
  end

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    logic slot_clk;
    logic slot_load;

    assign slot_load = read_return && (returned == 3'(slot));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shifting || slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] word;

    always_ff @(posedge slot_clk) begin
      if (shifting) begin
        word <= shifted[128*slot +: 128];
      end else begin
        word <= read_data;
      end
    end

    assign mask[128*slot +: 128] = word;
  end

  // Unpack one group of pixels
  logic [WINDOW-1:0] window;
  logic [PIXELS_PER_CYCLE*24-1:0] pointers;
  logic out_of_range;

  assign window = mask[WINDOW-1:0];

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
      pixels_valid <= shifting;
      pixels_first <= shifting && (group == '0);
      pixels_last <= shifting && (group == GROUP_BITS'(GROUPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (shifting) begin
      pixels_pointers <= pointers;
    end
  end

  // Out-of-range indication, reserved for the sticky pointer error
  (* keep *) logic ptr_range_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_range_err <= 1'b0;
    end else begin
      ptr_range_err <= shifting && out_of_range;
    end
  end

endmodule
