// Fragment mask encoder
//
// Once the crossbar has reserved a tile in the destination ring, we write
// its mask words one a cycle at the head of the tile. Each word is picked
// straight out of the new pointers by the destination's sample count, pointer
// width and word index. The encoder has the write port first, so it never
// waits, and the pointer buffer is released with the last word. A packed
// one-fragment source tile has only zero pointers and never holds the buffer.

module fmask_enc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [6:0]   start_address,
  input  logic [27:0]  tile_record,
  input  logic [2:0]   tile_count,
  input  logic [767:0] new_pointers,
  output logic         pointers_release,
  output logic         idle,

  output logic         write_request,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  input  logic         write_grant
);

  // Destination shape
  logic [1:0] start_sample_bits;
  logic [1:0] start_width;
  logic [4:0] start_pixel_bits;
  logic [2:0] start_words;
  logic       start_uniform;

  assign start_sample_bits = tile_record[19:18] + 2'd1;

  always_comb begin
    if (tile_record[20]) begin
      start_width = start_sample_bits;
    end else if (tile_count == 3'd0) begin
      start_width = 2'd0;
    end else if (tile_count == 3'd1) begin
      start_width = 2'd1;
    end else if (tile_count[2] == 1'b0) begin
      start_width = 2'd2;
    end else begin
      start_width = 2'd3;
    end
  end

  assign start_pixel_bits = {3'b0, start_width} << start_sample_bits;
  assign start_words = 3'((start_pixel_bits + 5'd3) >> 2);

  logic [1:0] sample_bits;
  logic [1:0] width;
  logic [2:0] word;
  logic [2:0] last_word;
  logic       active;
  logic       uniform;

  always_ff @(posedge clk) begin
    if (start) begin
      sample_bits <= start_sample_bits;
      width <= start_width;
      last_word <= start_words - 3'd1;
      uniform <= start_uniform;
      write_address <= start_address;
    end else if (write_request && write_grant) begin
      write_address <= write_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= '0;
    end else if (start) begin
      active <= (start_words != 3'd0);
      word <= '0;
    end else if (write_request && write_grant) begin
      word <= word + 3'd1;
      if (word == last_word) begin
        active <= 1'b0;
      end
    end
  end

  assign write_request = active;
  assign idle = !active;
  assign start_uniform = !tile_record[15] && (tile_record[12:10] == 3'd0);
  assign pointers_release = (start && (start_words == 3'd0) && !start_uniform)
                            || (active && !uniform && write_grant && (word == last_word));

  // Mask words of every shape
  // Sample j of pixel p sits at bit (p S + j) W of the mask. A pointer is
  // never wider than the log2 of the sample count, since no pixel keeps more
  // fragments than it has samples, so six shapes remain.
  logic [767:0] shaped [6];

  for (genvar shift = 1; shift <= 3; shift++) begin : g_samples
    for (genvar w = 1; w <= shift; w++) begin : g_width
      localparam int PIXEL_BITS = w << shift;

      for (genvar n = 0; n < 768; n++) begin : g_bit
        if (n < 32 * PIXEL_BITS) begin : g_used
          assign shaped[shift * (shift - 1) / 2 + w - 1][n]
                 = new_pointers[(n / PIXEL_BITS) * 24 + ((n % PIXEL_BITS) / w) * 3 + (n % PIXEL_BITS) % w];
        end else begin : g_unused
          assign shaped[shift * (shift - 1) / 2 + w - 1][n] = 1'b0;
        end
      end
    end
  end

  logic [2:0] shape;

  always_comb begin
    unique case (sample_bits)
      2'd1: shape = 3'd0;
      2'd2: shape = 3'(width);
      default: shape = 3'(width) + 3'd2;
    endcase
  end
  assign write_data = uniform ? 128'd0 : shaped[shape][word*128 +: 128];

endmodule
