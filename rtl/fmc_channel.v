module fmc_channel (
  input  wire        clk,
  input  wire        reset,
  input  wire        clear,
  input  wire        scan_en,
  input  wire        group_valid,
  input  wire        group_start,
  input  wire [1:0]  mode,
  input  wire [3:0]  lane_fail,
  input  wire [95:0] lane_vaddr,
  input  wire [7:0]  label,
  output wire [3:0]  eligible,
  output reg  [2:0]  eligible_count,
  output reg  [15:0] fail_count,
  output reg         sticky,
  output reg         mask_flag,
  output reg  [23:0] first_vaddr,
  output reg  [7:0]  first_label
);

  localparam [1:0] MODE_COMPARE = 2'd0;
  localparam [1:0] MODE_MASK_AFTER_FAIL = 2'd2;
  localparam [1:0] MODE_COUNT_ONLY = 2'd3;

  // a start group clears the flag before its own fails are applied
  wire flag_seen = mask_flag & ~group_start;

  wire compare_mode = (mode == MODE_COMPARE);
  wire after_fail_mode = (mode == MODE_MASK_AFTER_FAIL);
  wire compared = compare_mode | (after_fail_mode & ~flag_seen);
  wire counted_mode = compared | (mode == MODE_COUNT_ONLY);

  wire [3:0] counted = lane_fail & {4{group_valid & counted_mode}};
  assign eligible = lane_fail & {4{group_valid & compared}};

  wire any_counted = |counted;

  // lane counts
  wire [2:0] counted_lanes = {2'b00, counted[0]} + {2'b00, counted[1]} + {2'b00, counted[2]} + {2'b00, counted[3]};
  wire [2:0] eligible_lanes = {2'b00, eligible[0]} + {2'b00, eligible[1]} + {2'b00, eligible[2]} + {2'b00, eligible[3]};

  // saturating fail count: the upper bits and their increment do not wait for the fails
  wire [3:0]  low_sum = {1'b0, fail_count[2:0]} + {1'b0, counted_lanes};
  wire [12:0] upper = fail_count[15:3];
  wire [12:0] upper_next = upper + 13'd1;
  wire        upper_full = &upper;
  wire        saturate = low_sum[3] & upper_full;
  wire [15:0] count_next = saturate ? 16'hFFFF : {(low_sum[3] ? upper_next : upper), low_sum[2:0]};

  // lowest counted lane gives the first failing vector
  reg [23:0] lowest_vaddr;
  always @* begin
    if (counted[0])
      lowest_vaddr = lane_vaddr[23:0];
    else if (counted[1])
      lowest_vaddr = lane_vaddr[47:24];
    else if (counted[2])
      lowest_vaddr = lane_vaddr[71:48];
    else
      lowest_vaddr = lane_vaddr[95:72];
  end

  wire first_event = any_counted & ~sticky;

  wire count_clock;
  wire first_clock;
  wire group_clock;

  fmc_clock_gate u_count_gate (
    .clk(clk),
    .enable(reset | clear | any_counted),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  fmc_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_event),
    .test_enable(scan_en),
    .gated_clk(first_clock)
  );

  // the flag and lane count change only with a group, a clear or a reset
  fmc_clock_gate u_group_gate (
    .clk(clk),
    .enable(reset | clear | group_valid),
    .test_enable(scan_en),
    .gated_clk(group_clock)
  );

  always @(posedge count_clock) begin
    if (reset | clear)
      fail_count <= 16'd0;
    else
      fail_count <= count_next;
  end

  // first fail fields read as zero until sticky is set, so they need no reset
  always @(posedge first_clock) begin
    first_vaddr <= lowest_vaddr;
    first_label <= label;
  end

  always @(posedge count_clock) begin
    if (reset | clear)
      sticky <= 1'b0;
    else if (any_counted)
      sticky <= 1'b1;
  end

  always @(posedge group_clock) begin
    if (reset | clear)
      mask_flag <= 1'b0;
    else if (group_valid)
      mask_flag <= flag_seen | (after_fail_mode & any_counted);
  end

  // read only for valid groups, so no reset
  always @(posedge group_clock) begin
    if (group_valid)
      eligible_count <= eligible_lanes;
  end

endmodule
