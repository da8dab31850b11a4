module fmc_summary (
  input  wire        clk,
  input  wire        reset,
  input  wire        group_valid,
  input  wire [95:0] channel_counts,
  input  wire        total_valid,
  output reg         sum_valid,
  output reg  [7:0]  sum_fails
);

  // balanced tree over 32 counts: the last two levels sit after the partial-sum register
  reg [3:0] pair_sum [0:15];
  reg [4:0] quad_sum [0:7];
  reg [5:0] octet_sum [0:3];
  integer index;

  always @* begin
    for (index = 0; index < 16; index = index + 1)
      pair_sum[index] = {1'b0, channel_counts[6*index +: 3]} + {1'b0, channel_counts[6*index+3 +: 3]};
    for (index = 0; index < 8; index = index + 1)
      quad_sum[index] = {1'b0, pair_sum[2*index]} + {1'b0, pair_sum[2*index+1]};
    for (index = 0; index < 4; index = index + 1)
      octet_sum[index] = {1'b0, quad_sum[2*index]} + {1'b0, quad_sum[2*index+1]};
  end

  reg [5:0] partial [0:3];

  always @(posedge clk) begin
    if (group_valid) begin
      partial[0] <= octet_sum[0];
      partial[1] <= octet_sum[1];
      partial[2] <= octet_sum[2];
      partial[3] <= octet_sum[3];
    end
  end

  wire [6:0] west_half = {1'b0, partial[0]} + {1'b0, partial[1]};
  wire [6:0] east_half = {1'b0, partial[2]} + {1'b0, partial[3]};
  wire [7:0] total = {1'b0, west_half} + {1'b0, east_half};

  // output registers at the pins
  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_fails <= 8'd0;
    end else begin
      sum_valid <= total_valid;
      sum_fails <= total_valid ? total : 8'd0;
    end
  end

endmodule
