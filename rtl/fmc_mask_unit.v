module fmc_mask_unit (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        tag_valid,
  input  wire [7:0]  tag_label,
  input  wire        access_select,
  input  wire        access_write,
  input  wire [7:0]  access_index,
  input  wire        access_high,
  input  wire [31:0] access_wdata,
  input  wire        mode_load,
  output reg  [63:0] modes
);

  reg        sram_enable;
  reg        sram_write;
  reg [7:0]  sram_addr;
  reg [31:0] sram_wdata;
  reg        sram_mask_high;
  reg        sram_mask_low;
  wire [63:0] sram_rdata;

  // the label comes straight from the tag pins, so the mode word is read one clock ahead of the data
  always @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= access_select | tag_valid;
      sram_write <= access_select & access_write;
    end
  end

  wire address_clock;

  fmc_clock_gate u_address_gate (
    .clk(clk),
    .enable(access_select | tag_valid),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  always @(posedge address_clock) begin
    if (access_select)
      sram_addr <= access_index;
    else
      sram_addr <= tag_label;
  end

  wire write_clock;

  fmc_clock_gate u_write_gate (
    .clk(clk),
    .enable(access_select),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always @(posedge write_clock) begin
    sram_wdata <= access_wdata;
    sram_mask_high <= access_high;
    sram_mask_low <= ~access_high;
  end

  fmc_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata({sram_wdata, sram_wdata}),
    .wmask({{32{sram_mask_high}}, {32{sram_mask_low}}}),
    .rdata(sram_rdata)
  );

  // mode register at the macro's pins
  wire mode_clock;

  fmc_clock_gate u_mode_gate (
    .clk(clk),
    .enable(mode_load),
    .test_enable(scan_en),
    .gated_clk(mode_clock)
  );

  always @(posedge mode_clock) begin
    modes <= sram_rdata;
  end

endmodule
