// ============================================================================
//  mxu_bank.sv
//  Cache bank with test-mode disable
// ============================================================================

module mxu_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd
);

  logic sram_enable;

  assign sram_enable = ce & ~test_mode;

  fakeram_256x64 u_sram (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (sram_enable)
  );

endmodule
