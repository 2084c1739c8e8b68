// Descriptor checks, run splitting and descriptor completion
//
// The head of the descriptor queue is checked over two register stages,
// then dropped if illegal or taken when CTRL.ENABLE, a free tag and its wait
// bit allow. A taken descriptor is cut into runs, one for each aligned group
// of four tiles, which go to the slices in strict rotation and, in the same
// order, to the allocator. A descriptor finishes in order once all its runs
// have reported run_done.

module dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             head_valid,
  input  logic [127:0]     head_data,
  output logic             pop,

  input  logic [7:0]       run_ready,
  output logic [7:0]       run_valid,
  output logic [97:0]      run_data,
  input  logic [7:0]       run_done,
  input  logic [7:0][1:0]  run_done_tag,

  input  logic             alloc_room,
  output logic             alloc_run_push,
  output logic [2:0]       alloc_run_slice,
  output logic [1:0]       alloc_run_last,
  output logic             alloc_run_first,
  output logic             alloc_start_push,
  output logic             alloc_start_restart,
  output logic [15:0]      alloc_start_page,

  output logic             desc_error,
  output logic             desc_done,
  output logic             busy
);

  // descriptor fields
  logic [31:0] head_src_base;
  logic [31:0] head_dst_base;
  logic [19:0] head_first_tile;
  logic [4:0]  head_src_format;
  logic [4:0]  head_dst_format;
  logic        head_continue;
  logic        head_wait;
  logic [15:0] head_tile_count;
  logic [15:0] head_dst_start;

  assign head_src_base = head_data[31:0];
  assign head_dst_base = head_data[63:32];
  assign head_first_tile = head_data[83:64];
  assign head_src_format = head_data[88:84];
  assign head_dst_format = head_data[93:89];
  assign head_continue = head_data[94];
  assign head_wait = head_data[95];
  assign head_tile_count = head_data[111:96];
  assign head_dst_start = head_data[127:112];

  // legality check
  // The head's fields are registered first and checked in the next cycle, so
  // the queue's read mux and the end-of-range add sit in different stages.
  logic [3:0]  fields_formats;
  logic [19:0] fields_first_tile;
  logic [15:0] fields_tile_count;
  logic [20:0] fields_end;
  logic        fields_legal;
  logic        fields_valid;
  logic        checked;
  logic        checked_legal;
  logic        checked_wait;
  logic        take;
  logic        drop;
  logic        split_active;
  logic [2:0]  in_flight;

  always_ff @(posedge clk) begin
    fields_formats[0] <= head_src_format[1:0] != 2'd3;
    fields_formats[1] <= head_src_format[4:3] != 2'd3;
    fields_formats[2] <= head_dst_format[1:0] != 2'd3;
    fields_formats[3] <= head_dst_format[4:3] != 2'd3;
    fields_first_tile <= head_first_tile;
    fields_tile_count <= head_tile_count;
    checked_wait <= head_wait;
    checked_legal <= fields_legal;
  end

  assign fields_end = {1'b0, fields_first_tile} + {5'd0, fields_tile_count};
  assign fields_legal = (&fields_formats) & (fields_tile_count != 16'd0) & (fields_end <= 21'h10_0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_valid <= 1'b0;
      checked <= 1'b0;
    end else begin
      fields_valid <= head_valid & ~pop;
      checked <= fields_valid & ~pop;
    end
  end

  // take or drop the head
  assign drop = enable & checked & ~checked_legal;
  assign take = enable & checked & checked_legal & ~split_active & (in_flight != 3'd4) & (~checked_wait | (in_flight == 3'd0));
  assign pop = take | drop;

  // split state
  logic        split_clk;
  logic [31:0] split_src_base;
  logic [31:0] split_dst_base;
  logic [4:0]  split_src_format;
  logic [4:0]  split_dst_format;
  logic [19:0] split_tile;
  logic [15:0] split_remaining;
  logic [1:0]  split_tag;
  logic        split_first;
  logic [1:0]  next_tag;
  logic [1:0]  oldest_tag;
  logic [2:0]  rotation;
  logic [7:0]  run_ready_q;
  logic [7:0]  run_ready_qq;
  logic [2:0]  group_room;
  logic [1:0]  run_count;
  logic [1:0]  run_last;
  logic        run_final;
  logic        issue;

  clock_gate u_clock_gate_split (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_src_base <= head_src_base;
    split_dst_base <= head_dst_base;
    split_src_format <= head_src_format;
    split_dst_format <= head_dst_format;
    split_tag <= next_tag;
  end

  // A run covers the tiles up to the end of the current group of four, so
  // every run but the last leaves the split at the start of the next group.
  assign group_room = 3'd4 - {1'b0, split_tile[1:0]};
  assign run_final = (split_remaining <= {13'd0, group_room});
  assign run_count = run_final ? split_remaining[1:0] : group_room[1:0];
  assign run_last = split_tile[1:0] + run_count - 2'd1;

  // A run reaches its slice through our register and one beside the slice,
  // four cycles after the run_ready sample it was issued on. A slice with one
  // run waiting may toggle run_ready in every cycle, since it counts a
  // transfer that could be under way, and the sample is taken an even number
  // of cycles ahead to stay in step with it. Runs follow the rotation, and
  // the next run to a slice comes at least eight runs later, so the sample
  // of that slice is current.
  assign issue = split_active & run_ready_qq[rotation] & alloc_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_active <= 1'b0;
      split_first <= 1'b0;
      split_tile <= 20'd0;
      split_remaining <= 16'd0;
      rotation <= 3'd0;
      run_ready_q <= 8'd0;
      run_ready_qq <= 8'd0;
    end else begin
      run_ready_q <= run_ready;
      run_ready_qq <= run_ready_q;
      if (take) begin
        split_active <= 1'b1;
        split_first <= 1'b1;
        split_tile <= head_first_tile;
        split_remaining <= head_tile_count;
      end else if (issue) begin
        split_active <= ~run_final;
        split_first <= 1'b0;
        split_tile <= {split_tile[19:2] + 18'd1, 2'd0};
        split_remaining <= split_remaining - {13'd0, group_room};
      end
      if (issue) begin
        rotation <= rotation + 3'd1;
      end
    end
  end

  // run word to the slices
  logic run_clk;

  clock_gate u_clock_gate_run (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_data <= {split_tag, run_last, split_tile[1:0], split_tile[19:2], split_dst_format, split_src_format, split_dst_base, split_src_base};
    alloc_run_slice <= rotation;
    alloc_run_last <= run_count - 2'd1;
    alloc_run_first <= split_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 8'd0;
      alloc_run_push <= 1'b0;
      alloc_start_push <= 1'b0;
    end else begin
      run_valid <= issue ? (8'd1 << rotation) : 8'd0;
      alloc_run_push <= issue;
      alloc_start_push <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      alloc_start_restart <= ~head_continue;
      alloc_start_page <= head_dst_start;
    end
  end

  // run completions by tag
  logic [7:0]       done_q;
  logic [7:0][1:0]  done_tag_q;
  logic [3:0][3:0]  done_count;
  logic [3:0][3:0]  done_count_q;
  logic [3:0][14:0] outstanding;
  logic [3:0]       all_issued;
  logic             finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 8'd0;
    end else begin
      done_q <= run_done;
    end
  end

  always_ff @(posedge clk) begin
    done_tag_q <= run_done_tag;
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      done_count[t] = 4'd0;
      for (int s = 0; s < 8; s++) begin
        if (done_q[s] && (done_tag_q[s] == 2'(t))) begin
          done_count[t] = done_count[t] + 4'd1;
        end
      end
    end
  end

  assign finish = (in_flight != 3'd0) & all_issued[oldest_tag] & (outstanding[oldest_tag] == 15'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count_q <= '0;
      outstanding <= '0;
      all_issued <= 4'd0;
      next_tag <= 2'd0;
      oldest_tag <= 2'd0;
      in_flight <= 3'd0;
      desc_done <= 1'b0;
      desc_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      done_count_q <= done_count;
      for (int t = 0; t < 4; t++) begin
        outstanding[t] <= outstanding[t] + 15'(issue && (split_tag == 2'(t))) - 15'(done_count_q[t]);
      end
      if (issue & run_final) begin
        all_issued[split_tag] <= 1'b1;
      end
      if (finish) begin
        all_issued[oldest_tag] <= 1'b0;
        oldest_tag <= oldest_tag + 2'd1;
      end
      if (take) begin
        next_tag <= next_tag + 2'd1;
      end
      if (take & ~finish) begin
        in_flight <= in_flight + 3'd1;
      end else if (finish & ~take) begin
        in_flight <= in_flight - 3'd1;
      end
      desc_done <= finish;
      desc_error <= drop;
      busy <= head_valid | (in_flight != 3'd0);
    end
  end

endmodule
