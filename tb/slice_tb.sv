// Slice testbench: plays the dispatcher, the allocator and one fabric lane
//
// The testbench splits the case's descriptors into runs the way the
// dispatcher does and hands all of them to one slice. Sizes get their bases
// in order four cycles later. Reads return 64 cycles after the request and
// then one beat a cycle. Write beats go into a four-entry buffer that hands
// back a credit for each beat the memory takes. At the end the whole memory
// window is compared with the case's expected image.
`timescale 1ps/1ps

module slice_tb;

  localparam int WINDOW = 1 << 18;
  localparam int LATENCY = 64;
  localparam int BASE_DELAY = 4;
  localparam int RESPONSE_DELAY = 5;
  localparam int PERIOD_PS = 909;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #(PERIOD_PS - PERIOD_PS / 2);
      clk = 1'b1;
      #(PERIOD_PS / 2);
      clk = 1'b0;
    end
  end

  // Slice
  logic         run_valid = 1'b0;
  logic         run_ready;
  logic [97:0]  run_data = '0;
  logic         run_done;
  logic [1:0]   run_done_tag;
  logic         size_valid;
  logic [6:0]   size_words;
  logic         base_valid = 1'b0;
  logic [23:0]  base_offset = '0;
  logic         rq_valid;
  logic         rq_ready = 1'b0;
  logic [43:0]  rq_addr;
  logic [4:0]   rq_len;
  logic         rd_valid = 1'b0;
  logic [127:0] rd_data = '0;
  logic         wq_valid;
  logic         wq_ready = 1'b0;
  logic [43:0]  wq_addr;
  logic [4:0]   wq_len;
  logic         wr_valid;
  logic [127:0] wr_data;
  logic [15:0]  wr_strb;
  logic         wr_credit = 1'b0;
  logic         wb_valid = 1'b0;
  logic         stat_clear = 1'b0;
  logic         stat_meta_err;
  logic         stat_ptr_err;
  logic         idle;
  logic [7:0]   scan_out;

  relayout_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_data      (run_data),
    .run_done      (run_done),
    .run_done_tag  (run_done_tag),
    .size_valid    (size_valid),
    .size_words    (size_words),
    .base_valid    (base_valid),
    .base_offset   (base_offset),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_addr       (rq_addr),
    .rq_len        (rq_len),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .wq_valid      (wq_valid),
    .wq_ready      (wq_ready),
    .wq_addr       (wq_addr),
    .wq_len        (wq_len),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_credit     (wr_credit),
    .wb_valid      (wb_valid),
    .stat_clear    (stat_clear),
    .stat_meta_err (stat_meta_err),
    .stat_ptr_err  (stat_ptr_err),
    .idle          (idle)
  );

  // Case files
  bit [127:0] memory [WINDOW];
  bit [127:0] expected [WINDOW];
  bit [127:0] descriptors [1024];
  bit [31:0]  check [8];
  string      case_name;
  int         errors = 0;
  int         cycle = 0;
  int         stall_percent = 0;
  int         reset_at = 0;
  bit         in_reset = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit stall();
    return int'($urandom % 100) < stall_percent;
  endfunction

  // Runs, split as the dispatcher splits descriptors
  typedef struct packed {
    bit [97:0] word;
    bit        wait_flag;
    bit        restart;
    bit [23:0] start;
    bit [2:0]  tiles;
  } run_t;

  run_t runs [$];
  int   tile_total = 0;

  task automatic split_runs();
    for (int d = 0; d < int'(check[0]); d++) begin
      bit [127:0] word;
      bit [4:0]   src_format;
      bit [4:0]   dst_format;
      int         tile;
      int         stop;
      bit         first_run;
      word = descriptors[d];
      src_format = word[88:84];
      dst_format = word[93:89];
      tile = int'(word[83:64]);
      stop = tile + int'(word[111:96]);
      if (src_format[1:0] == 2'd3 || src_format[4:3] == 2'd3 || dst_format[1:0] == 2'd3
          || dst_format[4:3] == 2'd3 || word[111:96] == 16'd0 || stop > (1 << 20)) begin
        continue;
      end
      first_run = 1'b1;
      while (tile < stop) begin
        run_t run;
        int   group;
        int   last;
        group = tile / 4;
        last = (stop - 1 < 4 * group + 3) ? stop - 1 : 4 * group + 3;
        run.word = {2'(d), 2'(last % 4), 2'(tile % 4), 18'(group), dst_format, src_format,
                    word[63:32], word[31:0]};
        run.wait_flag = first_run && word[95];
        run.restart = first_run && !word[94];
        run.start = 24'(word[127:112]) << 8;
        run.tiles = 3'(last - tile + 1);
        tile_total += last - tile + 1;
        runs.push_back(run);
        first_run = 1'b0;
        tile = last + 1;
      end
    end
  endtask

  // Dispatcher
  int runs_sent = 0;
  int runs_done = 0;

  always @(posedge clk) begin
    if (in_reset) begin
      run_valid <= 1'b0;
    end else if (run_valid && run_ready) begin
      run_valid <= 1'b0;
      runs_sent++;
    end else if (!run_valid && runs_sent < runs.size()
                 && !(runs[runs_sent].wait_flag && runs_done < runs_sent)) begin
      run_valid <= 1'b1;
      run_data <= runs[runs_sent].word;
    end
  end

  always @(posedge clk) begin
    if (!in_reset && run_done) begin
      if (runs_done >= runs_sent) begin
        fail("run_done without a run");
      end else if (run_done_tag != runs[runs_done].word[97:96]) begin
        fail($sformatf("run_done tag %0d, expected %0d", run_done_tag, runs[runs_done].word[97:96]));
      end
      runs_done++;
    end
  end

  // Allocator
  int        sizes [$];
  int        size_due [$];
  bit [23:0] offset = '0;
  int        base_run = 0;
  int        base_tile = 0;

  always @(posedge clk) begin
    base_valid <= 1'b0;
    if (!in_reset) begin
      if (size_valid) begin
        sizes.push_back(int'(size_words));
        size_due.push_back(cycle + BASE_DELAY);
        if (sizes.size() > 8) begin
          fail("more than eight sizes outstanding");
        end
      end
      if (sizes.size() > 0 && size_due[0] <= cycle) begin
        if (base_tile == 0 && runs[base_run].restart) begin
          offset = runs[base_run].start;
        end
        base_valid <= 1'b1;
        base_offset <= offset;
        offset = offset + 24'(sizes[0]);
        void'(sizes.pop_front());
        void'(size_due.pop_front());
        base_tile++;
        if (base_tile == int'(runs[base_run].tiles)) begin
          base_tile = 0;
          base_run++;
        end
      end
    end
  end

  // Fabric reads
  typedef struct packed {
    bit [43:0] address;
    int        length;
    int        due;
  } request_t;

  request_t reads [$];
  int       read_beat = 0;
  int       read_beats = 0;

  always @(posedge clk) begin
    rq_ready <= !in_reset && !rq_ready && !stall();
    if (!in_reset && rq_valid && rq_ready) begin
      reads.push_back('{rq_addr, int'(rq_len) + 1, cycle + LATENCY});
    end
  end

  always @(posedge clk) begin
    rd_valid <= 1'b0;
    if (!in_reset && reads.size() > 0 && reads[0].due <= cycle) begin
      bit [43:0] address;
      address = reads[0].address + 44'(read_beat);
      if (address >= WINDOW) begin
        fail($sformatf("read above the window at %h", address));
      end
      rd_valid <= 1'b1;
      rd_data <= memory[address[17:0]];
      read_beats++;
      read_beat++;
      if (read_beat == reads[0].length) begin
        read_beat = 0;
        void'(reads.pop_front());
      end
    end
  end

  // Fabric writes
  request_t   writes [$];
  bit [127:0] beat_data [$];
  bit [15:0]  beat_strobes [$];
  int         responses [$];
  int         write_beat = 0;
  int         write_beats = 0;
  int         first_write = -1;
  int         last_write = 0;

  always @(posedge clk) begin
    wq_ready <= !in_reset && !wq_ready && !stall();
    if (!in_reset && wq_valid && wq_ready) begin
      writes.push_back('{wq_addr, int'(wq_len) + 1, 0});
    end
  end

  always @(posedge clk) begin
    wr_credit <= 1'b0;
    if (!in_reset && wr_valid) begin
      beat_data.push_back(wr_data);
      beat_strobes.push_back(wr_strb);
      if (beat_data.size() > 4) begin
        fail("write beat without a credit");
      end
    end
    if (!in_reset && beat_data.size() > 0 && writes.size() > 0 && !stall()) begin
      bit [43:0]  address;
      bit [127:0] word;
      address = writes[0].address + 44'(write_beat);
      if (address >= WINDOW) begin
        fail($sformatf("write above the window at %h", address));
      end
      word = memory[address[17:0]];
      for (int b = 0; b < 16; b++) begin
        if (beat_strobes[0][b]) begin
          word[8*b +: 8] = beat_data[0][8*b +: 8];
        end
      end
      memory[address[17:0]] = word;
      void'(beat_data.pop_front());
      void'(beat_strobes.pop_front());
      wr_credit <= 1'b1;
      write_beats++;
      if (first_write < 0) begin
        first_write = cycle;
      end
      last_write = cycle;
      write_beat++;
      if (write_beat == writes[0].length) begin
        write_beat = 0;
        void'(writes.pop_front());
        responses.push_back(cycle + RESPONSE_DELAY);
      end
    end
  end

  always @(posedge clk) begin
    wb_valid <= 1'b0;
    if (!in_reset && responses.size() > 0 && responses[0] <= cycle) begin
      wb_valid <= 1'b1;
      void'(responses.pop_front());
    end
  end

  // Reset and restart
  // A reset drops every request and beat in flight, as the hub does, and the
  // case then runs again from its first run on the initial memory image.
  task automatic restart(int length);
    in_reset = 1'b1;
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    reads.delete();
    writes.delete();
    beat_data.delete();
    beat_strobes.delete();
    responses.delete();
    sizes.delete();
    size_due.delete();
    read_beat = 0;
    write_beat = 0;
    read_beats = 0;
    write_beats = 0;
    first_write = -1;
    runs_sent = 0;
    runs_done = 0;
    offset = '0;
    base_run = 0;
    base_tile = 0;
    $readmemh({"tests/cases/", case_name, ".mem"}, memory);
    rst_n <= 1'b1;
    @(posedge clk);
    in_reset = 1'b0;
  endtask

  // Sequence and checks
  initial begin
    int limit;
    int differences;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "small";
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    check[0] = '0;
    $readmemh({"tests/cases/", case_name, ".mem"}, memory);
    $readmemh({"tests/cases/", case_name, ".exp"}, expected);
    $readmemh({"tests/cases/", case_name, ".desc"}, descriptors);
    $readmemh({"tests/cases/", case_name, ".chk"}, check);
    if (check[0] == '0) begin
      fail($sformatf("case %s has no descriptors", case_name));
    end
    split_runs();
    $display("case %s: %0d descriptors, %0d runs, %0d tiles", case_name, check[0], runs.size(), tile_total);

    restart(8);
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      restart(4);
    end

    limit = cycle + 100000 + 400 * tile_total;
    while (runs_done < runs.size() && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (runs_done < runs.size()) begin
      fail($sformatf("watchdog: %0d of %0d runs done", runs_done, runs.size()));
    end
    differences = 0;
    for (int address = 0; address < WINDOW; address++) begin
      if (memory[address] != expected[address]) begin
        if (differences < 8) begin
          fail($sformatf("word %h is %h, expected %h", address, memory[address], expected[address]));
        end
        differences++;
      end
    end
    if (differences > 0) begin
      fail($sformatf("%0d words differ", differences));
    end
    if (offset != check[2][23:0]) begin
      fail($sformatf("final offset %h, expected %h", offset, check[2][23:0]));
    end
    if (read_beats != int'(check[5]) || write_beats != int'(check[6])) begin
      fail($sformatf("%0d read and %0d write beats, expected %0d and %0d",
                     read_beats, write_beats, check[5], check[6]));
    end
    if (stat_meta_err != check[3][2]) begin
      fail($sformatf("stat_meta_err is %0d, expected %0d", stat_meta_err, check[3][2]));
    end
    if (stat_ptr_err != 1'b0) begin
      fail("stat_ptr_err is set");
    end
    if (!idle) begin
      fail("slice not idle at the end");
    end

    // Clear, with an error-free slice the bit must drop
    @(posedge clk);
    stat_clear <= 1'b1;
    @(posedge clk);
    stat_clear <= 1'b0;
    repeat (3) @(posedge clk);
    if (stat_meta_err) begin
      fail("stat_meta_err stays set after stat_clear");
    end

    if (tile_total > 1 && first_write >= 0) begin
      $display("slice cycles per tile %0.2f", real'(last_write - first_write) / real'(tile_total - 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
