// Lane read data: routes each returned beat to the metadata FIFO or the source ring
//
// req_gen records the kind and length of every read request in order, and
// the fabric returns a lane's beats in request order, so the head record
// tells where each beat goes.

module lane_rx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // request records
  input  logic         kind_push,
  input  logic         kind_meta,
  input  logic [4:0]   kind_length,
  output logic         kind_space,

  // source ring
  output logic         ring_write,
  output logic [6:0]   ring_address,
  output logic [127:0] ring_data,
  output logic [9:0]   ring_written,

  // metadata beats
  output logic         meta_valid,
  output logic [127:0] meta_data,
  input  logic         meta_pop
);

  // Pin registers
  logic beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_data <= rd_data;
  end

  // Request records
  logic [5:0] kinds [16];
  logic [3:0] kind_head;
  logic [3:0] kind_tail;
  logic [4:0] kind_count;

  always_ff @(posedge clk) begin
    if (kind_push) begin
      kinds[kind_tail] <= {kind_meta, kind_length};
    end
  end

  // Current request
  logic       current_valid;
  logic       current_meta;
  logic [4:0] current_left;
  logic       current_end;
  logic       load;

  assign current_end = beat && (current_left == 5'd0);
  assign load = (kind_count != 5'd0) && (!current_valid || current_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_head <= '0;
      kind_tail <= '0;
      kind_count <= '0;
      current_valid <= 1'b0;
      current_meta <= 1'b0;
      current_left <= '0;
    end else begin
      if (kind_push) begin
        kind_tail <= kind_tail + 4'd1;
      end
      if (load) begin
        kind_head <= kind_head + 4'd1;
      end
      kind_count <= kind_count + 5'(kind_push) - 5'(load);
      if (load) begin
        current_valid <= 1'b1;
        current_meta <= kinds[kind_head][5];
        current_left <= kinds[kind_head][4:0];
      end else if (current_end) begin
        current_valid <= 1'b0;
      end else if (beat) begin
        current_left <= current_left - 5'd1;
      end
    end
  end

  // Every kind record is pushed in the cycle its request is loaded, and the
  // lane cannot return a beat before the request has been sent, so a beat
  // always finds its record here.
  assign kind_space = (kind_count < 5'd15);

  // Source ring
  assign ring_write = beat && !current_meta;
  assign ring_address = ring_written[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_written <= '0;
    end else if (ring_write) begin
      ring_written <= ring_written + 10'd1;
    end
  end

  // Metadata FIFO
  // Bits 31:29 of each metadata word are reserved and not kept.
  logic [115:0] metas [2];
  logic         meta_head;
  logic         meta_tail;
  logic [1:0]   meta_count;
  logic         meta_push;

  assign meta_push = beat && current_meta;

  always_ff @(posedge clk) begin
    if (meta_push) begin
      metas[meta_tail] <= {ring_data[124:96], ring_data[92:64], ring_data[60:32], ring_data[28:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_head <= 1'b0;
      meta_tail <= 1'b0;
      meta_count <= '0;
    end else begin
      if (meta_push) begin
        meta_tail <= !meta_tail;
      end
      if (meta_pop) begin
        meta_head <= !meta_head;
      end
      meta_count <= meta_count + 2'(meta_push) - 2'(meta_pop);
    end
  end

  assign meta_valid = (meta_count != 2'd0);
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      meta_data[32*k +: 32] = {3'b0, metas[meta_head][29*k +: 29]};
    end
  end

endmodule
