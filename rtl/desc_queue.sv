// Descriptor FIFO, eight entries of 128 bits

module desc_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_block,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,
  output logic [3:0]   level
);

  logic [7:0][127:0] entries;
  logic [7:0]        entry_clk;
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic              not_full;
  logic              push;
  logic [3:0]        level_next;

  assign desc_ready = not_full & ~port_block;
  assign push = desc_valid & desc_ready;

  // entry banks
  for (genvar i = 0; i < 8; i++) begin : g_entry
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [127:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= desc_data;
    end

    assign entries[i] = entry;
  end

  assign head_data = entries[read_ptr];

  // pointers and level
  always_comb begin
    level_next = level;
    if (push & ~pop) begin
      level_next = level + 4'd1;
    end else if (pop & ~push) begin
      level_next = level - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      level <= 4'd0;
      not_full <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      level <= level_next;
      not_full <= (level_next != 4'd8);
      head_valid <= (level_next != 4'd0);
    end
  end

endmodule
