module fmc_capture_bank (
  input  wire        clk,
  input  wire        reset,
  input  wire        clear,
  input  wire        scan_en,
  input  wire        record_valid,
  input  wire [31:0] fail_map,
  input  wire [23:0] vaddr,
  input  wire [7:0]  label,
  input  wire        access_select,
  input  wire        access_write,
  input  wire [7:0]  access_index,
  input  wire        access_high,
  input  wire [31:0] access_wdata,
  input  wire        read_capture,
  output reg  [63:0] read_data,
  output reg  [8:0]  pointer
);

  wire full = pointer[8];
  wire record_write = record_valid & (|fail_map) & ~full;
  wire load = access_select | record_write;

  reg        sram_enable;
  reg        sram_write;
  reg [7:0]  sram_addr;
  reg [63:0] sram_wdata;
  reg        sram_mask_high;
  reg        sram_mask_low;
  wire [63:0] sram_rdata;

  // sram controls
  always @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= load;
      sram_write <= access_select ? access_write : record_write;
    end
  end

  wire data_clock;

  fmc_clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always @(posedge data_clock) begin
    if (access_select) begin
      sram_addr <= access_index;
      sram_wdata <= {access_wdata, access_wdata};
      sram_mask_high <= access_high;
      sram_mask_low <= ~access_high;
    end else begin
      sram_addr <= pointer[7:0];
      sram_wdata <= {vaddr, label, fail_map};
      sram_mask_high <= 1'b1;
      sram_mask_low <= 1'b1;
    end
  end

  // write pointer and full flag
  always @(posedge clk) begin
    if (reset | clear)
      pointer <= 9'd0;
    else if (record_write & ~access_select)
      pointer <= pointer + 9'd1;
  end

  fmc_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .wmask({{32{sram_mask_high}}, {32{sram_mask_low}}}),
    .rdata(sram_rdata)
  );

  // read data straight into a register at the macro's pins
  wire read_clock;

  fmc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_capture),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge read_clock) begin
    read_data <= sram_rdata;
  end

endmodule
