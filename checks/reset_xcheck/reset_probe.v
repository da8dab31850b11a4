`timescale 1ns/10ps

module reset_probe #(
  parameter WIDTH = 1,
  parameter NAME = "output",
  parameter CONTROL = 1
) (
  input wire             clock,
  input wire             enable,
  input wire             done,
  input wire [WIDTH-1:0] value
);

  integer samples;
  integer unknown;
  real    first_unknown;

  initial begin
    samples = 0;
    unknown = 0;
    first_unknown = 0.0;
  end

  // sampled in the middle of each cycle of the output's own clock
  always @(negedge clock) begin
    if (enable === 1'b1) begin
      samples = samples + 1;
      if ((^value) === 1'bx) begin
        if (unknown == 0)
          first_unknown = $realtime;
        unknown = unknown + 1;
      end
    end
  end

  always @(posedge done) begin
    if (!CONTROL)
      $display("output %0s seen: unknown in %0d of %0d samples, last value %b", NAME, unknown, samples, value);
    else if (samples > 0 && unknown == 0)
      $display("output %0s PASS: known in all %0d samples, last value %b", NAME, samples, value);
    else begin
      $display("output %0s FAIL: unknown in %0d of %0d samples, first at %0.2f ns, last value %b",
               NAME, unknown, samples, first_unknown, value);
      $error("%0s is unknown after reset", NAME);
    end
  end

endmodule
