// stands for the macro of the mutated capture bank. It keeps no array of its own and reads the array of
// bank 2's macro in the built partition (u_part, found upward from here in either miter). That is sound
// only while both macros write the same words at the same ticks, so it is asserted below.
module capture_sram_mirror (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output reg  [63:0] rdata
);

  wire [63:0] stored = u_part.capture[2].u_bank.u_sram.u_macro.memory[addr];
  wire [63:0] merged = (stored & ~wmask) | (wdata & wmask);

  always @(posedge clk) begin
    if (enable && write)
      rdata <= merged;
    else if (enable)
      rdata <= stored;
  end

  // same writes as the built macro
  wire        built_enable = u_part.capture[2].u_bank.u_sram.u_macro.A_MEN;
  wire        built_write = built_enable && u_part.capture[2].u_bank.u_sram.u_macro.A_WEN;
  wire [7:0]  built_addr = u_part.capture[2].u_bank.u_sram.u_macro.A_ADDR;
  wire [63:0] built_wdata = u_part.capture[2].u_bank.u_sram.u_macro.A_DIN;
  wire [63:0] built_wmask = u_part.capture[2].u_bank.u_sram.u_macro.A_BM;

  always @* begin
    assert ((enable && write) == built_write);
    if (built_write) begin
      assert (addr == built_addr);
      assert (wdata == built_wdata);
      assert (wmask == built_wmask);
    end
  end

endmodule
