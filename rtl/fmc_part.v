module fmc_part (
  clk,
  rst_n,
  cmp_data,
  cmp_valid,
  tag_valid,
  tag_start,
  tag_vaddr,
  tag_label,
  sum_valid,
  sum_fails,
  clear,
  acc_req,
  acc_we,
  acc_addr,
  acc_wdata,
  acc_rdata,
  acc_ack,
  scan_en,
  scan_mode,
  scan_in,
  scan_out
);

  `include "fmc_config.vh"

  input  wire                  clk;
  input  wire                  rst_n;
  input  wire [8*CHANNELS-1:0] cmp_data;
  input  wire                  cmp_valid;
  input  wire                  tag_valid;
  input  wire                  tag_start;
  input  wire [23:0]           tag_vaddr;
  input  wire [7:0]            tag_label;
  output wire                  sum_valid;
  output wire [7:0]            sum_fails;
  input  wire                  clear;
  input  wire                  acc_req;
  input  wire                  acc_we;
  input  wire [11:0]           acc_addr;
  input  wire [31:0]           acc_wdata;
  output wire [31:0]           acc_rdata;
  output wire                  acc_ack;
  input  wire                  scan_en;
  input  wire                  scan_mode;
  input  wire [3:0]            scan_in;
  output wire [3:0]            scan_out;

  // chains are stitched in the layout
  assign scan_out = 4'd0;

  // reset and clear
  reg reset_pipe;
  reg clear_pipe;

  always @(posedge clk) begin
    reset_pipe <= ~rst_n;
  end

  // in scan mode the reset pin reaches the registers directly
  wire reset = scan_mode ? ~rst_n : reset_pipe;

  always @(posedge clk) begin
    if (reset)
      clear_pipe <= 1'b0;
    else
      clear_pipe <= clear;
  end

  // tag input registers (edge -1)
  reg        tag_valid_pipe;
  reg        tag_start_pipe;
  reg [23:0] tag_vaddr_pipe;
  reg [7:0]  tag_label_pipe;

  always @(posedge clk) begin
    if (reset)
      tag_valid_pipe <= 1'b0;
    else
      tag_valid_pipe <= tag_valid;
  end

  wire tag_clock;

  fmc_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_valid),
    .test_enable(scan_en),
    .gated_clk(tag_clock)
  );

  always @(posedge tag_clock) begin
    tag_start_pipe <= tag_start;
    tag_vaddr_pipe <= tag_vaddr;
    tag_label_pipe <= tag_label;
  end

  // lane addresses (edge 0), then aligned with the compare data (edge 1)
  reg        stage0_valid;
  reg        stage0_start;
  reg [7:0]  stage0_label;
  reg [95:0] stage0_vaddr;
  reg        stage1_valid;
  reg        stage1_start;
  reg [7:0]  stage1_label;
  reg [95:0] stage1_vaddr;
  reg        stage2_valid;
  reg        stage3_valid;

  always @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= tag_valid_pipe;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  wire stage0_clock;
  wire stage1_clock;

  fmc_clock_gate u_stage0_gate (
    .clk(clk),
    .enable(tag_valid_pipe),
    .test_enable(scan_en),
    .gated_clk(stage0_clock)
  );

  fmc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage0_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clock)
  );

  always @(posedge stage0_clock) begin
    stage0_start <= tag_start_pipe;
    stage0_label <= tag_label_pipe;
    stage0_vaddr[23:0] <= tag_vaddr_pipe;
    stage0_vaddr[47:24] <= tag_vaddr_pipe + 24'd1;
    stage0_vaddr[71:48] <= tag_vaddr_pipe + 24'd2;
    stage0_vaddr[95:72] <= tag_vaddr_pipe + 24'd3;
  end

  always @(posedge stage1_clock) begin
    stage1_start <= stage0_start;
    stage1_label <= stage0_label;
    stage1_vaddr <= stage0_vaddr;
  end

  // compare input registers (edge 1)
  reg                  compare_valid;
  reg [8*CHANNELS-1:0] compare_data;

  always @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= cmp_valid;
  end

  wire compare_clock;

  fmc_clock_gate u_compare_gate (
    .clk(clk),
    .enable(cmp_valid),
    .test_enable(scan_en),
    .gated_clk(compare_clock)
  );

  always @(posedge compare_clock) begin
    compare_data <= cmp_data;
  end

  // access port
  wire        access_write;
  wire [7:0]  access_index;
  wire        access_high;
  wire [31:0] access_wdata;
  wire        mask_select;
  wire [3:0]  bank_select;
  wire        mask_capture;
  wire [3:0]  bank_capture;
  wire [63:0] modes;
  wire [255:0] bank_data;
  wire [35:0] bank_pointers;
  wire [16*CHANNELS-1:0] fail_counts;
  wire [CHANNELS-1:0] stickies;
  wire [CHANNELS-1:0] mask_flags;
  wire [24*CHANNELS-1:0] first_vaddrs;
  wire [8*CHANNELS-1:0] first_labels;

  fmc_access_port u_access (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_ack(acc_ack),
    .access_write(access_write),
    .access_index(access_index),
    .access_high(access_high),
    .access_wdata(access_wdata),
    .mask_select(mask_select),
    .bank_select(bank_select),
    .mask_capture(mask_capture),
    .bank_capture(bank_capture),
    .modes(modes),
    .bank_data(bank_data),
    .bank_pointers(bank_pointers),
    .fail_counts(fail_counts),
    .stickies(stickies),
    .mask_flags(mask_flags),
    .first_vaddrs(first_vaddrs),
    .first_labels(first_labels)
  );

  // mask table, read by the tag's label (edge -1 address, edge 0 read, edge 1 modes)
  fmc_mask_unit u_mask (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .tag_valid(tag_valid),
    .tag_label(tag_label),
    .access_select(mask_select),
    .access_write(access_write),
    .access_index(access_index),
    .access_high(access_high),
    .access_wdata(access_wdata),
    .mode_load(stage0_valid | mask_capture),
    .modes(modes)
  );

  // channel slices (edge 2)
  wire [4*CHANNELS-1:0] channel_eligible;
  wire [3*CHANNELS-1:0] channel_counts;

  genvar channel;
  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : slice
      wire [3:0] lane_fail;

      assign lane_fail[0] = compare_valid & (compare_data[8*channel+1] | compare_data[8*channel]);
      assign lane_fail[1] = compare_valid & (compare_data[8*channel+3] | compare_data[8*channel+2]);
      assign lane_fail[2] = compare_valid & (compare_data[8*channel+5] | compare_data[8*channel+4]);
      assign lane_fail[3] = compare_valid & (compare_data[8*channel+7] | compare_data[8*channel+6]);

      fmc_channel u_channel (
        .clk(clk),
        .reset(reset),
        .clear(clear_pipe),
        .scan_en(scan_en),
        .group_valid(stage1_valid),
        .group_start(stage1_start),
        .mode(modes[2*channel +: 2]),
        .lane_fail(lane_fail),
        .lane_vaddr(stage1_vaddr),
        .label(stage1_label),
        .eligible(channel_eligible[4*channel +: 4]),
        .eligible_count(channel_counts[3*channel +: 3]),
        .fail_count(fail_counts[16*channel +: 16]),
        .sticky(stickies[channel]),
        .mask_flag(mask_flags[channel]),
        .first_vaddr(first_vaddrs[24*channel +: 24]),
        .first_label(first_labels[8*channel +: 8])
      );
    end
  endgenerate

  // capture banks, one per lane (records at edge 2, writes at edge 3)
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : capture
      wire [31:0] fail_map;

      genvar bit_index;
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : map
        if (bit_index < CHANNELS) begin : used
          assign fail_map[bit_index] = channel_eligible[4*bit_index+lane];
        end else begin : unused
          assign fail_map[bit_index] = 1'b0;
        end
      end

      fmc_capture_bank u_bank (
        .clk(clk),
        .reset(reset),
        .clear(clear_pipe),
        .scan_en(scan_en),
        .record_valid(stage1_valid),
        .fail_map(fail_map),
        .vaddr(stage1_vaddr[24*lane +: 24]),
        .label(stage1_label),
        .access_select(bank_select[lane]),
        .access_write(access_write),
        .access_index(access_index),
        .access_high(access_high),
        .access_wdata(access_wdata),
        .read_capture(bank_capture[lane]),
        .read_data(bank_data[64*lane +: 64]),
        .pointer(bank_pointers[9*lane +: 9])
      );
    end
  endgenerate

  // summary: partial sums at edge 3, output register at edge 4
  wire [95:0] padded_counts;

  assign padded_counts[3*CHANNELS-1:0] = channel_counts;

  generate
    if (CHANNELS < 32) begin : pad
      assign padded_counts[95:3*CHANNELS] = {(96-3*CHANNELS){1'b0}};
    end
  endgenerate

  fmc_summary u_summary (
    .clk(clk),
    .reset(reset),
    .group_valid(stage2_valid),
    .channel_counts(padded_counts),
    .total_valid(stage3_valid),
    .sum_valid(sum_valid),
    .sum_fails(sum_fails)
  );

endmodule
