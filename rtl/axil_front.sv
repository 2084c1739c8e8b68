// AXI4-Lite slave of the register block
//
// The front takes one access at a time, with the write address and data in
// either order, and performs a write ahead of a read that is pending with it.
// The access is passed to regs in the core domain by a four-phase req/ack
// handshake over timed paths, since axil_clk is clk divided by two. The
// readies are registered on axil_clk from the core reset chain's block, which
// is high from the cycle in which its first chain flop asserts until the chain
// has released: awready, wready and arready fall at the first axil_clk edge
// after the first chain flop asserts and rise at the first edge after the
// chain has released. An access held across a core reset is answered SLVERR
// without being performed.

module axil_front (
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_block,
  input  logic        core_block,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq,

  output logic        access_req,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        irq_source
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic        start_write;
  logic        start_read;
  logic        reset_seen;
  logic        reset_seen_next;
  logic        busy_next;
  logic        finish_ok;
  logic        finish_error;
  logic        response_taken;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [9:0]  aw_addr_q;
  logic [9:0]  ar_addr_q;
  logic [31:0] rdata_q;

  // port handshakes
  assign axil_awready = awready_q & ~axil_block;
  assign axil_wready = wready_q & ~axil_block;
  assign axil_arready = arready_q & ~axil_block;
  assign axil_bvalid = bvalid_q & ~axil_block;
  assign axil_rvalid = rvalid_q & ~axil_block;
  assign axil_bresp = resp_q;
  assign axil_rresp = resp_q;
  assign axil_rdata = rdata_q;

  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign ar_accept = axil_arvalid & axil_arready;

  assign aw_have = aw_held | aw_accept;
  assign w_have = w_held | w_accept;
  assign ar_have = ar_held | ar_accept;

  // Address and data registers load only on a handshake, and the readies are
  // low while an access is in progress, so they are stable under access_req.
  always_ff @(posedge axil_clk) begin
    if (aw_accept) begin
      aw_addr_q <= axil_awaddr[11:2];
    end
    if (w_accept) begin
      access_wdata <= axil_wdata;
      access_wstrb <= axil_wstrb;
    end
    if (ar_accept) begin
      ar_addr_q <= axil_araddr[11:2];
    end
  end

  assign access_addr = access_write ? aw_addr_q : ar_addr_q;

  // next access
  assign start_write = (state == IDLE) & aw_have & w_have;
  assign start_read = (state == IDLE) & ar_have & ~aw_have & ~w_have;

  assign finish_ok = (state == WAIT_ACK) & access_ack;
  assign finish_error = ((state == WAIT_ACK) & ~access_ack & core_block) | ((state == ISSUE) & (reset_seen | core_block));
  assign response_taken = (bvalid_q & axil_bready & ~axil_block) | (rvalid_q & axil_rready & ~axil_block);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_write | start_read) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (finish_error) begin
          state_next = RESPOND;
        end else if (!access_ack) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (finish_ok | finish_error) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (response_taken) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign aw_held_next = aw_have & ~start_write;
  assign w_held_next = w_have & ~start_write;
  assign ar_held_next = ar_have & ~start_read;

  // An access held while the core chain is asserted is answered SLVERR.
  assign busy_next = (state_next != IDLE) | aw_held_next | w_held_next | ar_held_next;
  assign reset_seen_next = (reset_seen | core_block) & busy_next;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      reset_seen <= 1'b0;
      awready_q <= ~core_block;
      wready_q <= ~core_block;
      arready_q <= ~core_block;
    end else begin
      state <= state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      reset_seen <= reset_seen_next;
      awready_q <= (state_next == IDLE) & ~aw_held_next & ~core_block;
      wready_q <= (state_next == IDLE) & ~w_held_next & ~core_block;
      arready_q <= (state_next == IDLE) & ~ar_held_next & ~aw_held_next & ~w_held_next & ~core_block;
    end
  end

  // request to the core
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
      access_write <= 1'b0;
    end else begin
      if (start_write | start_read) begin
        access_write <= start_write;
      end
      if ((state == ISSUE) & ~finish_error & ~access_ack) begin
        access_req <= 1'b1;
      end else if (finish_ok | finish_error) begin
        access_req <= 1'b0;
      end
    end
  end

  // response
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      resp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else if (finish_ok | finish_error) begin
      bvalid_q <= access_write;
      rvalid_q <= ~access_write;
      resp_q <= finish_ok ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= (finish_ok & ~access_write) ? access_rdata : 32'd0;
    end else if (response_taken) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_source;
    end
  end

endmodule
