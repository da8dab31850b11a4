module fmc_reset_control (
  input  wire vec_clk,
  input  wire vec_rst_n,
  input  wire fab_clk,
  input  wire fab_rst_n,
  input  wire scan_mode,
  output wire vector_reset,
  output reg  seq_ready,
  output wire bridge_reset,
  output wire fabric_ready
);

  // vector domain reset
  wire vector_released;

  fmc_sync u_vector_sync (
    .clk(vec_clk),
    .d(vec_rst_n),
    .q(vector_released)
  );

  reg reset_hold;

  // seq_ready is loaded from the same stage, so it rises with the release of the input registers
  always @(posedge vec_clk) begin
    reset_hold <= ~vector_released;
    seq_ready <= vector_released;
  end

  assign vector_reset = scan_mode ? ~vec_rst_n : reset_hold;

  // vector side state, seen by the slave
  reg vector_ready;

  always @(posedge vec_clk) begin
    if (vector_reset)
      vector_ready <= 1'b0;
    else
      vector_ready <= 1'b1;
  end

  wire ready_synced;

  fmc_sync u_ready_sync (
    .clk(fab_clk),
    .d(vector_ready),
    .q(ready_synced)
  );

  assign fabric_ready = scan_mode ? vec_rst_n : ready_synced;

  // bus reset, seen by the vector half of the crossing
  wire fabric_released;

  fmc_sync u_fabric_sync (
    .clk(vec_clk),
    .d(fab_rst_n),
    .q(fabric_released)
  );

  wire fabric_in_reset = scan_mode ? ~fab_rst_n : ~fabric_released;

  assign bridge_reset = vector_reset | fabric_in_reset;

endmodule
