// ============================================================================
//  tb_mxu_cache.sv
//  Random port traffic against a cache scoreboard
// ============================================================================

module tb_mxu_cache;

  localparam int REQUESTERS = 10;
  localparam int LATENCY    = 4;

  // Longest port wait. Every other port can win against a waiting port at
  // most once, because its age restarts at zero when it is granted. The
  // other limits are those of the exhaustive search in model/arbiter_wait.c,
  // the first for a wait in which the port's choice stays, the second for
  // one in which new requesters take it.
  localparam int LOSS_BOUND       = 2;
  localparam int READ_PORT_BOUND  = 6;
  localparam int WRITE_PORT_BOUND = 4;
  localparam int RP0_CHANGE_BOUND = 12;
  localparam int RP1_CHANGE_BOUND = 8;

  // Requester numbering in this bench: 0 to 3 RP0, 4 and 5 RP1, 6 to 9 WP
  localparam int FIRST_RP1 = 4;
  localparam int FIRST_WP  = 6;

  typedef struct {
    logic [1:0]        order;
    logic [3:0]        wx;
    logic [3:0]        wy;
    logic [1:0]        line;
    logic [15:0][31:0] data;
  } access_t;

  typedef struct {
    longint            due;
    int                requester;
    access_t           access;
    logic [15:0][31:0] expected;
  } pending_read_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              test_enable;
  logic [3:0]        rp0_req;
  logic [3:0][1:0]   rp0_order;
  logic [3:0][3:0]   rp0_wx;
  logic [3:0][3:0]   rp0_wy;
  logic [3:0][1:0]   rp0_line;
  logic [3:0]        rp0_gnt;
  logic [3:0]        rp0_valid;
  logic [511:0]      rp0_data;
  logic [1:0]        rp1_req;
  logic [1:0][1:0]   rp1_order;
  logic [1:0][3:0]   rp1_wx;
  logic [1:0][3:0]   rp1_wy;
  logic [1:0][1:0]   rp1_line;
  logic [1:0]        rp1_gnt;
  logic [1:0]        rp1_valid;
  logic [511:0]      rp1_data;
  logic [3:0]        wp_req;
  logic [3:0][1:0]   wp_order;
  logic [3:0][3:0]   wp_wx;
  logic [3:0][3:0]   wp_wy;
  logic [3:0][1:0]   wp_line;
  logic [3:0][511:0] wp_data;
  logic [3:0]        wp_gnt;

  mxu_cache dut (
    .clk         (clk),
    .rst_n       (rst_n),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Requester state
  // ==========================================================================

  // Scripted requests wait in a ring per requester. An array of queues
  // is avoided because Verilator 5.046 loses its elements under a
  // variable index.
  localparam int SCRIPT_DEPTH = 512;

  logic    active  [REQUESTERS];
  access_t current [REQUESTERS];
  access_t script  [REQUESTERS][SCRIPT_DEPTH];
  int      script_head  [REQUESTERS];
  int      script_count [REQUESTERS];
  int      gap     [REQUESTERS];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rp0_req[r]   = active[r];
      rp0_order[r] = current[r].order;
      rp0_wx[r]    = current[r].wx;
      rp0_wy[r]    = current[r].wy;
      rp0_line[r]  = current[r].line;
    end
    for (int r = 0; r < 2; r++) begin
      rp1_req[r]   = active[FIRST_RP1 + r];
      rp1_order[r] = current[FIRST_RP1 + r].order;
      rp1_wx[r]    = current[FIRST_RP1 + r].wx;
      rp1_wy[r]    = current[FIRST_RP1 + r].wy;
      rp1_line[r]  = current[FIRST_RP1 + r].line;
    end
    for (int r = 0; r < 4; r++) begin
      wp_req[r]   = active[FIRST_WP + r];
      wp_order[r] = current[FIRST_WP + r].order;
      wp_wx[r]    = current[FIRST_WP + r].wx;
      wp_wy[r]    = current[FIRST_WP + r].wy;
      wp_line[r]  = current[FIRST_WP + r].line;
      wp_data[r]  = current[FIRST_WP + r].data;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [31:0] element [64][64];

  // Element of slot s relative to the window, from the order table
  function automatic bit slot_element(input access_t access, input int s, output int x, output int y);
    unique case (access.order)
      2'd0: begin
        x = s % 4;
        y = s / 4;
        return 1'b1;
      end
      2'd1: begin
        x = s / 4;
        y = s % 4;
        return 1'b1;
      end
      2'd2: begin
        x = s;
        y = int'(access.line);
        return s < 4;
      end
      default: begin
        x = int'(access.line);
        y = s;
        return s < 4;
      end
    endcase
  endfunction

  function automatic logic [7:0] access_banks(input access_t access);
    logic [7:0] banks;
    int         x;
    int         y;
    banks = '0;
    for (int s = 0; s < 16; s++) begin
      if (slot_element(access, s, x, y)) begin
        banks[(y * 4 + x) / 2] = 1'b1;
      end
    end
    return banks;
  endfunction

  function automatic logic [15:0][31:0] model_read(input access_t access);
    logic [15:0][31:0] slots;
    int                x;
    int                y;
    slots = '0;
    for (int s = 0; s < 16; s++) begin
      if (slot_element(access, s, x, y)) begin
        slots[s] = element[int'(access.wy) * 4 + y][int'(access.wx) * 4 + x];
      end
    end
    return slots;
  endfunction

  // The write port takes the transposed code as window order
  task automatic model_write(input access_t access);
    access_t as_written;
    int      x;
    int      y;
    as_written = access;
    if (access.order == 2'd1) begin
      as_written.order = 2'd0;
    end
    for (int s = 0; s < 16; s++) begin
      if (slot_element(as_written, s, x, y)) begin
        element[int'(access.wy) * 4 + y][int'(access.wx) * 4 + x] = access.data[s];
      end
    end
  endtask

  function automatic logic [15:0] used_slots(input access_t access);
    return (access.order[1]) ? 16'h000F : 16'hFFFF;
  endfunction

  // ==========================================================================
  // Bank write correction
  // ==========================================================================

  // The behavioural SRAM ORs a write into the old word. Clearing the word
  // before each write edge gives the overwrite of the real macro, so the
  // kept half of a column write must come through the merge.
  `define CLEAR_WRITTEN_WORD(BANK) \
    if (dut.BANK.u_sram.ce_in && dut.BANK.u_sram.we_in) begin \
      dut.BANK.u_sram.mem[dut.BANK.u_sram.addr_in] = '0; \
    end

  task automatic clear_written_words();
    `CLEAR_WRITTEN_WORD(u_bank0)
    `CLEAR_WRITTEN_WORD(u_bank1)
    `CLEAR_WRITTEN_WORD(u_bank2)
    `CLEAR_WRITTEN_WORD(u_bank3)
    `CLEAR_WRITTEN_WORD(u_bank4)
    `CLEAR_WRITTEN_WORD(u_bank5)
    `CLEAR_WRITTEN_WORD(u_bank6)
    `CLEAR_WRITTEN_WORD(u_bank7)
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  longint        cycle;
  int            errors;
  int            show_errors;
  pending_read_t expect_rp0 [$];
  pending_read_t expect_rp1 [$];
  logic          granted [REQUESTERS];
  int            wait_cycles [REQUESTERS];
  int            port_wait [3];
  int            max_wait [REQUESTERS];
  int            max_port_wait [3];
  int            port_losses [3];
  int            port_holds [3];
  int            pointer [3];
  int            wait_histogram [3][16];
  int            first_candidate [3];
  logic          choice_changed [3];
  logic [7:0]    write_banks_1;
  logic [7:0]    write_banks_2;
  logic          write_column_1;
  logic [3:0]    write_wx_1;
  logic [3:0]    write_wy_1;
  longint        grant_cycle [REQUESTERS];
  int            grant_gap [REQUESTERS];
  longint        gap_from;
  access_t       last_write;
  longint        last_write_cycle;
  int            reads_checked;
  int            writes_done;
  int            column_pairs;
  int            order_count [3][4];
  int            denied_cycles [3];

  function automatic int port_of(input int r);
    if (r < FIRST_RP1) begin
      return 0;
    end else if (r < FIRST_WP) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic int port_bound(input int p);
    return (p == 2) ? WRITE_PORT_BOUND : READ_PORT_BOUND;
  endfunction

  function automatic int change_bound(input int p);
    return (p == 2) ? WRITE_PORT_BOUND : ((p == 0) ? RP0_CHANGE_BOUND : RP1_CHANGE_BOUND);
  endfunction

  // Holds from the writes granted one and two cycles back
  function automatic bit write_held(input int p, input access_t access);
    logic [7:0] banks;
    bit         same_address;
    banks        = access_banks(access);
    same_address = access.wx == write_wx_1 && access.wy == write_wy_1;
    if (p == 2) begin
      return (banks & write_banks_1) != '0;
    end
    return (banks & write_banks_2) != '0
           || (write_column_1 && (banks & write_banks_1) != '0)
           || ((banks & write_banks_1) != '0 && same_address);
  endfunction

  function automatic int first_requester(input int p);
    return (p == 0) ? 0 : ((p == 1) ? FIRST_RP1 : FIRST_WP);
  endfunction

  function automatic int port_requesters(input int p);
    return (p == 1) ? 2 : 4;
  endfunction

  // A requester is passed over by at most all others of its port once
  function automatic int requester_bound(input int r);
    return port_requesters(port_of(r)) * (change_bound(port_of(r)) + 1) - 1;
  endfunction

  // Tie order WP, RP0, RP1
  function automatic int tie_rank(input int p);
    return (p == 2) ? 2 : ((p == 0) ? 1 : 0);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= show_errors) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_output(input int port, input logic [3:0] valid, input logic [511:0] data);
    pending_read_t     head;
    logic [15:0][31:0] slots;
    logic [15:0]       used;
    bit                due;
    due = 1'b0;
    if (port == 0) begin
      if (expect_rp0.size() > 0 && expect_rp0[0].due == cycle) begin
        head = expect_rp0.pop_front();
        due  = 1'b1;
      end
    end else begin
      if (expect_rp1.size() > 0 && expect_rp1[0].due == cycle) begin
        head = expect_rp1.pop_front();
        due  = 1'b1;
      end
    end
    if (!due) begin
      if (valid != '0) begin
        fail($sformatf("RP%0d valid %b with no read due", port, valid));
      end
      return;
    end
    if (valid != (4'b0001 << head.requester)) begin
      fail($sformatf("RP%0d valid %b, expected requester %0d", port, valid, head.requester));
    end
    slots = data;
    used  = used_slots(head.access);
    for (int s = 0; s < 16; s++) begin
      if (used[s] && slots[s] !== head.expected[s]) begin
        fail($sformatf("RP%0d requester %0d order %0d window (%0d,%0d) line %0d slot %0d: %08x, expected %08x",
                       port, head.requester, head.access.order, head.access.wx, head.access.wy,
                       head.access.line, s, slots[s], head.expected[s]));
      end
    end
    reads_checked++;
  endtask

  task automatic monitor();
    logic [9:0]    grant;
    logic [7:0]    taken;
    logic [7:0]    banks;
    logic [7:0]    next_banks;
    logic          next_column;
    logic [3:0]    next_wx;
    logic [3:0]    next_wy;
    logic [2:0]    port_granted;
    logic [2:0]    port_active;
    pending_read_t entry;
    int            port;
    int            order_code;
    int            candidate [3];
    logic [7:0]    candidate_banks [3];
    logic          candidate_held [3];

    clear_written_words();

    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 12) begin
      $display("trace %0d: rp0 %b/%b rp1 %b/%b wp %b/%b ages %0d %0d %0d writes %b %b", cycle,
               rp0_req, rp0_gnt, rp1_req, rp1_gnt, wp_req, wp_gnt,
               dut.u_arbiter.age_q[0], dut.u_arbiter.age_q[1], dut.u_arbiter.age_q[2],
               dut.u_arbiter.write_banks_q1, dut.u_arbiter.write_banks_q2);
      for (int r = 0; r < REQUESTERS; r++) begin
        if (active[r]) begin
          $display("    requester %0d order %0d line %0d banks %b", r, current[r].order, current[r].line,
                   access_banks(current[r]));
        end
      end
    end

    // outputs of reads granted four cycles ago
    check_output(0, rp0_valid, rp0_data);
    check_output(1, {2'b00, rp1_valid}, rp1_data);

    // grant legality
    grant = {wp_gnt, rp1_gnt, rp0_gnt};
    if ((rp0_gnt & ~rp0_req) != '0 || (rp1_gnt & ~rp1_req) != '0 || (wp_gnt & ~wp_req) != '0) begin
      fail("grant without request");
    end
    if ($countones(rp0_gnt) > 1 || $countones(rp1_gnt) > 1 || $countones(wp_gnt) > 1) begin
      fail("two grants on one port");
    end

    taken        = '0;
    port_granted = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      granted[r] = grant[r] && active[r];
      if (granted[r]) begin
        banks = access_banks(current[r]);
        port  = port_of(r);
        if ((banks & taken) != '0) begin
          fail($sformatf("requester %0d granted banks %b already taken %b", r, banks, taken));
        end
        if (write_held(port, current[r])) begin
          fail($sformatf("requester %0d granted on banks %b held by the write pipeline", r, banks));
        end
        order_code                     = int'(current[r].order);
        taken                          = taken | banks;
        port_granted[port]             = 1'b1;
        order_count[port][order_code] += 1;
        if (grant_cycle[r] >= gap_from && cycle - grant_cycle[r] > longint'(grant_gap[r])) begin
          grant_gap[r] = int'(cycle - grant_cycle[r]);
        end
        grant_cycle[r]                 = cycle;
      end
    end

    // reads see every write granted in an earlier cycle
    for (int r = 0; r < FIRST_WP; r++) begin
      if (granted[r]) begin
        entry.due       = cycle + longint'(LATENCY);
        entry.requester = (r < FIRST_RP1) ? r : r - FIRST_RP1;
        entry.access    = current[r];
        entry.expected  = model_read(current[r]);
        if (r < FIRST_RP1) begin
          expect_rp0.push_back(entry);
        end else begin
          expect_rp1.push_back(entry);
        end
      end
    end

    next_banks  = '0;
    next_column = 1'b0;
    next_wx     = write_wx_1;
    next_wy     = write_wy_1;
    for (int r = FIRST_WP; r < REQUESTERS; r++) begin
      if (granted[r]) begin
        model_write(current[r]);
        writes_done++;
        next_banks  = access_banks(current[r]);
        next_column = current[r].order == 2'd3;
        next_wx     = current[r].wx;
        next_wy     = current[r].wy;
        if (current[r].order == 2'd3) begin
          if (last_write_cycle == cycle - 2 && last_write.order == 2'd3
              && last_write.wx == current[r].wx && last_write.wy == current[r].wy
              && (last_write.line ^ current[r].line) == 2'd1) begin
            column_pairs++;
          end
        end
        last_write       = current[r];
        last_write_cycle = cycle;
      end
    end

    // round robin, age order and waiting limits
    for (int p = 0; p < 3; p++) begin
      candidate[p]   = -1;
      port_active[p] = 1'b0;
      for (int k = 0; k < port_requesters(p); k++) begin
        int r;
        r = first_requester(p) + (pointer[p] + k) % port_requesters(p);
        if (active[r] && candidate[p] < 0) begin
          candidate[p] = r;
        end
      end
      if (candidate[p] >= 0) begin
        port_active[p]     = 1'b1;
        candidate_banks[p] = access_banks(current[candidate[p]]);
        candidate_held[p]  = write_held(p, current[candidate[p]]);
      end else begin
        candidate_banks[p] = '0;
        candidate_held[p]  = 1'b0;
      end
    end

    // the write port gives way to an older read port on a shared bank
    for (int q = 0; q < 2; q++) begin
      if (port_active[2] && port_active[q] && port_wait[q] > port_wait[2]
          && (candidate_banks[q] & candidate_banks[2]) != '0) begin
        if (port_granted[2]) begin
          fail($sformatf("write granted over an older read port %0d on a shared bank", q));
        end
        candidate_held[2] = 1'b1;
      end
    end

    for (int p = 0; p < 3; p++) begin
      if (port_granted[p]) begin
        if (!granted[candidate[p]]) begin
          fail($sformatf("port %0d granted out of round-robin order, expected requester %0d", p, candidate[p]));
        end
        for (int k = 0; k < port_requesters(p); k++) begin
          if (granted[first_requester(p) + k]) begin
            pointer[p] = (k + 1) % port_requesters(p);
          end
        end
      end else if (port_active[p] && !candidate_held[p]) begin
        bit beaten;
        beaten = 1'b0;
        for (int q = 0; q < 3; q++) begin
          if (q != p && port_granted[q] && (candidate_banks[q] & candidate_banks[p]) != '0) begin
            if (port_wait[q] > port_wait[p] || (port_wait[q] == port_wait[p] && tie_rank(q) > tie_rank(p))) begin
              beaten = 1'b1;
            end
          end
        end
        // a lower port granted on shared banks is legal only behind a winner
        if (!beaten) begin
          fail($sformatf("port %0d denied without a conflicting winner", p));
        end
      end
    end

    for (int r = 0; r < REQUESTERS; r++) begin
      if (active[r] && !granted[r]) begin
        wait_cycles[r]++;
        if (wait_cycles[r] > max_wait[r]) begin
          max_wait[r] = wait_cycles[r];
        end
        if (wait_cycles[r] == requester_bound(r) + 1) begin
          fail($sformatf("requester %0d waited more than %0d cycles", r, requester_bound(r)));
        end
      end else begin
        wait_cycles[r] = 0;
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (port_active[p] && !port_granted[p]) begin
        if (port_wait[p] == 0) begin
          first_candidate[p] = candidate[p];
          choice_changed[p]  = 1'b0;
        end else if (candidate[p] != first_candidate[p]) begin
          choice_changed[p] = 1'b1;
        end
        port_wait[p]++;
        denied_cycles[p]++;
        if (candidate_held[p]) begin
          port_holds[p]++;
        end else begin
          port_losses[p]++;
        end
        if (port_wait[p] > max_port_wait[p]) begin
          max_port_wait[p] = port_wait[p];
        end
        if (!choice_changed[p] && port_wait[p] == port_bound(p) + 1) begin
          fail($sformatf("port %0d waited more than %0d cycles for one choice", p, port_bound(p)));
        end
        if (port_wait[p] == change_bound(p) + 1) begin
          fail($sformatf("port %0d waited more than %0d cycles", p, change_bound(p)));
        end
        if (port_losses[p] == LOSS_BOUND + 1) begin
          fail($sformatf("port %0d lost arbitration more than %0d times in a row", p, LOSS_BOUND));
        end
      end else begin
        if (port_wait[p] > 0) begin
          wait_histogram[p][port_wait[p]] += 1;
        end
        port_wait[p]   = 0;
        port_losses[p] = 0;
        port_holds[p]  = 0;
      end
    end

    write_banks_2  = write_banks_1;
    write_banks_1  = next_banks;
    write_column_1 = next_column;
    write_wx_1     = next_wx;
    write_wy_1     = next_wy;
  endtask

  // ==========================================================================
  // Request generation
  // ==========================================================================

  logic running;
  logic random_traffic;
  int   load_percent;
  int   gap_limit;
  int near_percent;
  int column_percent;

  function automatic access_t random_access(input bit write);
    access_t access;
    int      pick;
    pick = $urandom_range(99);
    if (pick < column_percent) begin
      access.order = 2'd3;
    end else begin
      access.order = 2'($urandom_range(2));
    end
    if ($urandom_range(99) < near_percent) begin
      access.wx = 4'($urandom_range(1));
      access.wy = 4'($urandom_range(1));
    end else begin
      access.wx = 4'($urandom_range(15));
      access.wy = 4'($urandom_range(15));
    end
    access.line = 2'($urandom_range(3));
    for (int s = 0; s < 16; s++) begin
      access.data[s] = write ? $urandom() : 32'h0;
    end
    return access;
  endfunction

  function automatic access_t make_access(
    input logic [1:0] order,
    input logic [3:0] wx,
    input logic [3:0] wy,
    input logic [1:0] line
  );
    access_t access;
    access.order = order;
    access.wx    = wx;
    access.wy    = wy;
    access.line  = line;
    for (int s = 0; s < 16; s++) begin
      access.data[s] = $urandom();
    end
    return access;
  endfunction

  task automatic push(input int r, input access_t access);
    if (script_count[r] == SCRIPT_DEPTH) begin
      $fatal(1, "FAIL: request script of requester %0d overflows", r);
    end
    script[r][(script_head[r] + script_count[r]) % SCRIPT_DEPTH] = access;
    script_count[r]++;
  endtask

  // after the edge: retire granted requests, raise scripted ones
  task automatic advance_requesters();
    for (int r = 0; r < REQUESTERS; r++) begin
      if (granted[r]) begin
        active[r] = 1'b0;
        gap[r]    = (gap_limit == 0) ? 0 : $urandom_range(gap_limit);
      end
      if (random_traffic && script_count[r] == 0 && $urandom_range(99) < load_percent) begin
        push(r, random_access(port_of(r) == 2));
      end
      if (!active[r]) begin
        if (gap[r] > 0) begin
          gap[r]--;
        end else if (script_count[r] > 0) begin
          current[r]      = script[r][script_head[r]];
          script_head[r]  = (script_head[r] + 1) % SCRIPT_DEPTH;
          script_count[r] = script_count[r] - 1;
          active[r]       = 1'b1;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      monitor();
    end
  end

  always @(posedge clk) begin
    if (running) begin
      #1;
      cycle++;
      advance_requesters();
    end
  end

  function automatic bit idle();
    for (int r = 0; r < REQUESTERS; r++) begin
      if (active[r] || script_count[r] > 0) begin
        return 1'b0;
      end
    end
    return expect_rp0.size() == 0 && expect_rp1.size() == 0;
  endfunction

  task automatic drain();
    int limit;
    random_traffic = 1'b0;
    limit          = 0;
    @(posedge clk);
    while (!idle() && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (!idle()) begin
      fail("traffic did not drain");
    end
  endtask

  // ==========================================================================
  // Directed checks
  // ==========================================================================

  task automatic expect_spacing(input string name, input int first, input int second, input int spacing);
    longint distance;
    distance = grant_cycle[second] - grant_cycle[first];
    if (distance < 0) begin
      distance = -distance;
    end
    if (distance != longint'(spacing)) begin
      fail($sformatf("%s: grants %0d cycles apart, expected %0d", name, distance, spacing));
    end
  endtask

  task automatic expect_order(input string name, input int first, input int second, input int spacing);
    if (grant_cycle[second] - grant_cycle[first] != longint'(spacing)) begin
      fail($sformatf("%s: second grant %0d cycles after the first, expected %0d", name,
                     grant_cycle[second] - grant_cycle[first], spacing));
    end
  endtask

  // Reset for one edge, k edges after the edge that ends the grant of a
  // write. The bank write registers are loaded at the third edge, so the
  // write is lost when the reset is seen at that edge or earlier.
  task automatic reset_during_write(input int k, input bit column);
    access_t           access;
    longint            last_grant;
    logic [7:0]        banks;
    logic [7:0]        address;
    logic [7:0][63:0]  old_words;
    logic [7:0][63:0]  words;
    logic [7:0][63:0]  expected;
    logic [15:0][31:0] old_slots;
    bit                lands;

    access  = make_access(column ? 2'd3 : 2'd0, 4'(k + 2), 4'd14, 2'(k));
    banks   = access_banks(access);
    address = {access.wy, access.wx};
    lands   = k >= 2;
    for (int b = 0; b < 8; b++) begin
      old_words[b] = sram_word(b, address);
    end
    for (int w = 0; w < 16; w++) begin
      old_slots[w] = element[int'(access.wy) * 4 + w / 4][int'(access.wx) * 4 + w % 4];
    end

    last_grant = grant_cycle[FIRST_WP];
    push(FIRST_WP, access);
    while (grant_cycle[FIRST_WP] == last_grant) begin
      @(posedge clk);
    end
    repeat (k) @(posedge clk);
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int p = 0; p < 3; p++) begin
      pointer[p] = 0;
    end
    write_banks_1  = '0;
    write_banks_2  = '0;
    write_column_1 = 1'b0;
    repeat (6) @(posedge clk);

    // the scoreboard took the write at its grant
    if (!lands) begin
      for (int w = 0; w < 16; w++) begin
        element[int'(access.wy) * 4 + w / 4][int'(access.wx) * 4 + w % 4] = old_slots[w];
      end
    end
    for (int b = 0; b < 8; b++) begin
      words[b] = sram_word(b, address);
      for (int h = 0; h < 2; h++) begin
        expected[b][32*h +: 32] = element[int'(access.wy) * 4 + (2 * b + h) / 4][int'(access.wx) * 4 + (2 * b + h) % 4];
      end
      if (words[b] !== expected[b]) begin
        fail($sformatf("reset %0d edges into a %s write: bank %0d holds %016x, expected %016x (%s)",
                       k, column ? "column" : "window", b, words[b], expected[b],
                       lands ? "written" : "old word"));
      end
    end
    if (!lands && banks != '0 && words != old_words) begin
      fail("reset: a lost write changed a bank");
    end
  endtask

  function automatic logic [63:0] sram_word(input int b, input logic [7:0] address);
    unique case (b)
      0: return dut.u_bank0.u_sram.mem[address];
      1: return dut.u_bank1.u_sram.mem[address];
      2: return dut.u_bank2.u_sram.mem[address];
      3: return dut.u_bank3.u_sram.mem[address];
      4: return dut.u_bank4.u_sram.mem[address];
      5: return dut.u_bank5.u_sram.mem[address];
      6: return dut.u_bank6.u_sram.mem[address];
      default: return dut.u_bank7.u_sram.mem[address];
    endcase
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int seed;
  int random_cycles;
  int pairs_before;
  int trace_from;
  longint copy_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("show_errors=%d", show_errors)) begin
      show_errors = 20;
    end
    if (!$value$plusargs("trace=%d", trace_from)) begin
      trace_from = -1;
    end
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 60000;
    end
    void'($urandom(seed));

    running           = 1'b0;
    random_traffic    = 1'b0;
    errors            = 0;
    cycle             = 0;
    write_banks_1     = '0;
    write_banks_2     = '0;
    write_column_1    = 1'b0;
    write_wx_1        = '0;
    write_wy_1        = '0;
    last_write_cycle  = -10;
    reads_checked     = 0;
    writes_done       = 0;
    column_pairs      = 0;
    gap_limit         = 0;
    load_percent      = 0;
    near_percent      = 0;
    column_percent    = 25;
    for (int r = 0; r < REQUESTERS; r++) begin
      active[r]      = 1'b0;
      granted[r]     = 1'b0;
      gap[r]          = 0;
      script_head[r]  = 0;
      script_count[r] = 0;
      wait_cycles[r] = 0;
      max_wait[r]    = 0;
      grant_cycle[r] = 0;
      grant_gap[r]   = 0;
      gap_from       = 0;
      current[r]     = make_access(0, 0, 0, 0);
    end
    for (int p = 0; p < 3; p++) begin
      port_wait[p]     = 0;
      port_losses[p]   = 0;
      port_holds[p]    = 0;
      pointer[p]       = 0;
      first_candidate[p] = -1;
      choice_changed[p]  = 1'b0;
      for (int w = 0; w < 16; w++) begin
        wait_histogram[p][w] = 0;
      end
      max_port_wait[p] = 0;
      denied_cycles[p] = 0;
      for (int o = 0; o < 4; o++) begin
        order_count[p][o] = 0;
      end
    end

    test_mode   = 1'b0;
    test_enable = 1'b0;
    rst_n       = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    running = 1'b1;

    // fill every window through the DMA load requester
    for (int a = 0; a < 256; a++) begin
      push(FIRST_WP + 3, make_access(0, a % 16, a / 16, 0));
    end
    drain();

    // back-to-back column writes to x and x + 1 of one window, from one
    // requester and from two, each followed by reads of the window
    pairs_before = column_pairs;
    for (int n = 0; n < 64; n++) begin
      int wx;
      int wy;
      int line;
      wx   = $urandom_range(15);
      wy   = $urandom_range(15);
      line = 2 * $urandom_range(1);
      if (n < 32) begin
        push(FIRST_WP + n % 4, make_access(3, wx, wy, line));
        push(FIRST_WP + n % 4, make_access(3, wx, wy, line + 1));
      end else begin
        push(FIRST_WP + n % 4, make_access(3, wx, wy, line + 1));
        push(FIRST_WP + (n + 1) % 4, make_access(3, wx, wy, line));
      end
      drain();
      push(n % 4, make_access(0, wx, wy, 0));
      push(FIRST_RP1 + n % 2, make_access(1, wx, wy, 0));
      push(n % 4, make_access(3, wx, wy, line));
      push(FIRST_RP1 + n % 2, make_access(3, wx, wy, line + 1));
      drain();
    end
    if (column_pairs - pairs_before != 64) begin
      fail($sformatf("%0d of 64 directed column pairs were back to back", column_pairs - pairs_before));
    end
    pairs_before = column_pairs;

    // ------------------------------------------------------------------------
    // Directed write timing
    // ------------------------------------------------------------------------

    // back-to-back writes from two requesters, on shared and on other banks
    push(FIRST_WP, make_access(0, 3, 4, 0));
    push(FIRST_WP + 1, make_access(0, 5, 6, 0));
    drain();
    expect_spacing("window writes on shared banks", FIRST_WP, FIRST_WP + 1, 2);
    push(FIRST_WP + 2, make_access(2, 3, 4, 0));
    push(FIRST_WP + 3, make_access(2, 5, 6, 1));
    drain();
    expect_spacing("row writes on other banks", FIRST_WP + 2, FIRST_WP + 3, 1);
    push(FIRST_WP, make_access(3, 7, 8, 0));
    push(FIRST_WP + 1, make_access(3, 7, 8, 2));
    drain();
    expect_spacing("column writes on other banks", FIRST_WP, FIRST_WP + 1, 1);

    // a read in the cycle after a write to the same address waits for the
    // write, and one to another address does not
    push(FIRST_WP + 2, make_access(0, 9, 9, 0));
    push(1, make_access(0, 9, 9, 0));
    drain();
    expect_order("read after write, same address", FIRST_WP + 2, 1, 3);
    push(FIRST_WP + 2, make_access(0, 9, 9, 0));
    push(FIRST_RP1, make_access(1, 9, 10, 0));
    drain();
    expect_order("read after write, other address", FIRST_WP + 2, FIRST_RP1, 1);
    push(FIRST_WP + 3, make_access(3, 9, 9, 1));
    push(2, make_access(0, 9, 10, 0));
    drain();
    expect_order("read after column write, other address", FIRST_WP + 3, 2, 3);
    push(FIRST_WP + 3, make_access(2, 9, 9, 1));
    push(FIRST_RP1 + 1, make_access(2, 9, 9, 2));
    drain();
    expect_order("row read beside row write, same address", FIRST_WP + 3, FIRST_RP1 + 1, 0);

    // copy engine pattern: window reads and writes alternate on all banks
    for (int r = 0; r < REQUESTERS; r++) begin
      grant_gap[r] = 0;
    end
    gap_from = cycle;
    for (int n = 0; n < 32; n++) begin
      push(2, make_access(0, n % 8, 12 + n / 8, 0));
      push(FIRST_WP + 2, make_access(0, 8 + n % 8, 12 + n / 8, 0));
    end
    copy_start = cycle;
    drain();
    if (grant_gap[2] != 2 || grant_gap[FIRST_WP + 2] != 2) begin
      fail($sformatf("copy pattern: longest gaps between grants %0d (reads) and %0d (writes), expected 2",
                     grant_gap[2], grant_gap[FIRST_WP + 2]));
    end
    $display("copy pattern: 32 windows moved, last write granted %0d cycles after the start",
             grant_cycle[FIRST_WP + 2] - copy_start);

    // reset in mid-write
    for (int k = 0; k < 8; k++) begin
      reset_during_write(k % 4, k >= 4);
    end

    // random traffic in load profiles
    for (int phase = 0; phase < 6; phase++) begin
      unique case (phase)
        0: begin
          load_percent   = 90;
          gap_limit      = 0;
          near_percent   = 80;
          column_percent = 25;
        end
        1: begin
          load_percent   = 30;
          gap_limit      = 3;
          near_percent   = 50;
          column_percent = 25;
        end
        2: begin
          load_percent   = 100;
          gap_limit      = 0;
          near_percent   = 100;
          column_percent = 70;
        end
        3: begin
          load_percent   = 10;
          gap_limit      = 6;
          near_percent   = 20;
          column_percent = 10;
        end
        4: begin
          load_percent   = 100;
          gap_limit      = 0;
          near_percent   = 30;
          column_percent = 40;
        end
        default: begin
          load_percent   = 60;
          gap_limit      = 1;
          near_percent   = 90;
          column_percent = 25;
        end
      endcase
      random_traffic = 1'b1;
      repeat (random_cycles / 6) @(posedge clk);
    end
    drain();

    // final read-back of the whole space
    for (int a = 0; a < 256; a++) begin
      push(FIRST_RP1 + a % 2, make_access(a % 2, a % 16, a / 16, 0));
    end
    drain();

    $display("cycles %0d, reads checked %0d, writes %0d, back-to-back column pairs %0d",
             cycle, reads_checked, writes_done, column_pairs);
    for (int p = 0; p < 3; p++) begin
      string waits;
      waits = "";
      for (int w = 1; w < 13; w++) begin
        waits = {waits, $sformatf(" %0d", wait_histogram[p][w])};
      end
      $display("port %0d: grants by order %0d %0d %0d %0d, denied cycles %0d, longest wait %0d, waits of 1 to 12 cycles%s",
               p, order_count[p][0], order_count[p][1], order_count[p][2], order_count[p][3],
               denied_cycles[p], max_port_wait[p], waits);
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      $display("requester %0d: longest wait %0d (limit %0d)", r, max_wait[r], requester_bound(r));
    end

    // every order on every port, conflicts and column pairs seen
    for (int p = 0; p < 3; p++) begin
      for (int o = 0; o < 4; o++) begin
        if (order_count[p][o] == 0) begin
          fail($sformatf("port %0d never granted order %0d", p, o));
        end
      end
      if (denied_cycles[p] == 0) begin
        fail($sformatf("port %0d never lost arbitration", p));
      end
    end
    if (column_pairs == pairs_before) begin
      fail("no back-to-back column pair in random traffic");
    end

    if (errors == 0) begin
      $display("PASS: mxu_cache, seed %0d, %0d reads checked", seed, reads_checked);
    end else begin
      $fatal(1, "FAIL: mxu_cache, seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
