// Run table and fabric requests
//
// Runs from the dispatcher wait in a table of four until they are planned,
// their tiles handed to the decoder and their metadata beat requested, and
// then in a queue of four until their last write response. For each run we
// read its metadata beat a round trip ahead, plan the tiles from it, request
// the data span in pieces of up to 32 beats against source ring credits, and
// hand tile records to the decoder. A run whose span exceeds 192 words first
// fetches every tile's mask alone. On the write side, each granted tile adds
// to its run's destination span, which is written in pieces of up to 32
// beats, followed by the metadata beat.

module req_gen (
  input  logic         clk,
  input  logic         rst_n,

  // runs
  input  logic         run_valid,
  output logic         run_ready,
  input  logic [97:0]  run_data,
  output logic         run_done,
  output logic [1:0]   run_done_tag,
  output logic         idle,

  // read requests
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [43:0]  rq_addr,
  output logic [4:0]   rq_len,

  output logic         kind_push,
  output logic         kind_meta,
  output logic [4:0]   kind_length,
  input  logic         kind_space,

  input  logic         meta_valid,
  input  logic [127:0] meta_data,
  output logic         meta_pop,
  output logic         meta_error,

  input  logic [9:0]   src_released,

  // tile records for the decoder
  output logic         record_valid,
  input  logic         record_ready,
  output logic [27:0]  record,

  // write requests
  output logic         wq_valid,
  input  logic         wq_ready,
  output logic [43:0]  wq_addr,
  output logic [4:0]   wq_len,
  input  logic         wb_valid,

  input  logic         grant_valid,
  input  logic [23:0]  grant_base,
  input  logic [6:0]   grant_size,
  input  logic         grant_last,
  output logic         grant_pop
);

  // Pin registers
  logic        run_taken;
  logic [97:0] run_word;
  logic        response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_taken <= 1'b0;
      response <= 1'b0;
    end else begin
      run_taken <= run_valid && run_ready;
      response <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    run_word <= run_data;
  end

  // Run table
  logic [97:0] runs [4];
  logic [1:0]  alloc_run;
  logic [1:0]  meta_run;
  logic [1:0]  plan_run;
  logic [1:0]  write_run;
  logic [2:0]  held;
  logic [2:0]  waiting;
  logic        meta_issue;
  logic        finish;
  logic        finish_plan;
  logic        meta_write_load;
  logic        last_record;
  logic [2:0]  answering;

  always_ff @(posedge clk) begin
    if (run_taken) begin
      runs[alloc_run] <= run_word;
    end
  end

  // A run keeps its row until its plan is finished, its last tile record
  // is taken and its metadata beat is requested, and each of the three
  // passes the rows in order. Write responses are then counted in a queue of
  // their own, so a run waiting for them does not hold a row.
  logic [2:0] unplanned;
  logic [2:0] unrecorded;
  logic [2:0] unwritten;

  always_comb begin
    held = unplanned;
    if (unrecorded > held) begin
      held = unrecorded;
    end
    if (unwritten > held) begin
      held = unwritten;
    end
  end

  // run_ready counts a transfer that may be under way in this very cycle.
  logic [2:0] waiting_bound;
  logic [2:0] held_bound;

  assign waiting_bound = waiting + 3'(run_taken) + 3'(run_ready);
  assign held_bound = held + 3'(run_taken) + 3'(run_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_run <= '0;
      unplanned <= '0;
      unrecorded <= '0;
      unwritten <= '0;
      waiting <= '0;
      run_ready <= 1'b0;
      idle <= 1'b0;
    end else begin
      if (run_taken) begin
        alloc_run <= alloc_run + 2'd1;
      end
      unplanned <= unplanned + 3'(run_taken) - 3'(finish_plan);
      unrecorded <= unrecorded + 3'(run_taken) - 3'(last_record);
      unwritten <= unwritten + 3'(run_taken) - 3'(meta_write_load);
      waiting <= waiting + 3'(run_taken) - 3'(meta_issue);
      run_ready <= (waiting_bound < 3'd2) && (held_bound < 3'd4);
      idle <= (held == 3'd0) && (answering == 3'd0) && !run_taken;
    end
  end

  // Fields of a run
  function automatic logic [31:0] src_base(input logic [97:0] word);
    return word[31:0];
  endfunction

  function automatic logic [31:0] dst_base(input logic [97:0] word);
    return word[63:32];
  endfunction

  function automatic logic [17:0] group_index(input logic [97:0] word);
    return word[91:74];
  endfunction

  // Mask words of a tile
  function automatic logic [2:0] mask_words(input logic [4:0] format, input logic [2:0] count);
    logic [1:0] sample_bits;
    logic [1:0] width;
    logic [4:0] bits;
    sample_bits = format[1:0] + 2'd1;
    if (format[2]) begin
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

  // Source ring credits
  // The free count is registered, and a data request reserves its beats in
  // the cycle after it is loaded. No request is loaded until both have
  // settled.
  logic [9:0] reserved;
  logic [9:0] ring_used;
  logic [7:0] ring_free;

  assign ring_used = reserved - src_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free <= 8'd128;
    end else begin
      ring_free <= 8'(10'd128 - ring_used);
    end
  end

  // Metadata requests run ahead of the plan by up to two runs.
  logic [1:0] metas_ahead;

  // Plan of the current run
  logic        planning;
  logic [97:0] plan_word;
  logic [2:0]  tile_count [4];
  logic [2:0]  tile_mask [4];
  logic [6:0]  tile_size [4];
  logic [23:0] tile_offset [4];
  logic [1:0]  first;
  logic [1:0]  last;
  logic        prepass;
  logic [8:0]  span;
  logic [9:0]  ring_base;

  logic        capture;
  logic        measure;
  logic        plan_start;
  logic [8:0]  span_total;
  logic        requests_done;
  logic        records_done;

  assign plan_word = runs[plan_run];
  assign capture = !planning && meta_valid;
  assign meta_pop = capture;

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int k = 0; k < 4; k++) begin
        tile_count[k] <= meta_data[32*k + 24 +: 3];
        tile_mask[k] <= mask_words(plan_word[68:64], meta_data[32*k + 24 +: 3]);
        tile_size[k] <= 7'(mask_words(plan_word[68:64], meta_data[32*k + 24 +: 3]))
                        + {meta_data[32*k + 24 +: 3], 3'b0} + 7'd8;
        tile_offset[k] <= meta_data[32*k +: 24];
      end
      first <= plan_word[93:92];
      last <= plan_word[95:94];
      ring_base <= reserved;
    end
  end

  // Illegal metadata: a reserved code or more fragments than samples
  logic [3:0] illegal;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] count;
      logic [1:0] code;
      count = meta_data[32*k + 24 +: 3];
      code = meta_data[32*k + 27 +: 2];
      illegal[k] = (2'(k) >= plan_word[93:92]) && (2'(k) <= plan_word[95:94])
                   && (code[1] || ({1'b0, count} >= (4'd2 << plan_word[65:64])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_error <= 1'b0;
    end else begin
      meta_error <= capture && (illegal != 4'd0);
    end
  end

  // Span, one cycle after capture, and the plan set up in the next cycle
  logic [6:0] run_size [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      run_size[k] = (2'(k) >= first && 2'(k) <= last) ? tile_size[k] : 7'd0;
    end
  end

  assign span = (9'(run_size[0]) + 9'(run_size[1])) + (9'(run_size[2]) + 9'(run_size[3]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planning <= 1'b0;
      measure <= 1'b0;
      plan_start <= 1'b0;
    end else begin
      measure <= capture;
      plan_start <= measure;
      if (capture) begin
        planning <= 1'b1;
      end else if (finish_plan) begin
        planning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (measure) begin
      span_total <= span;
    end
    if (plan_start) begin
      prepass <= (span_total > 9'd192);
    end
  end

  // Read request sequence: metadata beats first, then the prepass masks and
  // the data span of the planned run
  logic        read_phase;
  logic [1:0]  read_tile;
  logic [8:0]  span_left;
  logic        read_active;
  logic        read_load;
  logic        meta_due;
  logic        meta_load;
  logic        mask_load;
  logic        data_load;
  logic [4:0]  data_length;
  logic [24:0] data_offset;
  logic        data_step;
  logic [43:0] read_address;
  logic        read_settling;

  assign read_active = planning && !measure && !plan_start && !requests_done;
  // A piece takes what the ring has room for, but at least 16 beats or the
  // rest of the span, to keep the request count low.
  logic [8:0] piece_limit;

  assign piece_limit = (ring_free < 8'd32) ? {1'b0, ring_free} : 9'd32;
  assign data_length = (span_left > piece_limit) ? 5'(piece_limit - 9'd1) : 5'(span_left - 9'd1);

  // The next request's address is registered a cycle ahead, for the kind of
  // request that the registered state picks, and both sums are formed before
  // the choice. No request is loaded in the cycle after anything it depends
  // on moved.
  logic [24:0] plan_offset;
  logic [43:0] meta_sum;
  logic [43:0] plan_sum;

  assign meta_due = (waiting != 3'd0) && (metas_ahead < 2'd2);
  assign plan_offset = read_phase ? data_offset : {1'b0, tile_offset[read_tile]};
  assign meta_sum = {src_base(runs[meta_run]), 12'b0} + {26'b0, group_index(runs[meta_run])};
  assign plan_sum = {src_base(plan_word), 12'b0} + {19'b0, plan_offset};

  always_ff @(posedge clk) begin
    read_address <= meta_due ? meta_sum : plan_sum;
  end

  assign meta_load = !rq_valid && !read_settling && kind_space && meta_due;
  assign mask_load = !rq_valid && !read_settling && kind_space && !meta_due && read_active && !read_phase
                     && (tile_mask[read_tile] != 3'd0)
                     && ({5'b0, tile_mask[read_tile]} <= ring_free);
  assign data_load = !rq_valid && !read_settling && kind_space && !meta_due && read_active && read_phase
                     && ((ring_free >= 8'd16) || ({1'b0, ring_free} >= span_left));
  assign read_load = meta_load || mask_load || data_load;
  assign meta_issue = meta_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else if (rq_valid) begin
      rq_valid <= !rq_ready;
    end else begin
      rq_valid <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      rq_addr <= read_address;
    end
    if (meta_load) begin
      rq_len <= 5'd0;
    end else if (mask_load) begin
      rq_len <= 5'(tile_mask[read_tile] - 3'd1);
    end else if (data_load) begin
      rq_len <= data_length;
    end
  end

  assign kind_push = read_load;
  assign kind_meta = meta_load;
  assign kind_length = meta_load ? 5'd0 : (mask_load ? 5'(tile_mask[read_tile] - 3'd1) : data_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_run <= '0;
      metas_ahead <= '0;
      reserved <= '0;
    end else begin
      if (meta_load) begin
        meta_run <= meta_run + 2'd1;
      end
      metas_ahead <= metas_ahead + 2'(meta_load) - 2'(capture);
      if (mask_load) begin
        reserved <= reserved + 10'(tile_mask[read_tile]);
      end else if (data_step) begin
        reserved <= reserved + 10'(rq_len) + 10'd1;
      end
    end
  end

  // Prepass tiles without a mask need no request.
  logic skip_mask;

  assign skip_mask = read_active && !read_phase && (tile_mask[read_tile] == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_done <= 1'b0;
      read_phase <= 1'b0;
      read_tile <= '0;
      span_left <= '0;
    end else if (plan_start) begin
      requests_done <= 1'b0;
      read_phase <= !(span_total > 9'd192);
      read_tile <= first;
      span_left <= span_total;
    end else begin
      if (mask_load || skip_mask) begin
        read_tile <= read_tile + 2'd1;
        if (read_tile == last) begin
          read_phase <= 1'b1;
        end
      end
      if (data_step) begin
        span_left <= span_left - 9'(rq_len) - 9'd1;
        if (span_left == 9'(rq_len) + 9'd1) begin
          requests_done <= 1'b1;
        end
      end
    end
  end

  // The data offset moves on in the cycle after a request is loaded, out of
  // the path that sizes the request. No request can be loaded in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_step <= 1'b0;
      read_settling <= 1'b0;
    end else begin
      data_step <= data_load;
      read_settling <= run_taken || capture || meta_load || mask_load || skip_mask || plan_start || data_step;
    end
  end

  always_ff @(posedge clk) begin
    if (measure) begin
      data_offset <= {1'b0, tile_offset[first]};
    end else if (data_step) begin
      data_offset <= data_offset + 25'(rq_len) + 25'd1;
    end
  end

  // Tile records: prepass masks, then the tiles themselves
  // A record holds the tile's start in the source ring [9:0], its fragment
  // count minus one [12:10], the source and destination formats [17:13] and
  // [22:18], its place in the group [24:23], whether it is the run's last
  // tile [25], whether its size is reported [26] and whether it is converted
  // [27]. A prepass record is reported and not converted, and the tile's
  // second record is then converted and not reported. The queue keeps the
  // run's index in place of the formats, which stay in the run table until
  // the run is done.
  logic [19:0] records [8];
  logic [2:0]  record_head;
  logic [2:0]  record_tail;
  logic [3:0]  record_count;
  logic        record_phase;
  logic [1:0]  record_tile;
  logic [9:0]  record_start;
  logic        record_push;
  logic [19:0] record_word;
  logic [19:0] record_head_word;
  logic [4:0]  record_formats [2];

  assign record_push = planning && !measure && !plan_start && !records_done && (record_count < 4'd8);
  assign record_word = {record_phase,
                        !(record_phase && prepass),
                        record_tile == last,
                        record_tile,
                        plan_run,
                        tile_count[record_tile],
                        record_start};

  always_ff @(posedge clk) begin
    if (record_push) begin
      records[record_tail] <= record_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_done <= 1'b0;
      record_phase <= 1'b0;
      record_tile <= '0;
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      if (plan_start) begin
        records_done <= 1'b0;
        record_phase <= !(span_total > 9'd192);
        record_tile <= first;
      end else if (record_push) begin
        record_tile <= record_tile + 2'd1;
        if (record_tile == last) begin
          record_tile <= first;
          record_phase <= 1'b1;
          if (record_phase) begin
            records_done <= 1'b1;
          end
        end
      end
      if (record_push) begin
        record_tail <= record_tail + 3'd1;
      end
      if (record_valid && record_ready) begin
        record_head <= record_head + 3'd1;
      end
      record_count <= record_count + 4'(record_push) - 4'(record_valid && record_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (plan_start) begin
      record_start <= ring_base;
    end else if (record_push) begin
      if (!record_phase) begin
        record_start <= record_start + 10'(tile_mask[record_tile]);
      end else begin
        record_start <= record_start + 10'(tile_size[record_tile]);
      end
    end
  end

  assign record_valid = (record_count != 4'd0);
  assign last_record = record_valid && record_ready && record_head_word[19] && record_head_word[17];
  assign record_head_word = records[record_head];
  assign record_formats[0] = runs[record_head_word[14:13]][68:64];
  assign record_formats[1] = runs[record_head_word[14:13]][73:69];
  assign record = {record_head_word[19:15], record_formats[1], record_formats[0], record_head_word[12:0]};

  // The plan ends once its requests and records are out.
  assign finish_plan = planning && !measure && !plan_start && requests_done && records_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_run <= '0;
    end else if (finish_plan) begin
      plan_run <= plan_run + 2'd1;
    end
  end

  // Write side: the granted tiles of the oldest unwritten run
  // A run's tiles follow each other in the destination, so their data goes
  // out in pieces of up to 32 beats across tile boundaries. Offsets wrap
  // modulo 2^24 but a tile's data does not, so when the data so far has run
  // past 2^24 the next tile starts a new segment at its wrapped base, and no
  // piece crosses into it.
  logic        write_open;
  logic        write_complete;
  logic [24:0] write_offset;
  logic [24:0] linear_end;
  logic        crossed;
  logic        split;
  logic [8:0]  split_point;
  logic [23:0] split_base;
  logic [8:0]  committed;
  logic [8:0]  requested;
  logic [8:0]  limit;
  logic [8:0]  pending;
  logic [8:0]  piece_end;
  logic        piece_closes;
  logic        segment_now;
  logic        offset_moved;
  logic [3:0]  write_requests;
  logic        piece_load;
  logic [4:0]  piece_length;
  logic [97:0] write_word;

  assign write_word = runs[write_run];
  assign limit = split ? split_point : committed;
  assign pending = limit - requested;
  assign piece_length = (pending > 9'd32) ? 5'd31 : 5'(pending - 9'd1);
  assign piece_end = requested + 9'(piece_length) + 9'd1;
  assign grant_pop = grant_valid && !write_complete;
  assign piece_load = !wq_valid && !offset_moved && (pending != 9'd0)
                      && ((pending >= 9'd32) || write_complete || split);
  assign meta_write_load = !wq_valid && !offset_moved && write_complete && (pending == 9'd0) && (answering != 3'd4);
  assign crossed = write_open && linear_end[24];
  assign piece_closes = piece_load && (piece_end == committed);
  assign segment_now = grant_pop && crossed && ((requested == committed) || piece_closes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_valid <= 1'b0;
    end else if (wq_valid) begin
      wq_valid <= !wq_ready;
    end else begin
      wq_valid <= piece_load || meta_write_load;
    end
  end

  // The next request's address is registered a cycle ahead, out of the path
  // that decides the piece, for the metadata beat once every piece is out. A
  // piece waits one cycle after its offset has moved, and the last piece's
  // offset step keeps the metadata beat back for a cycle as well.
  logic [43:0] write_address;
  logic [43:0] piece_sum;
  logic [43:0] meta_write_sum;

  assign piece_sum = {dst_base(write_word), 12'b0} + {19'b0, write_offset};
  assign meta_write_sum = {dst_base(write_word), 12'b0} + {26'b0, group_index(write_word)};

  always_ff @(posedge clk) begin
    write_address <= (write_complete && (pending == 9'd0)) ? meta_write_sum : piece_sum;
  end

  always_ff @(posedge clk) begin
    if (piece_load || meta_write_load) begin
      wq_addr <= write_address;
    end
    if (piece_load) begin
      wq_len <= piece_length;
    end else if (meta_write_load) begin
      wq_len <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      write_complete <= 1'b0;
      split <= 1'b0;
      committed <= '0;
      requested <= '0;
      write_requests <= '0;
      write_run <= '0;
    end else begin
      if (grant_pop) begin
        write_open <= 1'b1;
        committed <= committed + 9'(grant_size);
        if (grant_last) begin
          write_complete <= 1'b1;
        end
      end
      if (grant_pop && crossed && !segment_now) begin
        split <= 1'b1;
      end else if (piece_load && split && (piece_end == split_point)) begin
        split <= 1'b0;
      end
      if (piece_load) begin
        requested <= piece_end;
        write_requests <= write_requests + 4'd1;
      end
      if (meta_write_load) begin
        write_open <= 1'b0;
        write_complete <= 1'b0;
        committed <= '0;
        requested <= '0;
        write_requests <= '0;
        write_run <= write_run + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_pop && crossed) begin
      split_point <= committed;
      split_base <= grant_base;
    end
  end

  // Both sums are formed before the choice between them, which keeps the
  // open and crossed flags out of the adder's path.
  logic [24:0] end_from_base;
  logic [24:0] end_from_last;

  assign end_from_base = {1'b0, grant_base} + 25'(grant_size);
  assign end_from_last = linear_end + 25'(grant_size);

  always_ff @(posedge clk) begin
    if (grant_pop) begin
      linear_end <= (!write_open || crossed) ? end_from_base : end_from_last;
    end
  end

  // The offset steps in the cycle after a piece is loaded, out of the path
  // that sizes the piece. A piece that closes a segment leaves the new
  // segment's base to be taken then.
  logic        write_step;
  logic        redirect;
  logic [23:0] redirect_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step <= 1'b0;
      offset_moved <= 1'b0;
    end else begin
      write_step <= piece_load;
      offset_moved <= (grant_pop && !write_open) || segment_now || write_step || meta_write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_load) begin
      redirect <= segment_now || (split && (piece_end == split_point));
      redirect_base <= segment_now ? grant_base : split_base;
    end
  end

  always_ff @(posedge clk) begin
    if ((grant_pop && !write_open) || (segment_now && !piece_load)) begin
      write_offset <= {1'b0, grant_base};
    end else if (write_step && redirect) begin
      write_offset <= {1'b0, redirect_base};
    end else if (write_step) begin
      write_offset <= write_offset + 25'(wq_len) + 25'd1;
    end
  end

  // Runs waiting for their write responses, oldest first
  logic [3:0] request_count [4];
  logic [1:0] answer_tag [4];
  logic [1:0] answer_head;
  logic [1:0] answer_tail;

  always_ff @(posedge clk) begin
    if (meta_write_load) begin
      request_count[answer_tail] <= write_requests + 4'd1;
      answer_tag[answer_tail] <= write_word[97:96];
    end
  end

  // Write responses, counted against the oldest answering run
  logic [5:0] responses;
  logic [5:0] responses_now;

  assign responses_now = responses + 6'(response);
  assign finish = (answering != 3'd0) && (responses_now >= 6'(request_count[answer_head]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      responses <= '0;
      answer_head <= '0;
      answer_tail <= '0;
      answering <= '0;
      run_done <= 1'b0;
      run_done_tag <= '0;
    end else begin
      responses <= finish ? responses_now - 6'(request_count[answer_head]) : responses_now;
      answering <= answering + 3'(meta_write_load) - 3'(finish);
      if (meta_write_load) begin
        answer_tail <= answer_tail + 2'd1;
      end
      run_done <= finish;
      if (finish) begin
        answer_head <= answer_head + 2'd1;
        run_done_tag <= answer_tag[answer_head];
      end
    end
  end

endmodule
