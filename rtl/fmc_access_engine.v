module fmc_access_engine (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        request,
  input  wire [14:0] request_address,
  input  wire        request_write,
  input  wire [31:0] request_wdata,
  output reg         acknowledge,
  output reg  [31:0] response_rdata,
  output reg         response_error,
  input  wire        run,
  input  wire        drained,
  input  wire        stopped,
  input  wire        branched,
  output wire        run_write,
  output wire        run_value,
  output wire        clear_request,
  input  wire [15:0] test_count,
  input  wire [15:0] continue_count,
  output wire [3:0]  partition_request,
  output wire        access_write,
  output wire [11:0] access_addr,
  output wire [31:0] access_wdata,
  input  wire [3:0]  partition_ack,
  input  wire [31:0] west_rdata,
  input  wire [31:0] east_rdata,
  output wire        policy_request,
  output wire        policy_word,
  output wire [7:0]  policy_index,
  input  wire [31:0] policy_word_a,
  input  wire [31:0] policy_word_b
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DECODE = 3'd1;
  localparam [2:0] STATE_DRAIN = 3'd2;
  localparam [2:0] STATE_PARTITION = 3'd3;
  localparam [2:0] STATE_POLICY = 3'd4;
  localparam [2:0] STATE_ANSWER = 3'd5;

  reg [2:0] state;

  wire requested;

  fmc_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(requested)
  );

  // command, copied from the crossing under the synchronized request. Like the payload
  // it has no reset, so that no gate stands between the two domains.
  reg [14:0] address;
  reg        write;
  reg [31:0] wdata;

  wire start = (state == STATE_IDLE) & requested & ~acknowledge;

  wire command_clock;

  fmc_clock_gate u_command_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always @(posedge command_clock) begin
    address <= request_address;
    write <= request_write;
    wdata <= request_wdata;
  end

  // decode of ahb_haddr[16:2]
  wire [2:0]  region = address[14:12];
  wire [11:0] offset = address[11:0];
  wire [1:0]  partition = address[13:12];

  wire partition_region = ~region[2];
  wire control_region = (region == 3'd4);
  wire policy_region = (region == 3'd5);
  wire unmapped_region = (region[2:1] == 2'b11);

  wire control_write = control_region & write & (offset == 12'd0);
  wire clear_write = control_write & wdata[1];
  wire needs_drain = partition_region | policy_region | clear_write;

  reg [31:0] control_word;

  always @* begin
    case (offset)
      12'd0: control_word = {31'd0, run};
      12'd1: control_word = {28'd0, branched, stopped, drained, run};
      12'd2: control_word = {continue_count, test_count};
      default: control_word = 32'd0;
    endcase
  end

  // steps of the service
  wire decode = (state == STATE_DECODE);
  wire serve = (state == STATE_DRAIN) & drained;
  wire partition_ack_seen = (state == STATE_PARTITION) & partition_ack[partition];

  // a policy read takes three clocks: address register, macro, output register
  reg [1:0] wait_count;

  wire policy_ready = (state == STATE_POLICY) & (wait_count == 2'd2);

  wire refused = decode & (unmapped_region | (needs_drain & run));
  wire control_done = decode & ~unmapped_region & ~needs_drain;
  wire policy_done = serve & policy_region & write;
  wire clear_done = serve & clear_write;

  wire respond = refused | control_done | policy_done | clear_done | partition_ack_seen | policy_ready;

  reg [31:0] answer;

  always @* begin
    if (partition_ack_seen)
      answer = partition[0] ? east_rdata : west_rdata;
    else if (policy_ready)
      answer = address[0] ? policy_word_b : policy_word_a;
    else if (control_done & ~write)
      answer = control_word;
    else
      answer = 32'd0;
  end

  // response payload, loaded a clock before the acknowledge rises
  wire response_clock;

  fmc_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always @(posedge response_clock) begin
    response_rdata <= answer;
    response_error <= refused;
  end

  // state
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      wait_count <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (acknowledge & ~requested)
            acknowledge <= 1'b0;
          if (start)
            state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          if (respond)
            state <= STATE_ANSWER;
          else
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (respond)
            state <= STATE_ANSWER;
          else if (serve & partition_region)
            state <= STATE_PARTITION;
          else if (serve) begin
            state <= STATE_POLICY;
            wait_count <= 2'd0;
          end
        end
        STATE_PARTITION: begin
          if (respond)
            state <= STATE_ANSWER;
        end
        STATE_POLICY: begin
          wait_count <= wait_count + 2'd1;
          if (respond)
            state <= STATE_ANSWER;
        end
        STATE_ANSWER: begin
          acknowledge <= 1'b1;
          state <= STATE_IDLE;
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // to the control registers, stations and policy table
  assign run_write = (control_done & control_write) | clear_done;
  assign run_value = wdata[0];
  assign clear_request = clear_done;

  assign partition_request[0] = serve & partition_region & (partition == 2'd0);
  assign partition_request[1] = serve & partition_region & (partition == 2'd1);
  assign partition_request[2] = serve & partition_region & (partition == 2'd2);
  assign partition_request[3] = serve & partition_region & (partition == 2'd3);

  assign access_write = write;
  assign access_addr = offset;
  assign access_wdata = wdata;

  assign policy_request = serve & policy_region;
  assign policy_word = address[0];
  assign policy_index = address[8:1];

endmodule
