// Fragment mask encoder
//
// Once the crossbar has reserved a tile in the destination ring, we pack its
// new pointers in the destination encoding, four pixels a cycle, into a bit
// accumulator and write every full 128-bit word at the head of the tile.
// The pointer buffer is released as soon as the last pixels have been read.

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

  typedef enum logic [1:0] {
    IDLE,
    PACK,
    FLUSH
  } state_t;

  state_t state;

  // Destination shape
  logic [1:0] sample_bits;
  logic [1:0] width;
  logic [4:0] pixel_bits;

  always_ff @(posedge clk) begin
    if (start) begin
      sample_bits <= tile_record[19:18] + 2'd1;
      if (tile_record[20]) begin
        width <= tile_record[19:18] + 2'd1;
      end else if (tile_count == 3'd0) begin
        width <= 2'd0;
      end else if (tile_count == 3'd1) begin
        width <= 2'd1;
      end else if (tile_count[2] == 1'b0) begin
        width <= 2'd2;
      end else begin
        width <= 2'd3;
      end
    end
  end

  assign pixel_bits = {3'b0, width} << sample_bits;

  // Four pixels of the destination mask
  logic [2:0]   group;
  logic [95:0]  pixels;
  logic [95:0]  chunk;
  logic [6:0]   chunk_bits;

  assign pixels = new_pointers[group*96 +: 96];
  assign chunk_bits = {pixel_bits, 2'b00};

  always_comb begin
    chunk = '0;
    for (int shift = 1; shift <= 3; shift++) begin
      for (int w = 1; w <= 3; w++) begin
        if (sample_bits == 2'(shift) && width == 2'(w)) begin
          for (int pixel = 0; pixel < 4; pixel++) begin
            for (int sample = 0; sample < (1 << shift); sample++) begin
              for (int b = 0; b < w; b++) begin
                chunk[(pixel * (1 << shift) + sample) * w + b] = pixels[pixel*24 + sample*3 + b];
              end
            end
          end
        end
      end
    end
  end

  // Accumulator
  logic [223:0] accumulator;
  logic [223:0] merged;
  logic [7:0]   fill;
  logic [7:0]   filled;
  logic         stall;

  assign merged = accumulator | ({128'b0, chunk} << fill);
  assign filled = fill + {1'b0, chunk_bits};

  assign write_request = ((state == PACK) && filled[7]) || (state == FLUSH);
  assign write_data = (state == FLUSH) ? accumulator[127:0] : merged[127:0];
  assign stall = write_request && !write_grant;

  always_ff @(posedge clk) begin
    if (start) begin
      write_address <= start_address;
    end else if (write_request && write_grant) begin
      write_address <= write_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      fill <= '0;
      accumulator <= '0;
    end else if (!stall) begin
      unique case (state)
        IDLE: begin
          group <= '0;
          fill <= '0;
          accumulator <= '0;
          if (start) begin
            state <= PACK;
          end
        end
        PACK: begin
          group <= group + 3'd1;
          if (filled[7]) begin
            accumulator <= merged >> 128;
            fill <= {1'b0, filled[6:0]};
          end else begin
            accumulator <= merged;
            fill <= filled;
          end
          if (group == 3'd7) begin
            if (filled[6:0] != 7'd0) begin
              state <= FLUSH;
            end else begin
              state <= IDLE;
            end
          end
        end
        FLUSH: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pointers_release = (state == PACK) && (group == 3'd7) && !stall;
  assign idle = (state == IDLE);

endmodule
