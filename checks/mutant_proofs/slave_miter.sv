// The AHB slave as built against a copy whose answered flag ignores the state (survivor 93 of the top's
// second mutant draw), on the same bus inputs. The vector side is free but for the four-phase handshake as
// the access engine drives it: its acknowledge rises only while the request is high, and its response
// changes only while the request is high and the acknowledge low; it starts idle. Every output of the slave
// must agree, the read data where a data phase ends with OKAY, which is where a master takes it. Elsewhere
// the copy can differ: after a transfer that a vector reset ended with ERROR, an acknowledge seen late loads
// the read data in the copy alone.
module slave_miter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        vector_ready,
  input  wire        ahb_hsel,
  input  wire [16:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire        ahb_hready,
  input  wire [31:0] ahb_hwdata,
  input  wire        acknowledge,
  input  wire [31:0] response_rdata,
  input  wire        response_error
);

  wire [31:0] hrdata_a, hrdata_b;
  wire        hreadyout_a, hreadyout_b, hresp_a, hresp_b, request_a, request_b, write_a, write_b;
  wire [14:0] address_a, address_b;
  wire [31:0] wdata_a, wdata_b;

  fmc_ahb_slave u_built (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .vector_ready(vector_ready), .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready), .ahb_hwdata(ahb_hwdata), .ahb_hrdata(hrdata_a), .ahb_hreadyout(hreadyout_a),
    .ahb_hresp(hresp_a), .request(request_a), .request_address(address_a), .request_write(write_a),
    .request_wdata(wdata_a), .acknowledge(acknowledge), .response_rdata(response_rdata),
    .response_error(response_error)
  );

  fmc_ahb_slave_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .vector_ready(vector_ready), .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready), .ahb_hwdata(ahb_hwdata), .ahb_hrdata(hrdata_b), .ahb_hreadyout(hreadyout_b),
    .ahb_hresp(hresp_b), .request(request_b), .request_address(address_b), .request_write(write_b),
    .request_wdata(wdata_b), .acknowledge(acknowledge), .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // the handshake as the vector side keeps it, seen one clock apart
  reg        started = 0;
  reg        last_request;
  reg        last_acknowledge;
  reg [31:0] last_rdata;
  reg        last_error;
  reg        last_hreadyout;

  always @(posedge clk) begin
    started <= 1'b1;
    last_hreadyout <= hreadyout_a;
    last_request <= request_a;
    last_acknowledge <= acknowledge;
    last_rdata <= response_rdata;
    last_error <= response_error;
  end

  always @* begin
    if (!started) assume (!acknowledge);
    if (started) begin
      if (acknowledge & ~last_acknowledge) assume (last_request);
      if (~(last_request & ~last_acknowledge)) assume (response_rdata == last_rdata && response_error == last_error);
    end
  end

  always @* begin
    if (started) begin
      // read data as a master takes it: where a data phase ends with OKAY
      if (~last_hreadyout & hreadyout_a & ~hresp_a) assert (hrdata_a == hrdata_b);
      assert (hreadyout_a == hreadyout_b && hresp_a == hresp_b);
      assert (request_a == request_b);
      assert (address_a == address_b && write_a == write_b && wdata_a == wdata_b);
    end
  end

endmodule
