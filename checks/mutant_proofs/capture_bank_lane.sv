// the mutated bank in lane 2, the bank as built in the other lanes
module capture_bank_lane #(
  parameter integer LANE = 0
) (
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
  output wire [63:0] read_data,
  output wire [8:0]  pointer
);

  generate
    if (LANE == 2) begin : mutated
      fmc_capture_bank_mutant u_bank (.*);
    end else begin : built
      fmc_capture_bank u_bank (.*);
    end
  endgenerate

endmodule
