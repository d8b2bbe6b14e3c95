// ============================================================================
//  tb_mxu_cache_write.sv
//  Directed and stream cases of the write pipeline
// ============================================================================

module tb_mxu_cache_write;

  localparam int REQUESTERS = 10;
  localparam int FIRST_RP1  = 4;
  localparam int FIRST_WP   = 6;
  localparam int LATENCY    = 4;

  // Bank edges after the grant cycle
  localparam int READ_EDGE        = 2;
  localparam int COLUMN_READ_EDGE = 3;
  localparam int WRITE_EDGE       = 4;

  // Longest waits of a port, same choice and choice changed
  localparam int WP_SAME       = 4;
  localparam int RP0_SAME      = 6;
  localparam int RP1_SAME      = 6;
  localparam int WP_CHANGED    = 4;
  localparam int RP0_CHANGED   = 12;
  localparam int RP1_CHANGED   = 8;

  localparam logic [1:0] WINDOW     = 2'd0;
  localparam logic [1:0] TRANSPOSED = 2'd1;
  localparam logic [1:0] ROW        = 2'd2;
  localparam logic [1:0] COLUMN     = 2'd3;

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
    .test_mode   (1'b0),
    .test_enable (1'b0),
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
  // Requesters
  // ==========================================================================

  // Requesters 0 to 3 are RP0, 4 and 5 RP1, 6 to 9 WP
  localparam int SCRIPT_DEPTH = 64;

  logic    active   [REQUESTERS];
  access_t current  [REQUESTERS];
  access_t script   [REQUESTERS][SCRIPT_DEPTH];
  int      script_head  [REQUESTERS];
  int      script_count [REQUESTERS];
  int      stream   [REQUESTERS];
  longint  grant_cycle  [REQUESTERS];
  logic    granted  [REQUESTERS];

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

  function automatic int port_of(input int r);
    if (r < FIRST_RP1) begin
      return 0;
    end else if (r < FIRST_WP) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic access_t make_access(
    input logic [1:0] order,
    input int         wx,
    input int         wy,
    input int         line
  );
    access_t access;
    access.order = order;
    access.wx    = 4'(wx);
    access.wy    = 4'(wy);
    access.line  = 2'(line);
    for (int s = 0; s < 16; s++) begin
      access.data[s] = $urandom();
    end
    return access;
  endfunction

  // ==========================================================================
  // Images of the banks
  // ==========================================================================

  // The logical image takes every write at its grant and is what a read
  // granted later must return. The committed image takes a write when its
  // bank write edge is seen, and after a reset it replaces the logical one.
  logic [63:0] logical_word   [8][256];
  logic [63:0] committed_word [8][256];

  function automatic bit slot_element(input access_t access, input int s, output int x, output int y);
    unique case (access.order)
      WINDOW: begin
        x = s % 4;
        y = s / 4;
        return 1'b1;
      end
      TRANSPOSED: begin
        x = s / 4;
        y = s % 4;
        return 1'b1;
      end
      ROW: begin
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

  function automatic int slot_bank(input int x, input int y);
    return (y * 4 + x) / 2;
  endfunction

  function automatic int slot_half(input int x, input int y);
    return (y * 4 + x) % 2;
  endfunction

  function automatic logic [7:0] access_banks(input access_t access);
    logic [7:0] banks;
    int         x;
    int         y;
    banks = '0;
    for (int s = 0; s < 16; s++) begin
      if (slot_element(access, s, x, y)) begin
        banks[slot_bank(x, y)] = 1'b1;
      end
    end
    return banks;
  endfunction

  function automatic logic [7:0] access_address(input access_t access);
    return {access.wy, access.wx};
  endfunction

  function automatic logic [15:0][31:0] image_read(input access_t access);
    logic [15:0][31:0] slots;
    logic [7:0]        address;
    int                x;
    int                y;
    slots   = '0;
    address = access_address(access);
    for (int s = 0; s < 16; s++) begin
      if (slot_element(access, s, x, y)) begin
        slots[s] = logical_word[slot_bank(x, y)][address][32 * slot_half(x, y) +: 32];
      end
    end
    return slots;
  endfunction

  // The write port takes the transposed code as window order
  task automatic image_write(input access_t access);
    access_t    as_written;
    logic [7:0] address;
    int         x;
    int         y;
    as_written = access;
    if (access.order == TRANSPOSED) begin
      as_written.order = WINDOW;
    end
    address = access_address(access);
    for (int s = 0; s < 16; s++) begin
      if (slot_element(as_written, s, x, y)) begin
        logical_word[slot_bank(x, y)][address][32 * slot_half(x, y) +: 32] = access.data[s];
      end
    end
  endtask

  // ==========================================================================
  // Bank pins
  // ==========================================================================

  `define BANK_PINS(INDEX, BANK) \
    INDEX: begin \
      ce      = dut.BANK.u_sram.ce_in; \
      we      = dut.BANK.u_sram.we_in; \
      address = dut.BANK.u_sram.addr_in; \
      word    = dut.BANK.u_sram.wd_in; \
    end

  task automatic bank_pins(input int b, output logic ce, output logic we, output logic [7:0] address,
                           output logic [63:0] word);
    unique case (b)
      `BANK_PINS(0, u_bank0)
      `BANK_PINS(1, u_bank1)
      `BANK_PINS(2, u_bank2)
      `BANK_PINS(3, u_bank3)
      `BANK_PINS(4, u_bank4)
      `BANK_PINS(5, u_bank5)
      `BANK_PINS(6, u_bank6)
      default: begin
        ce      = dut.u_bank7.u_sram.ce_in;
        we      = dut.u_bank7.u_sram.we_in;
        address = dut.u_bank7.u_sram.addr_in;
        word    = dut.u_bank7.u_sram.wd_in;
      end
    endcase
  endtask

  // The kit's model ORs a write into the old word. The word is cleared just
  // before each write edge so that the bank overwrites as the macro does.
  `define CLEAR_WORD(INDEX, BANK) \
    INDEX: dut.BANK.u_sram.mem[address] = '0;

  task automatic clear_word(input int b, input logic [7:0] address);
    unique case (b)
      `CLEAR_WORD(0, u_bank0)
      `CLEAR_WORD(1, u_bank1)
      `CLEAR_WORD(2, u_bank2)
      `CLEAR_WORD(3, u_bank3)
      `CLEAR_WORD(4, u_bank4)
      `CLEAR_WORD(5, u_bank5)
      `CLEAR_WORD(6, u_bank6)
      default: dut.u_bank7.u_sram.mem[address] = '0;
    endcase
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
  // Monitor
  // ==========================================================================

  longint        cycle;
  int            errors;
  int            show_errors;
  pending_read_t expect_rp0 [$];
  pending_read_t expect_rp1 [$];

  // expected bank accesses by edge * 8 + bank: 1 read, 2 write
  int            access_kind    [longint];
  logic [7:0]    access_address_at [longint];
  logic [63:0]   access_word    [longint];

  // writes granted one and two cycles back
  logic [7:0]    write_banks_1;
  logic [7:0]    write_banks_2;
  logic          write_column_1;
  logic [7:0]    write_address_1;

  int            port_wait [3];
  int            max_port_wait [3];
  int            requester_wait [REQUESTERS];
  int            max_requester_wait [REQUESTERS];
  int            reads_checked;
  int            writes_granted;
  int            bank_writes_seen;
  int            reset_edges;
  int            reset_edge_accesses;
  longint        reference;
  int            stream_max [3];

  task automatic fail(input string message);
    errors++;
    if (errors <= show_errors) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_access(input longint edge_number, input int b, input int kind,
                               input logic [7:0] address, input logic [63:0] word);
    longint key;
    key = edge_number * 8 + longint'(b);
    if (access_kind.exists(key)) begin
      fail($sformatf("bank %0d has two accesses due at edge %0d", b, edge_number));
      return;
    end
    access_kind[key]       = kind;
    access_address_at[key] = address;
    access_word[key]       = word;
  endtask

  // Pins seen now are taken by the bank at the next edge
  task automatic check_banks();
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [63:0] word;
    longint      key;
    for (int b = 0; b < 8; b++) begin
      bank_pins(b, ce, we, address, word);
      key = (cycle + 1) * 8 + longint'(b);
      if (access_kind.exists(key)) begin
        if (ce !== 1'b1) begin
          fail($sformatf("bank %0d: no access at edge %0d, expected a %s of address %0d", b, cycle + 1,
                         (access_kind[key] == 2) ? "write" : "read", access_address_at[key]));
        end else if (we !== (access_kind[key] == 2)) begin
          fail($sformatf("bank %0d: we_in %b at edge %0d, expected a %s", b, we, cycle + 1,
                         (access_kind[key] == 2) ? "write" : "read"));
        end else if (address !== access_address_at[key]) begin
          fail($sformatf("bank %0d: address %0d at edge %0d, expected %0d", b, address, cycle + 1,
                         access_address_at[key]));
        end else if (access_kind[key] == 2 && word !== access_word[key]) begin
          fail($sformatf("bank %0d: wrote %016x to address %0d at edge %0d, expected %016x", b, word,
                         address, cycle + 1, access_word[key]));
        end
        if (access_kind[key] == 2) begin
          committed_word[b][access_address_at[key]] = access_word[key];
          bank_writes_seen++;
        end
        access_kind.delete(key);
        access_address_at.delete(key);
        access_word.delete(key);
        if (!rst_n) begin
          reset_edge_accesses++;
        end
      end else if (ce === 1'b1) begin
        fail($sformatf("bank %0d: unexpected %s of address %0d at edge %0d%s", b, we ? "write" : "read",
                       address, cycle + 1, rst_n ? "" : " (reset low)"));
      end
      if (ce === 1'b1 && we === 1'b1) begin
        clear_word(b, address);
      end
    end
  endtask

  task automatic check_output(input int port, input logic [3:0] valid, input logic [511:0] data);
    pending_read_t     head;
    logic [15:0][31:0] slots;
    bit                due;
    due = 1'b0;
    if (port == 0 && expect_rp0.size() > 0 && expect_rp0[0].due == cycle) begin
      head = expect_rp0.pop_front();
      due  = 1'b1;
    end
    if (port == 1 && expect_rp1.size() > 0 && expect_rp1[0].due == cycle) begin
      head = expect_rp1.pop_front();
      due  = 1'b1;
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
    for (int s = 0; s < (head.access.order[1] ? 4 : 16); s++) begin
      if (slots[s] !== head.expected[s]) begin
        fail($sformatf("RP%0d order %0d window (%0d,%0d) line %0d slot %0d: %08x, expected %08x", port,
                       head.access.order, head.access.wx, head.access.wy, head.access.line, s, slots[s],
                       head.expected[s]));
      end
    end
    reads_checked++;
  endtask

  // Hold of the write pipeline on a request in this cycle
  function automatic bit held(input int p, input access_t access);
    logic [7:0] banks;
    banks = access_banks(access);
    if (p == 2) begin
      return (banks & write_banks_1) != '0;
    end
    return (banks & write_banks_2) != '0
           || ((banks & write_banks_1) != '0 && (write_column_1 || access_address(access) == write_address_1));
  endfunction

  task automatic take_grants();
    logic [9:0]  grant;
    logic [7:0]  taken;
    logic [2:0]  port_granted;
    logic [7:0]  next_banks;
    logic        next_column;
    logic [7:0]  next_address;
    logic [7:0]  banks;
    logic [7:0]  address;

    grant = {wp_gnt, rp1_gnt, rp0_gnt};
    if ((rp0_gnt & ~rp0_req) != '0 || (rp1_gnt & ~rp1_req) != '0 || (wp_gnt & ~wp_req) != '0) begin
      fail("grant without request");
    end
    if ($countones(rp0_gnt) > 1 || $countones(rp1_gnt) > 1 || $countones(wp_gnt) > 1) begin
      fail("two grants on one port");
    end

    taken        = '0;
    port_granted = '0;
    next_banks   = '0;
    next_column  = 1'b0;
    next_address = write_address_1;

    // reads first, then the write: a read granted beside a write on other
    // banks must not see it
    for (int r = 0; r < REQUESTERS; r++) begin
      granted[r] = grant[r] && active[r];
      if (granted[r]) begin
        pending_read_t entry;
        banks   = access_banks(current[r]);
        address = access_address(current[r]);
        if ((banks & taken) != '0) begin
          fail($sformatf("requester %0d granted banks %b already granted %b", r, banks, taken));
        end
        if (held(port_of(r), current[r])) begin
          fail($sformatf("requester %0d granted on banks %b held by the write pipeline", r, banks));
        end
        taken                       = taken | banks;
        port_granted[port_of(r)]    = 1'b1;
        grant_cycle[r]              = cycle;
        if (port_of(r) < 2) begin
          entry.due       = cycle + LATENCY;
          entry.requester = (r < FIRST_RP1) ? r : r - FIRST_RP1;
          entry.access    = current[r];
          entry.expected  = image_read(current[r]);
          if (r < FIRST_RP1) begin
            expect_rp0.push_back(entry);
          end else begin
            expect_rp1.push_back(entry);
          end
          for (int b = 0; b < 8; b++) begin
            if (banks[b]) begin
              expect_access(cycle + READ_EDGE, b, 1, address, '0);
            end
          end
        end
      end
    end

    for (int r = FIRST_WP; r < REQUESTERS; r++) begin
      if (granted[r]) begin
        banks   = access_banks(current[r]);
        address = access_address(current[r]);
        image_write(current[r]);
        writes_granted++;
        for (int b = 0; b < 8; b++) begin
          if (banks[b]) begin
            if (current[r].order == COLUMN) begin
              expect_access(cycle + COLUMN_READ_EDGE, b, 1, address, '0);
            end
            expect_access(cycle + WRITE_EDGE, b, 2, address, logical_word[b][address]);
          end
        end
        next_banks   = banks;
        next_column  = current[r].order == COLUMN;
        next_address = address;
      end
    end

    // every denied port has a cause: a hold, a winner on a shared bank, or
    // for the write port an older read on a shared bank
    for (int p = 0; p < 3; p++) begin
      bit any_active;
      bit cause;
      any_active = 1'b0;
      cause      = 1'b0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (port_of(r) == p && active[r]) begin
          any_active = 1'b1;
          banks      = access_banks(current[r]);
          if (held(p, current[r]) || (banks & taken) != '0) begin
            cause = 1'b1;
          end
          if (p == 2) begin
            for (int q = 0; q < FIRST_WP; q++) begin
              if (active[q] && (access_banks(current[q]) & banks) != '0) begin
                cause = 1'b1;
              end
            end
          end
        end
      end
      if (any_active && !port_granted[p] && !cause) begin
        fail($sformatf("port %0d denied with no hold and no winner on its banks", p));
      end
      if (any_active && !port_granted[p]) begin
        port_wait[p]++;
        if (port_wait[p] > max_port_wait[p]) begin
          max_port_wait[p] = port_wait[p];
        end
      end else begin
        port_wait[p] = 0;
      end
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      if (active[r] && !granted[r]) begin
        requester_wait[r]++;
        if (requester_wait[r] > max_requester_wait[r]) begin
          max_requester_wait[r] = requester_wait[r];
        end
      end else begin
        requester_wait[r] = 0;
      end
    end

    write_banks_2   = write_banks_1;
    write_banks_1   = next_banks;
    write_column_1  = next_column;
    write_address_1 = next_address;
  endtask

  // A reset seen at the next edge clears every access due after it
  task automatic take_reset();
    longint limit;
    longint cancelled [$];
    limit = (cycle + 2) * 8;

    // keys are collected first because deleting inside foreach skips entries
    foreach (access_kind[key]) begin
      if (key >= limit) begin
        cancelled.push_back(key);
      end
    end
    foreach (cancelled[n]) begin
      access_kind.delete(cancelled[n]);
      access_address_at.delete(cancelled[n]);
      access_word.delete(cancelled[n]);
    end
    while (expect_rp0.size() > 0 && expect_rp0[expect_rp0.size() - 1].due > cycle) begin
      void'(expect_rp0.pop_back());
    end
    while (expect_rp1.size() > 0 && expect_rp1[expect_rp1.size() - 1].due > cycle) begin
      void'(expect_rp1.pop_back());
    end
    logical_word    = committed_word;
    write_banks_1   = '0;
    write_banks_2   = '0;
    write_column_1  = 1'b0;
    for (int p = 0; p < 3; p++) begin
      port_wait[p] = 0;
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      requester_wait[r] = 0;
    end
    reset_edges++;
  endtask

  longint trace_from;
  longint trace_to;

  always @(negedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      logic        ce;
      logic        we;
      logic [7:0]  address;
      logic [63:0] word;
      string       pins;
      pins = "";
      for (int b = 0; b < 8; b++) begin
        bank_pins(b, ce, we, address, word);
        pins = {pins, $sformatf(" %0d%s%0d", b, ce ? (we ? "w" : "r") : "-", address)};
      end
      $display("trace %0d: rst_n %b rp0 %b/%b rp1 %b/%b wp %b/%b banks%s", cycle, rst_n, rp0_req, rp0_gnt,
               rp1_req, rp1_gnt, wp_req, wp_gnt, pins);
    end
    check_banks();
    check_output(0, rp0_valid, rp0_data);
    check_output(1, {2'b00, rp1_valid}, rp1_data);
    take_grants();
    if (!rst_n) begin
      take_reset();
    end
  end

  // ==========================================================================
  // Request generation
  // ==========================================================================

  // stream kinds
  localparam int STREAM_OFF     = 0;
  localparam int STREAM_RANDOM  = 1;
  localparam int STREAM_WINDOW  = 2;
  localparam int STREAM_ROWS    = 3;
  localparam int STREAM_COLUMNS = 4;

  int stream_step [REQUESTERS];
  int near_percent;

  function automatic access_t stream_access(input int r);
    int wx;
    int wy;
    int line;
    if ($urandom_range(99) < near_percent) begin
      wx = $urandom_range(1);
      wy = $urandom_range(1);
    end else begin
      wx = $urandom_range(15);
      wy = $urandom_range(15);
    end
    line = $urandom_range(3);
    unique case (stream[r])
      STREAM_WINDOW:  return make_access(WINDOW, wx, wy, 0);
      STREAM_ROWS:    return make_access(ROW, wx, wy, (stream_step[r] + r) % 4);
      // lines 0, 2, 1, 3: bank halves alternate in consecutive writes
      STREAM_COLUMNS: return make_access(COLUMN, wx, wy, ((stream_step[r] + r) % 2) * 2 + ((stream_step[r] + r) / 2) % 2);
      default:        return make_access(2'($urandom_range(3)), wx, wy, line);
    endcase
  endfunction

  // After the edge: retire granted requests and raise the next ones. A
  // granted requester changes its lines at once, as the port allows.
  always @(posedge clk) begin
    cycle++;
    #1;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (granted[r] || !rst_n) begin
        active[r]  = 1'b0;
        current[r] = make_access(2'($urandom_range(3)), $urandom_range(15), $urandom_range(15),
                                 $urandom_range(3));
        granted[r] = 1'b0;
      end
      if (!active[r] && rst_n) begin
        if (script_count[r] > 0) begin
          current[r]      = script[r][script_head[r]];
          script_head[r]  = (script_head[r] + 1) % SCRIPT_DEPTH;
          script_count[r] = script_count[r] - 1;
          active[r]       = 1'b1;
        end else if (stream[r] != STREAM_OFF) begin
          current[r] = stream_access(r);
          stream_step[r]++;
          active[r] = 1'b1;
        end
      end
    end
  end

  task automatic push(input int r, input access_t access);
    if (script_count[r] == SCRIPT_DEPTH) begin
      $fatal(1, "FAIL: request script of requester %0d overflows", r);
    end
    script[r][(script_head[r] + script_count[r]) % SCRIPT_DEPTH] = access;
    script_count[r]++;
  endtask

  // Raise a request in the current cycle
  task automatic raise(input int r, input access_t access);
    current[r] = access;
    active[r]  = 1'b1;
  endtask

  task automatic step();
    @(posedge clk);
    #2;
  endtask

  function automatic bit idle();
    for (int r = 0; r < REQUESTERS; r++) begin
      if (active[r] || script_count[r] > 0 || stream[r] != STREAM_OFF) begin
        return 1'b0;
      end
    end
    return expect_rp0.size() == 0 && expect_rp1.size() == 0 && access_kind.num() == 0;
  endfunction

  task automatic drain();
    int limit;
    limit = 0;
    step();
    while (!idle() && limit < 5000) begin
      step();
      limit++;
    end
    if (!idle()) begin
      fail("traffic did not drain");
    end
    repeat (2) step();
  endtask

  task automatic expect_grant(input string name, input int r, input longint expected);
    if (grant_cycle[r] != expected) begin
      fail($sformatf("%s: requester %0d granted %0d cycles after the reference, expected %0d", name, r,
                     grant_cycle[r] - reference, expected - reference));
    end
  endtask

  task automatic compare_banks(input string name);
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        if (sram_word(b, 8'(a)) !== committed_word[b][a]) begin
          fail($sformatf("%s: bank %0d address %0d holds %016x, expected %016x", name, b, a,
                         sram_word(b, 8'(a)), committed_word[b][a]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int     case_errors;
  int     case_count;
  string  case_name;

  task automatic begin_case(input string name);
    case_name   = name;
    case_errors = errors;
    case_count  = 0;
  endtask

  task automatic end_case(input string detail);
    $display("CASE %-24s %s  runs %0d, errors %0d%s", case_name,
             (errors == case_errors) ? "PASS" : "FAIL", case_count, errors - case_errors, detail);
  endtask

  // First cycle at or after start in which the write pipeline lets a read
  // through, for a write granted at the reference cycle
  function automatic longint read_grant_after(input access_t write, input access_t read, input longint start);
    bit share;
    bit same;
    share = (access_banks(write) & access_banks(read)) != '0;
    same  = access_address(write) == access_address(read);
    for (longint c = start; c < start + 8; c++) begin
      if (!(share && (c == reference + 2 || (c == reference + 1 && (write.order == COLUMN || same))))) begin
        return c;
      end
    end
    return start;
  endfunction

  // 1. Reads granted 0 to 4 cycles after a write
  task automatic case_read_after_write();
    access_t write;
    access_t read;
    logic [1:0] orders [4];
    int      lines [4];
    int      other_lines [4];
    int      reader;
    longint  expected;

    orders      = '{WINDOW, COLUMN, ROW, TRANSPOSED};
    lines       = '{0, 1, 2, 0};
    other_lines = '{0, 2, 0, 0};
    begin_case("read_after_write");
    for (int kind = 0; kind < 4; kind++) begin
      for (int target = 0; target < 4; target++) begin
        for (int delay = 0; delay < 5; delay++) begin
          for (int port = 0; port < 2; port++) begin
            write = make_access(orders[kind], 5, 6, lines[kind]);
            unique case (target)
              0: read = make_access(WINDOW, 5, 6, 0);
              1: read = make_access(WINDOW, 6, 6, 0);
              2: read = make_access(TRANSPOSED, 6, 6, 0);
              default: begin
                // other banks, same address: a row read beside a row write,
                // a column read on the other bank half
                if (orders[kind] == ROW) begin
                  read = make_access(ROW, 5, 6, other_lines[kind]);
                end else if (orders[kind] == COLUMN) begin
                  read = make_access(COLUMN, 5, 6, other_lines[kind]);
                end else begin
                  read = make_access(ROW, 5, 6, 3);
                end
              end
            endcase
            reader    = (port == 0) ? 1 + delay % 3 : FIRST_RP1 + delay % 2;
            reference = cycle;
            raise(FIRST_WP + (target + delay) % 4, write);
            if (delay == 0) begin
              raise(reader, read);
            end
            repeat (delay) step();
            if (delay > 0) begin
              raise(reader, read);
            end
            drain();
            expect_grant($sformatf("order %0d write", write.order), FIRST_WP + (target + delay) % 4, reference);
            expected = read_grant_after(write, read, reference + ((delay == 0) ? 1 : delay));
            if (delay == 0 && (access_banks(write) & access_banks(read)) == '0) begin
              expected = reference;
            end
            expect_grant($sformatf("order %0d write, order %0d read %0d cycles later on RP%0d", write.order,
                                   read.order, delay, port), reader, expected);
            case_count++;
          end
        end
      end
    end
    end_case("");
  endtask

  // Read ports raised together on shared banks: a tie goes to RP0
  task automatic case_read_tie();
    begin_case("read_tie");
    for (int n = 0; n < 8; n++) begin
      reference = cycle;
      raise(n % 4, make_access(WINDOW, n, 2, 0));
      raise(FIRST_RP1 + n % 2, make_access((n % 2 == 1) ? ROW : WINDOW, n + 1, 2, n % 4));
      drain();
      expect_grant("RP0 in a tie", n % 4, reference);
      expect_grant("RP1 after a tie", FIRST_RP1 + n % 2, reference + 1);
      case_count++;
    end
    end_case("");
  endtask

  // 2. Column writes by read-modify-write
  task automatic case_column_merge();
    access_t first;
    access_t second;
    access_t third;
    begin_case("column_merge");
    for (int n = 0; n < 8; n++) begin
      int wx;
      int wy;
      int line;
      wx   = $urandom_range(15);
      wy   = $urandom_range(15);
      line = 2 * $urandom_range(1);

      // same word, one requester, back to back
      first     = make_access(COLUMN, wx, wy, line);
      second    = make_access(COLUMN, wx, wy, line + 1);
      reference = cycle;
      raise(FIRST_WP + n % 4, first);
      push(FIRST_WP + n % 4, second);
      push(n % 4, make_access(WINDOW, wx, wy, 0));
      drain();
      expect_grant("second column write, one requester", FIRST_WP + n % 4, reference + 2);
      case_count++;

      // same word, two requesters raised together
      first  = make_access(COLUMN, wx, wy, line + 1);
      second = make_access(COLUMN, wx, wy, line);
      raise(FIRST_WP + n % 4, first);
      raise(FIRST_WP + (n + 1) % 4, second);
      drain();
      if (grant_cycle[FIRST_WP + n % 4] - grant_cycle[FIRST_WP + (n + 1) % 4] != 2
          && grant_cycle[FIRST_WP + (n + 1) % 4] - grant_cycle[FIRST_WP + n % 4] != 2) begin
        fail("column writes to one word from two requesters not two cycles apart");
      end
      push(FIRST_RP1 + n % 2, make_access(TRANSPOSED, wx, wy, 0));
      drain();
      case_count++;

      // column write, row write across it, read of the word
      first     = make_access(COLUMN, wx, wy, line + n % 2);
      second    = make_access(ROW, wx, wy, n % 4);
      reference = cycle;
      raise(FIRST_WP + n % 4, first);
      step();
      raise(FIRST_WP + (n + 2) % 4, second);
      step();
      raise(n % 4, make_access(WINDOW, wx, wy, 0));
      drain();
      expect_grant("row write after a column write", FIRST_WP + (n + 2) % 4, reference + 2);
      case_count++;

      // window or row write, then a column write that keeps part of it
      first     = make_access((n % 2 == 1) ? ROW : WINDOW, wx, wy, n % 4);
      second    = make_access(COLUMN, wx, wy, (n + 1) % 4);
      reference = cycle;
      raise(FIRST_WP + n % 4, first);
      step();
      raise(FIRST_WP + (n + 1) % 4, second);
      drain();
      push(FIRST_RP1 + n % 2, make_access(WINDOW, wx, wy, 0));
      drain();
      case_count++;

      // four column writes to one word in four cycles: lines 0, 2, 1, 3
      reference = cycle;
      for (int k = 0; k < 4; k++) begin
        raise(FIRST_WP + k, make_access(COLUMN, wx, wy, (k % 2) * 2 + k / 2));
        step();
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        expect_grant("column chain", FIRST_WP + k, reference + k);
      end
      push(n % 4, make_access(WINDOW, wx, wy, 0));
      drain();
      case_count++;

      // column write, then a window write over it two cycles later
      first  = make_access(COLUMN, wx, wy, n % 4);
      third  = make_access(WINDOW, wx, wy, 0);
      raise(FIRST_WP + n % 4, first);
      step();
      step();
      raise(FIRST_WP + (n + 3) % 4, third);
      drain();
      push(n % 4, make_access(WINDOW, wx, wy, 0));
      drain();
      case_count++;
    end
    compare_banks("column_merge");
    end_case("");
  endtask

  // 3. Two write requesters back to back
  task automatic case_two_writers();
    access_t first;
    access_t second;
    int      a;
    int      b;
    int      earlier;
    int      later;
    logic [7:0] banks;
    logic [15:0][31:0] later_slots;
    begin_case("two_writers");
    for (int n = 0; n < 24; n++) begin
      a = n % 4;
      b = (n + 1 + n / 4) % 4;
      if (b == a) begin
        b = (a + 1) % 4;
      end
      unique case (n % 4)
        // same banks, same address
        0: begin
          first  = make_access(WINDOW, 7, 3, 0);
          second = make_access(WINDOW, 7, 3, 0);
        end
        // same banks, other address
        1: begin
          first  = make_access(ROW, 7, 3, 1);
          second = make_access(ROW, 8, 3, 1);
        end
        // other banks, same address
        2: begin
          first  = make_access(ROW, 7, 3, 0);
          second = make_access(ROW, 7, 3, 2);
        end
        // a window and a row over part of it
        default: begin
          first  = make_access(WINDOW, 7, 3, 0);
          second = make_access(ROW, 7, 3, n % 3);
        end
      endcase
      reference = cycle;
      raise(FIRST_WP + a, first);
      raise(FIRST_WP + b, second);
      drain();
      earlier = (grant_cycle[FIRST_WP + a] < grant_cycle[FIRST_WP + b]) ? a : b;
      later   = (earlier == a) ? b : a;
      banks   = access_banks(first) & access_banks(second);
      if (grant_cycle[FIRST_WP + later] - grant_cycle[FIRST_WP + earlier] != ((banks != '0) ? 2 : 1)) begin
        fail($sformatf("two writers: grants %0d cycles apart", grant_cycle[FIRST_WP + later]
                       - grant_cycle[FIRST_WP + earlier]));
      end

      // the later grant's data stands in the banks it shares
      later_slots = (later == a) ? first.data : second.data;
      if (n % 4 == 0) begin
        for (int k = 0; k < 8; k++) begin
          if (sram_word(k, {4'd3, 4'd7}) !== {later_slots[2 * k + 1], later_slots[2 * k]}) begin
            fail($sformatf("two writers: bank %0d holds %016x, not the data of the later grant", k,
                           sram_word(k, {4'd3, 4'd7})));
          end
        end
      end
      push(n % 4, make_access(WINDOW, 7, 3, 0));
      push(FIRST_RP1 + n % 2, make_access(WINDOW, 8, 3, 0));
      drain();
      case_count++;
    end
    compare_banks("two_writers");
    end_case("");
  endtask

  // 5. Core reset k cycles after a write grant, for length cycles
  task automatic case_reset();
    logic [1:0] orders [4];
    access_t    write;
    access_t    first_read;
    access_t    first_write;
    orders = '{WINDOW, ROW, COLUMN, TRANSPOSED};
    begin_case("reset_in_write");
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k < 5; k++) begin
        for (int length = 1; length < 4; length += 2) begin
          write     = make_access(orders[kind], 2 + k, 9, kind % 4);
          reference = cycle;
          raise(FIRST_WP + k % 4, write);
          repeat (k) step();
          rst_n = 1'b0;
          repeat (length) step();
          rst_n = 1'b1;
          if (grant_cycle[FIRST_WP + k % 4] != reference && k > 0) begin
            fail("reset case: the write was not granted at once");
          end

          // accesses in the first cycle after the reset, on other banks
          first_read  = make_access(ROW, 2 + k, 9, 0);
          first_write = make_access(ROW, 12, 12, 3);
          raise(k % 4, first_read);
          raise(FIRST_WP + (k + 1) % 4, first_write);
          reference = cycle;
          drain();
          expect_grant("read in the first cycle after reset", k % 4, reference);
          expect_grant("write in the first cycle after reset", FIRST_WP + (k + 1) % 4, reference);
          push(FIRST_RP1, make_access(WINDOW, 2 + k, 9, 0));
          push(FIRST_RP1 + 1, make_access(WINDOW, 12, 12, 0));
          drain();
          compare_banks($sformatf("reset %0d cycles after an order %0d write", k, write.order));
          case_count++;
        end
      end
    end
    end_case($sformatf(", reset edges %0d, accesses at the first reset edge %0d", reset_edges,
                       reset_edge_accesses));
  endtask

  // Transposed code on the write port is written in window order
  task automatic case_transposed_write();
    access_t write;
    logic [15:0][31:0] slots;
    begin_case("transposed_write");
    for (int n = 0; n < 8; n++) begin
      write = make_access(TRANSPOSED, n, 15 - n, 0);
      raise(FIRST_WP + n % 4, write);
      drain();
      for (int s = 0; s < 16; s++) begin
        int x;
        int y;
        x = s % 4;
        y = s / 4;
        slots[s] = sram_word(slot_bank(x, y), access_address(write)) >> (32 * slot_half(x, y));
        if (slots[s] !== write.data[s]) begin
          fail($sformatf("transposed write: element (%0d,%0d) holds %08x, expected slot %0d %08x", x, y,
                         slots[s], s, write.data[s]));
        end
      end
      push(n % 4, make_access(WINDOW, n, 15 - n, 0));
      push(FIRST_RP1, make_access(TRANSPOSED, n, 15 - n, 0));
      drain();
      case_count++;
    end
    end_case("");
  endtask

  // Streams of requests: waits against the longest waits of each port
  int stream_cycles;

  task automatic run_streams(input string name, input int kinds [REQUESTERS], input int cycles, input bit verbose);
    int single [3];
    int bound;
    for (int p = 0; p < 3; p++) begin
      single[p]        = 0;
      max_port_wait[p] = 0;
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      stream[r]             = kinds[r];
      stream_step[r]        = $urandom_range(3);
      max_requester_wait[r] = 0;
      if (kinds[r] != STREAM_OFF) begin
        single[port_of(r)]++;
      end
    end
    repeat (cycles) step();
    for (int r = 0; r < REQUESTERS; r++) begin
      stream[r] = STREAM_OFF;
    end
    drain();
    for (int p = 0; p < 3; p++) begin
      if (single[p] == 1) begin
        bound = (p == 2) ? WP_SAME : ((p == 0) ? RP0_SAME : RP1_SAME);
      end else begin
        bound = (p == 2) ? WP_CHANGED : ((p == 0) ? RP0_CHANGED : RP1_CHANGED);
      end
      if (max_port_wait[p] > bound) begin
        fail($sformatf("%s: port %0d waited %0d cycles, limit %0d", name, p, max_port_wait[p], bound));
      end
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      int limit;
      limit = (port_of(r) == 1) ? 2 * (RP1_CHANGED + 1) - 1
                                : 4 * (((port_of(r) == 2) ? WP_CHANGED : RP0_CHANGED) + 1) - 1;
      if (max_requester_wait[r] > limit) begin
        fail($sformatf("%s: requester %0d waited %0d cycles, limit %0d", name, r, max_requester_wait[r], limit));
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (stream_max[p] < max_port_wait[p]) begin
        stream_max[p] = max_port_wait[p];
      end
    end
    if (verbose) begin
      $display("STREAM %-26s longest waits RP0 %0d, RP1 %0d, WP %0d", name, max_port_wait[0], max_port_wait[1],
               max_port_wait[2]);
    end
    case_count++;
  endtask

  task automatic case_streams(input int configurations);
    int kinds [REQUESTERS];
    begin_case("write_streams");
    for (int p = 0; p < 3; p++) begin
      stream_max[p] = 0;
    end
    near_percent = 80;

    // one window reader on RP0 against rows on rotating bank pairs
    kinds = '{STREAM_WINDOW, 0, 0, 0, 0, 0, STREAM_ROWS, STREAM_ROWS, STREAM_ROWS, STREAM_ROWS};
    run_streams("rows against one reader", kinds, stream_cycles, 1'b1);

    // column writes on alternating bank halves hold a window read at every
    // cycle unless the write port gives way
    kinds = '{STREAM_WINDOW, 0, 0, 0, 0, 0, STREAM_COLUMNS, 0, 0, 0};
    run_streams("alternating columns", kinds, stream_cycles, 1'b1);

    // RP1 wins while RP0 is held by the write pipeline
    kinds = '{STREAM_WINDOW, 0, 0, 0, STREAM_WINDOW, STREAM_WINDOW, STREAM_COLUMNS, STREAM_COLUMNS, 0, 0};
    run_streams("RP0 held while RP1 wins", kinds, stream_cycles, 1'b1);
    kinds = '{0, 0, 0, 0, STREAM_ROWS, 0, STREAM_COLUMNS, STREAM_ROWS, STREAM_WINDOW, STREAM_COLUMNS};
    run_streams("RP1 alone against writes", kinds, stream_cycles, 1'b1);

    // random mixes
    for (int n = 0; n < configurations; n++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        kinds[r] = ($urandom_range(99) < 60) ? $urandom_range(1, 4) : STREAM_OFF;
      end
      near_percent = $urandom_range(100);
      run_streams($sformatf("mix %0d", n), kinds, stream_cycles / 4, 1'b0);
    end
    compare_banks("streams");
    end_case($sformatf(", longest port waits %0d %0d %0d", stream_max[0], stream_max[1], stream_max[2]));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("show_errors=%d", show_errors)) begin
      show_errors = 30;
    end
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = -1;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = -1;
    end
    if (!$value$plusargs("stream_cycles=%d", stream_cycles)) begin
      stream_cycles = 4000;
    end
    void'($urandom(seed));

    errors              = 0;
    cycle               = 0;
    reads_checked       = 0;
    writes_granted      = 0;
    bank_writes_seen    = 0;
    reset_edges         = 0;
    reset_edge_accesses = 0;
    write_banks_1       = '0;
    write_banks_2       = '0;
    write_column_1      = 1'b0;
    write_address_1     = '0;
    near_percent        = 50;
    for (int r = 0; r < REQUESTERS; r++) begin
      active[r]             = 1'b0;
      granted[r]            = 1'b0;
      script_head[r]        = 0;
      script_count[r]       = 0;
      stream[r]             = STREAM_OFF;
      stream_step[r]        = 0;
      grant_cycle[r]        = -1;
      requester_wait[r]     = 0;
      max_requester_wait[r] = 0;
      current[r]            = make_access(WINDOW, 0, 0, 0);
    end
    for (int p = 0; p < 3; p++) begin
      port_wait[p]     = 0;
      max_port_wait[p] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        logical_word[b][a]   = '0;
        committed_word[b][a] = '0;
      end
    end

    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;

    // fill every window
    for (int a = 0; a < 256; a++) begin
      push(FIRST_WP + a % 4, make_access(WINDOW, a % 16, a / 16, 0));
      if (a % 4 == 3) begin
        drain();
      end
    end
    compare_banks("fill");

    case_read_after_write();
    case_read_tie();
    case_column_merge();
    case_two_writers();
    case_transposed_write();
    case_reset();
    case_streams(40);

    $display("cycles %0d, reads checked %0d, writes granted %0d, bank writes seen %0d", cycle, reads_checked,
             writes_granted, bank_writes_seen);
    if (errors == 0) begin
      $display("PASS: mxu_cache write pipeline, seed %0d", seed);
    end else begin
      $fatal(1, "FAIL: mxu_cache write pipeline, seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
