// Fragment crossbar
//
// A tile is converted one 4x2-pixel block at a time. The reader fetches the
// block's two words of every source plane into a 16-word staging, and the
// writer emits two words of every destination plane from it. Each
// destination word is selected in two stages: X1 finds, for each of its four
// pixels, the source fragment with new index k, and X2 muxes the 32-bit
// colors out of the staging.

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

  // Planes of the staging ring, from fragment order to physical order
  function automatic logic [7:0] rotate(input logic [7:0] planes, input logic [2:0] base);
    return 8'({planes, planes} << base >> 8);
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
  // Reads go in order of block, source plane and half. The staging is a ring
  // of eight planes: each source plane takes the next physical plane, once
  // the writer has finished with it, so a block is read while the ones before
  // it are written.
  logic [1:0] read_block;
  logic [2:0] read_plane;
  logic       read_half;
  logic [2:0] read_physical;
  logic [7:0] busy;
  logic [9:0] read_pointer;
  logic [9:0] read_lead;
  logic       arrived;
  logic       issue;

  assign read_lead = src_written - read_pointer;
  assign arrived = (read_lead != 10'd0) && !read_lead[9];
  assign read_request = reading && arrived && (read_half || !busy[read_physical]);
  assign read_address = read_pointer[6:0];
  assign issue = read_request && read_grant;

  // Successor of the current read, ready before the grant so that the grant
  // only selects it
  logic [1:0] successor_block;
  logic [2:0] successor_plane;
  logic       successor_half;
  logic [2:0] successor_physical;
  logic       tile_end;
  logic [9:0] successor_pointer;

  always_comb begin
    successor_block = read_block;
    successor_plane = read_plane;
    successor_half = !read_half;
    successor_physical = read_physical + 3'(read_half);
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
      read_physical <= '0;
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
        read_physical <= successor_physical;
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

  // Staging slot of each read, delayed to its return three cycles later
  logic [3:0] slot_issued [3];

  always_ff @(posedge clk) begin
    slot_issued[0] <= {read_physical, read_half};
    slot_issued[1] <= slot_issued[0];
    slot_issued[2] <= slot_issued[1];
  end

  // Staging
  logic [3:0]    land_slot;
  logic [2047:0] staging;

  assign land_slot = slot_issued[2];

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_return && (land_slot == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] word;

    always_ff @(posedge slot_clk) begin
      word <= read_data;
    end

    assign staging[slot*128 +: 128] = word;
  end

  // Planes claimed by the reader and planes landed, both dropped as the
  // writer finishes with them
  logic [7:0] filled;
  logic [7:0] filled_next;
  logic [7:0] freed;

  assign filled_next = (filled | ((read_return && land_slot[0]) ? (8'd1 << land_slot[3:1]) : 8'd0)) & ~freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      filled <= '0;
    end else begin
      busy <= (busy | ((issue && !read_half) ? (8'd1 << read_physical) : 8'd0)) & ~freed;
      filled <= filled_next;
    end
  end

  // A word must never land on a plane whose block is still unwritten.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_return && filled[land_slot[3:1]]));
    end
  end

  // Writer stage X1
  // Destination plane k takes source fragments k and above only, so source
  // plane k is free once destination plane k is written, and the last
  // destination plane frees the rest of the block.
  logic       next_bank;
  logic [1:0] next_block;
  logic [2:0] next_plane;
  logic       next_half;
  logic       next_ready;
  logic       next_uniform;
  logic [2:0] write_base;
  logic [2:0] next_word;
  logic [7:0] next_sets [4];
  logic [31:0] next_select;
  logic [7:0] next_planes;
  logic [7:0] next_free;
  logic       next_last;

  logic        stage_valid;
  logic        stage_bank;
  logic [6:0]  stage_address;
  logic [31:0] stage_select;
  logic [2:0]  stage_base;
  logic [1:0]  stage_choice;
  logic [7:0]  stage_planes;
  logic [7:0]  stage_free;
  logic        stage_tile_end;
  logic        landed;
  logic        advance;
  logic        granted;

  assign next_ready = started[next_bank] && !written[next_bank];
  assign next_word = block_word(dst_tiling[next_bank], next_block, next_half);
  assign next_last = (next_plane == dst_planes[next_bank]);

  assign next_uniform = !queue_record[next_bank*28 + 15] && (queue_record[next_bank*28 + 10 +: 3] == 3'd0);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [2:0] below;
      logic [7:0] select;
      if (next_uniform) begin
        next_sets[slot] = 8'd1;
      end else begin
        next_sets[slot] = referenced[next_bank*256 + (next_word*4 + slot)*8 +: 8];
      end
      below = '0;
      for (int fragment = 0; fragment < 8; fragment++) begin
        select[fragment] = next_sets[slot][fragment] && (below == next_plane);
        below = below + 3'(next_sets[slot][fragment]);
      end
      next_select[slot*8 +: 8] = select;
    end
  end

  always_comb begin
    logic [7:0] planes;
    logic [7:0] upper;
    planes = (8'd2 << src_planes[next_bank]) - 8'd1;
    upper = planes & ~((8'd1 << next_plane) - 8'd1);
    next_planes = rotate(planes, write_base);
    if (!next_half) begin
      next_free = '0;
    end else if (next_last) begin
      next_free = rotate(upper, write_base);
    end else begin
      next_free = 8'd1 << (write_base + next_plane);
    end
  end

  assign granted = write_request && write_grant;
  assign advance = next_ready && (!stage_valid || granted);
  assign freed = granted ? stage_free : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      next_bank <= 1'b0;
      next_block <= '0;
      next_plane <= '0;
      next_half <= 1'b0;
      write_base <= '0;
    end else begin
      if (advance) begin
        stage_valid <= 1'b1;
        next_half <= !next_half;
        if (next_half) begin
          if (next_last) begin
            next_plane <= '0;
            next_block <= next_block + 2'd1;
            write_base <= write_base + src_planes[next_bank] + 3'd1;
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
      stage_bank <= next_bank;
      stage_address <= dst_start[next_bank] + 7'(dst_mask[next_bank]) + {next_plane, 3'b0} + 7'(next_word);
      stage_select <= next_select;
      stage_base <= write_base;
      stage_choice <= {swapped[next_bank], next_half};
      stage_planes <= next_planes;
      stage_free <= next_free;
      stage_tile_end <= next_half && next_last && (next_block == 2'd3);
    end
  end

  // A block may be written once all its planes have landed. The flag is
  // registered, out of the write request path, and holds to the end of the
  // block because its planes are freed and refilled while it is written.
  logic       next_first;

  assign next_first = (next_plane == 3'd0) && !next_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
    end else if (advance && next_first) begin
      landed <= ((filled_next & next_planes) == next_planes);
    end else if (!landed) begin
      landed <= ((filled_next & stage_planes) == stage_planes);
    end
  end

  // Writer stage X2
  assign write_request = stage_valid && landed;
  assign write_address = stage_address;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [31:0] color;
      logic [7:0]  select;
      select = rotate(stage_select[slot*8 +: 8], stage_base);
      color = '0;
      for (int plane = 0; plane < 8; plane++) begin
        logic [31:0] candidate;
        unique case (stage_choice)
          2'd0: candidate = staging[plane*256 + slot*32 +: 32];
          2'd1: candidate = staging[plane*256 + 128 + slot*32 +: 32];
          2'd2: candidate = staging[plane*256 + (slot / 2)*128 + (slot % 2)*32 +: 32];
          default: candidate = staging[plane*256 + (slot / 2)*128 + (2 + slot % 2)*32 +: 32];
        endcase
        if (select[plane]) begin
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
