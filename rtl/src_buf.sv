// Source ring: two SRAMs side by side, read port shared by fmask_dec and xbar
//
// The mask decoder has the read port first. Read data comes back in the
// third cycle after the request, tagged with its requester.

module src_buf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         decode_request,
  input  logic [6:0]   decode_address,
  output logic         decode_grant,
  output logic         decode_return,

  input  logic         cross_request,
  input  logic [6:0]   cross_address,
  output logic         cross_grant,
  output logic         cross_return,

  output logic [127:0] read_data
);

  // Arbitration and input registers
  logic       read_enable;
  logic [6:0] read_address;
  logic [1:0] tag_issue;
  logic [1:0] tag_array;

  assign decode_grant = decode_request;
  assign cross_grant = cross_request && !decode_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      tag_issue <= '0;
      tag_array <= '0;
      decode_return <= 1'b0;
      cross_return <= 1'b0;
    end else begin
      read_enable <= decode_grant || cross_grant;
      tag_issue <= {cross_grant, decode_grant};
      tag_array <= tag_issue;
      decode_return <= tag_array[0];
      cross_return <= tag_array[1];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= decode_request ? decode_address : cross_address;
  end

  // Macros
  logic [127:0] array_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (array_data[64*half +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*half +: 64])
    );
  end

  always_ff @(posedge clk) begin
    read_data <= array_data;
  end

endmodule
