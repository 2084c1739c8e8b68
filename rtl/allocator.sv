// Destination offset allocator
//
// The dispatcher lists the runs in order with their slice and tile count, and
// each slice reports its tiles' sizes in order into its own FIFO. The loop
// grants the oldest tile its base from the running offset and adds the tile's
// size, one tile a cycle. The slice whose size feeds the adder is held in a
// register, so it is known a cycle ahead and the loop is a mux and an add.

module allocator (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            run_push,
  input  logic [2:0]      run_slice,
  input  logic [1:0]      run_last,
  input  logic            run_first,
  output logic            run_room,
  input  logic            start_push,
  input  logic            start_restart,
  input  logic [15:0]     start_page,

  input  logic [7:0]      size_valid,
  input  logic [7:0][6:0] size_words,
  output logic [7:0]      base_valid,
  output logic [23:0]     base_offset,

  output logic [23:0]     dst_offset
);

  // size entry registers
  logic [7:0]      size_valid_q;
  logic [7:0][6:0] size_words_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid_q <= 8'd0;
    end else begin
      size_valid_q <= size_valid;
    end
  end

  always_ff @(posedge clk) begin
    size_words_q <= size_words;
  end

  // per-slice size FIFOs
  // Each FIFO keeps its oldest size in a head register, so the loop selects
  // among eight flops rather than through each FIFO's read mux.
  logic [7:0][7:0][6:0] size_entries;
  logic [7:0][2:0]      size_write_ptr;
  logic [7:0][2:0]      size_read_ptr;
  logic [7:0][3:0]      size_level;
  logic [7:0]           size_pending;
  logic [7:0][6:0]      size_head;
  logic [7:0]           size_pop;

  for (genvar s = 0; s < 8; s++) begin : g_size
    logic head_takes_input;
    logic store_push;
    logic store_pop;

    assign head_takes_input = size_valid_q[s] & (~size_pending[s] | (size_pop[s] & (size_level[s] == 4'd0)));
    assign store_push = size_valid_q[s] & ~head_takes_input;
    assign store_pop = size_pop[s] & (size_level[s] != 4'd0);

    // The store entry is written on every report, and the pointer moves
    // only when the size stays there. With at most eight sizes outstanding
    // the entry under the write pointer is always free.
    always_ff @(posedge clk) begin
      if (size_valid_q[s]) begin
        size_entries[s][size_write_ptr[s]] <= size_words_q[s];
      end
      if (store_pop) begin
        size_head[s] <= size_entries[s][size_read_ptr[s]];
      end else if (head_takes_input) begin
        size_head[s] <= size_words_q[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        size_write_ptr[s] <= 3'd0;
        size_read_ptr[s] <= 3'd0;
        size_level[s] <= 4'd0;
        size_pending[s] <= 1'b0;
      end else begin
        if (store_push) begin
          size_write_ptr[s] <= size_write_ptr[s] + 3'd1;
        end
        if (store_pop) begin
          size_read_ptr[s] <= size_read_ptr[s] + 3'd1;
        end
        size_level[s] <= size_level[s] + 4'(store_push) - 4'(store_pop);
        size_pending[s] <= head_takes_input | store_pop | (size_pending[s] & ~size_pop[s]);
      end
    end
  end

  // run order FIFO
  localparam int RUN_DEPTH = 32;

  logic [RUN_DEPTH-1:0][5:0] run_entries;
  logic [4:0]                run_write_ptr;
  logic [4:0]                run_read_ptr;
  logic [5:0]                run_level;
  logic                      run_pop;
  logic [5:0]                run_head;

  always_ff @(posedge clk) begin
    if (run_push) begin
      run_entries[run_write_ptr] <= {run_first, run_last, run_slice};
    end
  end

  assign run_head = run_entries[run_read_ptr];

  // One push may be on its way from the dispatcher's register when it looks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write_ptr <= 5'd0;
      run_read_ptr <= 5'd0;
      run_level <= 6'd0;
      run_room <= 1'b1;
    end else begin
      if (run_push) begin
        run_write_ptr <= run_write_ptr + 5'd1;
      end
      if (run_pop) begin
        run_read_ptr <= run_read_ptr + 5'd1;
      end
      run_level <= run_level + 6'(run_push) - 6'(run_pop);
      run_room <= (run_level + 6'(run_push) - 6'(run_pop)) < 6'(RUN_DEPTH - 2);
    end
  end

  // descriptor starts, at most four in flight
  logic [3:0][16:0] start_entries;
  logic [1:0]       start_write_ptr;
  logic [1:0]       start_read_ptr;
  logic [16:0]      start_head;
  logic             start_pop;

  always_ff @(posedge clk) begin
    if (start_push) begin
      start_entries[start_write_ptr] <= {start_restart, start_page};
    end
  end

  assign start_head = start_entries[start_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_write_ptr <= 2'd0;
      start_read_ptr <= 2'd0;
    end else begin
      if (start_push) begin
        start_write_ptr <= start_write_ptr + 2'd1;
      end
      if (start_pop) begin
        start_read_ptr <= start_read_ptr + 2'd1;
      end
    end
  end

  // next run, fetched ahead of the loop
  logic        next_valid;
  logic [2:0]  next_slice;
  logic [1:0]  next_last;
  logic        next_restart;
  logic [15:0] next_page;
  logic        load_next;

  // loop state
  logic        current_valid;
  logic [2:0]  current_slice;
  logic [1:0]  current_left;
  logic        grant;
  logic        run_end;
  logic        load_current;
  logic [6:0]  grant_size;
  logic [23:0] offset;
  logic [23:0] offset_next;

  assign grant = current_valid & size_pending[current_slice];
  assign run_end = grant & (current_left == 2'd0);
  assign load_current = next_valid & (~current_valid | run_end);
  assign load_next = (run_level != 6'd0) & (~next_valid | load_current);
  assign run_pop = load_next;
  assign start_pop = load_next & run_head[5];
  assign grant_size = size_head[current_slice];

  for (genvar s = 0; s < 8; s++) begin : g_pop
    assign size_pop[s] = grant & (current_slice == 3'(s));
  end

  // The upper bits are incremented beside the low add and picked by its carry.
  logic [7:0]  low_sum;
  logic [16:0] high_next;

  assign low_sum = {1'b0, offset[6:0]} + {1'b0, grant_size};
  assign high_next = offset[23:7] + 17'd1;

  always_comb begin
    offset_next = offset;
    if (grant) begin
      offset_next = {low_sum[7] ? high_next : offset[23:7], low_sum[6:0]};
    end
    if (load_current & next_restart) begin
      offset_next = {next_page, 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      offset <= 24'd0;
    end else begin
      if (load_next) begin
        next_valid <= 1'b1;
      end else if (load_current) begin
        next_valid <= 1'b0;
      end
      if (load_current) begin
        current_valid <= 1'b1;
      end else if (run_end) begin
        current_valid <= 1'b0;
      end
      offset <= offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_slice <= run_head[2:0];
      next_last <= run_head[4:3];
      next_restart <= run_head[5] & start_head[16];
      next_page <= start_head[15:0];
    end
    if (load_current) begin
      current_slice <= next_slice;
      current_left <= next_last;
    end else if (grant) begin
      current_left <= current_left - 2'd1;
    end
  end

  // base back to the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 8'd0;
    end else begin
      base_valid <= grant ? (8'd1 << current_slice) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      base_offset <= offset;
    end
  end

  assign dst_offset = offset;

endmodule
