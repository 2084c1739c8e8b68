// Memory fabric hub model: eight lanes over the bench's memory window
`timescale 1ps/1ps

module fabric_hub (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fab_rq_valid,
  output logic          fab_rq_ready,
  input  logic [43:0]   fab_rq_addr,
  input  logic [4:0]    fab_rq_len,
  input  logic [2:0]    fab_rq_lane,
  output logic [7:0]    fab_rd_valid,
  input  logic [7:0]    fab_rd_ready,
  output logic [1023:0] fab_rd_data,
  input  logic          fab_wq_valid,
  output logic          fab_wq_ready,
  input  logic [43:0]   fab_wq_addr,
  input  logic [4:0]    fab_wq_len,
  input  logic [2:0]    fab_wq_lane,
  input  logic [7:0]    fab_wr_valid,
  output logic [7:0]    fab_wr_ready,
  input  logic [1023:0] fab_wr_data,
  input  logic [127:0]  fab_wr_strb,
  output logic [7:0]    fab_wb_valid
);
  import relayout_bench_pkg::*;

  initial begin
    fab_rq_ready = 1'b0;
    fab_rd_valid = '0;
    fab_rd_data = '0;
    fab_wq_ready = 1'b0;
    fab_wr_ready = '0;
    fab_wb_valid = '0;
  end

  function automatic bit chance(int percent);
    return percent >= 100 || random_below(100, STREAM_HUB) < percent;
  endfunction

  function automatic void commit_beat(int lane, write_beat_t beat);
    write_request_t request = write_queue[lane][0];
    bit [43:0] address = request.address + 44'(request.done);
    int word = window_word(address);
    bit [127:0] enables;
    int owner = 0;

    if (!in_window(address)) begin
      bench_error($sformatf("write beat on lane %0d outside the window at 0x%011h", lane, address));
    end else begin
      // the beat belongs to the oldest descriptor still to write this word or tile slot
      if (request.beats == 1 && beat.strobes != 16'hFFFF) begin
        for (int slot = 0; slot < 4; slot++) begin
          longint key = 4 * longint'(word) + slot;
          if (beat.strobes[4 * slot] && write_claims.exists(key) && write_claims[key].size() != 0)
            owner = write_claims[key].pop_front();
        end
      end else if (write_claims.exists(4 * longint'(word)) && write_claims[4 * longint'(word)].size() != 0) begin
        owner = write_claims[4 * longint'(word)].pop_front();
      end
      if (request.done == 0)
        write_queue[lane][0].owner = owner;
      if (!write_lanes[word][lane])
        bench_error($sformatf("write beat on lane %0d to word 0x%05h, which no run of this lane writes (lanes %08b may)",
                              lane, word, write_lanes[word]));
      else if ((beat.strobes & ~write_bytes[word]) != '0)
        bench_error($sformatf("write beat on lane %0d to word 0x%05h enables bytes %04h, allowed %04h",
                              lane, word, beat.strobes, write_bytes[word]));
      for (int b = 0; b < 16; b++)
        enables[8 * b +: 8] = {8{beat.strobes[b]}};
      mem[word] = (mem[word] & ~enables) | (beat.data & enables);
      if (lane_tile_done[lane].size() < lane_tile_last[lane].size()
          && word == lane_tile_last[lane][lane_tile_done[lane].size()])
        lane_tile_done[lane].push_back(beat.cycle);
    end
    if (owner > 0)
      descriptors[owner - 1].written_beats++;

    write_queue[lane][0].done++;
    if (write_queue[lane][0].done == request.beats) begin
      response_t response;
      response.due = current_cycle() + 1 + random_below(response_delay_max + 1, STREAM_HUB);
      response.owner = write_queue[lane][0].owner;
      response.beats = request.beats;
      if (response_queue[lane].size() != 0 && response.due < response_queue[lane][$].due)
        response.due = response_queue[lane][$].due;
      response_queue[lane].push_back(response);
      void'(write_queue[lane].pop_front());
    end
  endfunction

  // Records a descriptor's finish once its last write response is out, and the
  // finish of every later one whose responses came first, in acceptance order.
  function automatic void answer(response_t response, longint cycle);
    if (response.owner <= 0)
      return;
    descriptors[response.owner - 1].answered_beats += response.beats;
    foreach (descriptors[d]) begin
      if (descriptors[d].dropped || descriptors[d].aborted || descriptors[d].finish_cycle >= 0)
        continue;
      if (descriptors[d].answered_beats < descriptors[d].write_beats)
        break;
      descriptors[d].finish_cycle = cycle;
    end
  endfunction

  always @(posedge clk) begin
    automatic longint now = current_cycle();

    if (!rst_n) begin
      // The hub's side of the port is reset with the core: reads, bursts and responses are dropped.
      hub_clear();
      fab_rq_ready <= 1'b0;
      fab_rd_valid <= '0;
      fab_wq_ready <= 1'b0;
      fab_wr_ready <= '0;
      fab_wb_valid <= '0;
    end else begin
      automatic bit [7:0] rd_valid_next = '0;
      automatic bit [1023:0] rd_data_next = '0;
      automatic bit [7:0] wr_ready_next = '0;
      automatic bit [7:0] wb_next = '0;

      // read requests
      if (fab_rq_valid && fab_rq_ready) begin
        read_request_t request;
        request.address = fab_rq_addr;
        request.beats = int'(fab_rq_len) + 1;
        request.done = 0;
        request.due = now + read_latency;
        read_requests++;
        if (first_read_request < 0)
          first_read_request = now;
        for (int b = 0; b < request.beats; b++) begin
          automatic bit [43:0] address = fab_rq_addr + 44'(b);
          automatic int word = window_word(address);
          if (!in_window(address)) begin
            bench_error($sformatf("read on lane %0d outside the window at 0x%011h", fab_rq_lane, address));
            break;
          end
          if (!read_lanes[word][fab_rq_lane]) begin
            bench_error($sformatf("read on lane %0d of word 0x%05h, which no run of this lane reads (lanes %08b may)",
                                  fab_rq_lane, word, read_lanes[word]));
            break;
          end
          if (b == 0 && read_owner[word] > 0 && descriptors[read_owner[word] - 1].first_read_cycle < 0)
            descriptors[read_owner[word] - 1].first_read_cycle = now;
        end
        read_queue[fab_rq_lane].push_back(request);
      end

      // read beats
      for (int lane = 0; lane < 8; lane++) begin
        if (fab_rd_valid[lane]) begin
          if (!fab_rd_ready[lane]) begin
            bench_error($sformatf("fab_rd_ready[%0d] low with a beat presented", lane));
          end else begin
            read_beats++;
            last_read_beat = now;
            if (first_read_beat < 0)
              first_read_beat = now;
            read_queue[lane][0].done++;
            if (read_queue[lane][0].done == read_queue[lane][0].beats)
              void'(read_queue[lane].pop_front());
          end
        end
        if (!read_ready_free() && fab_rd_ready[lane] !== 1'b1)
          bench_error($sformatf("fab_rd_ready[%0d] low outside reset", lane));
        if (read_queue[lane].size() != 0 && read_queue[lane][0].due <= now + 1) begin
          automatic bit [43:0] address = read_queue[lane][0].address + 44'(read_queue[lane][0].done);
          rd_valid_next[lane] = 1'b1;
          rd_data_next[128 * lane +: 128] = mem[window_word(address)];
        end
      end

      // write requests
      if (fab_wq_valid && fab_wq_ready) begin
        write_request_t request;
        request.address = fab_wq_addr;
        request.beats = int'(fab_wq_len) + 1;
        request.done = 0;
        request.owner = 0;
        write_requests++;
        write_queue[fab_wq_lane].push_back(request);
      end

      // write beats, matched to requests in order on each lane
      for (int lane = 0; lane < 8; lane++) begin
        if (fab_wr_valid[lane] && fab_wr_ready[lane]) begin
          write_beat_t beat;
          beat.data = fab_wr_data[128 * lane +: 128];
          beat.strobes = fab_wr_strb[16 * lane +: 16];
          beat.cycle = now;
          beat_queue[lane].push_back(beat);
          write_beats++;
          last_write_beat = now;
          if (first_write_beat < 0)
            first_write_beat = now;
          if (now >= streak_from[lane] && now < streak_until[lane]) begin
            streak_now[lane] = streak_last[lane] == now - 1 ? streak_now[lane] + 1 : 1;
            streak_last[lane] = now;
            if (streak_now[lane] > streak_best[lane])
              streak_best[lane] = streak_now[lane];
          end
          if (rate_from[lane] >= 0 && now >= rate_from[lane]) begin
            for (longint cycle = rate_beats[lane] == 0 ? rate_from[lane] : rate_last[lane] + 1; cycle < now; cycle++)
              rate_idle[lane].push_back(cycle);
            rate_beats[lane]++;
            rate_last[lane] = now;
          end
        end
        while (write_queue[lane].size() != 0 && beat_queue[lane].size() != 0)
          commit_beat(lane, beat_queue[lane].pop_front());
        if (beat_queue[lane].size() > 64)
          bench_error($sformatf("lane %0d holds %0d write beats with no request", lane, beat_queue[lane].size()));
      end

      // write responses, one pulse a cycle per lane
      for (int lane = 0; lane < 8; lane++) begin
        if (response_queue[lane].size() != 0 && response_queue[lane][0].due <= now + 1) begin
          wb_next[lane] = 1'b1;
          write_responses++;
          answer(response_queue[lane].pop_front(), now + 1);
        end
      end

      // readies for the next cycle
      for (int lane = 0; lane < 8; lane++) begin
        wr_ready_next[lane] = chance(wr_ready_percent);
        if (now + 1 >= stall_from[lane] && now + 1 < stall_until[lane])
          wr_ready_next[lane] = 1'b0;
      end

      fab_rq_ready <= chance(rq_ready_percent);
      fab_rd_valid <= rd_valid_next;
      fab_rd_data <= rd_data_next;
      fab_wq_ready <= chance(wq_ready_percent);
      fab_wr_ready <= wr_ready_next;
      fab_wb_valid <= wb_next;
    end
  end

endmodule
