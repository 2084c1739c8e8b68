// Destination ring: two SRAMs side by side, write port shared by xbar and fmask_enc
//
// The mask encoder has the write port first. A word read for lane_tx leaves
// the SRAM in the second cycle after the request and is registered as the
// slice's write data, unless the metadata beat takes the register instead or
// lane_tx parks the word until it has a credit.

module dst_buf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cross_request,
  input  logic [6:0]   cross_address,
  input  logic [127:0] cross_data,
  output logic         cross_grant,

  input  logic         mask_request,
  input  logic [6:0]   mask_address,
  input  logic [127:0] mask_data,
  output logic         mask_grant,

  input  logic         read_request,
  input  logic [6:0]   read_address,
  output logic         read_arrived,

  input  logic         park_push,
  input  logic         park_pop,

  input  logic         meta_select,
  input  logic [127:0] meta_data,
  output logic [127:0] lane_data
);

  // Write arbitration and input registers
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;

  assign cross_grant = cross_request && !mask_request;
  assign mask_grant = mask_request && !cross_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= cross_request || mask_request;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cross_grant ? cross_address : mask_address;
    write_data <= cross_grant ? cross_data : mask_data;
  end

  // Read input registers
  logic       read_enable;
  logic [6:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_enable <= read_request;
      read_arrived <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  // Macros
  logic [127:0] array_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address_q),
      .read_data     (array_data[64*half +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*half +: 64])
    );
  end

  // Parked words
  logic [1:0][127:0] parked;
  logic              park_head;
  logic              park_tail;
  logic [127:0]      held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_head <= 1'b0;
      park_tail <= 1'b0;
    end else begin
      if (park_push) begin
        park_tail <= !park_tail;
      end
      if (park_pop) begin
        park_head <= !park_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_push) begin
      parked[park_tail] <= array_data;
    end
  end

  // The SRAM's data passes one select only.
  assign held_data = meta_select ? meta_data : parked[park_head];

  always_ff @(posedge clk) begin
    lane_data <= (meta_select || park_pop) ? held_data : array_data;
  end

endmodule
