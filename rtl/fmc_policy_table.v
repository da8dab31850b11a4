module fmc_policy_table (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        group_run,
  input  wire [7:0]  group_label,
  input  wire        access_request,
  input  wire        access_write,
  input  wire        access_word,
  input  wire [7:0]  access_index,
  input  wire [31:0] access_wdata,
  output reg  [31:0] word_a,
  output reg  [31:0] word_b
);

  // SRAM controls (edge 4 for a group)
  reg        enable_a;
  reg        enable_b;
  reg        write;
  reg        read_pending;
  reg [7:0]  address;
  reg [31:0] wdata;

  always @(posedge clk) begin
    if (reset) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_a <= access_request ? ~access_word : group_run;
      enable_b <= access_request ? access_word : group_run;
      write <= access_request & access_write;
      read_pending <= (enable_a | enable_b) & ~write;
    end
  end

  wire address_clock;
  wire data_clock;

  fmc_clock_gate u_address_gate (
    .clk(clk),
    .enable(access_request | group_run | reset),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  fmc_clock_gate u_data_gate (
    .clk(clk),
    .enable((access_request & access_write) | reset),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always @(posedge address_clock) begin
    if (reset)
      address <= 8'd0;
    else if (access_request)
      address <= access_index;
    else
      address <= group_label;
  end

  always @(posedge data_clock) begin
    if (reset)
      wdata <= 32'd0;
    else
      wdata <= access_wdata;
  end

  // word A and word B of each entry (clocked at edge 5)
  wire [31:0] rdata_a;
  wire [31:0] rdata_b;

  fmc_sram_256x32 u_word_a (
    .clk(clk),
    .enable(enable_a),
    .write(write),
    .addr(address),
    .wdata(wdata),
    .wmask(32'hFFFF_FFFF),
    .rdata(rdata_a)
  );

  fmc_sram_256x32 u_word_b (
    .clk(clk),
    .enable(enable_b),
    .write(write),
    .addr(address),
    .wdata(wdata),
    .wmask(32'hFFFF_FFFF),
    .rdata(rdata_b)
  );

  // output registers at the macro pins (edge 6). They have no reset, because a reset
  // gate would sit in the 5.2 ns read path.
  wire output_clock;

  fmc_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always @(posedge output_clock) begin
    word_a <= rdata_a;
    word_b <= rdata_b;
  end

endmodule
