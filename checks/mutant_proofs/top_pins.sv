// the partition samples its pins only at rising edges of clk, and all but cmp_* and scan_mode leave registers
// of the top, so every pin is registered here and changes only at a rising edge
module top_pins (
  input  wire         clk,
  input  wire         rst_n_in,
  input  wire [255:0] cmp_data_in,
  input  wire         cmp_valid_in,
  input  wire         tag_valid_in,
  input  wire         tag_start_in,
  input  wire [23:0]  tag_vaddr_in,
  input  wire [7:0]   tag_label_in,
  input  wire         clear_in,
  input  wire         acc_req_in,
  input  wire         acc_we_in,
  input  wire [11:0]  acc_addr_in,
  input  wire [31:0]  acc_wdata_in,
  input  wire         scan_mode_in,
  output reg          rst_n,
  output reg  [255:0] cmp_data,
  output reg          cmp_valid,
  output reg          tag_valid,
  output reg          tag_start,
  output reg  [23:0]  tag_vaddr,
  output reg  [7:0]   tag_label,
  output reg          clear,
  output reg          acc_req,
  output reg          acc_we,
  output reg  [11:0]  acc_addr,
  output reg  [31:0]  acc_wdata,
  output reg          scan_mode
);

  always @(posedge clk) begin
    rst_n <= rst_n_in;
    cmp_data <= cmp_data_in;
    cmp_valid <= cmp_valid_in;
    tag_valid <= tag_valid_in;
    tag_start <= tag_start_in;
    tag_vaddr <= tag_vaddr_in;
    tag_label <= tag_label_in;
    clear <= clear_in;
    acc_req <= acc_req_in;
    acc_we <= acc_we_in;
    acc_addr <= acc_addr_in;
    acc_wdata <= acc_wdata_in;
    scan_mode <= scan_mode_in;
  end

  // the access engine's partition request is a one-clock pulse, and the station registers it once
`ifndef ANY_REQUESTS
  always @* assume (!(acc_req && acc_req_in));
`endif

endmodule
