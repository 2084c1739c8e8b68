// Lane write data
//
// A tile is sent once the crossbar has finished it and req_gen holds its
// base. We read the destination ring at most two words ahead of the sends,
// and each word that comes out of the SRAM is sent straight from dst_buf's
// output register if a credit from fab_coll is in hand. Otherwise the word
// is parked in dst_buf, and parked words go first, so after a stall the lane
// sends again in the cycle in which a credit returns. The run's metadata beat
// goes out through the same register after its last tile.

module lane_tx (
  input  logic         clk,
  input  logic         rst_n,

  // finished tiles
  input  logic         tile_done,
  input  logic [6:0]   tile_size,
  input  logic         tile_last,

  // granted tiles
  input  logic         send_valid,
  output logic         send_pop,

  // metadata beat
  input  logic [15:0]  meta_strobe,
  output logic         meta_taken,

  // destination ring
  output logic         read_request,
  output logic [6:0]   read_address,
  input  logic         read_arrived,
  output logic [7:0]   dst_released,
  output logic         park_push,
  output logic         park_pop,

  // lane
  output logic         wr_valid,
  output logic [15:0]  wr_strb,
  input  logic         wr_credit
);

  // Finished tiles, the oldest one being sent
  logic [7:0] finished [8];
  logic [2:0] finished_head;
  logic [2:0] finished_tail;
  logic [3:0] finished_count;
  logic [6:0] head_size;
  logic       head_last;
  logic [6:0] next_size;
  logic       next_last;

  assign {head_last, head_size} = finished[finished_head];
  assign {next_last, next_size} = finished[finished_head + 3'd1];

  always_ff @(posedge clk) begin
    if (tile_done) begin
      finished[finished_tail] <= {tile_last, tile_size};
    end
  end

  // A finished tile must always find a free entry.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tile_done && (finished_count == 4'd8)));
    end
  end

  // Send side
  logic       credit;
  logic [2:0] credits;
  logic       credit_ok;
  logic       target_ok;
  logic [1:0] parked;
  logic       word;
  logic [6:0] sent;
  logic       meta_due;
  logic       send_data;
  logic       send_meta;
  logic       tile_end;

  assign credit_ok = (credits != 3'd0) || credit;
  assign target_ok = !meta_due && (finished_count != 4'd0) && ((sent != 7'd0) || send_valid);
  assign word = read_arrived || (parked != 2'd0);
  assign send_data = word && target_ok && credit_ok;
  assign send_meta = meta_due && credit_ok;
  assign tile_end = send_data && (sent + 7'd1 == head_size);

  // Parked words leave in order, and a word that arrives behind them joins
  // them.
  assign park_pop = send_data && (parked != 2'd0);
  assign park_push = read_arrived && ((parked != 2'd0) || !send_data);

  // A tile leaves tile_ctl with its last word, so the tiles held here are
  // never more than tile_ctl's eight entries.
  assign send_pop = tile_end;
  assign meta_taken = send_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_head <= '0;
      finished_tail <= '0;
      finished_count <= '0;
      credit <= 1'b0;
      credits <= 3'd4;
      parked <= '0;
      sent <= '0;
      meta_due <= 1'b0;
      dst_released <= '0;
      wr_valid <= 1'b0;
    end else begin
      credit <= wr_credit;
      credits <= credits + 3'(credit) - 3'(send_data || send_meta);
      parked <= parked + 2'(park_push) - 2'(park_pop);
      wr_valid <= send_data || send_meta;
      if (tile_done) begin
        finished_tail <= finished_tail + 3'd1;
      end
      finished_count <= finished_count + 4'(tile_done) - 4'(tile_end);
      if (send_data) begin
        dst_released <= dst_released + 8'd1;
        sent <= sent + 7'd1;
      end
      if (tile_end) begin
        finished_head <= finished_head + 3'd1;
        sent <= '0;
        meta_due <= head_last;
      end else if (send_meta) begin
        meta_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_strb <= send_meta ? meta_strobe : 16'hFFFF;
  end

  // dst_buf parks two words.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(park_push && !park_pop && (parked == 2'd2)));
    end
  end

  // Read side
  // Reads run ahead by the words in flight and parked, into the next
  // finished tile if need be, and stop at two unsent words, which is what
  // dst_buf can park. After a run's last tile one cycle is left empty for the
  // run's metadata beat.
  logic       read_next;
  logic [6:0] read_count;
  logic       gap;
  logic [2:0] in_flight;
  logic [2:0] unsent;
  logic [6:0] read_size;
  logic       read_last;
  logic       in_tile;
  logic       advance;

  assign read_size = read_next ? next_size : head_size;
  assign read_last = read_next ? next_last : head_last;
  assign in_tile = (read_next ? (finished_count > 4'd1) : (finished_count != 4'd0)) && (read_count != read_size);
  assign advance = !read_next && (finished_count > 4'd1) && (read_count == head_size);
  assign unsent = 3'(parked) + in_flight - 3'(send_data);
  assign read_request = (unsent < 3'd2) && !gap && (in_tile || advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
      read_next <= 1'b0;
      read_count <= '0;
      gap <= 1'b0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(read_request) - 3'(read_arrived);
      gap <= read_request && in_tile && read_last && (read_count + 7'd1 == read_size);
      if (read_request) begin
        read_address <= read_address + 7'd1;
      end
      if (tile_end) begin
        read_next <= 1'b0;
        if (read_request && advance) begin
          read_count <= 7'd1;
        end else if (read_next) begin
          read_count <= read_count + 7'(read_request);
        end else begin
          read_count <= '0;
        end
      end else if (read_request && advance) begin
        read_next <= 1'b1;
        read_count <= 7'd1;
      end else if (read_request) begin
        read_count <= read_count + 7'd1;
      end
    end
  end

endmodule
