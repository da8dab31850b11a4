module fmc_ahb_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        vector_ready,
  input  wire        ahb_hsel,
  input  wire [16:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire        ahb_hready,
  input  wire [31:0] ahb_hwdata,
  output reg  [31:0] ahb_hrdata,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg         request,
  output reg  [14:0] request_address,
  output reg         request_write,
  output reg  [31:0] request_wdata,
  input  wire        acknowledge,
  input  wire [31:0] response_rdata,
  input  wire        response_error
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DATA = 3'd1;
  localparam [2:0] STATE_LAUNCH = 3'd2;
  localparam [2:0] STATE_WAIT = 3'd3;
  localparam [2:0] STATE_ERROR_FIRST = 3'd4;
  localparam [2:0] STATE_ERROR_LAST = 3'd5;

  wire reset = ~rst_n;

  // the handshake is also held while the vector side is in reset
  wire handshake_reset = reset | ~vector_ready;

  wire acknowledged;

  fmc_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledged)
  );

  reg [2:0] state;
  reg [2:0] state_next;

  // address phase
  wire selected = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  wire phase_open = (state == STATE_IDLE) | (state == STATE_ERROR_LAST);
  wire accept = phase_open & selected & legal & vector_ready;

  wire launch = (state == STATE_LAUNCH) & vector_ready & ~acknowledged;
  wire answered = (state == STATE_WAIT) & vector_ready & acknowledged;

  always @* begin
    state_next = state;
    case (state)
      STATE_IDLE,
      STATE_ERROR_LAST: begin
        if (accept)
          state_next = STATE_DATA;
        else if (phase_open & selected)
          state_next = STATE_ERROR_FIRST;
        else
          state_next = STATE_IDLE;
      end
      STATE_DATA: begin
        if (vector_ready)
          state_next = STATE_LAUNCH;
        else
          state_next = STATE_ERROR_FIRST;
      end
      STATE_LAUNCH: begin
        if (~vector_ready)
          state_next = STATE_ERROR_FIRST;
        else if (launch)
          state_next = STATE_WAIT;
      end
      STATE_WAIT: begin
        if (~vector_ready)
          state_next = STATE_ERROR_FIRST;
        else if (answered & response_error)
          state_next = STATE_ERROR_FIRST;
        else if (answered)
          state_next = STATE_IDLE;
      end
      STATE_ERROR_FIRST: state_next = STATE_ERROR_LAST;
      default: state_next = STATE_IDLE;
    endcase
  end

  // bus outputs follow the next state, so they leave straight from registers
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_LAST);
      ahb_hresp <= (state_next == STATE_ERROR_FIRST) | (state_next == STATE_ERROR_LAST);
    end
  end

  // request of the four-phase handshake
  always @(posedge clk) begin
    if (handshake_reset)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (answered)
      request <= 1'b0;
  end

  // request payload, stable from a clock before the request rises until the acknowledge is seen
  wire address_clock;
  wire wdata_clock;

  fmc_clock_gate u_address_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  fmc_clock_gate u_wdata_gate (
    .clk(clk),
    .enable((state == STATE_DATA) & request_write),
    .test_enable(scan_en),
    .gated_clk(wdata_clock)
  );

  always @(posedge address_clock) begin
    request_address <= ahb_haddr[16:2];
    request_write <= ahb_hwrite;
  end

  always @(posedge wdata_clock) begin
    request_wdata <= ahb_hwdata;
  end

  // read data
  wire rdata_clock;

  fmc_clock_gate u_rdata_gate (
    .clk(clk),
    .enable((answered & ~response_error) | reset),
    .test_enable(scan_en),
    .gated_clk(rdata_clock)
  );

  always @(posedge rdata_clock) begin
    if (reset)
      ahb_hrdata <= 32'd0;
    else
      ahb_hrdata <= response_rdata;
  end

endmodule
