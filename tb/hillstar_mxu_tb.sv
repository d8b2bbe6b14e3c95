// ----------------------------------------------------------------------------
// hillstar_mxu_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

module hillstar_mxu_tb;

  // ==========================================================================
  // Script steps and constants
  // ==========================================================================
  localparam int STEP_END         = 'h00;
  localparam int STEP_INSTR       = 'h01;
  localparam int STEP_SYNC        = 'h02;
  localparam int STEP_DRAIN       = 'h03;
  localparam int STEP_ACK         = 'h04;
  localparam int STEP_RING_READ   = 'h05;
  localparam int STEP_RING_WRITE  = 'h06;
  localparam int STEP_RING_PAIR   = 'h07;
  localparam int STEP_IRQ_CHECK   = 'h08;
  localparam int STEP_MEASURE     = 'h09;
  localparam int STEP_DELAY       = 'h0A;
  localparam int STEP_MEM_MODE    = 'h0B;
  localparam int STEP_MEM_CHECK   = 'h0D;
  localparam int STEP_CORE_RESET  = 'h0E;
  localparam int STEP_RING_RESET  = 'h0F;
  localparam int STEP_CAPABILITY  = 'h10;
  localparam int STEP_RING_NOISE  = 'h11;
  localparam int STEP_WAIT_STATUS = 'h12;
  localparam int STEP_SAVE_STATUS = 'h13;
  localparam int STEP_GAPS        = 'h16;
  localparam int STEP_WAIT_IRQ    = 'h17;
  localparam int STEP_RING_FLIT   = 'h18;
  localparam int STEP_READ_SPAN   = 'h19;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CAPABILITY  = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_IRQ_ACK     = 8'h03;
  localparam logic [7:0] REG_SCRATCH     = 8'h05;
  localparam logic [31:0] ID_VALUE       = 32'h4D58_5531;

  localparam int MAX_INSTRUCTIONS = 4096;
  localparam int MAX_REPORTS      = 12;

  // A ring write reaches the core within 16 core cycles of its acknowledge,
  // and irq is registered once more after the count compare.
  localparam int ACK_CYCLES       = 18;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real          period_ns;
  real          ring_period_ns;
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  longint       cycle;
  logic [31:0]  prng;

  function automatic logic [31:0] next_random();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic logic percent(input int unsigned chance);
    return (next_random() % 100) < chance;
  endfunction

  initial begin
    period_ns = 1.25;
    ring_period_ns = 20.0;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    cycle = 0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // The ring clock drifts against the core clock by up to 0.3% of its period,
  // so the crossings see every phase.
  initial begin
    #(3.1);
    forever begin
      ring_clk = 1;
      #(ring_period_ns / 2.0);
      ring_clk = 0;
      #(ring_period_ns / 2.0 + ring_period_ns * 0.003 * (next_random() % 8) / 8.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         instr_valid;
  logic         instr_ready;
  logic [63:0]  instr_data;
  logic         irq;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_out;

  hillstar_mxu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .instr_valid    (instr_valid),
    .instr_ready    (instr_ready),
    .instr_data     (instr_data),
    .irq            (irq),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  mxu_axi_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  mxu_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int unsigned  errors;
  int unsigned  reports;
  int unsigned  step_number;
  int unsigned  last_instruction;
  logic [31:0]  last_status;
  longint       watchdog_cycles;
  string        test_name;

  function automatic int unsigned all_errors();
    return errors + u_memory.errors + u_ring.errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) $display("ERROR step %0d: %s", step_number, message);
    reports++;
  endtask

  task automatic finish_run();
    $display("AXI: %0d read bursts (%0d at most outstanding), %0d write bursts (%0d at most outstanding)",
             u_memory.read_bursts, u_memory.most_reads_outstanding,
             u_memory.write_bursts, u_memory.most_writes_outstanding);
    if (u_memory.read_errors_sent + u_memory.write_errors_sent != 0)
      $display("AXI errors: %0d read responses (%0d bursts outstanding at the last), %0d write responses (%0d outstanding)",
               u_memory.read_errors_sent, u_memory.reads_at_error, u_memory.write_errors_sent, u_memory.writes_at_error);
    $display("ring: %0d flits checked, %0d dropped in reset", u_ring.flits_checked, u_ring.flits_dropped);
    $display("instructions: %0d accepted, %0d cycles with an offer waiting for instr_ready", queue_head,
             offers_waiting);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %0d cycles at step %0d, last instruction %0d, last STATUS 0x%08h",
               cycle, step_number, last_instruction, last_status);
      $display("BENCH FAIL");
      $finish;
    end
    if (all_errors() > 40) begin
      $display("ERROR too many errors, stopping at step %0d", step_number);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Instruction driver
  // ==========================================================================
  logic [63:0]  queue_word  [0:MAX_INSTRUCTIONS-1];
  int unsigned  queue_index [0:MAX_INSTRUCTIONS-1];
  int unsigned  queue_head;
  int unsigned  queue_tail;
  longint       accept_cycle [0:MAX_INSTRUCTIONS-1];
  int unsigned  accept_edge  [0:MAX_INSTRUCTIONS-1];
  logic         accepted     [0:MAX_INSTRUCTIONS-1];
  int unsigned  edges_out_of_reset;
  int unsigned  offers_waiting;
  longint       irq_rise_cycle;
  logic         irq_before;
  int unsigned  gap_percent;
  logic         hold_offer;

  initial begin
    instr_valid = 0;
    instr_data = 0;
    queue_head = 0;
    queue_tail = 0;
    gap_percent = 0;
    hold_offer = 0;
    edges_out_of_reset = 0;
    offers_waiting = 0;
    irq_rise_cycle = 0;
    irq_before = 0;
    for (int i = 0; i < MAX_INSTRUCTIONS; i++) begin
      queue_word[i] = 0;
      queue_index[i] = 0;
      accept_cycle[i] = 0;
      accept_edge[i] = 0;
      accepted[i] = 0;
    end
  end

  task automatic push(input logic [63:0] word, input int unsigned index);
    queue_word[queue_tail % MAX_INSTRUCTIONS] = word;
    queue_index[queue_tail % MAX_INSTRUCTIONS] = index;
    queue_tail++;
    last_instruction = index;
  endtask

  // Data is held while valid waits; between offers it carries noise.
  always @(posedge clk) begin
    logic handshake;
    edges_out_of_reset = rst_n ? edges_out_of_reset + 1 : 0;
    if (irq && !irq_before) irq_rise_cycle = cycle;
    irq_before = irq;
    handshake = instr_valid && instr_ready;
    if (instr_valid && !instr_ready && rst_n) offers_waiting++;
    if (handshake) begin
      accept_cycle[queue_index[queue_head % MAX_INSTRUCTIONS]] = cycle;
      accept_edge[queue_index[queue_head % MAX_INSTRUCTIONS]] = edges_out_of_reset;
      accepted[queue_index[queue_head % MAX_INSTRUCTIONS]] = 1;
      queue_head++;
    end
    if (!instr_valid || handshake) begin
      if (queue_head != queue_tail && (hold_offer || !percent(gap_percent))) begin
        instr_valid <= 1;
        instr_data  <= queue_word[queue_head % MAX_INSTRUCTIONS];
      end else begin
        instr_valid <= 0;
        instr_data  <= {next_random(), next_random()};
      end
    end
  end

  // ==========================================================================
  // Outputs in core reset
  // ==========================================================================
  logic checks_enabled;

  task automatic check_core_outputs_low(input string when);
    if (instr_ready || irq || axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
      fail($sformatf("%s: instr_ready %b irq %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
                     when, instr_ready, irq, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
  endtask

  always @(posedge clk) begin
    if (checks_enabled && !rst_n) begin
      check_core_outputs_low("handshake output high in core reset");
      if (instr_valid && instr_ready) fail("instruction accepted in core reset");
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================
  task automatic read_register(input logic [7:0] index, output logic [31:0] data);
    u_ring.read(index, data);
    if (index == REG_STATUS) last_status = data;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    if (status[12:8] > 16 || status[19:18] != 0 || status[23] != 0)
      fail($sformatf("STATUS 0x%08h has a queue count above 16 or a reserved bit set", status));
  endtask

  // Waits for irq to reach a level within a number of core cycles of a time.
  task automatic expect_irq_by(input logic level, input realtime start, input int unsigned cycles,
                               input string what);
    while (irq !== level && $realtime < start + cycles * period_ns) @(posedge clk or negedge clk);
    if (irq !== level)
      fail($sformatf("irq %b %0d core cycles after %s, expected %b", irq, cycles, what, level));
  endtask

  task automatic hold_irq(input logic level, input int unsigned cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (irq !== level) begin
        fail($sformatf("irq %b %0d core cycles after %s, expected %b to hold", irq, i, what, level));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  logic [191:0] step_entry;
  logic [7:0]   step_op;
  logic [23:0]  step_a;
  logic [31:0]  step_b;
  logic [63:0]  step_arg;
  int unsigned  measured_index;
  int unsigned  design_lanes;
  logic [7:0]   saved_count;

  task automatic do_drain();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] mask;
    expected = step_arg[31:0];
    mask = step_arg[63:32];
    forever begin
      read_status(status);
      if (status[7:0] == step_b[7:0] && status[17:8] == 0) break;
    end
    if (!instr_ready) fail("instr_ready low with the queue empty");
    if ((status & mask) != (expected & mask))
      fail($sformatf("STATUS after instruction %0d: expected 0x%08h got 0x%08h (completions %0d/%0d, flags %03b/%03b, issued %0d/%0d)",
                     last_instruction, expected, status, expected[7:0], status[7:0], expected[22:20],
                     status[22:20], expected[31:24], status[31:24]));
    u_memory.check_drained(step_a[11:0], step_a[23:12], last_instruction);
  endtask

  task automatic do_ack();
    logic [31:0] status;
    logic [7:0]  value;
    value = step_b[7:0];
    if (step_a[1]) begin
      read_status(status);
      if (status[7:0] != step_b[7:0])
        fail($sformatf("completion count %0d before acknowledge, expected %0d", status[7:0], step_b[7:0]));
      value = status[7:0];
    end
    u_ring.write(REG_IRQ_ACK, {24'h0, value});
    if (step_a[0])
      hold_irq(1'b1, 64, $sformatf("IRQ_ACK %0d with a later completion counted", value));
    else
      expect_irq_by(1'b0, u_ring.reply_time, ACK_CYCLES, $sformatf("IRQ_ACK %0d", value));
  endtask

  task automatic do_measure();
    string  name;
    longint start;
    longint cycles;
    case (step_a[15:8])
      1: name = "matmul_cycles";
      2: name = "copy_long_cycles";
      default: name = "copy_short_cycles";
    endcase
    wait (accepted[measured_index]);
    start = accept_cycle[measured_index];
    if (irq_before || irq_rise_cycle > start)
      fail($sformatf("irq already high when the measured instruction %0d was accepted", measured_index));
    wait (irq_rise_cycle > start);
    cycles = irq_rise_cycle - start;
    $display("FIGURE %s %0d", name, cycles);

    // the four-lane target is a sign-off goal; other builds are held to its scaled value here
    if (step_arg[31:0] != 0 && design_lanes != 4 && cycles > step_arg[31:0] * 4 / design_lanes)
      fail($sformatf("%s %0d above %0d for %0d lanes", name, cycles, step_arg[31:0] * 4 / design_lanes,
                     design_lanes));
  endtask

  // The measured LOAD cannot complete sooner than its cache writes allow after
  // its first R beat, because a write waits a cycle after a write granted on
  // one of its banks. A measured product is followed instead by a LOAD into
  // one of its sources, which issues at the source release, so the first R
  // beat is that LOAD's and comes before the product's irq.
  task automatic do_read_span();
    longint start;
    longint first_beat;
    longint cycles;
    wait (accepted[measured_index]);
    start = accept_cycle[measured_index];
    if (irq_before || irq_rise_cycle > start)
      fail($sformatf("irq already high when the measured instruction %0d was accepted", measured_index));
    do @(posedge clk); while (!(axi_rvalid && axi_rready));
    first_beat = cycle;
    wait (irq_rise_cycle > start);
    cycles = irq_rise_cycle - first_beat;
    $display("instruction %0d: %0d cycles from the first R beat after its acceptance to irq, at least %0d expected",
             measured_index, cycles, step_b);

    // negative when irq rose before the beat, so compared signed
    if (cycles < longint'(step_b))
      fail($sformatf("instruction %0d completed %0d cycles after the first R beat, below %0d",
                     measured_index, cycles, step_b));
  endtask

  task automatic do_core_reset();
    logic [31:0] data;
    logic [31:0] scratch;
    int unsigned first_index;
    first_index = step_b[31:16];
    if (u_memory.reads_outstanding() + u_memory.writes_outstanding() == 0 && step_a[0])
      fail("no AXI burst in flight when the core reset was asserted");
    $display("core reset with %0d read and %0d write bursts in flight",
             u_memory.reads_outstanding(), u_memory.writes_outstanding());

    // assert between edges; the first instruction after the reset is offered from here on
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * (next_random() % 16) / 16.0));
    $display("core reset with irq %b, instr_ready %b", irq, instr_ready);
    rst_n = 0;
    #(period_ns * 0.05);
    check_core_outputs_low("just after rst_n fell");
    hold_offer = 1;
    push(step_arg, first_index);

    // the ring keeps working during the core reset
    read_register(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID 0x%08h in core reset", data));
    read_register(REG_SCRATCH, scratch);
    u_ring.write(REG_SCRATCH, ~scratch);
    read_register(REG_SCRATCH, data);
    if (data != ~scratch) fail($sformatf("SCRATCH 0x%08h in core reset, expected 0x%08h", data, ~scratch));

    repeat (step_b[15:0]) @(posedge clk);
    u_memory.skip_to_restart();
    #(period_ns * (0.2 + 0.6 * (next_random() % 16) / 16.0));
    rst_n = 1;

    // instr_ready rises at the second edge, so the offer is taken at the third
    wait (accepted[first_index]);
    if (accept_edge[first_index] != 3)
      fail($sformatf("first instruction after the core reset accepted at edge %0d after the release, expected 3",
                     accept_edge[first_index]));
    hold_offer = 0;
  endtask

  task automatic do_ring_reset();
    logic [31:0] data;
    int unsigned cycles;
    cycles = step_b;
    wait (!u_ring.requesting);
    @(posedge ring_clk);
    #(ring_period_ns * (0.2 + 0.6 * (next_random() % 16) / 16.0));
    ring_rst_n = 0;
    #(0.1);
    if (ring_out_valid) fail("ring_out_valid high just after ring_rst_n fell");
    u_ring.reset_traffic = step_a[0];
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * (0.2 + 0.6 * (next_random() % 16) / 16.0));
    ring_rst_n = 1;
    u_ring.reset_traffic = 0;

    // an access in the first cycle in which the node takes flits again
    read_register(REG_SCRATCH, data);
    if (data != 0) fail($sformatf("SCRATCH 0x%08h after the ring reset, expected 0", data));
  endtask

  task automatic do_step();
    logic [31:0] data;
    logic [31:0] status;
    int unsigned cycles;
    case (step_op)
      STEP_INSTR: begin
        push(step_arg, step_b);
        if (step_a[0]) measured_index = step_b;
      end

      STEP_SYNC: begin
        wait (queue_head == queue_tail);
        @(posedge clk);
      end

      STEP_DRAIN: begin
        wait (queue_head == queue_tail);
        do_drain();
      end

      STEP_ACK: do_ack();

      STEP_RING_READ: begin
        read_register(step_a[7:0], data);
        if ((data & step_arg[63:32]) != (step_arg[31:0] & step_arg[63:32]))
          fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", step_a[7:0], data, step_arg[31:0]));
      end

      STEP_RING_WRITE: u_ring.write(step_a[7:0], step_b);

      STEP_RING_PAIR: u_ring.write_pair(step_a[7:0], step_b, step_a[15:8], step_arg[31:0]);

      STEP_RING_FLIT: u_ring.pass(step_arg[47:0]);

      STEP_IRQ_CHECK: begin
        @(posedge clk);
        if (irq !== step_b[0]) fail($sformatf("irq %b, expected %b", irq, step_b[0]));
      end

      STEP_MEASURE: do_measure();

      STEP_READ_SPAN: do_read_span();

      STEP_DELAY: repeat (step_b) @(posedge clk);

      STEP_MEM_MODE: begin
        u_memory.ar_stall    = step_arg[7:0];
        u_memory.aw_stall    = step_arg[15:8];
        u_memory.w_stall     = step_arg[23:16];
        u_memory.r_gap       = step_arg[31:24];
        u_memory.r_delay_max = step_arg[39:32];
        u_memory.b_delay_max = step_arg[47:40];
        u_memory.r_delay_min = step_arg[55:48];
        u_memory.b_delay_min = step_arg[63:56];
      end

      STEP_MEM_CHECK: u_memory.check_image();

      STEP_CORE_RESET: do_core_reset();

      STEP_RING_RESET: do_ring_reset();

      STEP_CAPABILITY: begin
        read_register(REG_CAPABILITY, data);
        $display("FIGURE lanes %0d", data[3:0]);
        if (data[11:4] != 16) fail($sformatf("CAPABILITY 0x%08h gives %0d queue entries", data, data[11:4]));
        if (data[3:0] != 4 && data[3:0] != 2)
          fail($sformatf("CAPABILITY 0x%08h gives %0d lanes", data, data[3:0]));
        if (data[31:12] != 0) fail($sformatf("CAPABILITY 0x%08h has reserved bits set", data));
      end

      STEP_RING_NOISE: u_ring.noise_percent = step_b;

      STEP_WAIT_STATUS: begin
        do read_status(status);
        while ((status & step_arg[63:32]) != step_arg[31:0]);
      end

      STEP_SAVE_STATUS: begin
        read_status(status);
        if ((status & step_arg[63:32]) != step_arg[31:0])
          fail($sformatf("STATUS 0x%08h, expected 0x%08h under mask 0x%08h", status, step_arg[31:0], step_arg[63:32]));
        saved_count = status[7:0];
      end

      STEP_GAPS: gap_percent = step_b;

      STEP_WAIT_IRQ: begin
        cycles = 0;
        while (irq !== step_b[31] && cycles < step_b[30:0]) begin
          @(posedge clk);
          cycles++;
        end
        if (irq !== step_b[31]) fail($sformatf("irq not %b within %0d cycles", step_b[31], step_b[30:0]));
      end

      default: fail($sformatf("unknown step 0x%02h", step_op));
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string       path;
    logic [191:0] header;
    logic [31:0] capability;
    int unsigned seed;
    int unsigned steps;

    errors = 0;
    reports = 0;
    step_number = 0;
    last_instruction = 0;
    last_status = 0;
    watchdog_cycles = 0;
    checks_enabled = 0;
    measured_index = 0;
    design_lanes = 4;
    saved_count = 0;
    step_entry = 0;
    step_op = 0;
    step_a = 0;
    step_b = 0;
    step_arg = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    path = {"tests/cases/", test_name, ".hex"};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng = seed * 32'h01000193 + 32'h811C9DC5;
    u_ring.seed(seed);
    u_memory.load(path, seed);
    header = u_memory.cases[0];
    if (header[191:176] != 16'h4D58) begin
      $display("ERROR no case file at %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    steps = header[15:0];
    watchdog_cycles = header[175:144];
    $display("run %s: %0d steps, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, steps,
             seed, period_ns, ring_period_ns);

    // both resets, asserted after time zero so that their flops see an edge
    #(0.3);
    rst_n = 0;
    ring_rst_n = 0;
    repeat (2) @(posedge clk);
    checks_enabled = 1;
    u_memory.checks_enabled = 1;
    u_ring.checks_enabled = 1;
    repeat (3) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
    read_register(REG_CAPABILITY, capability);
    design_lanes = capability[3:0] == 2 ? 2 : 4;

    for (step_number = 1; step_number <= steps; step_number++) begin
      step_entry = u_memory.cases[step_number];
      step_op  = step_entry[127:120];
      step_a   = step_entry[119:96];
      step_b   = step_entry[95:64];
      step_arg = step_entry[63:0];
      if (step_op == STEP_END) break;
      do_step();
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
