// Tile sizes and bases, in tile order, and the sticky status bits
//
// Every reported tile has an entry from its size report until lane_tx starts
// to send it. Bases fill the entries in order, req_gen then takes each
// granted tile for its write requests, and lane_tx follows behind req_gen.
// A decoder start for a reported tile already holds a place, so at most
// eight sizes are ever outstanding.

module tile_ctl (
  input  logic         clk,
  input  logic         rst_n,

  // decoder
  input  logic         report_start,
  output logic         report_room,
  input  logic         decoded_valid,
  input  logic         decoded_report,
  input  logic [2:0]   decoded_count,
  input  logic [6:0]   decoded_size,
  input  logic [1:0]   decoded_tile,
  input  logic         decoded_last,

  // allocator
  output logic         size_valid,
  output logic [6:0]   size_words,
  input  logic         base_valid,
  input  logic [23:0]  base_offset,

  // write requests
  output logic         grant_valid,
  output logic [23:0]  grant_base,
  output logic [6:0]   grant_size,
  output logic         grant_last,
  input  logic         grant_pop,

  // lane_tx
  output logic         send_valid,
  output logic [23:0]  send_base,
  output logic [2:0]   send_count,
  output logic [1:0]   send_tile,
  input  logic         send_pop,

  // status
  input  logic         meta_error,
  input  logic         stat_clear,
  output logic         stat_meta_err
);

  // Pin registers
  logic        base_arrived;
  logic [23:0] base_value;
  logic        clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_arrived <= 1'b0;
      clear <= 1'b0;
    end else begin
      base_arrived <= base_valid;
      clear <= stat_clear;
    end
  end

  always_ff @(posedge clk) begin
    base_value <= base_offset;
  end

  // Entries
  logic [6:0]  sizes [8];
  logic [2:0]  counts [8];
  logic [1:0]  tiles [8];
  logic        lasts [8];
  logic [23:0] bases [8];
  logic [2:0]  push_index;
  logic [2:0]  base_index;
  logic [2:0]  grant_index;
  logic [2:0]  send_index;
  logic [3:0]  used;
  logic [3:0]  starting;
  logic [3:0]  granted;
  logic [3:0]  taken;
  logic        push;

  assign push = decoded_valid && decoded_report;

  always_ff @(posedge clk) begin
    if (push) begin
      sizes[push_index] <= decoded_size;
      counts[push_index] <= decoded_count;
      tiles[push_index] <= decoded_tile;
      lasts[push_index] <= decoded_last;
    end
    if (base_arrived) begin
      bases[base_index] <= base_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_index <= '0;
      base_index <= '0;
      grant_index <= '0;
      send_index <= '0;
      used <= '0;
      starting <= '0;
      granted <= '0;
      taken <= '0;
    end else begin
      if (push) begin
        push_index <= push_index + 3'd1;
      end
      if (base_arrived) begin
        base_index <= base_index + 3'd1;
      end
      if (grant_pop) begin
        grant_index <= grant_index + 3'd1;
      end
      if (send_pop) begin
        send_index <= send_index + 3'd1;
      end
      used <= used + 4'(push) - 4'(send_pop);
      starting <= starting + 4'(report_start) - 4'(push);
      granted <= granted + 4'(base_arrived) - 4'(grant_pop);
      taken <= taken + 4'(grant_pop) - 4'(send_pop);
    end
  end

  assign report_room = (used + starting) < 4'd8;

  // Size report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      size_words <= decoded_size;
    end
  end

  // Granted tiles
  assign grant_valid = (granted != 4'd0);
  assign grant_base = bases[grant_index];
  assign grant_size = sizes[grant_index];
  assign grant_last = lasts[grant_index];

  assign send_valid = (taken != 4'd0);
  assign send_base = bases[send_index];
  assign send_count = counts[send_index];
  assign send_tile = tiles[send_index];

  // Sticky metadata error; a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_meta_err <= 1'b0;
    end else if (meta_error) begin
      stat_meta_err <= 1'b1;
    end else if (clear) begin
      stat_meta_err <= 1'b0;
    end
  end

endmodule
