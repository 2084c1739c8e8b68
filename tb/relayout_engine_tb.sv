// Self-checking testbench of relayout_engine
`timescale 1ps/1ps

module relayout_engine_tb;
  import relayout_bench_pkg::*;

  // Clocks
  // axil_clk toggles on every rising edge of clk, in the same process, so that
  // the rising edges of both clocks fall in one time step.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  initial begin
    automatic real period_ns = 0.909;
    longint low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = longint'(period_ns * 1000.0);
    low_ps = period_ps - period_ps / 2;
    first_edge_ps = low_ps;
    forever begin
      #(low_ps);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ps / 2);
      clk = 1'b0;
    end
  end

  // The RTL's assertions read state that holds no meaning until the first
  // reset has reached it (a netlist starts from random values), so they are
  // judged from the end of that reset on.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // Engine
  logic          fab_rq_valid;
  logic          fab_rq_ready;
  logic [43:0]   fab_rq_addr;
  logic [4:0]    fab_rq_len;
  logic [2:0]    fab_rq_lane;
  logic [7:0]    fab_rd_valid;
  logic [7:0]    fab_rd_ready;
  logic [1023:0] fab_rd_data;
  logic          fab_wq_valid;
  logic          fab_wq_ready;
  logic [43:0]   fab_wq_addr;
  logic [4:0]    fab_wq_len;
  logic [2:0]    fab_wq_lane;
  logic [7:0]    fab_wr_valid;
  logic [7:0]    fab_wr_ready;
  logic [1023:0] fab_wr_data;
  logic [127:0]  fab_wr_strb;
  logic [7:0]    fab_wb_valid;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [127:0]  desc_data = '0;
  logic          axil_awvalid = 1'b0;
  logic          axil_awready;
  logic [11:0]   axil_awaddr = '0;
  logic          axil_wvalid = 1'b0;
  logic          axil_wready;
  logic [31:0]   axil_wdata = '0;
  logic [3:0]    axil_wstrb = '0;
  logic          axil_bvalid;
  logic          axil_bready = 1'b0;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid = 1'b0;
  logic          axil_arready;
  logic [11:0]   axil_araddr = '0;
  logic          axil_rvalid;
  logic          axil_rready = 1'b0;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          irq;
  logic          scan_en = 1'b0;
  logic [79:0]   scan_in = '0;
  logic [79:0]   scan_out;

  relayout_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_clk     (axil_clk),
    .axil_rst_n   (axil_rst_n),
    .fab_rq_valid (fab_rq_valid),
    .fab_rq_ready (fab_rq_ready),
    .fab_rq_addr  (fab_rq_addr),
    .fab_rq_len   (fab_rq_len),
    .fab_rq_lane  (fab_rq_lane),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_data  (fab_rd_data),
    .fab_wq_valid (fab_wq_valid),
    .fab_wq_ready (fab_wq_ready),
    .fab_wq_addr  (fab_wq_addr),
    .fab_wq_len   (fab_wq_len),
    .fab_wq_lane  (fab_wq_lane),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_data  (fab_wr_data),
    .fab_wr_strb  (fab_wr_strb),
    .fab_wb_valid (fab_wb_valid),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  fabric_hub hub (
    .clk          (clk),
    .rst_n        (rst_n),
    .fab_rq_valid (fab_rq_valid),
    .fab_rq_ready (fab_rq_ready),
    .fab_rq_addr  (fab_rq_addr),
    .fab_rq_len   (fab_rq_len),
    .fab_rq_lane  (fab_rq_lane),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_data  (fab_rd_data),
    .fab_wq_valid (fab_wq_valid),
    .fab_wq_ready (fab_wq_ready),
    .fab_wq_addr  (fab_wq_addr),
    .fab_wq_len   (fab_wq_len),
    .fab_wq_lane  (fab_wq_lane),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_data  (fab_wr_data),
    .fab_wr_strb  (fab_wr_strb),
    .fab_wb_valid (fab_wb_valid)
  );

  // Descriptor driver
  bit [127:0] descriptor_fifo [$];
  int descriptor_gap_max = 0;
  int descriptor_gap = 0;
  longint descriptors_taken = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      if (core_ports_closed())
        bench_error("descriptor accepted while the core's reset chain is asserted");
      if (descriptor_fifo.size() != 0)
        void'(descriptor_fifo.pop_front());
      descriptors_taken++;
      descriptor_gap = random_below(descriptor_gap_max + 1, STREAM_DESCRIPTOR);
      desc_valid <= 1'b0;
    end else if (descriptor_gap > 0) begin
      descriptor_gap--;
    end
    if (!(desc_valid && !desc_ready)) begin
      if (descriptor_fifo.size() != 0 && descriptor_gap == 0 && !(desc_valid && desc_ready)) begin
        desc_valid <= 1'b1;
        desc_data <= descriptor_fifo[0];
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // Core-side port closure during reset
  always @(posedge clk) begin
    if (core_ports_closed()) begin
      if (fab_rq_valid || fab_wq_valid || fab_wr_valid != '0)
        bench_error("fabric request or write valid while the core's reset chain is asserted");
      if (desc_ready)
        bench_error("desc_ready high while the core's reset chain is asserted");
    end
  end

  // AXI4-Lite master
  typedef struct {
    bit write;
    bit read;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobes;
    int aw_delay;
    int w_delay;
    int ar_delay;
  } axil_command_t;

  typedef struct {
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit [31:0] rdata;
    bit aborted;
    longint aw_ps;
    longint w_ps;
    longint ar_ps;
    longint b_ps;
    longint r_ps;
  } axil_result_t;

  axil_command_t axil_commands [$];
  axil_result_t axil_results [$];
  int axil_delay_max = 2;
  int bready_percent = 100;
  int rready_percent = 100;

  bit axil_active = 1'b0;
  bit axil_trace = 1'b0;
  axil_command_t axil_command;
  axil_result_t axil_result;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit ar_done = 1'b0;
  bit b_done = 1'b0;
  bit r_done = 1'b0;
  int aw_wait = 0;
  int w_wait = 0;
  int ar_wait = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  bit [1:0] b_held_resp = '0;
  bit [1:0] r_held_resp = '0;
  bit [31:0] r_held_data = '0;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      if (axil_active) begin
        axil_result.aborted = 1'b1;
        axil_results.push_back(axil_result);
      end
      axil_active = 1'b0;
      b_held = 1'b0;
      r_held = 1'b0;
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
    end else begin
      automatic bit closed = core_closed_to_axil() || axil_ports_closed();

      // responses, judged against the handshakes before this edge
      if (b_held && (!axil_bvalid || axil_bresp != b_held_resp))
        bench_error("axil_bvalid or axil_bresp changed before axil_bready");
      if (r_held && (!axil_rvalid || axil_rresp != r_held_resp || axil_rdata != r_held_data))
        bench_error("axil_rvalid, axil_rresp or axil_rdata changed before axil_rready");
      b_held = axil_bvalid && !axil_bready;
      r_held = axil_rvalid && !axil_rready;
      b_held_resp = axil_bresp;
      r_held_resp = axil_rresp;
      r_held_data = axil_rdata;
      if (axil_bvalid && !(axil_active && axil_command.write && aw_done && w_done && !b_done))
        bench_error("axil_bvalid with no accepted write");
      if (axil_rvalid && !(axil_active && axil_command.read && ar_done && !r_done))
        bench_error("axil_rvalid with no accepted read");
      if (axil_ports_closed() && (axil_bvalid || axil_rvalid))
        bench_error("AXI response valid while the AXI reset chain is asserted");
      if (closed && (axil_awready || axil_wready || axil_arready))
        bench_error($sformatf("AXI ready high (aw %0d w %0d ar %0d) while a reset chain is asserted",
                              axil_awready, axil_wready, axil_arready));
      if (axil_bvalid && axil_bready && axil_active && axil_command.write && aw_done && w_done && !b_done) begin
        b_done = 1'b1;
        axil_result.bresp = axil_bresp;
        axil_result.b_ps = $time;
      end
      if (axil_rvalid && axil_rready && axil_active && axil_command.read && ar_done && !r_done) begin
        r_done = 1'b1;
        axil_result.rresp = axil_rresp;
        axil_result.rdata = axil_rdata;
        axil_result.r_ps = $time;
      end

      // address and data handshakes
      if (axil_awvalid && axil_awready) begin
        aw_done = 1'b1;
        axil_result.aw_ps = $time;
      end
      if (axil_wvalid && axil_wready) begin
        w_done = 1'b1;
        axil_result.w_ps = $time;
      end
      if (axil_arvalid && axil_arready) begin
        ar_done = 1'b1;
        axil_result.ar_ps = $time;
      end

      if (axil_active && (!axil_command.write || b_done) && (!axil_command.read || r_done)) begin
        if (axil_trace)
          $display("%0t ps: AXI %s%s 0x%03h data 0x%08h strobes %04b, responses %0d %0d, read 0x%08h, irq %0d", $time,
                   axil_command.write ? "write" : "", axil_command.read ? " read" : "", axil_command.address,
                   axil_command.data, axil_command.strobes, axil_result.bresp, axil_result.rresp, axil_result.rdata,
                   irq);
        axil_results.push_back(axil_result);
        axil_active = 1'b0;
      end

      if (!axil_active && axil_commands.size() != 0) begin
        axil_command = axil_commands.pop_front();
        axil_active = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        b_done = 1'b0;
        r_done = 1'b0;
        aw_wait = axil_command.aw_delay;
        w_wait = axil_command.w_delay;
        ar_wait = axil_command.ar_delay;
        axil_result.bresp = '0;
        axil_result.rresp = '0;
        axil_result.rdata = '0;
        axil_result.aborted = 1'b0;
        axil_result.aw_ps = -1;
        axil_result.w_ps = -1;
        axil_result.ar_ps = -1;
        axil_result.b_ps = -1;
        axil_result.r_ps = -1;
      end else if (axil_active) begin
        if (aw_wait > 0)
          aw_wait--;
        if (w_wait > 0)
          w_wait--;
        if (ar_wait > 0)
          ar_wait--;
      end

      axil_awvalid <= axil_active && axil_command.write && !aw_done && aw_wait == 0;
      axil_awaddr <= axil_command.address;
      axil_wvalid <= axil_active && axil_command.write && !w_done && w_wait == 0;
      axil_wdata <= axil_command.data;
      axil_wstrb <= axil_command.strobes;
      axil_arvalid <= axil_active && axil_command.read && !ar_done && ar_wait == 0;
      axil_araddr <= axil_command.address;
      axil_bready <= axil_active && axil_command.write && random_below(100, STREAM_AXIL) < bready_percent;
      axil_rready <= axil_active && axil_command.read && random_below(100, STREAM_AXIL) < rready_percent;
    end
  end

  // Interrupt
  // irq_rule 1: irq must be high from irq_deadline_ps on, 2: low from then on, 0: free.
  // Every finish of a descriptor raises the rule to high when DONE is enabled.
  int irq_rule = 0;
  longint irq_deadline_ps = 0;
  bit irq_done_enabled = 1'b0;
  int irq_finish_seen = 0;
  localparam int DONE_IRQ_CYCLES = 16;

  always @(posedge axil_clk) begin
    while (irq_finish_seen < descriptors.size()
           && (descriptors[irq_finish_seen].dropped || descriptors[irq_finish_seen].aborted
               || descriptors[irq_finish_seen].finish_cycle >= 0)) begin
      if (irq_done_enabled && !descriptors[irq_finish_seen].dropped && !descriptors[irq_finish_seen].aborted) begin
        irq_rule = 1;
        irq_deadline_ps = first_edge_ps + (descriptors[irq_finish_seen].finish_cycle + DONE_IRQ_CYCLES) * period_ps;
      end
      irq_finish_seen++;
    end
    if (axil_rst_n && !axil_in_reset && !axil_ports_closed() && $time >= irq_deadline_ps) begin
      if (irq_rule == 1 && !irq)
        bench_error("irq low although an enabled STATUS bit is set");
      if (irq_rule == 2 && irq)
        bench_error("irq high although no enabled STATUS bit is set");
    end
  end

  task automatic expect_irq(int rule, int axil_cycles);
    irq_rule = rule;
    irq_deadline_ps = $time + axil_cycles * 2 * period_ps;
  endtask

  longint watchdog_cycles = 10000;

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Register access
  task automatic axil_access(input axil_command_t command, output axil_result_t result);
    axil_commands.push_back(command);
    while (axil_results.size() == 0)
      @(posedge axil_clk);
    result = axil_results.pop_front();
  endtask

  function automatic axil_command_t new_command(bit write, bit read, bit [11:0] address, bit [31:0] data,
                                                bit [3:0] strobes);
    axil_command_t command;
    command.write = write;
    command.read = read;
    command.address = address;
    command.data = data;
    command.strobes = strobes;
    command.aw_delay = random_below(axil_delay_max + 1);
    command.w_delay = random_below(axil_delay_max + 1);
    command.ar_delay = random_below(axil_delay_max + 1);
    return command;
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF);
    axil_result_t result;
    axil_access(new_command(1'b1, 1'b0, address, data, strobes), result);
    if (result.aborted || result.bresp != RESP_OKAY)
      bench_error($sformatf("write of 0x%08h to 0x%03h answered %0d%s", data, address, result.bresp,
                            result.aborted ? " (aborted)" : ""));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    axil_result_t result;
    axil_access(new_command(1'b0, 1'b1, address, '0, '0), result);
    if (result.aborted || result.rresp != RESP_OKAY)
      bench_error($sformatf("read of 0x%03h answered %0d%s", address, result.rresp,
                            result.aborted ? " (aborted)" : ""));
    data = result.rdata;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      bench_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            what, address, data, expected, mask));
  endtask

  // Resets
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ps / 4);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_ps = $time;
    repeat (cycles) @(posedge clk);
    #(period_ps / 4);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_ps = $time;
  endtask

  task automatic axil_reset(int axil_cycles);
    @(posedge axil_clk);
    #(period_ps / 4);
    axil_rst_n = 1'b0;
    axil_in_reset = 1'b1;
    axil_fall_ps = $time;
    repeat (axil_cycles) @(posedge axil_clk);
    #(period_ps / 4);
    axil_rst_n = 1'b1;
    axil_in_reset = 1'b0;
    axil_rise_ps = $time;
  endtask

  // Submission and phases
  function automatic void submit(bit [127:0] descriptor);
    void'(scoreboard_descriptor(descriptor));
    descriptor_fifo.push_back(descriptor);
  endfunction

  function automatic void phase_clear();
    clear_window();
    pool_clear();
    scoreboard_reset();
    counters_clear();
    next_slot = 1;
  endfunction

  // Waits for every submitted descriptor to be taken and answered and the hub
  // to drain, then checks memory, traffic and registers.
  task automatic finish_phase(string label, int max_cycles, bit check_registers = 1'b1);
    int waited = 0;
    bit [31:0] status;

    // leave room before the watchdog for the report of what is missing
    if (max_cycles > watchdog_cycles - current_cycle() - 400)
      max_cycles = int'(watchdog_cycles - current_cycle() - 400);
    while (descriptor_fifo.size() != 0 || !descriptors_answered() || !hub_idle()) begin
      @(posedge clk);
      waited++;
      if (waited >= max_cycles) begin
        bench_error($sformatf("%s: not finished after %0d cycles (%0d descriptors queued, %0d read and %0d write beats of %0d and %0d)",
                              label, max_cycles, descriptor_fifo.size(), read_beats, write_beats,
                              sb_read_beats, sb_write_beats));
        foreach (descriptors[d])
          if (!descriptors[d].dropped && !descriptors[d].aborted && descriptors[d].answered_beats < descriptors[d].write_beats)
            $display("  descriptor %0d: %0d of %0d write beats written, %0d answered", d, descriptors[d].written_beats,
                     descriptors[d].write_beats, descriptors[d].answered_beats);
        break;
      end
    end
    wait_cycles(64);
    hub_check_idle(label);
    void'(compare_window(label));
    if (read_beats != sb_read_beats)
      bench_error($sformatf("%s: %0d read beats, %0d expected", label, read_beats, sb_read_beats));
    if (write_beats != sb_write_beats)
      bench_error($sformatf("%s: %0d write beats, %0d expected", label, write_beats, sb_write_beats));
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_tile_done[lane].size() != lane_tile_last[lane].size())
        bench_error($sformatf("%s: lane %0d completed %0d of %0d tiles", label, lane,
                              lane_tile_done[lane].size(), lane_tile_last[lane].size()));
    end
    if (check_registers) begin
      reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'(sb_done_count), {label, " DONE_COUNT"});
      reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, 32'(sb_offset), {label, " DST_OFFSET"});
      reg_read(REG_STATUS, status);
      if (status[3:0] != {1'b0, sb_meta_error, sb_desc_error, sb_done_flag} || status[8] || status[19:16] != 0)
        bench_error($sformatf("%s: STATUS reads 0x%08h, expected bits 3:0 = %0h, not busy, queue empty", label,
                              status, {1'b0, sb_meta_error, sb_desc_error, sb_done_flag}));
    end
    $display("%s: %0d descriptors, %0d tiles, %0d read and %0d write beats, done at cycle %0d", label,
             descriptors.size(), sb_tiles, read_beats, write_beats, current_cycle());
  endtask

  // Reference model case, from reset
  task automatic run_case(string name, int max_cycles);
    int count;
    core_reset(12);
    phase_clear();
    descriptors.delete();
    irq_finish_seen = 0;
    count = load_case(name);
    if (count < 0)
      return;
    for (int d = 0; d < count; d++)
      void'(scoreboard_descriptor(case_descriptors[d]));
    cross_check_case(name);
    for (int w = 0; w < WINDOW_WORDS; w++)
      expect_mem[w] = case_image[w];
    reg_write(REG_CTRL, 32'h1);
    for (int d = 0; d < count; d++)
      descriptor_fifo.push_back(case_descriptors[d]);
    finish_phase({"case ", name}, max_cycles, 1'b0);
    reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, case_check[1], {"case ", name, " DONE_COUNT"});
    reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, case_check[2], {"case ", name, " DST_OFFSET"});
    reg_expect(REG_STATUS, 32'h000F_010F, {12'h000, 4'h0, 7'h00, 1'b0, 4'h0, case_check[3][3:0]},
               {"case ", name, " STATUS"});
  endtask

  // Figures
  function automatic int tile_cycles_figure();
    real total = 0.0;
    int lanes = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int n = lane_tile_done[lane].size();
      if (n >= 2) begin
        total += real'(lane_tile_done[lane][n - 1] - lane_tile_done[lane][0]) / real'(n - 1);
        lanes++;
      end
    end
    if (lanes == 0)
      return 0;
    return int'($ceil(total / lanes));
  endfunction

  function automatic int read_bytes_figure();
    if (read_beats == 0)
      return 0;
    return int'(16 * read_beats / (last_read_beat - first_read_beat + 1));
  endfunction

  function automatic int write_bytes_figure();
    if (write_beats == 0)
      return 0;
    return int'(16 * write_beats / (last_write_beat - first_write_beat + 1));
  endfunction

  // Fresh phase after a core reset
  task automatic new_phase();
    core_reset(12);
    phase_clear();
    descriptors.delete();
    irq_finish_seen = 0;
    irq_done_enabled = 1'b0;
    expect_irq(2, 2);
  endtask

  // Two slots of random words for a destination whose tiles share indices
  // with another surface; its data goes 4 KiB above the base.
  function automatic int fresh_destination();
    int slot = take_slots(2);
    for (int w = 0; w < 8192; w++)
      put_word(slot * 4096 + w, random128());
    return slot;
  endfunction

  // A descriptor behind one with wait must not read before every earlier one has finished.
  function automatic void check_wait_order(string label);
    longint finished = -1;
    longint barrier = -1;
    foreach (descriptors[d]) begin
      if (descriptors[d].dropped || descriptors[d].aborted)
        continue;
      if (descriptors[d].data[95])
        barrier = finished;
      if (barrier >= 0 && descriptors[d].first_read_cycle >= 0 && descriptors[d].first_read_cycle <= barrier)
        bench_error($sformatf("%s: descriptor %0d read at cycle %0d, before the descriptors ahead of a wait had finished at %0d",
                              label, d, descriptors[d].first_read_cycle, barrier));
      if (descriptors[d].finish_cycle > finished)
        finished = descriptors[d].finish_cycle;
    end
  endfunction

  task automatic print_figures(bit tile_figure, bit write_figure);
    if (tile_figure)
      $display("FIGURE tile_cycles %0d", tile_cycles_figure());
    $display("FIGURE read_bytes_per_cycle %0d", read_bytes_figure());
    if (write_figure)
      $display("FIGURE write_bytes_per_cycle %0d", write_bytes_figure());
  endtask

  // classes: the model's case, then every sample-count and encoding pair with
  // the tiling pairs in rotation, random fragment counts and junk pointers
  task automatic test_classes();
    run_case("classes", 60000);
    new_phase();
    reg_write(REG_CTRL, 32'h1);
    for (int pair = 0; pair < 36; pair++) begin
      int tilings = pair % 9;
      bit [4:0] src_format = make_format(2 << (pair / 12), pair[1], tilings / 3);
      bit [4:0] dst_format = make_format(2 << ((pair / 4) % 3), pair[0], tilings % 3);
      conversion_t conversion = new_conversion(src_format, dst_format, random_below(4), 1 + random_below(6),
                                               FRAGMENTS_ANY, 0, 0, 10);
      submit(conversion.descriptor);
    end
    finish_phase("classes", 40000);
  endtask

  // mixed: a surface the engine wrote is converted again behind wait, and a
  // surface is split over two descriptors with continue
  task automatic test_mixed();
    conversion_t first;
    conversion_t split;
    int data_start;
    int source_slot;
    int dest_slot;
    int dst_start;
    int first_tile;
    bit [4:0] format_a = make_format(8, 1'b0, 0);
    bit [4:0] format_b = make_format(4, 1'b0, 2);
    bit [4:0] format_c = make_format(2, 1'b1, 1);
    bit [4:0] format_d = make_format(4, 1'b1, 0);
    bit [4:0] format_e = make_format(8, 1'b0, 2);

    run_case("mixed", 30000);
    new_phase();
    reg_write(REG_CTRL, 32'h1);

    // engine output converted again, into a destination of its own because it
    // uses the same tile indices as the surface it reads
    first = new_conversion(format_a, format_b, 1, 13, FRAGMENTS_ANY, 0, 0, 0);
    submit(first.descriptor);
    dest_slot = fresh_destination();
    submit(make_descriptor(first.dest_slot, dest_slot, first.first_tile + 1, format_b, format_c, 1'b0, 1'b1, 10, 1));

    // split surface: tiles 0 to 9, then 10 to 21 continuing the offset
    pool_take(0, 24, 24 * 70 + 16, 24 * 70, source_slot, data_start, dest_slot, dst_start, first_tile);
    void'(make_source(source_slot, data_start, first_tile, 22, format_d, FRAGMENTS_ANY, 0, 0, 5));
    split.dest_slot = dest_slot;
    split.first_tile = first_tile;
    submit(make_descriptor(source_slot, dest_slot, first_tile, format_d, format_e, 1'b0, 1'b0, 10, dst_start));
    submit(make_descriptor(source_slot, dest_slot, first_tile + 10, format_d, format_e, 1'b1, 1'b0, 12, 0));

    // the split result converted behind wait
    dest_slot = fresh_destination();
    submit(make_descriptor(split.dest_slot, dest_slot, split.first_tile, format_e, format_a, 1'b0, 1'b1, 22, 1));

    // Destinations whose data starts 256 words below the 2^24 wrap of the
    // offset. The wrapped data lands at the surface base, so the tiles are
    // taken from 4096 on and their metadata lies above it.
    for (int d = 0; d < 6; d++) begin
      bit [4:0] wrap_source = make_format(8, d >= 3, d % 3);
      bit [4:0] wrap_dest = make_format(8 >> (d % 3), d % 2 == 1, 2 - d % 3);
      int count = 9 + 3 * d;
      source_slot = take_slots(1);
      dest_slot = fresh_destination() + 1;
      map_window({32'(dest_slot), 12'h000} + 44'hFF_FF00);
      void'(make_source(source_slot, 2048, 4096 + d % 4, count, wrap_source, FRAGMENTS_ANY, 0, 0, 0));
      submit(make_descriptor(source_slot, dest_slot, 4096 + d % 4, wrap_source, wrap_dest, 1'b0, 1'b0, count,
                             16'hFFFF));
    end
    finish_phase("mixed", 30000);
    check_wait_order("mixed");
  endtask

  // stalls: long single-lane fab_wr_ready stalls, then random ones, under a
  // four-fragment 8x stream
  // Beats that a lane must write in a row after a long stall under
  // eight-word tiles. Its slice holds more than one run of four such tiles
  // (33 beats with the metadata beat), so the lane must run on past the end
  // of the first without a break.
  localparam int RELEASE_STREAK = 40;

  // Stops a lane's fab_wr_ready for a number of cycles from the next one, and
  // watches its write streaks from then on.
  function automatic void stall(int lane, int cycles);
    longint now = current_cycle();
    stall_from[lane] = now + 1;
    stall_until[lane] = now + 1 + cycles;
    streak_from[lane] = now + 1 + cycles;
    streak_until[lane] = now + 1 + cycles + 2 * RELEASE_STREAK;
    streak_now[lane] = 0;
    streak_best[lane] = 0;
  endfunction

  task automatic test_stalls();
    bit [4:0] src_format = make_format(8, 1'b0, 0);
    bit [4:0] dst_format = make_format(8, 1'b0, 2);
    longint now;
    new_phase();
    reg_write(REG_CTRL, 32'h1);
    for (int d = 0; d < 4; d++)
      submit(new_conversion(src_format, dst_format, 0, 48, FRAGMENTS_FIXED, 4, 0, 0).descriptor);

    while (write_beats < 200)
      @(posedge clk);
    now = current_cycle();
    stall_from[2] = now + 2;
    stall_until[2] = now + 52;
    for (int lane = 0; lane < 8; lane++) begin
      streak_from[lane] = now + 2;
      streak_until[lane] = now + 52;
    end
    wait_cycles(60);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane != 2 && streak_best[lane] < 8)
        bench_error($sformatf("stalls: lane %0d wrote at most %0d beats in a row while lane 2 was stalled",
                              lane, streak_best[lane]));
    end
    $display("stalls: longest write streaks during the lane 2 stall: %0d %0d %0d %0d %0d %0d %0d %0d",
             streak_best[0], streak_best[1], streak_best[2], streak_best[3], streak_best[4], streak_best[5],
             streak_best[6], streak_best[7]);

    stall(5, 400);
    wait_cycles(420);
    wr_ready_percent = 55;
    finish_phase("stalls", 40000);
    wr_ready_percent = 100;

    // One-fragment tiles of eight words, with every lane stopped for 600
    // cycles: each slice decodes ahead until all its tile entries are taken,
    // and must wait there without losing any.
    new_phase();
    reg_write(REG_CTRL, 32'h1);
    for (int d = 0; d < 3; d++)
      submit(new_conversion(make_format(8, 1'b0, 1), make_format(2, 1'b0, 0), 0, 48, FRAGMENTS_FIXED, 1, 0, 0).descriptor);
    for (int lane = 0; lane < 8; lane++)
      stall(lane, 600);
    wait_cycles(600 + 2 * RELEASE_STREAK);
    for (int lane = 0; lane < 8; lane++) begin
      if (streak_best[lane] < RELEASE_STREAK)
        bench_error($sformatf("stalls: lane %0d wrote at most %0d beats in a row after its stall, at least %0d expected",
                              lane, streak_best[lane], RELEASE_STREAK));
    end
    $display("stalls: longest write streaks after the 600-cycle stalls: %0d %0d %0d %0d %0d %0d %0d %0d",
             streak_best[0], streak_best[1], streak_best[2], streak_best[3], streak_best[4], streak_best[5],
             streak_best[6], streak_best[7]);
    finish_phase("stalls small tiles", 40000);

    // Eight-fragment tiles of 70 words and one-fragment tiles in turn, with
    // every lane held for 400 cycles. The third tile of a slice then waits
    // for ring space while the fourth, which needs no pointer buffer, is
    // decoded behind it.
    new_phase();
    reg_write(REG_CTRL, 32'h1);
    for (int d = 0; d < 2; d++)
      submit(new_conversion(make_format(8, 1'b0, 2), make_format(8, 1'b0, 0), 0, 32, FRAGMENTS_ALTERNATE, 8, 0, 0).descriptor);
    for (int lane = 0; lane < 8; lane++)
      stall(lane, 400);
    finish_phase("stalls mixed sizes", 40000);
  endtask

  // stall_rate: every write lane held for 1,500 cycles while each slice
  // converts its run of four-fragment 8x tiles, then one beat a cycle
  localparam int RATE_STALL = 1500;

  // Rewrites the masks of a four-fragment 8x packed source so that every
  // pixel points at all four fragments.
  function automatic void fill_masks(conversion_t conversion, int count);
    int base = conversion.source_slot * 4096;
    for (int t = conversion.first_tile; t < conversion.first_tile + count; t++) begin
      int word = base + int'(mem[base + t / 4][32 * (t % 4) +: 24]);
      for (int w = 0; w < 4; w++) begin
        bit [127:0] mask;
        for (int pixel = 0; pixel < 8; pixel++) begin
          int start = random_below(4);
          for (int j = 0; j < 8; j++)
            mask[16 * pixel + 2 * j +: 2] = 2'(j < 4 ? start + j : random_below(4));
        end
        put_word(word + w, mask);
      end
    end
  endfunction

  // Cycles as stretches, numbered from 1 at first
  function automatic string stretches(longint cycles [$], longint first);
    string text = "";
    int i = 0;
    while (i < cycles.size()) begin
      int j = i;
      while (j + 1 < cycles.size() && cycles[j + 1] == cycles[j] + 1)
        j++;
      text = {text, text == "" ? "" : ", ", $sformatf("%0d", cycles[i] - first + 1)};
      if (j > i)
        text = {text, $sformatf(" to %0d", cycles[j] - first + 1)};
      i = j + 1;
    end
    return text;
  endfunction

  task automatic test_stall_rate();
    bit [4:0] format = make_format(8, 1'b0, 0);
    conversion_t conversion;
    longint rise;
    int lane_words [8];

    new_phase();
    read_latency = 1;
    response_delay_max = 0;
    reg_write(REG_CTRL, 32'h1);
    conversion = new_conversion(format, format, 0, 32, FRAGMENTS_FIXED, 4, 0, 0);
    fill_masks(conversion, 32);
    for (int lane = 0; lane < 8; lane++)
      stall(lane, RATE_STALL);
    rise = stall_until[0];
    for (int lane = 0; lane < 8; lane++)
      rate_from[lane] = rise;
    submit(conversion.descriptor);

    // A descriptor writes each word once, so a lane's beats are the words it may write.
    for (int w = 0; w < WINDOW_WORDS; w++)
      for (int lane = 0; lane < 8; lane++)
        lane_words[lane] += int'(write_lanes[w][lane]);

    // The stall must outlast the reads, so that every slice holds its whole
    // run when fab_wr_ready rises.
    while (current_cycle() < rise - 8)
      @(posedge clk);
    if (read_beats != sb_read_beats || write_beats != 0)
      bench_error($sformatf("stall_rate: %0d of %0d read beats and %0d write beats by cycle %0d, with fab_wr_ready rising at %0d",
                            read_beats, sb_read_beats, write_beats, current_cycle(), rise));

    finish_phase("stall_rate", 6000);
    read_latency = FABRIC_LATENCY;
    response_delay_max = 4;

    $display("stall_rate: fab_wr_ready low in cycles %0d to %0d, high from %0d", stall_from[0], rise - 1, rise);
    for (int lane = 0; lane < 8; lane++) begin
      longint span = rate_beats[lane] == 0 ? 0 : rate_last[lane] - rise + 1;
      $display("stall_rate: lane %0d wrote %0d beats in %0d cycles (%0d to %0d)", lane, rate_beats[lane], span, rise,
               rate_last[lane]);
      if (rate_beats[lane] != lane_words[lane])
        bench_error($sformatf("stall_rate: lane %0d wrote %0d beats after fab_wr_ready rose, %0d expected", lane,
                              rate_beats[lane], lane_words[lane]));
      if (rate_idle[lane].size() != 0)
        bench_error($sformatf("stall_rate: lane %0d idle in cycles %s after fab_wr_ready rose (1 is cycle %0d), %0d beats in %0d cycles",
                              lane, stretches(rate_idle[lane], rise), rise, rate_beats[lane], span));
    end
  endtask

  // core_reset: rst_n alone while reads and write bursts are open, then a
  // descriptor in the first cycle after the reset
  task automatic core_reset_round(int round, bit continue_offset, int reset_cycles);
    bit [4:0] src_format = make_format(8, 1'b0, 0);
    bit [4:0] dst_format = make_format(4, 1'b1, 1);
    conversion_t aborted;
    conversion_t next;
    int waited = 0;
    bit open_reads;
    bit open_writes;
    longint taken;

    reg_write(REG_CTRL, 32'h1);
    aborted = new_conversion(src_format, dst_format, 0, 64, FRAGMENTS_FIXED, 4, 0, 0);
    submit(aborted.descriptor);
    do begin
      @(posedge clk);
      waited++;
      open_reads = 1'b0;
      open_writes = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (read_queue[lane].size() != 0)
          open_reads = 1'b1;
        if ((write_queue[lane].size() != 0 && write_queue[lane][0].done != 0) || beat_queue[lane].size() != 0)
          open_writes = 1'b1;
      end
    end while (!(open_reads && open_writes) && waited < 20000);
    if (!(open_reads && open_writes))
      bench_error($sformatf("core_reset round %0d: no cycle with reads and a write burst open", round));

    // Prepare the next descriptor before the reset so that it is offered at once.
    // With continue it starts at offset 0 of its destination, so its metadata
    // array is placed above the data (tiles from 4096, word 1024 on).
    if (continue_offset) begin
      int source = take_slots(1);
      int dest = take_slots(1);
      for (int w = 0; w < 4096; w++)
        put_word(dest * 4096 + w, random128());
      void'(make_source(source, 2048, 4098, 9, make_format(4, 1'b0, 2), FRAGMENTS_ANY, 0, 0, 0));
      next.descriptor = make_descriptor(source, dest, 4098, make_format(4, 1'b0, 2), make_format(8, 1'b1, 0), 1'b1,
                                        1'b0, 9, 0);
    end else begin
      next = new_conversion(make_format(4, 1'b0, 2), make_format(8, 1'b1, 0), 2, 9, FRAGMENTS_ANY, 0, 0, 0);
    end
    core_reset(reset_cycles);
    foreach (descriptors[d])
      if (descriptors[d].finish_cycle < 0 && !descriptors[d].dropped) begin
        descriptors[d].aborted = 1'b1;
        release_descriptor_writes(d);
      end
    scoreboard_reset();
    counters_clear();
    taken = descriptors_taken;
    submit(next.descriptor);
    while (descriptors_taken == taken && clk_edges_since(core_rise_ps) < 40)
      @(posedge clk);
    if (descriptors_taken == taken || clk_edges_since(core_rise_ps) > 8)
      bench_error($sformatf("core_reset round %0d: descriptor offered after the reset taken %0d cycles after rst_n rose",
                            round, clk_edges_since(core_rise_ps)));
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after core reset");
    reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after core reset");
    reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, 32'h0, "DST_OFFSET after core reset");
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after core reset");
    reg_write(REG_CTRL, 32'h1);
    finish_phase($sformatf("core_reset round %0d", round), 20000);
  endtask

  task automatic test_core_reset();
    new_phase();
    core_reset_round(0, 1'b1, 12);
    wr_ready_percent = 40;
    core_reset_round(1, 1'b0, 12);
    wr_ready_percent = 100;

    // the shortest reset that the interface allows
    core_reset_round(2, 1'b0, 4);
  endtask

  // axil_reset: axil_rst_n alone with an access in flight and core traffic
  // running, then an access in the first cycle after
  task automatic test_axil_reset();
    bit [4:0] src_format = make_format(8, 1'b0, 1);
    bit [4:0] dst_format = make_format(8, 1'b0, 0);
    bit [31:0] data;
    axil_result_t result;
    int hold [3] = '{1, 3, 6};

    new_phase();
    reg_write(REG_CTRL, 32'h1);
    for (int d = 0; d < 4; d++)
      submit(new_conversion(src_format, dst_format, 0, 32, FRAGMENTS_ANY, 0, 0, 0).descriptor);
    while (write_beats < 100)
      @(posedge clk);

    for (int round = 0; round < 3; round++) begin
      axil_command_t command = new_command(1'b1, 1'b0, REG_IRQ_ENABLE, 32'h2, 4'hF);
      longint started;
      command.w_delay = round == 1 ? 8 : 0;
      bready_percent = 0;
      axil_commands.push_back(command);
      repeat (hold[round]) @(posedge axil_clk);
      axil_reset(round == 2 ? 4 : 6);
      while (axil_results.size() != 0)
        void'(axil_results.pop_front());
      bready_percent = 100;
      started = $time;
      command = new_command(1'b0, 1'b1, REG_ID, '0, '0);
      command.ar_delay = 0;
      axil_access(command, result);
      if (result.aborted || result.rresp != RESP_OKAY || result.rdata != ID_VALUE)
        bench_error($sformatf("axil_reset round %0d: first read after the reset answered %0d with 0x%08h",
                              round, result.rresp, result.rdata));
      if (result.ar_ps < 0 || result.ar_ps > axil_rise_ps + 16 * period_ps)
        bench_error($sformatf("axil_reset round %0d: first read after the reset accepted %0d ps after axil_rst_n rose",
                              round, result.ar_ps - axil_rise_ps));
      reg_read(REG_IRQ_ENABLE, data);
      if (data[3:0] != 4'h0 && data[3:0] != 4'h2)
        bench_error($sformatf("axil_reset round %0d: IRQ_ENABLE reads 0x%0h, neither before nor after the lost write",
                              round, data));
      reg_write(REG_IRQ_ENABLE, 32'h0);
      wait_cycles(100 + random_below(100));
    end
    finish_phase("axil_reset", 30000);
  endtask

  // reset_edges: one AXI access at every clk offset around the fall and the rise of rst_n
  int edge_before_okay = 0;
  int edge_before_slverr = 0;
  int edge_after_okay = 0;

  task automatic reset_edge_access(bit around_rise, int offset, bit write);
    axil_command_t command;
    axil_result_t result;
    bit [31:0] data;
    longint accept_ps;
    longint answer_ps;
    bit [1:0] resp;
    string where = $sformatf("reset_edges %s offset %0d %s", around_rise ? "rise" : "fall", offset,
                             write ? "write" : "read");

    command = new_command(write, !write, write ? REG_IRQ_ENABLE : REG_ID, 32'hF, 4'hF);
    command.aw_delay = 0;
    command.w_delay = 0;
    command.ar_delay = 0;
    @(posedge axil_clk);
    fork
      begin
        repeat (around_rise ? 5 : 20 + offset) @(posedge clk);
        #(period_ps / 4);
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_fall_ps = $time;
        repeat (around_rise ? 25 + offset : 14) @(posedge clk);
        #(period_ps / 4);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_rise_ps = $time;
      end
      begin
        repeat (around_rise ? 30 : 20) @(posedge clk);
        axil_access(command, result);
      end
    join
    wait_cycles(12);

    accept_ps = write ? (result.aw_ps > result.w_ps ? result.aw_ps : result.w_ps) : result.ar_ps;
    answer_ps = write ? result.b_ps : result.r_ps;
    resp = write ? result.bresp : result.rresp;
    if (result.aborted) begin
      bench_error({where, ": access aborted"});
    end else if (accept_ps < core_rise_ps) begin
      // accepted before the reset ended: never seen after it, SLVERR if answered after it
      if (resp == RESP_SLVERR)
        edge_before_slverr++;
      else
        edge_before_okay++;
      if (answer_ps > core_rise_ps && resp != RESP_SLVERR)
        bench_error($sformatf("%s: access held across the reset answered %0d", where, resp));
      if (write) begin
        reg_read(REG_IRQ_ENABLE, data);
        if (data[3:0] != 4'h0)
          bench_error($sformatf("%s: write accepted before the reset ended is seen after it (0x%0h)", where, data));
      end
    end else begin
      edge_after_okay++;
      if (resp != RESP_OKAY)
        bench_error($sformatf("%s: access accepted after the reset answered %0d", where, resp));
      if (write) begin
        reg_read(REG_IRQ_ENABLE, data);
        if (data[3:0] != 4'hF)
          bench_error($sformatf("%s: write accepted after the reset not performed (0x%0h)", where, data));
      end
    end
    if (!write && resp == RESP_OKAY && result.rdata != ID_VALUE)
      bench_error($sformatf("%s: ID read as 0x%08h with OKAY", where, result.rdata));
    if (resp == RESP_SLVERR && !(accept_ps < core_rise_ps && answer_ps > core_fall_ps))
      bench_error($sformatf("%s: SLVERR for an access that no reset met", where));
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_reset_edges();
    for (int side = 0; side < 2; side++)
      for (int offset = -10; offset <= 10; offset++)
        for (int write = 0; write < 2; write++)
          reset_edge_access(side == 1, offset, write == 1);
    $display("reset_edges: accepted before the reset ended %0d (OKAY %0d, SLVERR %0d), after it %0d",
             edge_before_okay + edge_before_slverr, edge_before_okay, edge_before_slverr, edge_after_okay);
  endtask

  // errors: register map, dropped descriptors, status bits, W1C and irq
  function automatic bit [127:0] illegal_descriptor(int kind, bit [127:0] legal);
    bit [127:0] descriptor = legal;
    case (kind)
      0: descriptor[85:84] = 2'd3;
      1: descriptor[90:89] = 2'd3;
      2: descriptor[88:87] = 2'd3;
      3: descriptor[93:92] = 2'd3;
      4: descriptor[111:96] = 16'd0;
      default: begin
        descriptor[83:64] = 20'hFFFFE;
        descriptor[111:96] = 16'd3;
      end
    endcase
    return descriptor;
  endfunction

  task automatic test_errors();
    bit [31:0] data;
    axil_command_t command;
    axil_result_t result;
    conversion_t legal;
    conversion_t next;
    bit [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h100, 12'h800, 12'hFFC};

    run_case("errors", 20000);
    new_phase();

    // register map after reset
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    for (int low = 1; low < 4; low++)
      reg_expect(REG_ID | 12'(low), 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h000F_010F, 32'h0, "STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT reset value");
    reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, 32'h0, "DST_OFFSET reset value");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_DST_OFFSET, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFF0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after a write");
    reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, 32'h0, "DST_OFFSET after a write");
    reg_expect(REG_STATUS, 32'h000F_010F, 32'h0, "STATUS after a write to its read-only fields");
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after writes elsewhere");
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after writes elsewhere");

    // byte enables
    reg_write(REG_IRQ_ENABLE, 32'hF, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after a write without byte 0");
    reg_write(REG_IRQ_ENABLE, 32'hF, 4'b0001);
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE after a write of byte 0");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE after a write without byte 0");
    reg_write(REG_CTRL, 32'h1, 4'b0000);
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after a write with no byte enabled");

    // write and read offered together: the write goes first
    command = new_command(1'b1, 1'b1, REG_IRQ_ENABLE, 32'h5, 4'hF);
    command.aw_delay = 0;
    command.w_delay = 0;
    command.ar_delay = 0;
    axil_access(command, result);
    if (result.bresp != RESP_OKAY || result.rresp != RESP_OKAY || result.rdata[3:0] != 4'h5)
      bench_error($sformatf("write and read of IRQ_ENABLE together: read 0x%08h, responses %0d %0d",
                            result.rdata, result.bresp, result.rresp));
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // dropped descriptors: no fabric access, DESC_ERR, no count, no offset
    reg_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(0, 0);
    reg_write(REG_CTRL, 32'h1);
    legal = new_conversion(make_format(4, 1'b0, 0), make_format(2, 1'b0, 2), 0, 5, FRAGMENTS_ANY, 0, 0, 0);
    for (int kind = 0; kind < 6; kind++)
      submit(illegal_descriptor(kind, legal.descriptor));
    while (descriptor_fifo.size() != 0)
      @(posedge clk);
    wait_cycles(200);
    if (read_requests != 0 || write_requests != 0)
      bench_error($sformatf("dropped descriptors made %0d read and %0d write requests", read_requests, write_requests));
    reg_expect(REG_STATUS, 32'h000F_010F, 32'h2, "STATUS after dropped descriptors");
    expect_irq(1, 2);
    reg_expect(REG_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after dropped descriptors");
    reg_expect(REG_DST_OFFSET, 32'hFFFF_FFFF, 32'h0, "DST_OFFSET after dropped descriptors");

    // W1C
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h000F_010F, 32'h2, "STATUS after writing 1 to DONE alone");
    expect_irq(0, 0);
    reg_write(REG_STATUS, 32'h2);
    expect_irq(2, 2);
    sb_desc_error = 1'b0;
    reg_expect(REG_STATUS, 32'h000F_010F, 32'h0, "STATUS after clearing DESC_ERR");
    wait_cycles(8);

    // the running offset goes on past a dropped descriptor
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_done_enabled = 1'b1;
    submit(legal.descriptor);
    submit(illegal_descriptor(4, legal.descriptor));
    next = new_conversion(make_format(8, 1'b1, 1), make_format(4, 1'b0, 0), 3, 6, FRAGMENTS_ANY, 0, 0, 0);
    if (next.dest_slot != legal.dest_slot)
      $fatal(1, "errors: continued descriptor on another destination slot");
    next.descriptor[94] = 1'b1;
    submit(next.descriptor);
    finish_phase("errors continue", 20000);

    // W1C of DONE, then META_ERR with junk pointers, cleared through PTR_ERR
    irq_done_enabled = 1'b0;
    expect_irq(0, 0);
    reg_write(REG_STATUS, 32'h3);
    sb_desc_error = 1'b0;
    sb_done_flag = 1'b0;
    expect_irq(2, 2);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    reg_expect(REG_STATUS, 32'h000F_010F, 32'h0, "STATUS after clearing DONE");
    expect_irq(0, 0);
    submit(new_conversion(make_format(2, 1'b0, 2), make_format(8, 1'b1, 0), 0, 12, FRAGMENTS_ANY, 40, 20, 0).descriptor);
    submit(new_conversion(make_format(8, 1'b1, 1), make_format(8, 1'b0, 1), 1, 9, FRAGMENTS_ANY_UP_TO_8, 0, 30, 0).descriptor);
    finish_phase("errors meta", 20000);
    expect_irq(1, 2);
    // The slices clear META_ERR two clk cycles after the register write and
    // their status comes back through registers, so irq may fall a few cycles
    // after the write response.
    expect_irq(0, 0);
    reg_write(REG_STATUS, 32'h8);
    sb_meta_error = 1'b0;
    expect_irq(2, 4);
    reg_expect(REG_STATUS, 32'h000F_010F, 32'h1, "STATUS after writing 1 to PTR_ERR");

    // enabling a bit that is already set
    expect_irq(0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1, 2);
    wait_cycles(8);
    expect_irq(0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(2, 2);
    wait_cycles(8);

    // DONE one descriptor at a time under slow write responses: irq stays low
    // until the last response. A first descriptor gives every slice a run,
    // then one run goes to each slice in turn.
    new_phase();
    response_delay_max = 40;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_done_enabled = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    for (int d = 0; d < 9; d++) begin
      submit(new_conversion(random_format(), random_format(), 0, d == 0 ? 32 : 4, FRAGMENTS_ANY, 0, 0, 0).descriptor);
      finish_phase($sformatf("errors done %0d", d), 20000);
      irq_done_enabled = 1'b0;
      expect_irq(0, 0);
      reg_write(REG_STATUS, 32'h1);
      sb_done_flag = 1'b0;
      expect_irq(2, 2);
      wait_cycles(4);
      irq_done_enabled = 1'b1;
    end
    response_delay_max = 4;
  endtask

  // backpressure: a full descriptor queue while disabled, slow AXI, hub and descriptor handshakes
  task automatic test_backpressure();
    bit [31:0] status;
    bit [31:0] status_later;
    new_phase();
    for (int d = 0; d < 9; d++)
      submit(new_conversion(random_format(), random_format(), random_below(4), 1 + random_below(8), FRAGMENTS_ANY,
                            0, 5, 0).descriptor);
    wait_cycles(200);
    if (descriptors_taken != 8 || !desc_valid)
      bench_error($sformatf("backpressure: %0d descriptors taken while disabled, ninth offered %0d",
                            descriptors_taken, desc_valid));
    reg_read(REG_STATUS, status);
    if (status[19:16] != 4'd8 || !status[8])
      bench_error($sformatf("backpressure: STATUS 0x%08h with a full queue, expected QUEUE_LEVEL 8 and BUSY", status));
    if (read_requests != 0)
      bench_error("backpressure: reads while CTRL.ENABLE is 0");

    bready_percent = 20;
    rready_percent = 20;
    axil_delay_max = 6;
    rq_ready_percent = 30;
    wq_ready_percent = 40;
    wr_ready_percent = 70;
    response_delay_max = 30;
    reg_write(REG_CTRL, 32'h1);
    descriptor_gap_max = 6;
    for (int d = 0; d < 12; d++)
      submit(new_conversion(random_format(), random_format(), random_below(4), 1 + random_below(8), FRAGMENTS_ANY,
                            0, 5, 0).descriptor);
    wait_cycles(300);

    // disabled mid-stream: nothing leaves the queue
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(200);
    reg_read(REG_STATUS, status);
    wait_cycles(400);
    reg_read(REG_STATUS, status_later);
    if (status_later[19:16] < status[19:16])
      bench_error($sformatf("backpressure: QUEUE_LEVEL fell from %0d to %0d while disabled", status[19:16],
                            status_later[19:16]));
    reg_write(REG_CTRL, 32'h1);
    finish_phase("backpressure", 60000);
    bready_percent = 100;
    rready_percent = 100;
    axil_delay_max = 2;
    rq_ready_percent = 100;
    wq_ready_percent = 100;
    wr_ready_percent = 100;
    response_delay_max = 4;
    descriptor_gap_max = 0;
  endtask

  // throughput runs on the model's cases
  task automatic test_small();
    run_case("small", 20000);
    print_figures(1'b0, 1'b1);
  endtask

  task automatic test_workload();
    run_case("workload", 30000);
    print_figures(1'b1, 1'b1);
    if (tile_cycles_figure() > 40)
      bench_error($sformatf("workload: %0d cycles between tiles in a slice, limit 40", tile_cycles_figure()));
  endtask

  task automatic test_large();
    run_case("large", 40000);
    print_figures(1'b1, 1'b1);
  endtask

  // random: the model's case, then seeded random descriptors and handshakes
  task automatic test_random();
    run_case("random", 20000);
    new_phase();
    place_surfaces('1);
    rq_ready_percent = 40 + random_below(61);
    wq_ready_percent = 40 + random_below(61);
    wr_ready_percent = 40 + random_below(61);
    response_delay_max = random_below(40);
    descriptor_gap_max = random_below(5);
    bready_percent = 30 + random_below(71);
    rready_percent = 30 + random_below(71);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_done_enabled = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    for (int d = 0; d < 24; d++) begin
      conversion_t conversion = new_conversion(random_format(), random_format(), random_below(4),
                                               1 + random_below(12),
                                               random_below(3) == 0 ? FRAGMENTS_ANY_UP_TO_8 : FRAGMENTS_ANY, 0,
                                               5, 10);
      if (random_below(10) == 0)
        conversion.descriptor = illegal_descriptor(random_below(6), conversion.descriptor);
      if (random_below(8) == 0)
        conversion.descriptor[95] = 1'b1;
      submit(conversion.descriptor);
    end
    finish_phase("random", 60000);
    check_wait_order("random");
  endtask

  // Run
  string test_name = "";
  int unsigned seed = 1;

  initial begin
    #1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "classes";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    pixel_tables();
    axil_trace = $test$plusargs("trace");
    phase_clear();
    descriptors.delete();
    $display("relayout_engine_tb: test %s, seed %0d, clk %0d ps", test_name, seed, period_ps);

    // both resets from time 0
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_in_reset = 1'b1;
    axil_in_reset = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ps / 4);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_ps = $time;
    axil_rst_n = 1'b1;
    axil_in_reset = 1'b0;
    axil_rise_ps = $time;
    wait_cycles(16);
    expect_irq(2, 1);

    case (test_name)
      "classes": test_classes();
      "mixed": test_mixed();
      "stalls": begin
        test_stalls();
        test_stall_rate();
      end
      "stall_rate": test_stall_rate();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "reset_edges": test_reset_edges();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "small": test_small();
      "workload": test_workload();
      "large": test_large();
      "random": test_random();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(8);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  // About twice the cycles that each run takes on the RTL.
  initial begin
    automatic string name = "classes";
    #1;
    void'($value$plusargs("test=%s", name));
    case (name)
      "classes": watchdog_cycles = 70000;
      "random", "workload", "large", "reset_edges": watchdog_cycles = 16000;
      default: watchdog_cycles = 10000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Stop early once errors pile up
  always @(posedge clk) begin
    if (error_count > ERROR_LIMIT) begin
      $display("%0d errors, stopping", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
