// ============================================================================
//  hillstar_mxu.sv
//  Hillstar-MXU top level
// ============================================================================

module hillstar_mxu #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         instr_valid,
  output logic         instr_ready,
  input  logic [63:0]  instr_data,
  output logic         irq,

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
  output logic         axi_rready,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  import mxu_pkg::*;

  // ==========================================================================
  // Resets and test controls
  // ==========================================================================

  logic core_rst_n;
  logic ring_domain_rst_n;
  logic test_enable;

  mxu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mxu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_domain_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // chains are stitched after floorplan
  assign scan_out = 8'b0;

  // ==========================================================================
  // Queue and dispatcher
  // ==========================================================================

  logic                   queue_ready;
  logic                   head_valid;
  logic [63:0]            head_instr;
  logic                   head_pop;
  logic [4:0]             occupancy;

  logic [UNITS-1:0]       issue_valid;
  logic [63:0]            issue_instr;
  logic [UNITS-1:0]       release_src;
  logic [UNITS-1:0]       release_dst;
  logic [UNITS-1:0]       release_dram;
  logic [UNITS-1:0]       done;
  logic [UNITS-1:0][1:0]  done_status;
  logic [2:0]             cpl_flagged;
  logic [2:0]             cpl_error;
  logic                   issued;
  logic [UNITS-1:0]       busy;

  mxu_queue u_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .instr_valid (instr_valid),
    .instr_data  (instr_data),
    .instr_ready (queue_ready),
    .head_valid  (head_valid),
    .head_instr  (head_instr),
    .head_pop    (head_pop),
    .occupancy   (occupancy)
  );

  mxu_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_instr   (head_instr),
    .head_pop     (head_pop),
    .issue_valid  (issue_valid),
    .issue_instr  (issue_instr),
    .release_src  (release_src),
    .release_dst  (release_dst),
    .release_dram (release_dram),
    .done         (done),
    .done_status  (done_status),
    .cpl_flagged  (cpl_flagged),
    .cpl_error    (cpl_error),
    .issued       (issued),
    .busy         (busy)
  );

  // ==========================================================================
  // Cache ports
  // ==========================================================================

  // RP0 requesters: lanes 0, divider 1, copy 2, DMA store 3
  logic [3:0]         rp0_req;
  logic [3:0][1:0]    rp0_order;
  logic [3:0][3:0]    rp0_wx;
  logic [3:0][3:0]    rp0_wy;
  logic [3:0][1:0]    rp0_line;
  logic [3:0]         rp0_gnt;
  logic [3:0]         rp0_valid;
  logic [511:0]       rp0_data;

  // RP1 requesters: lanes 0, divider 1
  logic [1:0]         rp1_req;
  logic [1:0][1:0]    rp1_order;
  logic [1:0][3:0]    rp1_wx;
  logic [1:0][3:0]    rp1_wy;
  logic [1:0][1:0]    rp1_line;
  logic [1:0]         rp1_gnt;
  logic [1:0]         rp1_valid;
  logic [511:0]       rp1_data;

  // WP requesters: lanes 0, divider 1, copy 2, DMA load 3
  logic [3:0]         wp_req;
  logic [3:0][1:0]    wp_order;
  logic [3:0][3:0]    wp_wx;
  logic [3:0][3:0]    wp_wy;
  logic [3:0][1:0]    wp_line;
  logic [3:0][511:0]  wp_data;
  logic [3:0]         wp_gnt;

  mxu_cache u_cache (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .test_enable (test_enable),
    .rp0_req     (rp0_req),
    .rp0_order   (rp0_order),
    .rp0_wx      (rp0_wx),
    .rp0_wy      (rp0_wy),
    .rp0_line    (rp0_line),
    .rp0_gnt     (rp0_gnt),
    .rp0_valid   (rp0_valid),
    .rp0_data    (rp0_data),
    .rp1_req     (rp1_req),
    .rp1_order   (rp1_order),
    .rp1_wx      (rp1_wx),
    .rp1_wy      (rp1_wy),
    .rp1_line    (rp1_line),
    .rp1_gnt     (rp1_gnt),
    .rp1_valid   (rp1_valid),
    .rp1_data    (rp1_data),
    .wp_req      (wp_req),
    .wp_order    (wp_order),
    .wp_wx       (wp_wx),
    .wp_wy       (wp_wy),
    .wp_line     (wp_line),
    .wp_data     (wp_data),
    .wp_gnt      (wp_gnt)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  assign release_dram[UNIT_LANES] = 1'b0;

  mxu_lane_ctrl u_lanes (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .issue_valid (issue_valid[UNIT_LANES]),
    .issue_instr (issue_instr),
    .release_src (release_src[UNIT_LANES]),
    .release_dst (release_dst[UNIT_LANES]),
    .done        (done[UNIT_LANES]),
    .done_status (done_status[UNIT_LANES]),
    .a_rd_req    (rp0_req[0]),
    .a_rd_order  (rp0_order[0]),
    .a_rd_wx     (rp0_wx[0]),
    .a_rd_wy     (rp0_wy[0]),
    .a_rd_line   (rp0_line[0]),
    .a_rd_gnt    (rp0_gnt[0]),
    .a_rd_valid  (rp0_valid[0]),
    .a_rd_data   (rp0_data),
    .b_rd_req    (rp1_req[0]),
    .b_rd_order  (rp1_order[0]),
    .b_rd_wx     (rp1_wx[0]),
    .b_rd_wy     (rp1_wy[0]),
    .b_rd_line   (rp1_line[0]),
    .b_rd_gnt    (rp1_gnt[0]),
    .b_rd_valid  (rp1_valid[0]),
    .b_rd_data   (rp1_data),
    .wr_req      (wp_req[0]),
    .wr_order    (wp_order[0]),
    .wr_wx       (wp_wx[0]),
    .wr_wy       (wp_wy[0]),
    .wr_line     (wp_line[0]),
    .wr_data     (wp_data[0]),
    .wr_gnt      (wp_gnt[0])
  );

  // ==========================================================================
  // Divider
  // ==========================================================================

  assign release_dram[UNIT_DIVIDER] = 1'b0;

  mxu_divider u_divider (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .issue_valid (issue_valid[UNIT_DIVIDER]),
    .issue_instr (issue_instr),
    .release_src (release_src[UNIT_DIVIDER]),
    .release_dst (release_dst[UNIT_DIVIDER]),
    .done        (done[UNIT_DIVIDER]),
    .done_status (done_status[UNIT_DIVIDER]),
    .a_rd_req    (rp0_req[1]),
    .a_rd_order  (rp0_order[1]),
    .a_rd_wx     (rp0_wx[1]),
    .a_rd_wy     (rp0_wy[1]),
    .a_rd_line   (rp0_line[1]),
    .a_rd_gnt    (rp0_gnt[1]),
    .a_rd_valid  (rp0_valid[1]),
    .a_rd_data   (rp0_data),
    .b_rd_req    (rp1_req[1]),
    .b_rd_order  (rp1_order[1]),
    .b_rd_wx     (rp1_wx[1]),
    .b_rd_wy     (rp1_wy[1]),
    .b_rd_line   (rp1_line[1]),
    .b_rd_gnt    (rp1_gnt[1]),
    .b_rd_valid  (rp1_valid[1]),
    .b_rd_data   (rp1_data),
    .wr_req      (wp_req[1]),
    .wr_order    (wp_order[1]),
    .wr_wx       (wp_wx[1]),
    .wr_wy       (wp_wy[1]),
    .wr_line     (wp_line[1]),
    .wr_data     (wp_data[1]),
    .wr_gnt      (wp_gnt[1])
  );

  // ==========================================================================
  // Copy engine
  // ==========================================================================

  assign release_dram[UNIT_COPY] = 1'b0;

  mxu_copy u_copy (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .issue_valid (issue_valid[UNIT_COPY]),
    .issue_instr (issue_instr),
    .release_src (release_src[UNIT_COPY]),
    .release_dst (release_dst[UNIT_COPY]),
    .done        (done[UNIT_COPY]),
    .done_status (done_status[UNIT_COPY]),
    .rd_req      (rp0_req[2]),
    .rd_order    (rp0_order[2]),
    .rd_wx       (rp0_wx[2]),
    .rd_wy       (rp0_wy[2]),
    .rd_line     (rp0_line[2]),
    .rd_gnt      (rp0_gnt[2]),
    .rd_valid    (rp0_valid[2]),
    .rd_data     (rp0_data),
    .wr_req      (wp_req[2]),
    .wr_order    (wp_order[2]),
    .wr_wx       (wp_wx[2]),
    .wr_wy       (wp_wy[2]),
    .wr_line     (wp_line[2]),
    .wr_data     (wp_data[2]),
    .wr_gnt      (wp_gnt[2])
  );

  // ==========================================================================
  // DMA
  // ==========================================================================

  logic dma_awvalid;
  logic dma_wvalid;
  logic dma_bready;
  logic dma_arvalid;
  logic dma_rready;

  assign release_src[UNIT_LOAD]  = 1'b0;
  assign release_dst[UNIT_STORE] = 1'b0;

  mxu_dma u_dma (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .issue_instr        (issue_instr),
    .load_issue_valid   (issue_valid[UNIT_LOAD]),
    .store_issue_valid  (issue_valid[UNIT_STORE]),
    .load_release_dst   (release_dst[UNIT_LOAD]),
    .load_release_dram  (release_dram[UNIT_LOAD]),
    .load_done          (done[UNIT_LOAD]),
    .load_done_status   (done_status[UNIT_LOAD]),
    .store_release_src  (release_src[UNIT_STORE]),
    .store_release_dram (release_dram[UNIT_STORE]),
    .store_done         (done[UNIT_STORE]),
    .store_done_status  (done_status[UNIT_STORE]),
    .wr_req             (wp_req[3]),
    .wr_order           (wp_order[3]),
    .wr_wx              (wp_wx[3]),
    .wr_wy              (wp_wy[3]),
    .wr_line            (wp_line[3]),
    .wr_data            (wp_data[3]),
    .wr_gnt             (wp_gnt[3]),
    .rd_req             (rp0_req[3]),
    .rd_order           (rp0_order[3]),
    .rd_wx              (rp0_wx[3]),
    .rd_wy              (rp0_wy[3]),
    .rd_line            (rp0_line[3]),
    .rd_gnt             (rp0_gnt[3]),
    .rd_valid           (rp0_valid[3]),
    .rd_data            (rp0_data),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awvalid        (dma_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (dma_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (dma_bready),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arvalid        (dma_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (dma_rready)
  );

  // ==========================================================================
  // Ring node and core registers
  // ==========================================================================

  logic        node_out_valid;
  logic        write_toggle;
  logic [7:0]  write_index;
  logic [31:0] write_data;
  logic        status_toggle;
  logic [31:0] status_word;
  logic        status_ack_toggle;
  logic        regs_irq;

  mxu_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (node_out_valid),
    .ring_out_data     (ring_out_data),
    .write_toggle      (write_toggle),
    .write_index       (write_index),
    .write_data        (write_data),
    .status_toggle     (status_toggle),
    .status_word       (status_word),
    .status_ack_toggle (status_ack_toggle)
  );

  mxu_core_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .write_toggle      (write_toggle),
    .write_index       (write_index),
    .write_data        (write_data),
    .status_toggle     (status_toggle),
    .status_word       (status_word),
    .status_ack_toggle (status_ack_toggle),
    .cpl_flagged       (cpl_flagged),
    .cpl_error         (cpl_error),
    .issued            (issued),
    .busy              (busy),
    .occupancy         (occupancy),
    .irq               (regs_irq)
  );

  // ==========================================================================
  // Output gating
  // ==========================================================================

  // Handshake outputs and irq fall with the reset pin, not two edges later.
  assign instr_ready    = queue_ready & core_rst_n;
  assign irq            = regs_irq & core_rst_n;
  assign axi_awvalid    = dma_awvalid & core_rst_n;
  assign axi_wvalid     = dma_wvalid & core_rst_n;
  assign axi_bready     = dma_bready & core_rst_n;
  assign axi_arvalid    = dma_arvalid & core_rst_n;
  assign axi_rready     = dma_rready & core_rst_n;
  assign ring_out_valid = node_out_valid & ring_domain_rst_n;

endmodule
