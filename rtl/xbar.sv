// Fragment crossbar
//
// A tile is converted one 4x2-pixel block at a time. The reader fetches the
// block's two words of every source plane into the load bank, the bank is
// copied whole into the work bank, and the writer emits two words of every
// destination plane from it while the reader fetches the next block. Each
// destination word is selected in two stages: X1 finds, for each of its four
// pixels, the source fragment with new index k, and X2 muxes the 32-bit
// colors out of the work bank.

module xbar (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // decoded tiles, one for each referenced-set bank
  input  logic [1:0]     queue_full,
  input  logic [55:0]    queue_record,
  input  logic [5:0]     queue_count,
  input  logic [13:0]    queue_size,
  input  logic [511:0]   referenced,
  output logic [1:0]     queue_release,

  // mask encoder
  output logic           mask_start,
  output logic [6:0]     mask_address,
  output logic [27:0]    mask_record,
  output logic [2:0]     mask_count,
  input  logic           mask_idle,

  // source ring
  input  logic [9:0]     src_written,
  output logic [9:0]     src_released,
  output logic           read_request,
  output logic [6:0]     read_address,
  input  logic           read_grant,
  input  logic           read_return,
  input  logic [127:0]   read_data,

  // destination ring
  input  logic [7:0]     dst_released,
  output logic           write_request,
  output logic           write_priority,
  output logic [6:0]     write_address,
  output logic [127:0]   write_data,
  input  logic           write_grant,

  // finished tiles
  output logic           tile_done,
  output logic [6:0]     tile_size,
  output logic           tile_last
);

  // Mask words of a tile
  function automatic logic [2:0] mask_words(input logic [1:0] sample_code, input logic fixed,
                                            input logic [2:0] count);
    logic [1:0] sample_bits;
    logic [1:0] width;
    logic [4:0] bits;
    sample_bits = sample_code + 2'd1;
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
    bits = {3'b0, width} << sample_bits;
    return 3'((bits + 5'd3) >> 2);
  endfunction

  // Word of a block half within a plane
  function automatic logic [2:0] block_word(input logic [1:0] tiling, input logic [1:0] block,
                                            input logic half);
    if (tiling == 2'd0) begin
      return {block[1], half, block[0]};
    end
    return {block[1], block[0], half};
  endfunction

  // Tile contexts, one for each bank
  logic [9:0] src_start [2];
  logic [2:0] src_mask [2];
  logic [2:0] src_planes [2];
  logic [1:0] src_tiling [2];
  logic [6:0] dst_start [2];
  logic [2:0] dst_mask [2];
  logic [2:0] dst_planes [2];
  logic [1:0] dst_tiling [2];
  logic       swapped [2];
  logic [6:0] dst_size [2];
  logic       run_last [2];

  logic [1:0] started;
  logic [1:0] written;
  logic [1:0] masked;

  // Tile start
  logic       read_bank;
  logic       reading;
  logic [7:0] dst_reserved;
  logic [7:0] dst_used;
  logic [7:0] dst_free;
  logic       start;
  logic [27:0] start_record;
  logic [2:0]  start_count;
  logic [6:0]  start_size;

  assign start_record = queue_record[read_bank*28 +: 28];
  assign start_count = queue_count[read_bank*3 +: 3];
  assign start_size = queue_size[read_bank*7 +: 7];
  assign dst_used = dst_reserved - dst_released;
  assign dst_free = 8'd128 - dst_used;
  assign start = !reading && queue_full[read_bank] && !started[read_bank]
                 && ({1'b0, start_size} <= dst_free);

  always_ff @(posedge clk) begin
    if (start) begin
      src_start[read_bank] <= start_record[9:0];
      src_mask[read_bank] <= mask_words(start_record[14:13], start_record[15], start_record[12:10]);
      src_planes[read_bank] <= start_record[12:10];
      src_tiling[read_bank] <= start_record[17:16];
      dst_start[read_bank] <= dst_reserved[6:0];
      dst_mask[read_bank] <= mask_words(start_record[19:18], start_record[20], start_count);
      dst_planes[read_bank] <= start_count;
      dst_tiling[read_bank] <= start_record[22:21];
      swapped[read_bank] <= (start_record[17:16] == 2'd1) != (start_record[22:21] == 2'd1);
      dst_size[read_bank] <= start_size;
      run_last[read_bank] <= start_record[25];
    end
  end

  // Reader
  // Reads go in order of block, source plane and half. A new block may be
  // claimed while the load bank still holds the previous one only if that
  // one is sure to be copied out before the new block's first word lands.
  logic [1:0] read_block;
  logic [2:0] read_plane;
  logic       read_half;
  logic [1:0] claims;
  logic       claim_bank [2];
  logic       claim_head;
  logic       new_block;
  logic       block_allowed;
  logic [4:0] writes_left;
  logic       work_full;
  logic [9:0] read_pointer;
  logic [9:0] read_lead;
  logic       arrived;
  logic       issue;

  assign new_block = (read_plane == 3'd0) && !read_half;
  assign block_allowed = !new_block || (claims == 2'd0)
                         || ((claims == 2'd1) && (!work_full || writes_left <= 5'd4));
  assign read_lead = src_written - read_pointer;
  assign arrived = (read_lead != 10'd0) && !read_lead[9];
  assign read_request = reading && block_allowed && arrived;
  assign read_address = read_pointer[6:0];
  assign issue = read_request && read_grant;

  // Successor of the current read, ready before the grant so that the grant
  // only selects it
  logic [1:0] successor_block;
  logic [2:0] successor_plane;
  logic       successor_half;
  logic       tile_end;
  logic [9:0] successor_pointer;

  always_comb begin
    successor_block = read_block;
    successor_plane = read_plane;
    successor_half = !read_half;
    tile_end = 1'b0;
    if (read_half) begin
      if (read_plane == src_planes[read_bank]) begin
        successor_plane = '0;
        successor_block = read_block + 2'd1;
        tile_end = (read_block == 2'd3);
      end else begin
        successor_plane = read_plane + 3'd1;
      end
    end
  end

  // In the last block each plane is finished in turn, so the ring is freed
  // up to the end of that plane.
  logic       plane_done;
  logic [9:0] plane_end;

  assign plane_done = (read_block == 2'd3) && read_half;
  assign plane_end = src_start[read_bank] + 10'(src_mask[read_bank]) + {3'b0, read_plane + 4'd1, 3'b0};

  assign successor_pointer = src_start[read_bank] + 10'(src_mask[read_bank]) + {4'b0, successor_plane, 3'b0}
                             + 10'(block_word(src_tiling[read_bank], successor_block, successor_half));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      reading <= 1'b0;
      read_block <= '0;
      read_plane <= '0;
      read_half <= 1'b0;
      dst_reserved <= '0;
      src_released <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        dst_reserved <= dst_reserved + {1'b0, start_size};
      end
      if (issue) begin
        read_block <= successor_block;
        read_plane <= successor_plane;
        read_half <= successor_half;
        if (plane_done) begin
          src_released <= plane_end;
        end
        if (tile_end) begin
          reading <= 1'b0;
          read_bank <= !read_bank;
        end
      end
    end
  end

  // Block 0, half 0 of every tiling is word 0 of the plane.
  always_ff @(posedge clk) begin
    if (start) begin
      read_pointer <= start_record[9:0] + 10'(mask_words(start_record[14:13], start_record[15], start_record[12:10]));
    end else if (issue) begin
      read_pointer <= successor_pointer;
    end
  end

  // Claimed blocks, oldest first
  logic claim_push;
  logic copy;

  assign claim_push = issue && new_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claims <= '0;
      claim_head <= 1'b0;
    end else begin
      claims <= claims + 2'(claim_push) - 2'(copy);
      if (copy) begin
        claim_head <= !claim_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_push) begin
      claim_bank[claim_head ^ (claims != 2'd0)] <= read_bank;
    end
  end

  // Load bank
  logic [4:0]   load_count;
  logic [4:0]   load_needed;
  logic         load_full;
  logic [3:0]   load_slot;
  logic [2047:0] load;

  assign load_needed = {1'b0, src_planes[claim_bank[claim_head]], 1'b0} + 5'd2;
  assign load_full = (claims != 2'd0) && (load_count == load_needed);
  assign load_slot = copy ? 4'd0 : load_count[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (copy) begin
      load_count <= 5'(read_return);
    end else if (read_return) begin
      load_count <= load_count + 5'd1;
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_load
    logic load_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_return && (load_slot == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    logic [127:0] word;

    always_ff @(posedge load_clk) begin
      word <= read_data;
    end

    assign load[slot*128 +: 128] = word;
  end

  // A word must never land on a full load bank that is not being copied out.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_return && load_full && !copy));
    end
  end

  // Work bank
  logic          work_bank;
  logic          work_parity;
  logic          last_write;
  logic [2047:0] work;

  assign copy = load_full && (!work_full || last_write);

  for (genvar plane = 0; plane < 8; plane++) begin : g_work
    logic work_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    logic [255:0] words;

    always_ff @(posedge work_clk) begin
      words <= load[plane*256 +: 256];
    end

    assign work[plane*256 +: 256] = words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_full <= 1'b0;
      work_parity <= 1'b0;
    end else begin
      if (copy) begin
        work_full <= 1'b1;
        work_parity <= !work_parity;
      end else if (last_write) begin
        work_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      work_bank <= claim_bank[claim_head];
    end
  end

  // Writer stage X1
  logic       next_bank;
  logic [1:0] next_block;
  logic [2:0] next_plane;
  logic       next_half;
  logic       next_parity;
  logic       next_ready;
  logic [2:0] next_word;
  logic [7:0] next_sets [4];
  logic [31:0] next_select;

  logic        stage_valid;
  logic        stage_parity;
  logic        stage_bank;
  logic [6:0]  stage_address;
  logic [31:0] stage_select;
  logic [1:0]  stage_choice;
  logic        stage_block_end;
  logic        stage_tile_end;
  logic        advance;
  logic        granted;

  assign next_ready = started[next_bank] && !written[next_bank];
  assign next_word = block_word(dst_tiling[next_bank], next_block, next_half);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [2:0] below;
      next_sets[slot] = referenced[next_bank*256 + (next_word*4 + slot)*8 +: 8];
      below = '0;
      for (int fragment = 0; fragment < 8; fragment++) begin
        next_select[slot*8 + fragment] = next_sets[slot][fragment] && (below == next_plane);
        below = below + 3'(next_sets[slot][fragment]);
      end
    end
  end

  assign granted = write_request && write_grant;
  assign advance = next_ready && (!stage_valid || granted);
  assign last_write = granted && stage_block_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      next_bank <= 1'b0;
      next_block <= '0;
      next_plane <= '0;
      next_half <= 1'b0;
      next_parity <= 1'b1;
    end else begin
      if (advance) begin
        stage_valid <= 1'b1;
        next_half <= !next_half;
        if (next_half) begin
          if (next_plane == dst_planes[next_bank]) begin
            next_plane <= '0;
            next_block <= next_block + 2'd1;
            next_parity <= !next_parity;
            if (next_block == 2'd3) begin
              next_bank <= !next_bank;
            end
          end else begin
            next_plane <= next_plane + 3'd1;
          end
        end
      end else if (granted) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_parity <= next_parity;
      stage_bank <= next_bank;
      stage_address <= dst_start[next_bank] + 7'(dst_mask[next_bank]) + {next_plane, 3'b0} + 7'(next_word);
      stage_select <= next_select;
      stage_choice <= {swapped[next_bank], next_half};
      stage_block_end <= next_half && (next_plane == dst_planes[next_bank]);
      stage_tile_end <= next_half && (next_plane == dst_planes[next_bank]) && (next_block == 2'd3);
    end
  end

  // Writes left in the work bank's block, for the reader's claim rule
  logic [4:0] write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (last_write) begin
      write_index <= '0;
    end else if (granted) begin
      write_index <= write_index + 5'd1;
    end
  end

  assign writes_left = {1'b0, dst_planes[work_bank], 1'b0} + 5'd2 - write_index;

  // Writer stage X2
  // With a second block claimed, the writer must not be held up by the mask
  // encoder, or the second block would land before the first is copied.
  assign write_request = stage_valid && work_full && (work_parity == stage_parity);
  assign write_priority = (claims == 2'd2) || (reading && new_block && (claims == 2'd1));
  assign write_address = stage_address;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [31:0] color;
      color = '0;
      for (int fragment = 0; fragment < 8; fragment++) begin
        logic [31:0] candidate;
        unique case (stage_choice)
          2'd0: candidate = work[fragment*256 + slot*32 +: 32];
          2'd1: candidate = work[fragment*256 + 128 + slot*32 +: 32];
          2'd2: candidate = work[fragment*256 + (slot / 2)*128 + (slot % 2)*32 +: 32];
          default: candidate = work[fragment*256 + (slot / 2)*128 + (2 + slot % 2)*32 +: 32];
        endcase
        if (stage_select[slot*8 + fragment]) begin
          color = color | candidate;
        end
      end
      write_data[slot*32 +: 32] = color;
    end
  end

  // Mask encoder start, in tile order after the reservation
  logic mask_next;
  logic mask_busy;

  assign mask_start = mask_idle && started[mask_next] && !masked[mask_next] && !mask_busy;
  assign mask_address = dst_start[mask_next];
  assign mask_record = queue_record[mask_next*28 +: 28];
  assign mask_count = queue_count[mask_next*3 +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_next <= 1'b0;
      mask_busy <= 1'b0;
    end else begin
      if (mask_start) begin
        mask_busy <= 1'b1;
      end else if (mask_busy && mask_idle) begin
        mask_busy <= 1'b0;
        mask_next <= !mask_next;
      end
    end
  end

  // Tile completion
  logic done_bank;
  logic complete;

  assign complete = written[done_bank] && masked[done_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      written <= '0;
      masked <= '0;
      done_bank <= 1'b0;
    end else begin
      if (start) begin
        started[read_bank] <= 1'b1;
      end
      if (granted && stage_tile_end) begin
        written[stage_bank] <= 1'b1;
      end
      if (mask_busy && mask_idle) begin
        masked[mask_next] <= 1'b1;
      end
      if (complete) begin
        started[done_bank] <= 1'b0;
        written[done_bank] <= 1'b0;
        masked[done_bank] <= 1'b0;
        done_bank <= !done_bank;
      end
    end
  end

  assign queue_release = complete ? (2'b01 << done_bank) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      tile_size <= dst_size[done_bank];
      tile_last <= run_last[done_bank];
    end
  end

endmodule
