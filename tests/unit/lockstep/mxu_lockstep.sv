// ----------------------------------------------------------------------------
// mxu_lockstep.sv  RTL against a mutant copy, in lockstep
// ----------------------------------------------------------------------------

// ============================================================================
// Shadow top and output compare, bound into the design
// ============================================================================

module mxu_lockstep (
  input logic         clk,
  input logic         rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out,
  input logic         instr_valid,
  input logic         instr_ready,
  input logic [63:0]  instr_data,
  input logic         irq,
  input logic [39:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [127:0] axi_wdata,
  input logic         axi_wlast,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [1:0]   axi_bresp,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [39:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [127:0] axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         axi_rlast,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic         ring_in_valid,
  input logic [47:0]  ring_in_data,
  input logic         ring_out_valid,
  input logic [47:0]  ring_out_data,
  input logic [3:0]   rp0_valid,
  input logic [511:0] rp0_data,
  input logic [1:0]   rp1_valid,
  input logic [511:0] rp1_data
);

  logic [7:0]   shadow_scan_out;
  logic         shadow_instr_ready;
  logic         shadow_irq;
  logic [39:0]  shadow_awaddr;
  logic [7:0]   shadow_awlen;
  logic         shadow_awvalid;
  logic [127:0] shadow_wdata;
  logic         shadow_wlast;
  logic         shadow_wvalid;
  logic         shadow_bready;
  logic [39:0]  shadow_araddr;
  logic [7:0]   shadow_arlen;
  logic         shadow_arvalid;
  logic         shadow_rready;
  logic         shadow_ring_out_valid;
  logic [47:0]  shadow_ring_out_data;

  hillstar_mxu_shadow u_shadow (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (shadow_scan_out),
    .instr_valid    (instr_valid),
    .instr_ready    (shadow_instr_ready),
    .instr_data     (instr_data),
    .irq            (shadow_irq),
    .axi_awaddr     (shadow_awaddr),
    .axi_awlen      (shadow_awlen),
    .axi_awvalid    (shadow_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (shadow_wdata),
    .axi_wlast      (shadow_wlast),
    .axi_wvalid     (shadow_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (shadow_bready),
    .axi_araddr     (shadow_araddr),
    .axi_arlen      (shadow_arlen),
    .axi_arvalid    (shadow_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (shadow_rready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (shadow_ring_out_valid),
    .ring_out_data  (shadow_ring_out_data)
  );

  // every output of the block, in port order
  logic [288:0] outputs;
  logic [288:0] shadow_outputs;

  assign outputs = {scan_out, instr_ready, irq, axi_awaddr, axi_awlen, axi_awvalid, axi_wdata, axi_wlast,
                    axi_wvalid, axi_bready, axi_araddr, axi_arlen, axi_arvalid, axi_rready,
                    ring_out_valid, ring_out_data};
  assign shadow_outputs = {shadow_scan_out, shadow_instr_ready, shadow_irq, shadow_awaddr, shadow_awlen,
                           shadow_awvalid, shadow_wdata, shadow_wlast, shadow_wvalid, shadow_bready,
                           shadow_araddr, shadow_arlen, shadow_arvalid, shadow_rready,
                           shadow_ring_out_valid, shadow_ring_out_data};

  // ==========================================================================
  // Compare
  // ==========================================================================

  int unsigned mismatches;
  int unsigned compares;
  int unsigned rp0_idle_differs;
  int unsigned rp1_idle_differs;
  int unsigned rp0_valid_differs;
  int unsigned rp1_valid_differs;

  initial begin
    mismatches = 0;
    compares = 0;
    rp0_idle_differs = 0;
    rp1_idle_differs = 0;
    rp0_valid_differs = 0;
    rp1_valid_differs = 0;
  end

  // Outputs settle between the edges of their own clock, so each side is
  // sampled at both falling edges. A reset-gated output follows rst_n at once
  // and is seen at the next falling edge.
  task automatic compare_outputs(input string when);
    compares++;
    if (outputs !== shadow_outputs) begin
      if (mismatches < 10)
        $display("LOCKSTEP MISMATCH at %0t (%s): outputs differ in bits %h", $realtime, when,
                 outputs ^ shadow_outputs);
      mismatches++;
    end
  endtask

  always @(negedge clk) begin
    compare_outputs("clk");

    // Read data outside rd_valid shows that the mutant's state differs there.
    // Slots 4 to 15 of a row or column access carry no data.
    if (rp0_data !== u_shadow.rp0_data) begin
      if (rp0_valid == '0) rp0_idle_differs++;
      else if (rp0_data[127:0] !== u_shadow.rp0_data[127:0]) rp0_valid_differs++;
    end
    if (rp1_data !== u_shadow.rp1_data) begin
      if (rp1_valid == '0) rp1_idle_differs++;
      else if (rp1_data[127:0] !== u_shadow.rp1_data[127:0]) rp1_valid_differs++;
    end
  end

  always @(negedge ring_clk) compare_outputs("ring_clk");

  final begin
    $display("LOCKSTEP %0d compares, %0d mismatches", compares, mismatches);
    $display("LOCKSTEP read data outside rd_valid differed in %0d RP0 and %0d RP1 cycles",
             rp0_idle_differs, rp1_idle_differs);
    $display("LOCKSTEP slots 0 to 3 under rd_valid differed in %0d RP0 and %0d RP1 cycles",
             rp0_valid_differs, rp1_valid_differs);
  end

endmodule

// ============================================================================
// Capture checks at the units that time their own returns
// ============================================================================

// The lane sequencer and the copy engine load rd_data on a local copy of the
// read latency. Each load must fall exactly on the port's rd_valid.
module mxu_lane_capture_check (
  input logic clk,
  input logic rst_n,
  input logic landing_a,
  input logic landing_c,
  input logic landing_b,
  input logic a_rd_valid,
  input logic b_rd_valid
);

  int unsigned failures;

  initial failures = 0;

  always @(posedge clk) begin
    if (((landing_a | landing_c) != a_rd_valid) || (landing_b != b_rd_valid)) begin
      if (failures < 10)
        $display("CAPTURE CHECK %m at %0t: landing a %b c %b b %b, rd_valid a %b b %b", $realtime,
                 landing_a, landing_c, landing_b, a_rd_valid, b_rd_valid);
      failures++;
    end
  end

  final if (failures != 0) $display("CAPTURE CHECK %m: %0d failures", failures);

endmodule

module mxu_copy_capture_check (
  input logic clk,
  input logic landing,
  input logic rd_valid
);

  int unsigned failures;

  initial failures = 0;

  always @(posedge clk) begin
    if (landing != rd_valid) begin
      if (failures < 10)
        $display("CAPTURE CHECK %m at %0t: landing %b, rd_valid %b", $realtime, landing, rd_valid);
      failures++;
    end
  end

  final if (failures != 0) $display("CAPTURE CHECK %m: %0d failures", failures);

endmodule

// ============================================================================
// Binds
// ============================================================================

bind hillstar_mxu mxu_lockstep u_lockstep (.*);
bind mxu_lane_ctrl mxu_lane_capture_check u_capture_check (.*);
bind mxu_lane_ctrl_shadow mxu_lane_capture_check u_capture_check (.*);
bind mxu_copy mxu_copy_capture_check u_capture_check (.*);
