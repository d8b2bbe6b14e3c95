// ============================================================================
//  mxu_dma.sv
//  DMA engine with independent load and store units
// ============================================================================

module mxu_dma (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [63:0]  issue_instr,
  input  logic         load_issue_valid,
  input  logic         store_issue_valid,
  output logic         load_release_dst,
  output logic         load_release_dram,
  output logic         load_done,
  output logic [1:0]   load_done_status,
  output logic         store_release_src,
  output logic         store_release_dram,
  output logic         store_done,
  output logic [1:0]   store_done_status,
  output logic         wr_req,
  output logic [1:0]   wr_order,
  output logic [3:0]   wr_wx,
  output logic [3:0]   wr_wy,
  output logic [1:0]   wr_line,
  output logic [511:0] wr_data,
  input  logic         wr_gnt,
  output logic         rd_req,
  output logic [1:0]   rd_order,
  output logic [3:0]   rd_wx,
  output logic [3:0]   rd_wy,
  output logic [1:0]   rd_line,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // ==========================================================================
  // Load unit
  // ==========================================================================

  mxu_dma_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .issue_instr  (issue_instr),
    .issue_valid  (load_issue_valid),
    .release_dst  (load_release_dst),
    .release_dram (load_release_dram),
    .done         (load_done),
    .done_status  (load_done_status),
    .wr_req       (wr_req),
    .wr_order     (wr_order),
    .wr_wx        (wr_wx),
    .wr_wy        (wr_wy),
    .wr_line      (wr_line),
    .wr_data      (wr_data),
    .wr_gnt       (wr_gnt),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready)
  );

  // ==========================================================================
  // Store unit
  // ==========================================================================

  mxu_dma_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .issue_instr  (issue_instr),
    .issue_valid  (store_issue_valid),
    .release_src  (store_release_src),
    .release_dram (store_release_dram),
    .done         (store_done),
    .done_status  (store_done_status),
    .rd_req       (rd_req),
    .rd_order     (rd_order),
    .rd_wx        (rd_wx),
    .rd_wy        (rd_wy),
    .rd_line      (rd_line),
    .rd_gnt       (rd_gnt),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready)
  );

endmodule
