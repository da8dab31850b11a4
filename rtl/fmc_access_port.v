module fmc_access_port (
  clk,
  reset,
  scan_en,
  acc_req,
  acc_we,
  acc_addr,
  acc_wdata,
  acc_rdata,
  acc_ack,
  access_write,
  access_index,
  access_high,
  access_wdata,
  mask_select,
  bank_select,
  mask_capture,
  bank_capture,
  modes,
  bank_data,
  bank_pointers,
  fail_counts,
  stickies,
  mask_flags,
  first_vaddrs,
  first_labels
);

  `include "fmc_config.vh"

  input  wire                   clk;
  input  wire                   reset;
  input  wire                   scan_en;
  input  wire                   acc_req;
  input  wire                   acc_we;
  input  wire [11:0]            acc_addr;
  input  wire [31:0]            acc_wdata;
  output reg  [31:0]            acc_rdata;
  output reg                    acc_ack;
  output wire                   access_write;
  output wire [7:0]             access_index;
  output wire                   access_high;
  output wire [31:0]            access_wdata;
  output wire                   mask_select;
  output wire [3:0]             bank_select;
  output wire                   mask_capture;
  output wire [3:0]             bank_capture;
  input  wire [63:0]            modes;
  input  wire [255:0]           bank_data;
  input  wire [35:0]            bank_pointers;
  input  wire [16*CHANNELS-1:0] fail_counts;
  input  wire [CHANNELS-1:0]    stickies;
  input  wire [CHANNELS-1:0]    mask_flags;
  input  wire [24*CHANNELS-1:0] first_vaddrs;
  input  wire [8*CHANNELS-1:0]  first_labels;

  localparam [2:0] REGION_MASK = 3'd0;
  localparam [2:0] REGION_HISTORY = 3'd5;
  localparam [2:0] REGION_STATUS = 3'd6;

  // request registers at the pins
  reg        request;
  reg        write;
  reg [11:0] address;
  reg [31:0] wdata;

  always @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= acc_req;
  end

  wire request_clock;

  fmc_clock_gate u_request_gate (
    .clk(clk),
    .enable(acc_req),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always @(posedge request_clock) begin
    write <= acc_we;
    address <= acc_addr;
    wdata <= acc_wdata;
  end

  wire [2:0] region = address[11:9];

  assign access_write = write;
  assign access_index = address[8:1];
  assign access_high = address[0];
  assign access_wdata = wdata;
  assign mask_select = request & (region == REGION_MASK);
  assign bank_select[0] = request & (region == 3'd1);
  assign bank_select[1] = request & (region == 3'd2);
  assign bank_select[2] = request & (region == 3'd3);
  assign bank_select[3] = request & (region == 3'd4);

  // register word of the fail history or a bank status
  wire [4:0] channel = address[6:2];
  wire [1:0] field = address[1:0];
  reg [31:0] register_word;

  always @* begin
    register_word = 32'd0;
    if (region == REGION_HISTORY && {27'd0, channel} < CHANNELS) begin
      case (field)
        2'd0: register_word = {14'd0, mask_flags[channel], stickies[channel], fail_counts[16*channel +: 16]};
        2'd1: register_word = stickies[channel] ? {8'd0, first_vaddrs[24*channel +: 24]} : 32'd0;
        2'd2: register_word = stickies[channel] ? {24'd0, first_labels[8*channel +: 8]} : 32'd0;
        default: register_word = 32'd0;
      endcase
    end else if (region == REGION_STATUS) begin
      register_word = {15'd0, bank_pointers[9*address[1:0]+8], 7'd0, bank_pointers[9*address[1:0] +: 9]};
    end
  end

  // response pipeline: sram clocked, then its output register, then the read mux
  reg stage1_valid;
  reg stage2_valid;
  reg stage3_valid;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= request;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // held until the acknowledge, since no request comes before it
  reg        held_read;
  reg [2:0]  held_region;
  reg        held_high;
  reg [31:0] held_word;

  wire held_clock;

  fmc_clock_gate u_held_gate (
    .clk(clk),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always @(posedge held_clock) begin
    held_read <= ~write;
    held_region <= region;
    held_high <= address[0];
    held_word <= write ? 32'd0 : register_word;
  end

  wire stage2_read = stage2_valid & held_read;

  assign mask_capture = stage2_read & (held_region == REGION_MASK);
  assign bank_capture[0] = stage2_read & (held_region == 3'd1);
  assign bank_capture[1] = stage2_read & (held_region == 3'd2);
  assign bank_capture[2] = stage2_read & (held_region == 3'd3);
  assign bank_capture[3] = stage2_read & (held_region == 3'd4);

  reg [63:0] sram_word;
  reg        sram_region;

  always @* begin
    sram_region = held_read;
    case (held_region)
      3'd0: sram_word = modes;
      3'd1: sram_word = bank_data[63:0];
      3'd2: sram_word = bank_data[127:64];
      3'd3: sram_word = bank_data[191:128];
      3'd4: sram_word = bank_data[255:192];
      default: begin
        sram_word = 64'd0;
        sram_region = 1'b0;
      end
    endcase
  end

  wire [31:0] sram_half = held_high ? sram_word[63:32] : sram_word[31:0];

  // acknowledge registers at the pins
  always @(posedge clk) begin
    if (reset) begin
      acc_ack <= 1'b0;
      acc_rdata <= 32'd0;
    end else begin
      acc_ack <= stage3_valid;
      if (stage3_valid)
        acc_rdata <= sram_region ? sram_half : held_word;
      else
        acc_rdata <= 32'd0;
    end
  end

endmodule
