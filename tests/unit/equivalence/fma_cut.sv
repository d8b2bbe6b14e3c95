// ----------------------------------------------------------------------------
// fma_cut.sv  Empty FMA lane for the lane sequencer proofs
// ----------------------------------------------------------------------------

module mxu_fma_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic        in_c_sel,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);
endmodule
