// Relayout engine: eight slices under the descriptor, register and fabric logic

module relayout_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_clk,
  input  logic          axil_rst_n,

  output logic          fab_rq_valid,
  input  logic          fab_rq_ready,
  output logic [43:0]   fab_rq_addr,
  output logic [4:0]    fab_rq_len,
  output logic [2:0]    fab_rq_lane,
  input  logic [7:0]    fab_rd_valid,
  output logic [7:0]    fab_rd_ready,
  input  logic [1023:0] fab_rd_data,

  output logic          fab_wq_valid,
  input  logic          fab_wq_ready,
  output logic [43:0]   fab_wq_addr,
  output logic [4:0]    fab_wq_len,
  output logic [2:0]    fab_wq_lane,
  output logic [7:0]    fab_wr_valid,
  input  logic [7:0]    fab_wr_ready,
  output logic [1023:0] fab_wr_data,
  output logic [127:0]  fab_wr_strb,
  input  logic [7:0]    fab_wb_valid,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          irq,

  input  logic          scan_en,
  input  logic [79:0]   scan_in,
  output logic [79:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic core_block;
  logic core_block_next;
  logic axil_logic_rst_n;
  logic axil_block;

  reset_chain u_reset_chain_core (
    .clk             (clk),
    .async_rst_n     (rst_n),
    .logic_rst_n     (core_rst_n),
    .port_block      (core_block),
    .port_block_next (core_block_next)
  );

  reset_chain u_reset_chain_axil (
    .clk             (axil_clk),
    .async_rst_n     (axil_rst_n),
    .logic_rst_n     (axil_logic_rst_n),
    .port_block      (axil_block),
    .port_block_next ()
  );

  // register access
  logic        access_req;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        irq_source;

  axil_front u_axil_front (
    .axil_clk     (axil_clk),
    .rst_n        (axil_logic_rst_n),
    .axil_block   (axil_block),
    .core_block   (core_block),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_wstrb (access_wstrb),
    .access_ack   (access_ack),
    .access_rdata (access_rdata),
    .irq_source   (irq_source)
  );

  logic        enable;
  logic        stat_clear;
  logic        desc_done;
  logic        desc_error;
  logic        busy;
  logic [3:0]  queue_level;
  logic [23:0] dst_offset;
  logic [7:0]  slice_meta_err;
  logic [7:0]  slice_ptr_err;

  regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_block     (core_block),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .desc_done      (desc_done),
    .desc_error     (desc_error),
    .busy           (busy),
    .queue_level    (queue_level),
    .dst_offset     (dst_offset),
    .slice_meta_err (slice_meta_err),
    .slice_ptr_err  (slice_ptr_err),
    .enable         (enable),
    .stat_clear     (stat_clear),
    .irq_source     (irq_source)
  );

  // descriptors
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_pop;

  desc_queue u_desc_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_block (core_block),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (head_pop),
    .level      (queue_level)
  );

  logic [7:0]       run_valid;
  logic [97:0]      run_data;
  logic [7:0]       slice_run_ready;
  logic [7:0]       slice_run_done;
  logic [7:0][1:0]  slice_run_done_tag;
  logic             alloc_room;
  logic             alloc_run_push;
  logic [2:0]       alloc_run_slice;
  logic [1:0]       alloc_run_last;
  logic             alloc_run_first;
  logic             alloc_start_push;
  logic             alloc_start_restart;
  logic [15:0]      alloc_start_page;

  dispatcher u_dispatcher (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .pop                 (head_pop),
    .run_ready           (slice_run_ready),
    .run_valid           (run_valid),
    .run_data            (run_data),
    .run_done            (slice_run_done),
    .run_done_tag        (slice_run_done_tag),
    .alloc_room          (alloc_room),
    .alloc_run_push      (alloc_run_push),
    .alloc_run_slice     (alloc_run_slice),
    .alloc_run_last      (alloc_run_last),
    .alloc_run_first     (alloc_run_first),
    .alloc_start_push    (alloc_start_push),
    .alloc_start_restart (alloc_start_restart),
    .alloc_start_page    (alloc_start_page),
    .desc_error          (desc_error),
    .desc_done           (desc_done),
    .busy                (busy)
  );

  // destination offsets
  logic [7:0]      slice_size_valid;
  logic [7:0][6:0] slice_size_words;
  logic [7:0]      base_valid;
  logic [23:0]     base_offset;

  allocator u_allocator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run_push      (alloc_run_push),
    .run_slice     (alloc_run_slice),
    .run_last      (alloc_run_last),
    .run_first     (alloc_run_first),
    .run_room      (alloc_room),
    .start_push    (alloc_start_push),
    .start_restart (alloc_start_restart),
    .start_page    (alloc_start_page),
    .size_valid    (slice_size_valid),
    .size_words    (slice_size_words),
    .base_valid    (base_valid),
    .base_offset   (base_offset),
    .dst_offset    (dst_offset)
  );

  // fabric reads
  logic [7:0]        slice_rq_valid;
  logic [7:0]        slice_rq_ready;
  logic [7:0][43:0]  slice_rq_addr;
  logic [7:0][4:0]   slice_rq_len;
  logic [7:0]        slice_rd_valid;
  logic [7:0][127:0] slice_rd_data;

  fab_dist u_fab_dist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .port_block_next (core_block_next),
    .rq_valid        (slice_rq_valid),
    .rq_ready        (slice_rq_ready),
    .rq_addr         (slice_rq_addr),
    .rq_len          (slice_rq_len),
    .rd_valid        (slice_rd_valid),
    .rd_data         (slice_rd_data),
    .fab_rq_valid    (fab_rq_valid),
    .fab_rq_ready    (fab_rq_ready),
    .fab_rq_addr     (fab_rq_addr),
    .fab_rq_len      (fab_rq_len),
    .fab_rq_lane     (fab_rq_lane),
    .fab_rd_valid    (fab_rd_valid),
    .fab_rd_ready    (fab_rd_ready),
    .fab_rd_data     (fab_rd_data)
  );

  // fabric writes
  logic [7:0]        slice_wq_valid;
  logic [7:0]        slice_wq_ready;
  logic [7:0][43:0]  slice_wq_addr;
  logic [7:0][4:0]   slice_wq_len;
  logic [7:0]        slice_wr_valid;
  logic [7:0][127:0] slice_wr_data;
  logic [7:0][15:0]  slice_wr_strb;
  logic [7:0]        slice_wr_credit;
  logic [7:0]        slice_wb_valid;

  fab_coll u_fab_coll (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .port_block_next (core_block_next),
    .wq_valid        (slice_wq_valid),
    .wq_ready        (slice_wq_ready),
    .wq_addr         (slice_wq_addr),
    .wq_len          (slice_wq_len),
    .wr_valid        (slice_wr_valid),
    .wr_data         (slice_wr_data),
    .wr_strb         (slice_wr_strb),
    .wr_credit       (slice_wr_credit),
    .wb_valid        (slice_wb_valid),
    .fab_wq_valid    (fab_wq_valid),
    .fab_wq_ready    (fab_wq_ready),
    .fab_wq_addr     (fab_wq_addr),
    .fab_wq_len      (fab_wq_len),
    .fab_wq_lane     (fab_wq_lane),
    .fab_wr_valid    (fab_wr_valid),
    .fab_wr_ready    (fab_wr_ready),
    .fab_wr_data     (fab_wr_data),
    .fab_wr_strb     (fab_wr_strb),
    .fab_wb_valid    (fab_wb_valid)
  );

  // registers beside the slices
  // Every slice takes its reset, its run word and its base through a register
  // of its own, placed on the way to it, because the far slices are more than
  // 400 um from the column. The copies are kept apart in synthesis, which
  // would otherwise merge them into one. The run and the base arrive a cycle
  // later for it, which the dispatcher allows for in its run_ready sample.
  logic [7:0]       slice_rst_n;
  logic [7:0]       slice_run_valid;
  logic [7:0][97:0] slice_run_data;
  logic [7:0]       slice_base_valid;
  logic [7:0][23:0] slice_base_offset;

  for (genvar s = 0; s < 8; s++) begin : g_slice_port
    logic        reset_n;
    logic        run_word_valid;
    logic [97:0] run_word;
    logic        base_word_valid;
    logic [23:0] base_word;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_n <= core_rst_n;
      run_word <= run_data;
      base_word <= base_offset;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        run_word_valid <= 1'b0;
        base_word_valid <= 1'b0;
      end else begin
        run_word_valid <= run_valid[s];
        base_word_valid <= base_valid[s];
      end
    end

    assign slice_rst_n[s] = reset_n;
    assign slice_run_valid[s] = run_word_valid;
    assign slice_run_data[s] = run_word;
    assign slice_base_valid[s] = base_word_valid;
    assign slice_base_offset[s] = base_word;
  end

  // slices

  relayout_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .run_valid     (slice_run_valid[0]),
    .run_ready     (slice_run_ready[0]),
    .run_data      (slice_run_data[0]),
    .run_done      (slice_run_done[0]),
    .run_done_tag  (slice_run_done_tag[0]),
    .size_valid    (slice_size_valid[0]),
    .size_words    (slice_size_words[0]),
    .base_valid    (slice_base_valid[0]),
    .base_offset   (slice_base_offset[0]),
    .rq_valid      (slice_rq_valid[0]),
    .rq_ready      (slice_rq_ready[0]),
    .rq_addr       (slice_rq_addr[0]),
    .rq_len        (slice_rq_len[0]),
    .rd_valid      (slice_rd_valid[0]),
    .rd_data       (slice_rd_data[0]),
    .wq_valid      (slice_wq_valid[0]),
    .wq_ready      (slice_wq_ready[0]),
    .wq_addr       (slice_wq_addr[0]),
    .wq_len        (slice_wq_len[0]),
    .wr_valid      (slice_wr_valid[0]),
    .wr_data       (slice_wr_data[0]),
    .wr_strb       (slice_wr_strb[0]),
    .wr_credit     (slice_wr_credit[0]),
    .wb_valid      (slice_wb_valid[0]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[0]),
    .stat_ptr_err  (slice_ptr_err[0]),
    .idle          ()
  );

  relayout_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .run_valid     (slice_run_valid[1]),
    .run_ready     (slice_run_ready[1]),
    .run_data      (slice_run_data[1]),
    .run_done      (slice_run_done[1]),
    .run_done_tag  (slice_run_done_tag[1]),
    .size_valid    (slice_size_valid[1]),
    .size_words    (slice_size_words[1]),
    .base_valid    (slice_base_valid[1]),
    .base_offset   (slice_base_offset[1]),
    .rq_valid      (slice_rq_valid[1]),
    .rq_ready      (slice_rq_ready[1]),
    .rq_addr       (slice_rq_addr[1]),
    .rq_len        (slice_rq_len[1]),
    .rd_valid      (slice_rd_valid[1]),
    .rd_data       (slice_rd_data[1]),
    .wq_valid      (slice_wq_valid[1]),
    .wq_ready      (slice_wq_ready[1]),
    .wq_addr       (slice_wq_addr[1]),
    .wq_len        (slice_wq_len[1]),
    .wr_valid      (slice_wr_valid[1]),
    .wr_data       (slice_wr_data[1]),
    .wr_strb       (slice_wr_strb[1]),
    .wr_credit     (slice_wr_credit[1]),
    .wb_valid      (slice_wb_valid[1]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[1]),
    .stat_ptr_err  (slice_ptr_err[1]),
    .idle          ()
  );

  relayout_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .run_valid     (slice_run_valid[2]),
    .run_ready     (slice_run_ready[2]),
    .run_data      (slice_run_data[2]),
    .run_done      (slice_run_done[2]),
    .run_done_tag  (slice_run_done_tag[2]),
    .size_valid    (slice_size_valid[2]),
    .size_words    (slice_size_words[2]),
    .base_valid    (slice_base_valid[2]),
    .base_offset   (slice_base_offset[2]),
    .rq_valid      (slice_rq_valid[2]),
    .rq_ready      (slice_rq_ready[2]),
    .rq_addr       (slice_rq_addr[2]),
    .rq_len        (slice_rq_len[2]),
    .rd_valid      (slice_rd_valid[2]),
    .rd_data       (slice_rd_data[2]),
    .wq_valid      (slice_wq_valid[2]),
    .wq_ready      (slice_wq_ready[2]),
    .wq_addr       (slice_wq_addr[2]),
    .wq_len        (slice_wq_len[2]),
    .wr_valid      (slice_wr_valid[2]),
    .wr_data       (slice_wr_data[2]),
    .wr_strb       (slice_wr_strb[2]),
    .wr_credit     (slice_wr_credit[2]),
    .wb_valid      (slice_wb_valid[2]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[2]),
    .stat_ptr_err  (slice_ptr_err[2]),
    .idle          ()
  );

  relayout_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .run_valid     (slice_run_valid[3]),
    .run_ready     (slice_run_ready[3]),
    .run_data      (slice_run_data[3]),
    .run_done      (slice_run_done[3]),
    .run_done_tag  (slice_run_done_tag[3]),
    .size_valid    (slice_size_valid[3]),
    .size_words    (slice_size_words[3]),
    .base_valid    (slice_base_valid[3]),
    .base_offset   (slice_base_offset[3]),
    .rq_valid      (slice_rq_valid[3]),
    .rq_ready      (slice_rq_ready[3]),
    .rq_addr       (slice_rq_addr[3]),
    .rq_len        (slice_rq_len[3]),
    .rd_valid      (slice_rd_valid[3]),
    .rd_data       (slice_rd_data[3]),
    .wq_valid      (slice_wq_valid[3]),
    .wq_ready      (slice_wq_ready[3]),
    .wq_addr       (slice_wq_addr[3]),
    .wq_len        (slice_wq_len[3]),
    .wr_valid      (slice_wr_valid[3]),
    .wr_data       (slice_wr_data[3]),
    .wr_strb       (slice_wr_strb[3]),
    .wr_credit     (slice_wr_credit[3]),
    .wb_valid      (slice_wb_valid[3]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[3]),
    .stat_ptr_err  (slice_ptr_err[3]),
    .idle          ()
  );

  relayout_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .run_valid     (slice_run_valid[4]),
    .run_ready     (slice_run_ready[4]),
    .run_data      (slice_run_data[4]),
    .run_done      (slice_run_done[4]),
    .run_done_tag  (slice_run_done_tag[4]),
    .size_valid    (slice_size_valid[4]),
    .size_words    (slice_size_words[4]),
    .base_valid    (slice_base_valid[4]),
    .base_offset   (slice_base_offset[4]),
    .rq_valid      (slice_rq_valid[4]),
    .rq_ready      (slice_rq_ready[4]),
    .rq_addr       (slice_rq_addr[4]),
    .rq_len        (slice_rq_len[4]),
    .rd_valid      (slice_rd_valid[4]),
    .rd_data       (slice_rd_data[4]),
    .wq_valid      (slice_wq_valid[4]),
    .wq_ready      (slice_wq_ready[4]),
    .wq_addr       (slice_wq_addr[4]),
    .wq_len        (slice_wq_len[4]),
    .wr_valid      (slice_wr_valid[4]),
    .wr_data       (slice_wr_data[4]),
    .wr_strb       (slice_wr_strb[4]),
    .wr_credit     (slice_wr_credit[4]),
    .wb_valid      (slice_wb_valid[4]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[4]),
    .stat_ptr_err  (slice_ptr_err[4]),
    .idle          ()
  );

  relayout_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
    .run_valid     (slice_run_valid[5]),
    .run_ready     (slice_run_ready[5]),
    .run_data      (slice_run_data[5]),
    .run_done      (slice_run_done[5]),
    .run_done_tag  (slice_run_done_tag[5]),
    .size_valid    (slice_size_valid[5]),
    .size_words    (slice_size_words[5]),
    .base_valid    (slice_base_valid[5]),
    .base_offset   (slice_base_offset[5]),
    .rq_valid      (slice_rq_valid[5]),
    .rq_ready      (slice_rq_ready[5]),
    .rq_addr       (slice_rq_addr[5]),
    .rq_len        (slice_rq_len[5]),
    .rd_valid      (slice_rd_valid[5]),
    .rd_data       (slice_rd_data[5]),
    .wq_valid      (slice_wq_valid[5]),
    .wq_ready      (slice_wq_ready[5]),
    .wq_addr       (slice_wq_addr[5]),
    .wq_len        (slice_wq_len[5]),
    .wr_valid      (slice_wr_valid[5]),
    .wr_data       (slice_wr_data[5]),
    .wr_strb       (slice_wr_strb[5]),
    .wr_credit     (slice_wr_credit[5]),
    .wb_valid      (slice_wb_valid[5]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[5]),
    .stat_ptr_err  (slice_ptr_err[5]),
    .idle          ()
  );

  relayout_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48]),
    .run_valid     (slice_run_valid[6]),
    .run_ready     (slice_run_ready[6]),
    .run_data      (slice_run_data[6]),
    .run_done      (slice_run_done[6]),
    .run_done_tag  (slice_run_done_tag[6]),
    .size_valid    (slice_size_valid[6]),
    .size_words    (slice_size_words[6]),
    .base_valid    (slice_base_valid[6]),
    .base_offset   (slice_base_offset[6]),
    .rq_valid      (slice_rq_valid[6]),
    .rq_ready      (slice_rq_ready[6]),
    .rq_addr       (slice_rq_addr[6]),
    .rq_len        (slice_rq_len[6]),
    .rd_valid      (slice_rd_valid[6]),
    .rd_data       (slice_rd_data[6]),
    .wq_valid      (slice_wq_valid[6]),
    .wq_ready      (slice_wq_ready[6]),
    .wq_addr       (slice_wq_addr[6]),
    .wq_len        (slice_wq_len[6]),
    .wr_valid      (slice_wr_valid[6]),
    .wr_data       (slice_wr_data[6]),
    .wr_strb       (slice_wr_strb[6]),
    .wr_credit     (slice_wr_credit[6]),
    .wb_valid      (slice_wb_valid[6]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[6]),
    .stat_ptr_err  (slice_ptr_err[6]),
    .idle          ()
  );

  relayout_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56]),
    .run_valid     (slice_run_valid[7]),
    .run_ready     (slice_run_ready[7]),
    .run_data      (slice_run_data[7]),
    .run_done      (slice_run_done[7]),
    .run_done_tag  (slice_run_done_tag[7]),
    .size_valid    (slice_size_valid[7]),
    .size_words    (slice_size_words[7]),
    .base_valid    (slice_base_valid[7]),
    .base_offset   (slice_base_offset[7]),
    .rq_valid      (slice_rq_valid[7]),
    .rq_ready      (slice_rq_ready[7]),
    .rq_addr       (slice_rq_addr[7]),
    .rq_len        (slice_rq_len[7]),
    .rd_valid      (slice_rd_valid[7]),
    .rd_data       (slice_rd_data[7]),
    .wq_valid      (slice_wq_valid[7]),
    .wq_ready      (slice_wq_ready[7]),
    .wq_addr       (slice_wq_addr[7]),
    .wq_len        (slice_wq_len[7]),
    .wr_valid      (slice_wr_valid[7]),
    .wr_data       (slice_wr_data[7]),
    .wr_strb       (slice_wr_strb[7]),
    .wr_credit     (slice_wr_credit[7]),
    .wb_valid      (slice_wb_valid[7]),
    .stat_clear    (stat_clear),
    .stat_meta_err (slice_meta_err[7]),
    .stat_ptr_err  (slice_ptr_err[7]),
    .idle          ()
  );

  // The top's own chains are not stitched yet.
  assign scan_out[79:64] = 16'd0;

endmodule
