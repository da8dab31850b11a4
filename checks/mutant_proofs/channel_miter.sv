// Inside the partition every input of a channel but the reset leaves a register on the rising edge of clk,
// so the inputs are registered here too, and the reset alone may change at any time. The first-fail fields
// are compared as the access port reads them, through the sticky flag.
module channel_miter (
  input  wire        clk,
  input  wire        reset,
  input  wire        clear_in,
  input  wire        group_valid_in,
  input  wire        group_start_in,
  input  wire [1:0]  mode_in,
  input  wire [3:0]  lane_fail_in,
  input  wire [95:0] lane_vaddr_in,
  input  wire [7:0]  label_in
);

  reg        clear;
  reg        group_valid;
  reg        group_start;
  reg [1:0]  mode;
  reg [3:0]  lane_fail;
  reg [95:0] lane_vaddr;
  reg [7:0]  label;

  always @(posedge clk) begin
    clear <= clear_in;
    group_valid <= group_valid_in;
    group_start <= group_start_in;
    mode <= mode_in;
    lane_fail <= lane_fail_in;
    lane_vaddr <= lane_vaddr_in;
    label <= label_in;
  end

  wire [3:0]  eligible_a, eligible_b;
  wire [2:0]  eligible_count_a, eligible_count_b;
  wire [15:0] fail_count_a, fail_count_b;
  wire        sticky_a, sticky_b;
  wire        mask_flag_a, mask_flag_b;
  wire [23:0] first_vaddr_a, first_vaddr_b;
  wire [7:0]  first_label_a, first_label_b;

  fmc_channel u_built (
    .clk(clk),
    .reset(reset),
    .clear(clear),
    .scan_en(1'b0),
    .group_valid(group_valid),
    .group_start(group_start),
    .mode(mode),
    .lane_fail(lane_fail),
    .lane_vaddr(lane_vaddr),
    .label(label),
    .eligible(eligible_a),
    .eligible_count(eligible_count_a),
    .fail_count(fail_count_a),
    .sticky(sticky_a),
    .mask_flag(mask_flag_a),
    .first_vaddr(first_vaddr_a),
    .first_label(first_label_a)
  );

  fmc_channel_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .clear(clear),
    .scan_en(1'b0),
    .group_valid(group_valid),
    .group_start(group_start),
    .mode(mode),
    .lane_fail(lane_fail),
    .lane_vaddr(lane_vaddr),
    .label(label),
    .eligible(eligible_b),
    .eligible_count(eligible_count_b),
    .fail_count(fail_count_b),
    .sticky(sticky_b),
    .mask_flag(mask_flag_b),
    .first_vaddr(first_vaddr_b),
    .first_label(first_label_b)
  );

  wire [23:0] read_vaddr_a = sticky_a ? first_vaddr_a : 24'd0;
  wire [23:0] read_vaddr_b = sticky_b ? first_vaddr_b : 24'd0;
  wire [7:0]  read_label_a = sticky_a ? first_label_a : 8'd0;
  wire [7:0]  read_label_b = sticky_b ? first_label_b : 8'd0;

  always @* begin
    assert (eligible_a == eligible_b);
    assert (eligible_count_a == eligible_count_b);
    assert (fail_count_a == fail_count_b);
    assert (sticky_a == sticky_b);
    assert (mask_flag_a == mask_flag_b);
    assert (read_vaddr_a == read_vaddr_b);
    assert (read_label_a == read_label_b);
  end

endmodule
