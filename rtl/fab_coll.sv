// Fabric write requests, write data and write responses
//
// Write requests take the same path as read requests in fab_dist: a holding
// register for each slice and a round-robin arbiter into the pin registers.
// Each write lane has a four-entry skid FIFO in front of its pin register,
// and every entry that moves to the pin is returned to the slice as a credit,
// so a lane runs at one beat a cycle while fab_wr_ready is high and loses no
// beat when it drops.

module fab_coll (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              port_block_next,

  input  logic [7:0]        wq_valid,
  output logic [7:0]        wq_ready,
  input  logic [7:0][43:0]  wq_addr,
  input  logic [7:0][4:0]   wq_len,
  input  logic [7:0]        wr_valid,
  input  logic [7:0][127:0] wr_data,
  input  logic [7:0][15:0]  wr_strb,
  output logic [7:0]        wr_credit,
  output logic [7:0]        wb_valid,

  output logic              fab_wq_valid,
  input  logic              fab_wq_ready,
  output logic [43:0]       fab_wq_addr,
  output logic [4:0]        fab_wq_len,
  output logic [2:0]        fab_wq_lane,
  output logic [7:0]        fab_wr_valid,
  input  logic [7:0]        fab_wr_ready,
  output logic [1023:0]     fab_wr_data,
  output logic [127:0]      fab_wr_strb,
  input  logic [7:0]        fab_wb_valid
);

  // request grants
  logic [7:0]       valid_seen;
  logic [7:0]       grant_1;
  logic [7:0]       grant_2;
  logic [7:0]       held;
  logic [7:0][48:0] held_request;
  logic [7:0]       held_clk;

  // The slice may see wq_ready a cycle late through its pin register, so its
  // wq_valid is trusted again only three cycles after the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 8'd0;
      wq_ready <= 8'd0;
      grant_1 <= 8'd0;
      grant_2 <= 8'd0;
    end else begin
      valid_seen <= wq_valid;
      wq_ready <= valid_seen & ~held & ~wq_ready & ~grant_1 & ~grant_2;
      grant_1 <= wq_ready;
      grant_2 <= grant_1;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_hold
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (wq_ready[s]),
      .test_enable (scan_en),
      .gated_clk   (held_clk[s])
    );

    logic [48:0] request;

    always_ff @(posedge held_clk[s]) begin
      request <= {wq_len[s], wq_addr[s]};
    end

    assign held_request[s] = request;
  end

  // The round-robin pick is registered a cycle ahead, so the wide request mux
  // into the pin registers is selected straight from flops.
  logic [7:0] picked;
  logic [2:0] picked_slice;
  logic [7:0] candidates;
  logic [2:0] priority_slice;
  logic [2:0] winner;
  logic       found;
  logic       issue;

  assign issue = (picked != 8'd0) & (~fab_wq_valid | fab_wq_ready);
  assign candidates = held & ~picked;

  always_comb begin
    winner = priority_slice;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (!found && candidates[3'(priority_slice + 3'(i))]) begin
        winner = 3'(priority_slice + 3'(i));
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 8'd0;
      picked <= 8'd0;
      priority_slice <= 3'd0;
      fab_wq_valid <= 1'b0;
    end else begin
      held <= (held | grant_1) & ~(issue ? picked : 8'd0);
      if (issue | (picked == 8'd0)) begin
        picked <= found ? (8'd1 << winner) : 8'd0;
        if (found) begin
          priority_slice <= winner + 3'd1;
        end
      end
      fab_wq_valid <= (issue | (fab_wq_valid & ~fab_wq_ready)) & ~port_block_next;
    end
  end

  always_ff @(posedge clk) begin
    if (found & (issue | (picked == 8'd0))) begin
      picked_slice <= winner;
    end
  end

  logic [48:0] picked_request;

  always_comb begin
    picked_request = '0;
    for (int i = 0; i < 8; i++) begin
      if (picked[i]) begin
        picked_request = picked_request | held_request[i];
      end
    end
  end

  // request pin registers
  logic pin_clk;

  clock_gate u_clock_gate_pin (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    fab_wq_addr <= picked_request[43:0];
    fab_wq_len <= picked_request[48:44];
    fab_wq_lane <= picked_slice;
  end

  // write lanes
  for (genvar s = 0; s < 8; s++) begin : g_lane
    logic [3:0][143:0] entries;
    logic [3:0]        entry_clk;
    logic [1:0]        write_ptr;
    logic [1:0]        read_ptr;
    logic [2:0]        level;
    logic              pending;
    logic              pop;
    logic              pin_clk_lane;
    logic [143:0]      pin_beat;
    logic              pin_valid;
    logic              credit;

    // Beats come straight from the slice into the FIFO, which keeps the
    // credit loop at four cycles for the four entries.
    for (genvar e = 0; e < 4; e++) begin : g_entry
      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (wr_valid[s] & (write_ptr == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      logic [143:0] beat;

      always_ff @(posedge entry_clk[e]) begin
        beat <= {wr_strb[s], wr_data[s]};
      end

      assign entries[e] = beat;
    end

    assign pending = (level != 3'd0);
    assign pop = pending & (~pin_valid | fab_wr_ready[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 2'd0;
        read_ptr <= 2'd0;
        level <= 3'd0;
        credit <= 1'b0;
        pin_valid <= 1'b0;
      end else begin
        if (wr_valid[s]) begin
          write_ptr <= write_ptr + 2'd1;
        end
        if (pop) begin
          read_ptr <= read_ptr + 2'd1;
        end
        level <= level + 3'(wr_valid[s]) - 3'(pop);
        credit <= pop;
        pin_valid <= (pending | (pin_valid & ~fab_wr_ready[s])) & ~port_block_next;
      end
    end

    // lane pin register
    clock_gate u_clock_gate_pin (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (pin_clk_lane)
    );

    always_ff @(posedge pin_clk_lane) begin
      pin_beat <= entries[read_ptr];
    end

    assign wr_credit[s] = credit;
    assign fab_wr_valid[s] = pin_valid;
    assign fab_wr_data[128*s +: 128] = pin_beat[127:0];
    assign fab_wr_strb[16*s +: 16] = pin_beat[143:128];
  end

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 8'd0;
    end else begin
      wb_valid <= fab_wb_valid;
    end
  end

endmodule
