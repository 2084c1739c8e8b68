// Reset wrapper of one clock domain

module reset_chain (
  input  logic clk,
  input  logic async_rst_n,
  output logic logic_rst_n,
  output logic port_block,
  output logic port_block_next
);

  logic       synced_n;
  logic [2:0] chain_n;

  sync_2ff u_sync_2ff (
    .clk (clk),
    .d   (async_rst_n),
    .q   (synced_n)
  );

  // chain after the synchronizer
  always_ff @(posedge clk) begin
    chain_n[0] <= synced_n;
    chain_n[1] <= chain_n[0];
    chain_n[2] <= chain_n[1];
  end

  assign logic_rst_n = chain_n[2];

  // Ports are blocked while any chain flop is asserted. The next-cycle value
  // lets port registers far from this wrapper keep their own copy in step.
  assign port_block = ~&chain_n;
  assign port_block_next = ~(synced_n & chain_n[0] & chain_n[1]);

endmodule
