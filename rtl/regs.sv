// Control, status and interrupt registers of the core domain
//
// Each access arrives from axil_front as a four-phase handshake: the request
// level and its fields are held on axil_clk flops, and we perform it once and
// raise the acknowledge with the read data. No access is performed while the
// core reset chain is asserted, so a request left over from before a core
// reset can never be taken as a new one.

module regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_block,

  input  logic              access_req,
  input  logic              access_write,
  input  logic [9:0]        access_addr,
  input  logic [31:0]       access_wdata,
  input  logic [3:0]        access_wstrb,
  output logic              access_ack,
  output logic [31:0]       access_rdata,

  input  logic              desc_done,
  input  logic              desc_error,
  input  logic              busy,
  input  logic [3:0]        queue_level,
  input  logic [23:0]       dst_offset,
  input  logic [7:0]        slice_meta_err,
  input  logic [7:0]        slice_ptr_err,

  output logic              enable,
  output logic              stat_clear,
  output logic              irq_source
);

  localparam logic [31:0] BLOCK_ID = 32'h5352_0100;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_DONE_COUNT = 10'h004;
  localparam logic [9:0] ADDR_DST_OFFSET = 10'h005;

  logic        access_go;
  logic        write_ctrl;
  logic        write_status;
  logic        write_irq_enable;
  logic        done_q;
  logic        desc_error_q;
  logic        meta_err_q;
  logic        ptr_err_q;
  logic [3:0]  irq_enable_q;
  logic [31:0] done_count_q;
  logic [3:0]  status_flags;
  logic [31:0] read_value;

  // access handshake
  assign access_go = access_req & ~access_ack & ~port_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (access_go) begin
      access_ack <= 1'b1;
    end else if (!access_req) begin
      access_ack <= 1'b0;
    end
  end

  assign write_ctrl = access_go & access_write & (access_addr == ADDR_CTRL) & access_wstrb[0];
  assign write_status = access_go & access_write & (access_addr == ADDR_STATUS) & access_wstrb[0];
  assign write_irq_enable = access_go & access_write & (access_addr == ADDR_IRQ_ENABLE) & access_wstrb[0];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      irq_enable_q <= 4'd0;
    end else begin
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
      if (write_irq_enable) begin
        irq_enable_q <= access_wdata[3:0];
      end
    end
  end

  // sticky status, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      desc_error_q <= 1'b0;
      stat_clear <= 1'b0;
    end else begin
      done_q <= desc_done | (done_q & ~(write_status & access_wdata[0]));
      desc_error_q <= desc_error | (desc_error_q & ~(write_status & access_wdata[1]));
      stat_clear <= write_status & (access_wdata[2] | access_wdata[3]);
    end
  end

  // The slices hold META_ERR and PTR_ERR, and we keep a registered OR of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_err_q <= 1'b0;
      ptr_err_q <= 1'b0;
    end else begin
      meta_err_q <= |slice_meta_err;
      ptr_err_q <= |slice_ptr_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count_q <= 32'd0;
    end else if (desc_done) begin
      done_count_q <= done_count_q + 32'd1;
    end
  end

  assign status_flags = {ptr_err_q, meta_err_q, desc_error_q, done_q};
  assign irq_source = |(status_flags & irq_enable_q);

  // read data
  always_comb begin
    case (access_addr)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_CTRL:       read_value = {31'd0, enable};
      ADDR_STATUS:     read_value = {12'd0, queue_level, 7'd0, busy, 4'd0, status_flags};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable_q};
      ADDR_DONE_COUNT: read_value = done_count_q;
      ADDR_DST_OFFSET: read_value = {8'd0, dst_offset};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_go) begin
      access_rdata <= read_value;
    end
  end

endmodule
