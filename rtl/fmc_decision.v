module fmc_decision (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        group_valid,
  input  wire        group_run,
  input  wire        group_restart,
  input  wire [7:0]  group_label,
  input  wire [23:0] group_vaddr,
  input  wire [3:0]  summary_valid,
  input  wire [31:0] summary_fails,
  input  wire        policy_request,
  input  wire        policy_write,
  input  wire        policy_word,
  input  wire [7:0]  policy_index,
  input  wire [31:0] policy_wdata,
  output wire [31:0] policy_word_a,
  output wire [31:0] policy_word_b,
  output reg  [15:0] test_count,
  output reg  [15:0] continue_count,
  output reg         dec_valid,
  output reg  [1:0]  dec_action,
  output reg  [7:0]  dec_label,
  output reg  [23:0] dec_vaddr,
  output reg         stopped,
  output reg         branched
);

  localparam [1:0] ACTION_PASS = 2'd0;
  localparam [1:0] ACTION_MASK = 2'd1;
  localparam [1:0] ACTION_BRANCH = 2'd2;
  localparam [1:0] ACTION_STOP = 2'd3;

  // delay line from the west registers (entry 0, edge -3) to edge 6 (entry 9)
  localparam integer STAGES = 9;
  localparam integer POLICY_TAP = 6;
  localparam integer SUMMARY_TAP = 8;
  localparam integer DECISION_TAP = 9;

  wire [STAGES:0]        line_valid;
  wire [STAGES:0]        line_run;
  wire [STAGES:0]        line_restart;
  wire [8*STAGES+7:0]    line_label;
  wire [24*STAGES+23:0]  line_vaddr;

  assign line_valid[0] = group_valid;
  assign line_run[0] = group_run;
  assign line_restart[0] = group_restart;
  assign line_label[7:0] = group_label;
  assign line_vaddr[23:0] = group_vaddr;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : line
      fmc_group_stage u_stage (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .in_valid(line_valid[stage]),
        .in_run(line_run[stage]),
        .in_restart(line_restart[stage]),
        .in_label(line_label[8*stage +: 8]),
        .in_vaddr(line_vaddr[24*stage +: 24]),
        .out_valid(line_valid[stage+1]),
        .out_run(line_run[stage+1]),
        .out_restart(line_restart[stage+1]),
        .out_label(line_label[8*(stage+1) +: 8]),
        .out_vaddr(line_vaddr[24*(stage+1) +: 24])
      );
    end
  endgenerate

  // policy table, addressed at edge 4 by the label of edge 3
  fmc_policy_table u_policy (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .group_run(line_run[POLICY_TAP]),
    .group_label(line_label[8*POLICY_TAP +: 8]),
    .access_request(policy_request),
    .access_write(policy_write),
    .access_word(policy_word),
    .access_index(policy_index),
    .access_wdata(policy_wdata),
    .word_a(policy_word_a),
    .word_b(policy_word_b)
  );

  // sum of the four summaries (edge 6)
  wire [7:0] fails_0 = summary_valid[0] ? summary_fails[7:0] : 8'd0;
  wire [7:0] fails_1 = summary_valid[1] ? summary_fails[15:8] : 8'd0;
  wire [7:0] fails_2 = summary_valid[2] ? summary_fails[23:16] : 8'd0;
  wire [7:0] fails_3 = summary_valid[3] ? summary_fails[31:24] : 8'd0;

  wire [8:0] fails_01 = {1'b0, fails_0} + {1'b0, fails_1};
  wire [8:0] fails_23 = {1'b0, fails_2} + {1'b0, fails_3};
  wire       any_fail = |{fails_0, fails_1, fails_2, fails_3};

  reg [9:0] fails;
  reg       failing;

  wire fails_clock;

  fmc_clock_gate u_fails_gate (
    .clk(clk),
    .enable(line_run[SUMMARY_TAP] | reset),
    .test_enable(scan_en),
    .gated_clk(fails_clock)
  );

  always @(posedge fails_clock) begin
    if (reset) begin
      fails <= 10'd0;
      failing <= 1'b0;
    end else begin
      fails <= {1'b0, fails_01} + {1'b0, fails_23};
      failing <= any_fail;
    end
  end

  // policy fields
  wire [15:0] threshold = policy_word_a[15:0];
  wire [7:0]  branch_label = policy_word_a[23:16];
  wire        stop_on_fail = policy_word_a[24];
  wire        branch_enable = policy_word_a[25];
  wire [15:0] continue_limit = policy_word_b[15:0];

  wire        run = line_run[DECISION_TAP];
  wire        restart = line_restart[DECISION_TAP];
  wire [7:0]  label = line_label[8*DECISION_TAP +: 8];
  wire [23:0] vaddr = line_vaddr[24*DECISION_TAP +: 24];

  // C and K start from zero on a restart, and C saturates
  wire [15:0] count_base = restart ? 16'd0 : test_count;
  wire [16:0] count_sum = {1'b0, count_base} + {7'd0, fails};
  wire [15:0] count_next = count_sum[16] ? 16'hFFFF : count_sum[15:0];
  wire [15:0] continue_base = restart ? 16'd0 : continue_count;

  // C + F against the threshold, taken as C against threshold - F so that the gap does not wait for C
  wire [16:0] threshold_gap = {1'b0, threshold} - {7'd0, fails};
  wire reached = threshold_gap[16] | ({1'b0, count_base} >= threshold_gap);
  wire continue_open = (continue_base < continue_limit);
  wire [15:0] continue_plus = continue_base + 16'd1;

  reg [1:0]  action;
  reg        continue_step;

  always @* begin
    action = ACTION_MASK;
    continue_step = 1'b0;
    if (~run | ~failing)
      action = ACTION_PASS;
    else if (~reached)
      action = ACTION_MASK;
    else if (stop_on_fail) begin
      if (continue_open) begin
        action = ACTION_MASK;
        continue_step = 1'b1;
      end else begin
        action = ACTION_STOP;
      end
    end else if (branch_enable)
      action = ACTION_BRANCH;
  end

  wire [15:0] continue_next = continue_step ? continue_plus : continue_base;

  // counters C and K (edge 7)
  wire count_clock;

  fmc_clock_gate u_count_gate (
    .clk(clk),
    .enable(run | clear | reset),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  always @(posedge count_clock) begin
    if (reset | clear) begin
      test_count <= 16'd0;
      continue_count <= 16'd0;
    end else begin
      test_count <= count_next;
      continue_count <= continue_next;
    end
  end

  // STOPPED (edge 7), set by a STOP decision and cleared as C and K are
  always @(posedge clk) begin
    if (reset | clear)
      stopped <= 1'b0;
    else if (action == ACTION_STOP)
      stopped <= 1'b1;
    else if (run & restart)
      stopped <= 1'b0;
  end

  // BRANCHED (edge 7), set by a BRANCH decision and cleared as STOPPED is
  always @(posedge clk) begin
    if (reset | clear)
      branched <= 1'b0;
    else if (action == ACTION_BRANCH)
      branched <= 1'b1;
    else if (run & restart)
      branched <= 1'b0;
  end

  // decision (edge 7)
  reg        decision_valid;
  reg [1:0]  decision_action;
  reg [7:0]  decision_label;
  reg [23:0] decision_vaddr;

  always @(posedge clk) begin
    if (reset)
      decision_valid <= 1'b0;
    else
      decision_valid <= line_valid[DECISION_TAP];
  end

  wire decision_clock;

  fmc_clock_gate u_decision_gate (
    .clk(clk),
    .enable(line_valid[DECISION_TAP] | reset),
    .test_enable(scan_en),
    .gated_clk(decision_clock)
  );

  always @(posedge decision_clock) begin
    if (reset) begin
      decision_action <= ACTION_PASS;
      decision_label <= 8'd0;
      decision_vaddr <= 24'd0;
    end else begin
      decision_action <= action;
      decision_label <= (action == ACTION_BRANCH) ? branch_label : label;
      decision_vaddr <= vaddr;
    end
  end

  // output registers at the west pins (edge 8)
  always @(posedge clk) begin
    if (reset)
      dec_valid <= 1'b0;
    else
      dec_valid <= decision_valid;
  end

  wire output_clock;

  fmc_clock_gate u_output_gate (
    .clk(clk),
    .enable(decision_valid | reset),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always @(posedge output_clock) begin
    if (reset) begin
      dec_action <= ACTION_PASS;
      dec_label <= 8'd0;
      dec_vaddr <= 24'd0;
    end else begin
      dec_action <= decision_action;
      dec_label <= decision_label;
      dec_vaddr <= decision_vaddr;
    end
  end

endmodule
