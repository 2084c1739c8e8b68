// Lane write data
//
// A tile is sent once the crossbar has finished it and req_gen holds its
// base. We read its words from the destination ring into a four-beat buffer
// and send one beat for each credit from fab_coll. The run's metadata beat
// follows its last tile through the same buffer.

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
  input  logic [127:0] meta_data,
  input  logic [15:0]  meta_strobe,
  output logic         meta_taken,

  // destination ring
  output logic         read_request,
  output logic [6:0]   read_address,
  input  logic         read_return,
  input  logic [127:0] read_data,
  output logic [7:0]   dst_released,

  // lane
  output logic         wr_valid,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_strb,
  input  logic         wr_credit
);

  // Finished tiles
  logic [7:0] finished [8];
  logic [2:0] finished_head;
  logic [2:0] finished_tail;
  logic [3:0] finished_count;

  always_ff @(posedge clk) begin
    if (tile_done) begin
      finished[finished_tail] <= {tile_last, tile_size};
    end
  end

  // Tile being read
  logic       reading;
  logic [6:0] words_left;
  logic       run_end;
  logic       meta_due;
  logic       begin_tile;

  assign begin_tile = !reading && !meta_due && (finished_count != 4'd0) && send_valid;
  assign send_pop = begin_tile;

  // Beat buffer
  // A slot is held from the read request until the beat leaves, and a beat
  // leaving in this cycle frees its slot for a request in the same cycle.
  logic [127:0] beats [4];
  logic [15:0]  strobes [4];
  logic [1:0]   beat_head;
  logic [1:0]   beat_tail;
  logic [2:0]   beat_count;
  logic [2:0]   in_flight;
  logic [2:0]   credits;
  logic         credit;
  logic         send;
  logic         room;
  logic         meta_push;

  assign send = (beat_count != 3'd0) && ((credits != 3'd0) || credit);
  assign room = (beat_count + in_flight - 3'(send)) < 3'd4;
  assign read_request = reading && room;
  assign meta_push = meta_due && room && (in_flight == 3'd0);
  assign meta_taken = meta_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_head <= '0;
      finished_tail <= '0;
      finished_count <= '0;
      reading <= 1'b0;
      words_left <= '0;
      run_end <= 1'b0;
      meta_due <= 1'b0;
      read_address <= '0;
      dst_released <= '0;
    end else begin
      if (tile_done) begin
        finished_tail <= finished_tail + 3'd1;
      end
      if (begin_tile) begin
        finished_head <= finished_head + 3'd1;
      end
      finished_count <= finished_count + 4'(tile_done) - 4'(begin_tile);
      if (begin_tile) begin
        reading <= 1'b1;
        words_left <= finished[finished_head][6:0];
        run_end <= finished[finished_head][7];
      end else if (read_request) begin
        words_left <= words_left - 7'd1;
        read_address <= read_address + 7'd1;
        dst_released <= dst_released + 8'd1;
        if (words_left == 7'd1) begin
          reading <= 1'b0;
          meta_due <= run_end;
        end
      end
      if (meta_push) begin
        meta_due <= 1'b0;
      end
    end
  end

  // Beat buffer and credits
  logic       buffer_push;
  logic [127:0] push_data;
  logic [15:0]  push_strobe;

  assign buffer_push = read_return || meta_push;
  assign push_data = read_return ? read_data : meta_data;
  assign push_strobe = read_return ? 16'hFFFF : meta_strobe;

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      beats[beat_tail] <= push_data;
      strobes[beat_tail] <= push_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= '0;
      beat_tail <= '0;
      beat_count <= '0;
      in_flight <= '0;
      credits <= 3'd4;
      credit <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      credit <= wr_credit;
      if (buffer_push) begin
        beat_tail <= beat_tail + 2'd1;
      end
      if (send) begin
        beat_head <= beat_head + 2'd1;
      end
      beat_count <= beat_count + 3'(buffer_push) - 3'(send);
      in_flight <= in_flight + 3'(read_request) - 3'(read_return);
      credits <= credits + 3'(credit) - 3'(send);
      wr_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wr_data <= beats[beat_head];
      wr_strb <= strobes[beat_head];
    end
  end

endmodule
