// ============================================================================
//  mxu_cache.sv
//  Matrix cache banks, arbiter and port datapaths
// ============================================================================

module mxu_cache (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              test_enable,

  input  logic [3:0]        rp0_req,
  input  logic [3:0][1:0]   rp0_order,
  input  logic [3:0][3:0]   rp0_wx,
  input  logic [3:0][3:0]   rp0_wy,
  input  logic [3:0][1:0]   rp0_line,
  output logic [3:0]        rp0_gnt,
  output logic [3:0]        rp0_valid,
  output logic [511:0]      rp0_data,

  input  logic [1:0]        rp1_req,
  input  logic [1:0][1:0]   rp1_order,
  input  logic [1:0][3:0]   rp1_wx,
  input  logic [1:0][3:0]   rp1_wy,
  input  logic [1:0][1:0]   rp1_line,
  output logic [1:0]        rp1_gnt,
  output logic [1:0]        rp1_valid,
  output logic [511:0]      rp1_data,

  input  logic [3:0]        wp_req,
  input  logic [3:0][1:0]   wp_order,
  input  logic [3:0][3:0]   wp_wx,
  input  logic [3:0][3:0]   wp_wy,
  input  logic [3:0][1:0]   wp_line,
  input  logic [3:0][511:0] wp_data,
  output logic [3:0]        wp_gnt
);

  logic [1:0]       rp0_pick_order;
  logic [1:0]       rp0_pick_line;
  logic [7:0]       rp0_pick_banks;
  logic [1:0]       rp1_pick_order;
  logic [1:0]       rp1_pick_line;
  logic [7:0]       rp1_pick_banks;
  logic [3:0]       wp_pick;
  logic [1:0]       wp_pick_order;
  logic [15:0]      wp_pick_slots;
  logic             wp_granted;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wd;
  logic [7:0][63:0] bank_rd;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  mxu_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp0_req        (rp0_req),
    .rp0_order      (rp0_order),
    .rp0_wx         (rp0_wx),
    .rp0_wy         (rp0_wy),
    .rp0_line       (rp0_line),
    .rp0_gnt        (rp0_gnt),
    .rp0_pick_order (rp0_pick_order),
    .rp0_pick_line  (rp0_pick_line),
    .rp0_pick_banks (rp0_pick_banks),
    .rp1_req        (rp1_req),
    .rp1_order      (rp1_order),
    .rp1_wx         (rp1_wx),
    .rp1_wy         (rp1_wy),
    .rp1_line       (rp1_line),
    .rp1_gnt        (rp1_gnt),
    .rp1_pick_order (rp1_pick_order),
    .rp1_pick_line  (rp1_pick_line),
    .rp1_pick_banks (rp1_pick_banks),
    .wp_req         (wp_req),
    .wp_order       (wp_order),
    .wp_wx          (wp_wx),
    .wp_wy          (wp_wy),
    .wp_line        (wp_line),
    .wp_gnt         (wp_gnt),
    .wp_pick        (wp_pick),
    .wp_pick_order  (wp_pick_order),
    .wp_pick_slots  (wp_pick_slots),
    .wp_granted     (wp_granted),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr)
  );

  // ==========================================================================
  // Read adapters
  // ==========================================================================

  mxu_read_adapter #(
    .REQUESTERS (4)
  ) u_read_adapter0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gnt         (rp0_gnt),
    .order       (rp0_pick_order),
    .line        (rp0_pick_line),
    .banks       (rp0_pick_banks),
    .bank_rd     (bank_rd),
    .valid       (rp0_valid),
    .data        (rp0_data)
  );

  mxu_read_adapter #(
    .REQUESTERS (2)
  ) u_read_adapter1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gnt         (rp1_gnt),
    .order       (rp1_pick_order),
    .line        (rp1_pick_line),
    .banks       (rp1_pick_banks),
    .bank_rd     (bank_rd),
    .valid       (rp1_valid),
    .data        (rp1_data)
  );

  // ==========================================================================
  // Write scatter
  // ==========================================================================

  mxu_write_scatter u_write_scatter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .wp_req      (wp_req),
    .wp_order    (wp_order),
    .wp_data     (wp_data),
    .pick        (wp_pick),
    .pick_order  (wp_pick_order),
    .pick_slots  (wp_pick_slots),
    .granted     (wp_granted),
    .bank_rd     (bank_rd),
    .bank_wd     (bank_wd)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  mxu_bank u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wd        (bank_wd[0]),
    .rd        (bank_rd[0])
  );

  mxu_bank u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wd        (bank_wd[1]),
    .rd        (bank_rd[1])
  );

  mxu_bank u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wd        (bank_wd[2]),
    .rd        (bank_rd[2])
  );

  mxu_bank u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[3]),
    .wd        (bank_wd[3]),
    .rd        (bank_rd[3])
  );

  mxu_bank u_bank4 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[4]),
    .we        (bank_we[4]),
    .addr      (bank_addr[4]),
    .wd        (bank_wd[4]),
    .rd        (bank_rd[4])
  );

  mxu_bank u_bank5 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[5]),
    .we        (bank_we[5]),
    .addr      (bank_addr[5]),
    .wd        (bank_wd[5]),
    .rd        (bank_rd[5])
  );

  mxu_bank u_bank6 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[6]),
    .we        (bank_we[6]),
    .addr      (bank_addr[6]),
    .wd        (bank_wd[6]),
    .rd        (bank_rd[6])
  );

  mxu_bank u_bank7 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[7]),
    .we        (bank_we[7]),
    .addr      (bank_addr[7]),
    .wd        (bank_wd[7]),
    .rd        (bank_rd[7])
  );

endmodule
