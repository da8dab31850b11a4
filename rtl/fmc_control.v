module fmc_control (
  input  wire clk,
  input  wire reset,
  input  wire run_write,
  input  wire run_value,
  output reg  run,
  output reg  drained
);

  always @(posedge clk) begin
    if (reset)
      run <= 1'b0;
    else if (run_write)
      run <= run_value;
  end

  // DRAINED rises 16 clocks after RUN falls, five after the decision of the last group has left
  reg [3:0] drain_count;

  always @(posedge clk) begin
    if (reset) begin
      drained <= 1'b1;
      drain_count <= 4'd0;
    end else if (run_write & run_value) begin
      drained <= 1'b0;
      drain_count <= 4'd0;
    end else if (~run & ~drained) begin
      drain_count <= drain_count + 4'd1;
      if (drain_count == 4'd15)
        drained <= 1'b1;
    end
  end

endmodule
