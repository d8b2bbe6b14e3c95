// ============================================================================
//  ring_tb.sv
//  Ring node and core registers on asynchronous clocks
// ============================================================================

module ring_tb;

  import mxu_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The ring period is slightly off 20 ns, so the phase against clk sweeps a
  // whole core period about every 90 ring cycles. Ring edges fall on odd
  // multiples of 100 fs and core edges on even ones, so the two never coincide
  // and the order of same-time events cannot matter.
  localparam realtime CORE_HALF_PERIOD = 0.625;
  localparam realtime RING_HALF_PERIOD = 10.0034;
  localparam realtime STATUS_AGE       = 200.0;
  localparam realtime WATCHDOG         = 800_000.0;

  localparam logic [5:0]  THIS_NODE           = 6'd1;
  localparam logic [31:0] EXPECTED_ID         = 32'h4D58_5531;
  localparam logic [31:0] EXPECTED_CAPABILITY = {20'd0, 8'd16, 4'(mxu_pkg::LANES)};

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  realtime ring_start;
  // ring_clk may stop low while ring_rst_n is low (interface specification,
  // section 7); ring_tick marks each half period, running or not
  bit   ring_clk_stopped;
  event ring_tick;

  always #(CORE_HALF_PERIOD) clk = ~clk;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ring_start = 0.0001 * (2 * $urandom_range(0, 6249) + 1);
    #(ring_start);
    forever begin
      #(RING_HALF_PERIOD);
      ring_clk = ring_clk_stopped ? 1'b0 : ~ring_clk;
      -> ring_tick;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n         = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        test_mode     = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data  = 48'd0;
  logic [2:0]  cpl_flagged   = 3'd0;
  logic [2:0]  cpl_error     = 3'd0;
  logic        issued        = 1'b0;
  logic [4:0]  busy          = 5'd0;
  logic [4:0]  occupancy     = 5'd0;

  logic        core_reset_sync;
  logic        ring_reset_sync;
  logic        ring_active_n;
  logic        node_out_valid;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        write_toggle;
  logic [7:0]  write_index;
  logic [31:0] write_data;
  logic        status_toggle;
  logic [31:0] status_word;
  logic        status_ack_toggle;
  logic        regs_irq;
  logic        irq;

  mxu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_sync)
  );

  mxu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_reset_sync)
  );

  mxu_ring_node #(
    .RING_NODE (THIS_NODE)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_sync),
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
    .rst_n             (core_reset_sync),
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

  // ring reset as the core registers see it
  assign ring_active_n = u_regs.ring_active_n;

  // gating as done at the top level
  assign ring_out_valid = node_out_valid & ring_reset_sync;
  assign irq            = regs_irq & core_reset_sync;

  // ==========================================================================
  // Failures and counters
  // ==========================================================================

  int failures;
  int flits_checked;
  int responses_checked;
  int forwarded_checked;
  int writes_applied;
  int writes_dropped;
  int status_reads_checked;
  int status_loads_checked;
  int back_to_back_writes;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0.3f ns  %s", $realtime, message);
  endfunction

  initial begin
    #(WATCHDOG);
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  logic [47:0] send_queue [$];
  bit          ring_random;

  function automatic logic [47:0] random_flit();
    int          kind;
    logic [5:0]  node;
    logic [1:0]  command;
    logic [7:0]  index;
    kind    = $urandom_range(0, 99);
    node    = THIS_NODE;
    command = 2'($urandom_range(0, 3));
    index   = 8'($urandom_range(0, 7));
    if (kind < 25) begin
      node = 6'($urandom_range(2, 63));
      if ($urandom_range(0, 3) == 0) begin
        node = 6'd0;
      end
    end else if (kind < 40) begin
      command = 2'($urandom_range(2, 3));
    end else begin
      command = 2'($urandom_range(0, 1));
      if (command == RING_WRITE && $urandom_range(0, 9) < 6) begin
        index = 8'($urandom_range(3, 4));
      end
      if ($urandom_range(0, 9) == 0) begin
        index = 8'($urandom);
      end
    end
    return {command, node, index, $urandom};
  endfunction

  always @(negedge ring_clk) begin
    if (send_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= send_queue.pop_front();
    end else if (ring_random && $urandom_range(0, 99) < 3) begin
      // a burst of writes that cross to the core
      ring_in_valid <= 1'b1;
      ring_in_data  <= {RING_WRITE, THIS_NODE, REG_ERROR_CLEAR, $urandom};
      repeat ($urandom_range(2, 7)) begin
        send_queue.push_back({RING_WRITE, THIS_NODE, 8'($urandom_range(3, 4)), $urandom});
      end
    end else if (ring_random && $urandom_range(0, 99) < 75) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= random_flit();
    end else begin
      // idle cycles carry junk that looks like requests
      ring_in_valid <= 1'b0;
      ring_in_data  <= {RING_WRITE, THIS_NODE, 8'($urandom_range(0, 5)), $urandom};
    end
  end

  // ==========================================================================
  // Ring node reference
  // ==========================================================================

  typedef struct {
    logic [7:0]  index;
    logic [31:0] data;
    realtime     sent;
    int          edges;
  } write_entry_t;

  typedef struct {
    realtime     time_ns;
    logic [31:0] word;
  } status_entry_t;

  write_entry_t  write_queue [$];
  status_entry_t status_loads [$];
  realtime       status_changes [$];
  realtime       ring_release_time;
  logic [47:0]   response_queue [$];

  logic          expect_valid;
  logic [47:0]   expect_data;
  bit            expect_response;
  bit            expect_status;
  realtime       expect_request_time;
  logic [7:0]    model_irq_ack;
  logic [31:0]   model_scratch;
  bit            last_was_write;

  function automatic void check_status_read(logic [31:0] value, realtime request_time);
    realtime latest_change;
    bit      found;
    latest_change = -1.0;
    foreach (status_changes[i]) begin
      if (status_changes[i] <= request_time - STATUS_AGE) begin
        latest_change = status_changes[i];
      end
    end
    found = 1'b0;
    foreach (status_loads[i]) begin
      if (status_loads[i].word == value && status_loads[i].time_ns >= latest_change && status_loads[i].time_ns <= request_time) begin
        found = 1'b1;
      end
    end
    // the ring reset clears STATUS until the next snapshot arrives
    if (value == 32'd0 && request_time < ring_release_time + STATUS_AGE) begin
      found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("STATUS read %08h requested at %0.3f ns is stale or torn", value, request_time));
    end
    status_reads_checked++;
  endfunction

  always @(posedge ring_clk) begin
    logic [1:0]  command;
    logic [5:0]  node;
    logic [7:0]  index;
    logic [31:0] data;
    logic [31:0] value;
    bit          request;
    bit          is_write;
    write_entry_t entry;

    // compare the flit registered at the previous edge
    if (ring_out_valid !== (expect_valid & ring_reset_sync)) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid & ring_reset_sync));
    end else if (ring_out_valid) begin
      flits_checked++;
      if (expect_status) begin
        if (ring_out_data[47:32] !== expect_data[47:32]) begin
          fail($sformatf("STATUS response header %04h", ring_out_data[47:32]));
        end
        check_status_read(ring_out_data[31:0], expect_request_time);
      end else if (ring_out_data !== expect_data) begin
        fail($sformatf("ring_out_data %012h, expected %012h", ring_out_data, expect_data));
      end
      if (expect_response) begin
        responses_checked++;
        response_queue.push_back(ring_out_data);
      end else begin
        forwarded_checked++;
      end
    end

    // reference for the flit sampled at this edge
    command  = ring_in_data[47:46];
    node     = ring_in_data[45:40];
    index    = ring_in_data[39:32];
    data     = ring_in_data[31:0];
    request  = ring_in_valid && node == THIS_NODE && command inside {RING_READ, RING_WRITE};
    is_write = request && command == RING_WRITE;

    expect_response     = 1'b0;
    expect_status       = 1'b0;
    expect_request_time = $realtime;

    if (!ring_reset_sync) begin
      expect_valid   = 1'b0;
      model_irq_ack  = 8'd0;
      model_scratch  = 32'd0;
      last_was_write = 1'b0;
    end else begin
      expect_valid = ring_in_valid;
      expect_data  = ring_in_data;
      if (request && !is_write) begin
        case (index)
          8'h00:   value = EXPECTED_ID;
          8'h01:   value = EXPECTED_CAPABILITY;
          8'h03:   value = {24'd0, model_irq_ack};
          8'h05:   value = model_scratch;
          default: value = 32'd0;
        endcase
        expect_data     = {RING_READ_DATA, node, index, value};
        expect_response = 1'b1;
        expect_status   = index == 8'h02;
      end
      if (is_write) begin
        expect_data     = {RING_WRITE_ACK, node, index, data};
        expect_response = 1'b1;
        if (index == 8'h03) begin
          model_irq_ack = data[7:0];
        end
        if (index == 8'h05) begin
          model_scratch = data;
        end
        if (index == 8'h03 || index == 8'h04) begin
          entry.index = index;
          entry.data  = data;
          entry.sent  = $realtime;
          entry.edges = 0;
          write_queue.push_back(entry);
          if (last_was_write) begin
            back_to_back_writes++;
          end
        end
      end
      last_was_write = is_write && (index == 8'h03 || index == 8'h04);
    end
  end

  always @(posedge ring_rst_n) begin
    ring_release_time = $realtime;
  end

  // the node must take the word that the current toggle qualifies
  always @(posedge ring_clk) begin
    if (u_ring.status_update && ring_reset_sync) begin
      if (status_toggle !== u_ring.status_sync) begin
        fail("core started a new status transfer before the node took the last one");
      end
      if (status_loads.size() == 0 || status_word !== status_loads[$].word) begin
        fail("status_word changed while the node was taking it");
      end
    end
  end

  // each synchronized reset rises at the second edge after its pin
  task automatic check_release(ref logic clock, ref logic reset_sync, input string name);
    int edges;
    edges = 0;
    while (!reset_sync && edges < 4) begin
      @(posedge clock);
      #0.001;
      edges++;
    end
    if (edges != 2) begin
      fail($sformatf("%s released after %0d edges", name, edges));
    end
  endtask

  always @(posedge ring_rst_n) begin
    check_release(ring_clk, ring_reset_sync, "ring reset");
  end

  always @(posedge ring_rst_n) begin
    if (!test_mode) begin
      check_release(clk, ring_active_n, "ring reset in the core domain");
    end
  end

  always @(posedge rst_n) begin
    check_release(clk, core_reset_sync, "core reset");
  end

  // both gated outputs fall with their reset pins
  always @(negedge ring_rst_n) begin
    #0.001;
    if (ring_out_valid) begin
      fail("ring_out_valid high after ring_rst_n fell");
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    if (irq) begin
      fail("irq high after rst_n fell");
    end
  end

  // The counters, flags and irq keep running through a ring reset, so their
  // next state may change only at clk edges, or with the core reset that
  // clears them
  realtime last_core_edge;
  int      edge_checks;

  always @(posedge clk) begin
    last_core_edge = $realtime;
  end

  always @(u_regs.write_strobe or u_regs.acknowledged_next or u_regs.clear_mask) begin
    if (core_reset_sync === 1'b1 && !test_mode && $realtime != last_core_edge && $realtime > 0) begin
      fail($sformatf("next state of the core registers changed between clk edges (strobe %b, ack %02h, clear %03b)",
                     u_regs.write_strobe, u_regs.acknowledged_next, u_regs.clear_mask));
    end
    edge_checks++;
  end

  // ==========================================================================
  // Core reference
  // ==========================================================================

  bit          core_random;
  bit          irq_must_stay_high;
  logic [7:0]  model_completions;
  logic [7:0]  model_acknowledged;
  logic [7:0]  model_issued;
  logic [2:0]  model_errors;
  logic [4:0]  model_busy;
  logic [4:0]  model_occupancy;
  logic        model_irq;
  logic [31:0] previous_snapshot;
  realtime     previous_edge;
  logic        previous_toggle;
  logic        previous_ring_active;
  bit          replay_window;
  int          replay_strobes;
  bit          split_window;
  logic [7:0]  split_index;
  logic [31:0] split_data;
  int          split_flit_strobes;
  int          split_cleared_strobes;

  always @(posedge clk) begin
    write_entry_t  applied;
    status_entry_t load;
    bit            expect_strobe;
    logic [7:0]   completions_next;
    logic [7:0]   acknowledged_next;
    logic [2:0]   clear;
    logic [31:0]  snapshot;

    // interrupt, gated as at the top
    if (irq !== (model_irq & core_reset_sync)) begin
      fail($sformatf("irq %b, expected %b", irq, model_irq & core_reset_sync));
    end
    if (irq_must_stay_high && !irq) begin
      fail("irq fell before the last completion was acknowledged");
    end

    // status snapshot loaded at the previous edge
    if (!previous_ring_active) begin
      if (status_toggle !== 1'b0 || status_word !== 32'd0) begin
        fail("status handshake not cleared by the ring reset");
      end
      load.time_ns = previous_edge;
      load.word    = 32'd0;
      status_loads.push_back(load);
    end else if (status_toggle !== previous_toggle) begin
      if (status_word !== previous_snapshot) begin
        fail($sformatf("status_word %08h, expected %08h", status_word, previous_snapshot));
      end
      load.time_ns = previous_edge;
      load.word    = previous_snapshot;
      status_loads.push_back(load);
      status_loads_checked++;
    end
    while (status_loads.size() > 1 && status_loads[0].time_ns < $realtime - 3000.0) begin
      void'(status_loads.pop_front());
    end

    // ring writes due at this edge: the change is taken by the first stage at
    // the first edge after it, and applied at the third
    expect_strobe = 1'b0;
    foreach (write_queue[i]) begin
      if ($realtime > write_queue[i].sent) begin
        write_queue[i].edges++;
      end
    end
    while (write_queue.size() > 0 && write_queue[0].edges >= 3) begin
      if (core_reset_sync && ring_active_n) begin
        applied       = write_queue[0];
        expect_strobe = 1'b1;
      end else begin
        writes_dropped++;
      end
      void'(write_queue.pop_front());
    end
    if (split_window && u_regs.write_strobe && !expect_strobe) begin
      // strobe made at the split edge: the flit of that edge or a cleared
      // index, never any other value
      if (write_index == 8'd0) begin
        split_cleared_strobes++;
      end else if (write_index === split_index && write_data === split_data) begin
        split_flit_strobes++;
      end else begin
        fail($sformatf("core applied %02h %08h at a split edge, which no write carried", write_index, write_data));
      end
      applied.index = write_index;
      applied.data  = write_data;
      expect_strobe = 1'b1;
    end else if (replay_window && u_regs.write_strobe && !expect_strobe) begin
      // strobe made by the ring reset, followed by the model
      if (write_index == REG_IRQ_ACK || write_index == REG_ERROR_CLEAR) begin
        fail($sformatf("ring reset applied write %02h %08h again", write_index, write_data));
      end
      applied.index = write_index;
      applied.data  = write_data;
      expect_strobe = 1'b1;
      replay_strobes++;
    end else if (u_regs.write_strobe !== expect_strobe) begin
      fail($sformatf("write strobe %b, expected %b (sent %0.3f)", u_regs.write_strobe, expect_strobe, expect_strobe ? applied.sent : -1.0));
    end else if (expect_strobe) begin
      if (write_index !== applied.index || write_data !== applied.data) begin
        fail($sformatf("core took %02h %08h, sent %02h %08h", write_index, write_data, applied.index, applied.data));
      end
      if ($realtime - applied.sent > 4.0 * 2.0 * CORE_HALF_PERIOD) begin
        fail("register write took more than 4 core cycles");
      end
      writes_applied++;
    end

    // snapshot the core would load at this edge
    snapshot = {model_issued, 1'b0, model_errors, 2'b00, model_busy, model_occupancy, model_completions};
    if (snapshot !== previous_snapshot) begin
      status_changes.push_back($realtime);
    end
    while (status_changes.size() > 1 && status_changes[1] < $realtime - 3000.0) begin
      void'(status_changes.pop_front());
    end
    previous_snapshot    = snapshot;
    previous_edge        = $realtime;
    previous_toggle      = status_toggle;
    previous_ring_active = ring_active_n;

    // counters
    if (!core_reset_sync) begin
      model_completions  = 8'd0;
      model_acknowledged = 8'd0;
      model_issued       = 8'd0;
      model_errors       = 3'd0;
      model_busy         = 5'd0;
      model_occupancy    = 5'd0;
      model_irq          = 1'b0;
    end else begin
      acknowledged_next = model_acknowledged;
      clear             = 3'd0;
      if (expect_strobe && applied.index == 8'h03) begin
        acknowledged_next = applied.data[7:0];
      end
      if (expect_strobe && applied.index == 8'h04) begin
        clear = applied.data[22:20];
      end
      completions_next   = model_completions + 8'(cpl_flagged);
      model_irq          = completions_next != acknowledged_next;
      model_completions  = completions_next;
      model_acknowledged = acknowledged_next;
      model_issued       = model_issued + 8'(issued);
      model_errors       = (model_errors & ~clear) | cpl_error;
      model_busy         = busy;
      model_occupancy    = occupancy;
    end
  end

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  always @(negedge clk) begin
    if (core_random) begin
      cpl_flagged <= ($urandom_range(0, 99) < 8) ? 3'($urandom_range(1, 6)) : 3'd0;
      cpl_error   <= ($urandom_range(0, 99) < 2) ? 3'($urandom_range(1, 7)) : 3'd0;
      issued      <= $urandom_range(0, 99) < 15;
      if ($urandom_range(0, 99) < 3) begin
        busy <= 5'($urandom);
      end
      if ($urandom_range(0, 99) < 3) begin
        occupancy <= 5'($urandom_range(0, 16));
      end
    end
  end

  task automatic core_idle();
    core_random = 1'b0;
    @(negedge clk);
    cpl_flagged = 3'd0;
    cpl_error   = 3'd0;
    issued      = 1'b0;
  endtask

  task automatic core_pulse(input logic [2:0] flagged, input logic [2:0] error, input logic issue);
    @(negedge clk);
    cpl_flagged = flagged;
    cpl_error   = error;
    issued      = issue;
    @(negedge clk);
    cpl_flagged = 3'd0;
    cpl_error   = 3'd0;
    issued      = 1'b0;
  endtask

  // returns at the falling edge inside the cycle in which the core takes a write
  task automatic wait_strobe();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!u_regs.write_strobe && waited < 200);
    if (!u_regs.write_strobe) begin
      fail("register write did not reach the core");
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  task automatic ring_request(input logic [1:0] command, input logic [7:0] index, input logic [31:0] data,
                              output logic [47:0] response);
    int waited;
    response_queue.delete();
    send_queue.push_back({command, THIS_NODE, index, data});
    waited = 0;
    while (response_queue.size() == 0 && waited < 10) begin
      @(posedge ring_clk);
      #0.001;
      waited++;
    end
    if (response_queue.size() == 0) begin
      fail($sformatf("no response to command %0d index %02h", command, index));
      response = 48'd0;
    end else begin
      response = response_queue.pop_front();
    end
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [31:0] data);
    logic [47:0] response;
    ring_request(RING_WRITE, index, data, response);
    if (response !== {RING_WRITE_ACK, THIS_NODE, index, data}) begin
      fail($sformatf("write acknowledge %012h", response));
    end
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] value);
    logic [47:0] response;
    ring_request(RING_READ, index, $urandom, response);
    if (response[47:32] !== {RING_READ_DATA, THIS_NODE, index}) begin
      fail($sformatf("read response header %012h", response));
    end
    value = response[31:0];
  endtask

  task automatic expect_read(input logic [7:0] index, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(index, value);
    if (value !== expected) begin
      fail($sformatf("register %02h read %08h, expected %08h", index, value, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    #(STATUS_AGE);
    ring_read(REG_STATUS, value);
  endtask

  task automatic wait_ring_flush();
    while (send_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    ring_cycles(2);
    // let the last write cross
    core_cycles(8);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  task automatic registers_test();
    logic [31:0] value;
    $display("registers");
    expect_read(REG_ID, EXPECTED_ID);
    expect_read(REG_CAPABILITY, EXPECTED_CAPABILITY);
    expect_read(REG_IRQ_ACK, 32'd0);
    expect_read(REG_ERROR_CLEAR, 32'd0);
    expect_read(REG_SCRATCH, 32'd0);
    expect_read(8'h06, 32'd0);
    expect_read(8'hFF, 32'd0);
    read_status(value);
    ring_write(REG_SCRATCH, 32'hA5C3_0F96);
    expect_read(REG_SCRATCH, 32'hA5C3_0F96);
    ring_write(REG_IRQ_ACK, 32'hFFFF_FF00);
    expect_read(REG_IRQ_ACK, 32'd0);
    ring_write(REG_ERROR_CLEAR, 32'hFFFF_FFFF);
    expect_read(REG_ERROR_CLEAR, 32'd0);

    // read-only and unused indices
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_CAPABILITY, 32'h1234_5678);
    ring_write(REG_STATUS, 32'h1234_5678);
    ring_write(8'h06, 32'h1234_5678);
    ring_write(8'h83, 32'h0000_0055);
    expect_read(REG_ID, EXPECTED_ID);
    expect_read(REG_CAPABILITY, EXPECTED_CAPABILITY);
    expect_read(8'h06, 32'd0);
    expect_read(8'h83, 32'd0);
    expect_read(REG_IRQ_ACK, 32'd0);
    expect_read(REG_SCRATCH, 32'hA5C3_0F96);
    wait_ring_flush();
    if (irq) begin
      fail("irq high after writes to unused indices");
    end
  endtask

  task automatic back_to_back_test();
    logic [31:0] value;
    $display("back-to-back writes");
    core_idle();

    // raise all three error flags and five completions
    core_pulse(3'd5, 3'b111, 1'b1);
    read_status(value);
    if (value[22:20] !== 3'b111 || value[7:0] !== 8'd5) begin
      fail($sformatf("STATUS %08h before the write burst", value));
    end

    // one write in every ring cycle
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd2});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_ERROR_CLEAR, 32'h0010_0000});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd4});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_ERROR_CLEAR, 32'h0020_0000});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_ERROR_CLEAR, 32'h0040_0000});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd5});
    send_queue.push_back({RING_READ, THIS_NODE, REG_IRQ_ACK, 32'd0});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd1});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_SCRATCH, 32'd7});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd5});
    wait_ring_flush();
    if (irq) begin
      fail("irq high after the last IRQ_ACK of the burst matched the count");
    end
    read_status(value);
    if (value[22:20] !== 3'b000) begin
      fail($sformatf("error flags %03b after three back-to-back clears", value[22:20]));
    end

    // the last write of a burst leaves irq set when it is behind the count
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd5});
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd4});
    wait_ring_flush();
    if (!irq) begin
      fail("irq low after the last IRQ_ACK of the burst was behind the count");
    end
    ring_write(REG_IRQ_ACK, 32'd5);
    wait_ring_flush();
  endtask

  task automatic interrupt_test();
    logic [31:0] value;
    logic [7:0]  seen;
    $display("interrupt protocol");
    core_idle();
    read_status(value);
    ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});
    wait_ring_flush();
    if (irq) begin
      fail("irq high with the counts equal");
    end

    // first completion: irq rises in the cycle after it is counted
    @(negedge clk);
    cpl_flagged = 3'd1;
    @(negedge clk);
    cpl_flagged = 3'd0;
    if (!irq) begin
      fail("irq not high in the cycle after the completion");
    end
    irq_must_stay_high = 1'b1;

    // software reads the count, a second completion follows
    read_status(value);
    seen = value[7:0];
    core_pulse(3'd1, 3'd0, 1'b0);
    ring_write(REG_IRQ_ACK, {24'd0, seen});
    wait_ring_flush();
    ring_cycles(5);
    if (!irq) begin
      fail("irq low with a completion outstanding");
    end

    // acknowledging the second one clears irq
    read_status(value);
    if (value[7:0] !== seen + 8'd1) begin
      fail($sformatf("count %0d after the second completion, expected %0d", value[7:0], seen + 8'd1));
    end
    irq_must_stay_high = 1'b0;
    ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});
    core_cycles(16);
    if (irq) begin
      fail("irq high 16 core cycles after the final acknowledge");
    end
  endtask

  task automatic collision_test();
    logic [31:0] value;
    $display("same-cycle events");
    core_idle();
    read_status(value);

    // IRQ_ACK equal to the count, with a completion in the same cycle
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, {24'd0, value[7:0]}});
    wait_strobe();
    cpl_flagged = 3'd1;
    @(negedge clk);
    cpl_flagged = 3'd0;
    core_cycles(4);
    if (!irq) begin
      fail("completion lost against an IRQ_ACK write in the same cycle");
    end
    read_status(value);
    ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});

    // ERROR_CLEAR and a new load error in the same cycle
    core_pulse(3'd0, 3'b010, 1'b0);
    send_queue.push_back({RING_WRITE, THIS_NODE, REG_ERROR_CLEAR, 32'h0020_0000});
    wait_strobe();
    cpl_error = 3'b010;
    @(negedge clk);
    cpl_error = 3'b000;
    read_status(value);
    if (!value[21]) begin
      fail("load_error cleared although set in the same cycle");
    end
    ring_write(REG_ERROR_CLEAR, 32'h0020_0000);
    read_status(value);
    if (value[21]) begin
      fail("load_error not cleared");
    end

    // six completions in one cycle wrap modulo 256
    read_status(value);
    value[7:0] = value[7:0] + 8'd2;
    repeat (43) begin
      @(negedge clk);
      cpl_flagged = 3'd6;
    end
    @(negedge clk);
    cpl_flagged = 3'd0;
    ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});
    wait_ring_flush();
    if (irq) begin
      fail("count did not wrap to the acknowledged value");
    end
  endtask

  task automatic status_test();
    logic [31:0] value;
    $display("status tracking");
    core_random = 1'b1;
    repeat (60) begin
      ring_read(REG_STATUS, value);
      ring_cycles($urandom_range(0, 12));
    end
    core_idle();
  endtask

  task automatic passthrough_test();
    $display("pass-through");
    repeat (40) begin
      send_queue.push_back({2'($urandom_range(0, 3)), 6'($urandom_range(2, 63)), 8'($urandom), $urandom});
      send_queue.push_back({2'($urandom_range(2, 3)), THIS_NODE, 8'($urandom_range(0, 5)), $urandom});
    end
    wait_ring_flush();
  endtask

  task automatic core_reset_test();
    logic [31:0] value;
    $display("core reset");

    // in mid-traffic, with events in the first cycle after it
    ring_random = 1'b1;
    core_random = 1'b1;
    repeat (4) begin
      ring_cycles($urandom_range(20, 60));
      #(0.001 * $urandom_range(1, 19999));
      rst_n = 1'b0;
      core_cycles($urandom_range(3, 40));
      #(0.001 * $urandom_range(1, 1249));
      rst_n = 1'b1;
      @(posedge core_reset_sync);
      core_random = 1'b0;
      @(negedge clk);
      cpl_flagged = 3'd3;
      cpl_error   = 3'b100;
      issued      = 1'b1;
      @(negedge clk);
      cpl_flagged = 3'd0;
      cpl_error   = 3'b000;
      issued      = 1'b0;
      core_random = 1'b1;
    end
    ring_random = 1'b0;
    core_idle();
    wait_ring_flush();
    ring_write(REG_IRQ_ACK, 32'd0);
    ring_write(REG_ERROR_CLEAR, 32'hFFFF_FFFF);

    // a write made during the reset is not applied after it, with the
    // toggle left at either value
    repeat (2) begin
      rst_n = 1'b0;
      core_cycles(10);
      ring_write(REG_IRQ_ACK, 32'd9);
      ring_cycles(2);
      #0.3;
      rst_n = 1'b1;
      core_cycles(40);
      if (irq) begin
        fail("IRQ_ACK written during the core reset was applied after it");
      end
    end

    // a write reaching the core in the first cycle after the reset is applied
    begin
      bit aligned;
      int attempt;
      aligned = 1'b0;
      attempt = 0;
      while (!aligned && attempt < 5) begin
        attempt++;
        rst_n = 1'b0;
        core_cycles(10);
        send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'd3 + 32'(attempt)});
        @(write_toggle);
        #0.001;
        rst_n = 1'b1;
        do begin
          @(posedge clk);
        end while (!core_reset_sync);
        aligned = u_regs.write_strobe;
        core_cycles(2);
        if (aligned && !irq) begin
          fail("IRQ_ACK in the first cycle after the core reset was lost");
        end
        wait_ring_flush();
      end
      if (!aligned) begin
        fail("could not place a write in the first cycle after the core reset");
      end
      $display("write in the first cycle after the core reset: attempt %0d", attempt);
      ring_write(REG_IRQ_ACK, 32'd0);
      wait_ring_flush();
    end

    read_status(value);
    if (value[7:0] !== 8'd0 || value[31:24] !== 8'd0) begin
      fail($sformatf("STATUS %08h after an idle core reset", value));
    end
  endtask

  task automatic ring_reset_test();
    logic [31:0] value;
    $display("ring reset");

    ring_random = 1'b1;
    core_random = 1'b1;
    repeat (4) begin
      ring_cycles($urandom_range(20, 60));
      #(0.001 * $urandom_range(1, 19999));
      ring_rst_n = 1'b0;
      ring_cycles($urandom_range(2, 6));
      #(0.001 * $urandom_range(1, 19999));
      ring_rst_n = 1'b1;

      // first cycle after the reset: a write, then reads of cleared registers
      @(posedge ring_reset_sync);
      send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, 32'($urandom_range(0, 255))});
      send_queue.push_back({RING_READ, THIS_NODE, REG_SCRATCH, 32'd0});
      send_queue.push_back({RING_READ, THIS_NODE, REG_STATUS, 32'd0});
    end
    ring_random = 1'b0;
    core_idle();
    wait_ring_flush();

    // A quiet ring reset changes nothing in the core. The last write held by
    // the node clears a flag that is set again afterwards, and the two passes
    // leave the toggle at both values.
    read_status(value);
    ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});
    repeat (2) begin
      ring_write(REG_SCRATCH, 32'h0BAD_F00D);
      ring_write(REG_ERROR_CLEAR, 32'h0010_0000);
      wait_ring_flush();
      core_pulse(3'd0, 3'b001, 1'b0);
      ring_rst_n = 1'b0;
      ring_cycles(4);
      #3.0;
      ring_rst_n = 1'b1;
      @(posedge ring_reset_sync);
      expect_read(REG_IRQ_ACK, 32'd0);
      expect_read(REG_SCRATCH, 32'd0);
      core_cycles(40);
      if (irq) begin
        fail("core acknowledge count changed by the ring reset");
      end
      read_status(value);
      if (!value[20]) begin
        fail("illegal flag lost across the ring reset");
      end
    end
  endtask

  // Dispatcher-like events: an issue lowers the queue count, sets a busy bit
  // and pulses issued at one edge, and a completion clears the busy bit and
  // pulses cpl_flagged at one edge. Every snapshot must then account for
  // each instruction exactly once.
  bit         snapshot_check;
  logic [7:0] snapshot_issued_base;
  logic [7:0] snapshot_completed_base;
  int         snapshot_error_rank;
  int         snapshots_checked;

  always @(status_toggle) begin
    logic [31:0] word;
    logic [7:0]  issued_seen;
    logic [7:0]  completed_seen;
    int          in_flight;
    #0.001;
    word = status_word;
    if (snapshot_check && ring_active_n) begin
      issued_seen    = word[31:24] - snapshot_issued_base;
      completed_seen = word[7:0] - snapshot_completed_base;
      in_flight      = $countones(word[17:13]);
      if (32'(issued_seen) + 32'(word[12:8]) != 16) begin
        fail($sformatf("snapshot %08h: issued %0d and queue %0d do not add up to 16",
                       word, issued_seen, word[12:8]));
      end
      if (32'(completed_seen) + in_flight != 32'(issued_seen)) begin
        fail($sformatf("snapshot %08h: completed %0d and busy %0d do not add up to issued %0d",
                       word, completed_seen, in_flight, issued_seen));
      end
      if (snapshot_error_rank < 0 ? word[21] !== 1'b1 : word[21] !== (32'(completed_seen) > snapshot_error_rank)) begin
        fail($sformatf("snapshot %08h: load_error %b after %0d completions, the failed LOAD is completion %0d",
                       word, word[21], completed_seen, snapshot_error_rank + 1));
      end
      snapshots_checked++;
    end
  end

  task automatic snapshot_test();
    logic [31:0] value;
    logic [4:0]  previous_unit;
    $display("snapshot fields in one cycle");
    core_idle();
    ring_write(REG_ERROR_CLEAR, 32'h0070_0000);
    wait_ring_flush();

    // Each round starts with 16 instructions queued and no unit busy. Each
    // step issues to one unit and completes the previous one, in the same
    // cycle on odd steps and a cycle later on even ones. The failed LOAD is
    // in the first round only, so its flag stays set after it.
    for (int round = 0; round < 30; round++) begin
      snapshot_check = 1'b0;
      @(negedge clk);
      busy      = 5'd0;
      occupancy = 5'd16;
      core_cycles(8);
      snapshot_issued_base    = model_issued;
      snapshot_completed_base = model_completions;
      snapshot_error_rank     = (round == 0) ? 5 : -1;
      snapshot_check          = 1'b1;
      previous_unit           = 5'd0;
      for (int step = 0; step < 10; step++) begin
        logic [4:0] unit;
        logic [2:0] error;
        unit  = 5'(1 << (step % 5));
        error = (round == 0 && step == 1 + snapshot_error_rank) ? 3'b010 : 3'b000;
        @(negedge clk);
        occupancy = occupancy - 5'd1;
        busy      = busy | unit;
        issued    = 1'b1;
        if (step % 2 == 1) begin
          busy        = busy & ~previous_unit;
          cpl_flagged = 3'd1;
          cpl_error   = error;
        end
        @(negedge clk);
        issued      = 1'b0;
        cpl_flagged = 3'd0;
        cpl_error   = 3'd0;
        if (step % 2 == 0 && step > 0) begin
          busy        = busy & ~previous_unit;
          cpl_flagged = 3'd1;
          cpl_error   = error;
          @(negedge clk);
          cpl_flagged = 3'd0;
          cpl_error   = 3'd0;
        end
        previous_unit = unit;
        core_cycles($urandom_range(0, 24));
      end
      @(negedge clk);
      busy        = busy & ~previous_unit;
      cpl_flagged = 3'd1;
      @(negedge clk);
      cpl_flagged = 3'd0;
      core_cycles($urandom_range(40, 80));
    end
    snapshot_check = 1'b0;

    read_status(value);
    if (value[21] !== 1'b1) begin
      fail($sformatf("STATUS %08h lost the load error", value));
    end
    if (snapshots_checked < 100) begin
      fail($sformatf("only %0d snapshots checked", snapshots_checked));
    end
    $display("snapshots checked %0d", snapshots_checked);
    ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});
    ring_write(REG_ERROR_CLEAR, 32'h0070_0000);
    @(negedge clk);
    occupancy = 5'd0;
    wait_ring_flush();
  endtask

  // The ring reset falls between two clk edges of the cycle in which the core
  // applies an IRQ_ACK write that changes every bit of the count
  task automatic ring_reset_write_test();
    logic [31:0] value;
    logic [7:0]  previous_count;
    $display("ring reset in the cycle of a write");
    core_idle();
    wait_ring_flush();
    repeat (6) begin
      read_status(value);
      previous_count = u_regs.acknowledged;
      send_queue.push_back({RING_WRITE, THIS_NODE, REG_IRQ_ACK, {24'd0, ~previous_count}});
      wait_strobe();
      #(0.001 * $urandom_range(1, 620));
      ring_rst_n = 1'b0;
      ring_cycles(3);
      #(0.001 * $urandom_range(1, 19999));
      ring_rst_n = 1'b1;
      @(posedge ring_reset_sync);
      core_cycles(4);
      if (u_regs.acknowledged !== previous_count && u_regs.acknowledged !== ~previous_count) begin
        fail($sformatf("acknowledge count %02h after a ring reset in its write, not %02h or %02h",
                       u_regs.acknowledged, previous_count, ~previous_count));
      end
      read_status(value);
      ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});
      wait_ring_flush();
    end
    $display("edge checks %0d", edge_checks);
  endtask

  // ring reset replay
  // Index and data are forced to the last write until the ring edge after the
  // reset edge, as when they miss the reset that the toggle takes. The core's
  // ring reset input is held high for 0 to 20 clk edges after the fall, to let
  // its synchronizer take the toggle change before the reset or after it.
  logic [7:0]  replay_index;
  logic [31:0] replay_data;

  task automatic replay_ring_reset(input int lag);
    @(negedge ring_clk);
    #(RING_HALF_PERIOD - 0.001 * $urandom_range(1, 600));
    replay_index  = write_index;
    replay_data   = write_data;
    replay_window = 1'b1;
    force write_index = replay_index;
    force write_data  = replay_data;
    if (lag > 0) begin
      force u_regs.ring_rst_n = 1'b1;
    end
    ring_rst_n = 1'b0;

    fork
      begin
        ring_cycles(2);
        release write_index;
        release write_data;
      end
      if (lag > 0) begin
        repeat (lag) @(posedge clk);
        @(negedge clk);
        release u_regs.ring_rst_n;
      end
    join

    ring_cycles(2);
    #(0.001 * $urandom_range(1, 19999));
    ring_rst_n = 1'b1;
    @(posedge ring_reset_sync);
    core_cycles(4);
    replay_window = 1'b0;
  endtask

  task automatic replay_write(input logic [7:0] index, input logic [31:0] data);
    ring_write(index, data);
    if (!write_toggle) begin
      ring_write(index, data);
    end
    wait_ring_flush();
  endtask

  task automatic ring_reset_replay_test();
    logic [31:0] value;
    logic [7:0]  count;
    $display("ring reset replay");
    core_idle();
    wait_ring_flush();

    // ERROR_CLEAR, then an illegal instruction
    for (int lag = 0; lag <= 20; lag++) begin
      replay_write(REG_ERROR_CLEAR, 32'h0010_0000);
      core_pulse(3'd0, 3'b001, 1'b0);
      replay_ring_reset(lag);
      if (u_regs.errors[0] !== 1'b1) begin
        fail($sformatf("illegal flag cleared by a ring reset, lag %0d", lag));
      end
    end
    read_status(value);
    if (!value[20]) begin
      fail($sformatf("STATUS %08h lost the illegal flag across ring resets", value));
    end
    ring_write(REG_ERROR_CLEAR, 32'h0010_0000);

    // IRQ_ACK, then a completion left outstanding
    read_status(value);
    count = value[7:0];
    for (int lag = 0; lag <= 20; lag++) begin
      replay_write(REG_IRQ_ACK, {24'd0, count});
      core_pulse(3'd1, 3'd0, 1'b0);
      replay_ring_reset(lag);
      if (u_regs.acknowledged !== count || !irq) begin
        fail($sformatf("acknowledge count %02h and irq %b after a ring reset, expected %02h and 1, lag %0d",
                       u_regs.acknowledged, irq, count, lag));
      end
      count++;
    end
    ring_write(REG_IRQ_ACK, {24'd0, count});

    // IRQ_ACK, then a core reset that clears the count
    for (int lag = 0; lag <= 20; lag++) begin
      replay_write(REG_IRQ_ACK, 32'h0000_00A5);
      rst_n = 1'b0;
      core_cycles(4);
      #0.3;
      rst_n = 1'b1;
      @(posedge core_reset_sync);
      replay_ring_reset(lag);
      if (u_regs.acknowledged !== 8'd0 || irq) begin
        fail($sformatf("acknowledge count %02h and irq %b after a core reset and a ring reset, lag %0d",
                       u_regs.acknowledged, irq, lag));
      end
    end

    $display("strobes in the replay window %0d", replay_strobes);
    if (replay_strobes == 0) begin
      fail("the core took no toggle change before the ring reset");
    end
  endtask


  // ring reset and neighbour's valid at a split edge
  // A second node, u_split_high, sees the same flits and reset as the node
  // under test, except at one ring_clk edge: there the node under test sees
  // an asynchronous input low and u_split_high sees it high. Just after that
  // edge each bit of the write crossing registers of the node under test
  // takes the value of one of the two nodes, as when the input falls inside
  // the edge's setup window and each register resolves on its own. The input
  // is the node's own reset (the pin falls just before the edge) or a
  // neighbour's ring_in_valid that falls with the neighbour's reset (this
  // node's reset then follows before the next edge). The flit at the edge is
  // an IRQ_ACK; the last write applied before it is an ERROR_CLEAR of the
  // illegal flag, which an instruction then sets again. The core's ring reset
  // input is held high for 0 to 4 clk edges after the pin. In half the
  // trials ring_clk stops after the next edge and starts again as the reset
  // rises. The acknowledge count must end at its old value or the flit's,
  // the illegal flag must stay set, and any strobe in the window must carry
  // the flit or index 0.
  logic split_reset_high = 1'b0;
  logic split_valid_high = 1'b0;

  mxu_ring_node #(
    .RING_NODE (THIS_NODE)
  ) u_split_high (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_sync | split_reset_high),
    .ring_in_valid     (ring_in_valid | split_valid_high),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (),
    .ring_out_data     (),
    .write_toggle      (),
    .write_index       (),
    .write_data        (),
    .status_toggle     (status_toggle),
    .status_word       (status_word),
    .status_ack_toggle ()
  );

  task automatic split_edge_trial(input bit neighbour, input int mode, input int lag, input bit stop_clock);
    logic [31:0] value;
    logic [7:0]  count;
    logic [7:0]  old_count;
    bit          toggle_high;
    bit          clear_high;
    logic [7:0]  index_high;
    logic [31:0] data_high;
    logic        mixed_toggle;
    logic        mixed_clear_n;
    logic [7:0]  mixed_index;
    logic [31:0] mixed_data;

    core_idle();
    wait_ring_flush();
    read_status(value);
    count = value[7:0];
    if (count == 8'd0) begin
      core_pulse(3'd1, 3'd0, 1'b0);
      count = 8'd1;
    end
    old_count = count - 8'd5;

    // which of the two values each register takes
    case (mode)
      0:       begin toggle_high = 1'b1; clear_high = 1'b0; index_high = 8'h00; data_high = 32'd0; end
      1:       begin toggle_high = 1'b1; clear_high = 1'($urandom); index_high = 8'hFF;
                     data_high = $urandom & ~(32'd1 << $clog2(32'(count & -count))); end
      2:       begin toggle_high = 1'b0; clear_high = 1'b1; index_high = 8'hFF; data_high = '1; end
      default: begin toggle_high = 1'($urandom); clear_high = 1'($urandom); index_high = 8'($urandom);
                     data_high = $urandom; end
    endcase

    // IRQ_ACK below the completions, then ERROR_CLEAR as the last write, with
    // the toggle left so that it is 1 after the split edge
    ring_write(REG_IRQ_ACK, {24'd0, old_count});
    wait_ring_flush();
    if (write_toggle != toggle_high) begin
      ring_write(REG_IRQ_ACK, {24'd0, old_count});
      wait_ring_flush();
    end
    ring_write(REG_ERROR_CLEAR, 32'h0010_0000);
    wait_ring_flush();
    core_pulse(3'd0, 3'b001, 1'b0);
    core_cycles(4);
    if (u_regs.errors[0] !== 1'b1 || u_regs.acknowledged !== old_count) begin
      fail("split edge trial did not start from its state");
    end

    // the flit of the split edge, and the same state in both nodes
    @(negedge ring_clk);
    force u_split_high.write_toggle  = u_ring.write_toggle;
    force u_split_high.write_clear_n = u_ring.write_clear_n;
    force u_split_high.write_index   = u_ring.write_index;
    force u_split_high.write_data    = u_ring.write_data;
    #0.00001;
    release u_split_high.write_toggle;
    release u_split_high.write_clear_n;
    release u_split_high.write_index;
    release u_split_high.write_data;
    split_index  = REG_IRQ_ACK;
    split_data   = {24'd0, count};
    split_window = 1'b1;
    force ring_in_data  = {RING_WRITE, THIS_NODE, REG_IRQ_ACK, 24'd0, count};
    force ring_in_valid = !neighbour;
    split_valid_high    = neighbour;
    split_reset_high    = !neighbour;
    if (lag > 0) begin
      force u_regs.ring_rst_n = 1'b1;
    end
    fork
      if (lag > 0) begin
        @(negedge ring_rst_n);
        repeat (lag) @(posedge clk);
        @(negedge clk);
        release u_regs.ring_rst_n;
      end
      begin
        if (!neighbour) begin
          #(RING_HALF_PERIOD - 0.001 * $urandom_range(1, 600));
          ring_rst_n = 1'b0;
        end
        @(posedge ring_clk);
        #0.00001;
        mixed_toggle  = toggle_high ? u_split_high.write_toggle  : u_ring.write_toggle;
        mixed_clear_n = clear_high  ? u_split_high.write_clear_n : u_ring.write_clear_n;
        mixed_index   = (u_split_high.write_index & index_high) | (u_ring.write_index & ~index_high);
        mixed_data    = (u_split_high.write_data & data_high) | (u_ring.write_data & ~data_high);
        force u_ring.write_toggle  = mixed_toggle;
        force u_ring.write_clear_n = mixed_clear_n;
        force u_ring.write_index   = mixed_index;
        force u_ring.write_data    = mixed_data;
        split_valid_high = 1'b0;
        split_reset_high = 1'b0;
        if (mixed_toggle !== 1'b1) begin
          fail("split edge trial: toggle not 1 after the edge");
        end
        #0.00001;
        release u_ring.write_toggle;
        release u_ring.write_clear_n;
        release u_ring.write_index;
        release u_ring.write_data;

        // next edge: a flit addressed to a core register, not valid, as a
        // neighbour in reset may leave on the data lines
        @(negedge ring_clk);
        force ring_in_data  = {RING_WRITE, THIS_NODE, REG_ERROR_CLEAR, 32'h0070_0000};
        force ring_in_valid = 1'b0;
        if (neighbour) begin
          #(0.001 * $urandom_range(1, 9000));
          ring_rst_n = 1'b0;
        end
        @(posedge ring_clk);
        @(negedge ring_clk);
        release ring_in_data;
        release ring_in_valid;
      end
    join

    if (stop_clock) begin
      ring_clk_stopped = 1'b1;
      #(50.0 + 0.001 * $urandom_range(0, 20000));
      @(ring_tick);
      ring_rst_n       = 1'b1;
      ring_clk_stopped = 1'b0;
    end else begin
      ring_cycles(2);
      #(0.001 * $urandom_range(1, 19999));
      ring_rst_n = 1'b1;
    end
    @(posedge ring_reset_sync);
    core_cycles(8);
    split_window = 1'b0;

    if (u_regs.acknowledged !== old_count && u_regs.acknowledged !== count) begin
      fail($sformatf("acknowledge count %02h after a split edge, not %02h or %02h (%s, mode %0d, lag %0d, clock %s)",
                     u_regs.acknowledged, old_count, count, neighbour ? "neighbour's valid" : "ring reset",
                     mode, lag, stop_clock ? "stopped" : "running"));
    end
    if (u_regs.errors[0] !== 1'b1) begin
      fail($sformatf("illegal flag cleared by a split edge (%s, mode %0d, lag %0d, clock %s)",
                     neighbour ? "neighbour's valid" : "ring reset", mode, lag, stop_clock ? "stopped" : "running"));
    end
    ring_write(REG_ERROR_CLEAR, 32'h0010_0000);
    read_status(value);
    ring_write(REG_IRQ_ACK, {24'd0, value[7:0]});
    wait_ring_flush();
  endtask

  task automatic split_edge_test();
    $display("split edges");
    for (int neighbour = 0; neighbour <= 1; neighbour++) begin
      for (int mode = 0; mode <= 3; mode++) begin
        for (int lag = 0; lag <= 4; lag++) begin
          split_edge_trial(1'(neighbour), mode, lag, 1'b0);
          split_edge_trial(1'(neighbour), mode, lag, 1'b1);
        end
      end
    end
    $display("strobes at split edges: flit %0d, cleared index %0d", split_flit_strobes, split_cleared_strobes);
    if (split_flit_strobes == 0) begin
      fail("the core took no split edge's flit");
    end
  endtask

  // In test_mode the core registers take the ring reset pin directly, so
  // that scan controls it
  task automatic test_mode_test();
    $display("test mode reset bypass");
    core_idle();
    wait_ring_flush();
    @(negedge clk);
    test_mode = 1'b1;
    #0.3;
    ring_rst_n = 1'b0;
    #0.001;
    if (ring_active_n !== 1'b0) begin
      fail("ring reset did not reach the core registers at once in test_mode");
    end
    ring_cycles(2);
    #0.3;
    ring_rst_n = 1'b1;
    #0.001;
    if (ring_active_n !== 1'b1) begin
      fail("ring reset release did not reach the core registers at once in test_mode");
    end
    @(posedge ring_reset_sync);
    @(negedge clk);
    test_mode = 1'b0;
    core_cycles(8);
  endtask

  task automatic random_test(input int cycles);
    $display("random traffic");
    ring_random = 1'b1;
    core_random = 1'b1;
    ring_cycles(cycles);
    ring_random = 1'b0;
    core_idle();
    wait_ring_flush();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(100.0 + 0.001 * $urandom_range(0, 19999));
    ring_rst_n = 1'b1;
    #(0.001 * $urandom_range(1, 1249));
    rst_n = 1'b1;
    @(posedge ring_reset_sync);
    @(posedge ring_clk);

    registers_test();
    back_to_back_test();
    interrupt_test();
    collision_test();
    status_test();
    passthrough_test();
    random_test(800);
    core_reset_test();
    ring_reset_test();
    snapshot_test();
    ring_reset_write_test();
    ring_reset_replay_test();
    split_edge_test();
    test_mode_test();
    random_test(800);

    $display("flits %0d  responses %0d  forwarded %0d", flits_checked, responses_checked, forwarded_checked);
    $display("writes applied %0d  dropped %0d  back-to-back %0d", writes_applied, writes_dropped, back_to_back_writes);
    $display("status loads %0d  status reads %0d", status_loads_checked, status_reads_checked);
    if (writes_applied < 200 || back_to_back_writes < 50 || status_reads_checked < 80 || forwarded_checked < 500) begin
      fail("too little traffic checked");
    end
    if (failures != 0) begin
      $display("RING TEST FAIL  %0d failures", failures);
      $fatal(1, "failures");
    end
    $display("RING TEST PASS");
    $finish;
  end

endmodule
