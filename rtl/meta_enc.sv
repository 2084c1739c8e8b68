// Destination metadata beat of a run, built as lane_tx starts each tile

module meta_enc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_start,
  input  logic [23:0]  tile_base,
  input  logic [2:0]   tile_count,
  input  logic [1:0]   tile_index,
  input  logic         beat_taken,

  output logic [127:0] beat_data,
  output logic [15:0]  beat_strobe
);

  // Code 0, reserved bits 0
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (tile_start && (tile_index == 2'(index))) begin
        beat_data[32*index +: 32] <= {5'b0, tile_count, tile_base};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_strobe <= '0;
    end else if (tile_start) begin
      beat_strobe <= (beat_taken ? 16'h0 : beat_strobe) | (16'hF << (4*tile_index));
    end else if (beat_taken) begin
      beat_strobe <= '0;
    end
  end

endmodule
