// ----------------------------------------------------------------------------
// mxu_axi_memory.sv  AXI4 memory model with protocol checks
// ----------------------------------------------------------------------------

module mxu_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  // ==========================================================================
  // Case file sections
  // ==========================================================================
  localparam int SECTION_DRAM   = 'h1000;
  localparam int SECTION_EXPECT = 'h5000;
  localparam int SECTION_AR     = 'h9000;
  localparam int SECTION_AW     = 'hA000;
  localparam int SECTION_W      = 'hB000;
  localparam int SECTION_END    = 'hF000;
  localparam int DEPTH          = 16;
  localparam int MAX_REPORTS    = 8;

  logic [191:0] cases [0:SECTION_END-1];
  logic [127:0] memory [0:65535];

  int unsigned  errors;
  int unsigned  reports;
  logic [15:0]  segment;
  logic [31:0]  seed;
  int unsigned  ar_count;
  int unsigned  aw_count;
  int unsigned  dram_count;
  int unsigned  expect_count;
  longint       cycle;
  int unsigned  edges_out_of_reset;
  logic         checks_enabled;

  // traffic shape, set by the testbench
  int unsigned  ar_stall;
  int unsigned  aw_stall;
  int unsigned  w_stall;
  int unsigned  r_gap;
  int unsigned  r_delay_min;
  int unsigned  r_delay_max;
  int unsigned  b_delay_min;
  int unsigned  b_delay_max;

  // statistics
  int unsigned  read_bursts;
  int unsigned  write_bursts;
  int unsigned  read_errors_sent;
  int unsigned  write_errors_sent;
  int unsigned  most_reads_outstanding;
  int unsigned  most_writes_outstanding;
  int unsigned  reads_at_error;
  int unsigned  writes_at_error;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  logic [31:0]  prng;

  function automatic int unsigned next_random();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    if (high <= low) return low;
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic logic percent(input int unsigned chance);
    return (next_random() % 100) < chance;
  endfunction

  // ==========================================================================
  // Background content, identical to the reference model
  // ==========================================================================
  function automatic logic [31:0] background(input logic [31:0] key, input logic [17:0] word);
    logic [31:0] x;
    x = {14'd0, word} * 32'h9E3779B1 + key * 32'h85EBCA6B;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] background_beat(input logic [15:0] index);
    logic [127:0] beat;
    for (int k = 0; k < 4; k++) beat[32*k +: 32] = background(seed, {index, k[1:0]});
    return beat;
  endfunction

  // ==========================================================================
  // Loading a case
  // ==========================================================================
  task automatic load(input string path, input int unsigned random_seed);
    logic [191:0] header;
    for (int i = 0; i < SECTION_END; i++) cases[i] = '0;
    $readmemh(path, cases);
    header       = cases[0];
    dram_count   = header[31:16];
    expect_count = header[47:32];
    ar_count     = header[63:48];
    aw_count     = header[79:64];
    segment      = header[111:96];
    seed         = header[143:112];
    prng         = random_seed * 32'h2545F491 + 32'h1234567;
    if (prng == 0) prng = 1;
    for (int i = 0; i < 65536; i++) memory[i] = background_beat(i[15:0]);
    for (int i = 0; i < dram_count; i++) memory[cases[SECTION_DRAM+i][143:128]] = cases[SECTION_DRAM+i][127:0];
  endtask

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) $display("ERROR axi: %s", message);
    if (reports == MAX_REPORTS) $display("ERROR axi: further AXI errors not shown");
    reports++;
  endtask

  // ==========================================================================
  // Expected bursts
  // ==========================================================================
  // AR and AW entries: [35:0] address, [39:36] length, [55:40] instruction,
  // [56] first, [57] last, [58] restart point, [59] error here, [61:60]
  // response, [67:64] error beat, [68] may fail, [87:72] first W entry.
  // W entries: [127:0] data, [131:128] word mask, [147:132] instruction,
  // then for each word the instruction that last wrote its element.
  int unsigned  ar_pointer;
  int unsigned  aw_pointer;
  int unsigned  read_failed;
  int unsigned  write_failed;
  longint       read_failed_cycle;
  longint       write_failed_cycle;
  longint       ar_valid_since;
  longint       aw_valid_since;

  function automatic logic [15:0] entry_instruction(input logic [191:0] entry);
    return entry[55:40];
  endfunction

  // A failed instruction may leave its later bursts unissued.
  function automatic int unsigned match(input int unsigned section, input int unsigned count,
                                        inout int unsigned pointer, input int unsigned failed,
                                        input logic [35:0] address, input logic [3:0] length);
    while (pointer < count) begin
      if (cases[section+pointer][35:0] == address && cases[section+pointer][39:36] == length)
        return section + pointer;
      if (failed != 0 && cases[section+pointer][68] && entry_instruction(cases[section+pointer]) == failed)
        pointer++;
      else
        return 0;
    end
    return 0;
  endfunction

  function automatic string describe(input int unsigned section, input int unsigned pointer,
                                     input int unsigned count);
    if (pointer >= count) return "no further burst";
    return $sformatf("instruction %0d address 0x%09h length %0d",
                     cases[section+pointer][55:40], cases[section+pointer][35:0],
                     cases[section+pointer][39:36]);
  endfunction

  // ==========================================================================
  // Outstanding bursts
  // ==========================================================================
  logic [35:0]  r_address [0:DEPTH-1];
  logic [3:0]   r_length  [0:DEPTH-1];
  int unsigned  r_entry   [0:DEPTH-1];
  longint       r_ready   [0:DEPTH-1];
  int unsigned  r_head, r_tail, r_beat;

  logic [35:0]  w_address [0:DEPTH-1];
  logic [3:0]   w_length  [0:DEPTH-1];
  int unsigned  w_entry   [0:DEPTH-1];
  int unsigned  w_head, w_tail, w_beat;

  logic [35:0]  b_address [0:DEPTH-1];
  logic [3:0]   b_length  [0:DEPTH-1];
  int unsigned  b_entry   [0:DEPTH-1];
  logic         b_done    [0:DEPTH-1];
  longint       b_ready   [0:DEPTH-1];
  int unsigned  b_head, b_tail, b_data;

  function automatic logic overlap(input logic [35:0] first, input logic [3:0] first_length,
                                   input logic [35:0] second, input logic [3:0] second_length);
    logic [36:0] first_end, second_end;
    first_end  = {1'b0, first} + 16 * (first_length + 1);
    second_end = {1'b0, second} + 16 * (second_length + 1);
    return first < second_end && second < first_end;
  endfunction

  function automatic int unsigned reads_outstanding();
    return r_tail - r_head;
  endfunction

  function automatic int unsigned writes_outstanding();
    return b_tail - b_head;
  endfunction

  function automatic logic quiet();
    return r_head == r_tail && w_head == w_tail && b_head == b_tail && !axi_rvalid && !axi_bvalid;
  endfunction

  // ==========================================================================
  // Address checks
  // ==========================================================================
  task automatic check_address(input string channel, input logic [39:0] address, input logic [7:0] length);
    if (address[39:36] != 0 || address[3:0] != 0 || length[7:4] != 0)
      fail($sformatf("%s address 0x%010h length %0d has bits that must be zero", channel, address, length));
    if (address[35:20] != segment)
      fail($sformatf("%s address 0x%010h is outside the test segment 0x%04h", channel, address, segment));
    if ({1'b0, address[11:0]} + 16 * ({5'd0, length} + 1) > 13'd4096)
      fail($sformatf("%s burst at 0x%010h length %0d crosses a 4 KB boundary", channel, address, length));
  endtask

  // ==========================================================================
  // Channels
  // ==========================================================================
  logic         ar_wait, aw_wait, w_wait;
  logic [39:0]  ar_held_address, aw_held_address;
  logic [7:0]   ar_held_length, aw_held_length;
  logic [127:0] w_held_data;
  logic         w_held_last;
  logic         ar_was_valid, aw_was_valid;

  initial begin
    errors = 0;
    reports = 0;
    segment = 0;
    seed = 0;
    ar_count = 0;
    aw_count = 0;
    dram_count = 0;
    expect_count = 0;
    cycle = 0;
    edges_out_of_reset = 0;
    checks_enabled = 0;
    ar_stall = 0;
    aw_stall = 0;
    w_stall = 0;
    r_gap = 0;
    r_delay_min = 0;
    r_delay_max = 0;
    b_delay_min = 0;
    b_delay_max = 0;
    read_bursts = 0;
    write_bursts = 0;
    read_errors_sent = 0;
    write_errors_sent = 0;
    most_reads_outstanding = 0;
    most_writes_outstanding = 0;
    reads_at_error = 0;
    writes_at_error = 0;
    prng = 1;
    ar_pointer = 0;
    aw_pointer = 0;
    read_failed = 0;
    write_failed = 0;
    read_failed_cycle = 0;
    write_failed_cycle = 0;
    ar_valid_since = 0;
    aw_valid_since = 0;
    r_head = 0;
    r_tail = 0;
    r_beat = 0;
    w_head = 0;
    w_tail = 0;
    w_beat = 0;
    b_head = 0;
    b_tail = 0;
    b_data = 0;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_held_address = 0;
    aw_held_address = 0;
    ar_held_length = 0;
    aw_held_length = 0;
    w_held_data = 0;
    w_held_last = 0;
    ar_was_valid = 0;
    aw_was_valid = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    axi_rvalid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    for (int i = 0; i < DEPTH; i++) begin
      r_address[i] = 0;
      r_length[i] = 0;
      r_entry[i] = 0;
      r_ready[i] = 0;
      w_address[i] = 0;
      w_length[i] = 0;
      w_entry[i] = 0;
      b_address[i] = 0;
      b_length[i] = 0;
      b_entry[i] = 0;
      b_done[i] = 0;
      b_ready[i] = 0;
    end
  end

  // The interconnect is reset with the core, so every transaction in flight
  // is abandoned.
  task automatic abandon();
    r_head = r_tail;
    w_head = w_tail;
    b_head = b_tail;
    r_beat = 0;
    w_beat = 0;
    read_failed = 0;
    write_failed = 0;
  endtask

  // After a core reset in mid-traffic the expected bursts continue at the
  // first burst of an instruction accepted after the reset.
  task automatic skip_to_restart();
    while (ar_pointer < ar_count && !cases[SECTION_AR+ar_pointer][58]) ar_pointer++;
    while (aw_pointer < aw_count && !cases[SECTION_AW+aw_pointer][58]) aw_pointer++;
  endtask

  always @(posedge clk) begin
    int unsigned  found;
    int unsigned  slot;
    logic [191:0] entry;
    logic [191:0] expected;
    logic [127:0] written;
    logic         reset_low;
    logic         r_taken;
    logic         b_taken;

    cycle <= cycle + 1;
    reset_low = !rst_n;
    edges_out_of_reset = reset_low ? 0 : edges_out_of_reset + 1;

    // ------------------------------------------------------------------------
    // Handshake outputs in reset
    // ------------------------------------------------------------------------
    if (reset_low) begin
      if (checks_enabled && (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
        fail($sformatf("AXI valid or ready output high in core reset (ar %b aw %b w %b r %b b %b)",
                       axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      abandon();
      ar_wait = 0;
      aw_wait = 0;
      w_wait = 0;
      axi_rvalid <= 0;
      axi_bvalid <= 0;
      axi_arready <= percent(50);
      axi_awready <= percent(50);
      axi_wready <= percent(50);
    end else begin

      // ----------------------------------------------------------------------
      // Stability while a valid waits
      // ----------------------------------------------------------------------
      if (ar_wait && (!axi_arvalid || axi_araddr != ar_held_address || axi_arlen != ar_held_length))
        fail("AR valid dropped or AR payload changed before its handshake");
      if (aw_wait && (!axi_awvalid || axi_awaddr != aw_held_address || axi_awlen != aw_held_length))
        fail("AW valid dropped or AW payload changed before its handshake");
      if (w_wait && (!axi_wvalid || axi_wdata != w_held_data || axi_wlast != w_held_last))
        fail("W valid dropped or W payload changed before its handshake");
      ar_wait = axi_arvalid && !axi_arready;
      aw_wait = axi_awvalid && !axi_awready;
      w_wait  = axi_wvalid && !axi_wready;
      ar_held_address = axi_araddr;
      ar_held_length  = axi_arlen;
      aw_held_address = axi_awaddr;
      aw_held_length  = axi_awlen;
      w_held_data     = axi_wdata;
      w_held_last     = axi_wlast;
      if (axi_arvalid && !ar_was_valid) ar_valid_since = cycle;
      if (axi_awvalid && !aw_was_valid) aw_valid_since = cycle;
      ar_was_valid = axi_arvalid && !axi_arready;
      aw_was_valid = axi_awvalid && !axi_awready;
      if (!axi_bready && edges_out_of_reset >= 3 && checks_enabled)
        fail("bready low while the core is out of reset");

      // ----------------------------------------------------------------------
      // Read address
      // ----------------------------------------------------------------------
      if (axi_arvalid && axi_arready) begin
        check_address("AR", axi_araddr, axi_arlen);
        read_bursts++;
        if (reads_outstanding() >= 4)
          fail($sformatf("AR at 0x%010h with %0d read bursts already outstanding", axi_araddr, reads_outstanding()));
        for (int unsigned i = b_head; i != b_tail; i++)
          if (overlap(axi_araddr[35:0], axi_arlen[3:0], b_address[i % DEPTH], b_length[i % DEPTH]))
            fail($sformatf("AR at 0x%010h overlaps the write burst at 0x%09h still in flight",
                           axi_araddr, b_address[i % DEPTH]));
        for (int unsigned i = w_head; i != w_tail; i++)
          if (overlap(axi_araddr[35:0], axi_arlen[3:0], w_address[i % DEPTH], w_length[i % DEPTH]))
            fail($sformatf("AR at 0x%010h overlaps the write burst at 0x%09h still in flight",
                           axi_araddr, w_address[i % DEPTH]));
        found = match(SECTION_AR, ar_count, ar_pointer, read_failed, axi_araddr[35:0], axi_arlen[3:0]);
        if (found == 0) begin
          fail($sformatf("AR address 0x%010h length %0d, expected %s", axi_araddr, axi_arlen,
                         describe(SECTION_AR, ar_pointer, ar_count)));
        end else begin
          if (read_failed != 0 && entry_instruction(cases[found]) == read_failed
              && ar_valid_since > read_failed_cycle + 2)
            fail($sformatf("instruction %0d issued AR 0x%010h after its read error", read_failed, axi_araddr));
          ar_pointer++;
        end
        if (reads_outstanding() < DEPTH) begin
          slot = r_tail % DEPTH;
          r_address[slot] = axi_araddr[35:0];
          r_length[slot]  = axi_arlen[3:0];
          r_entry[slot]   = found;
          r_ready[slot]   = cycle + random_range(r_delay_min, r_delay_max);
          r_tail++;
        end
        if (reads_outstanding() > most_reads_outstanding) most_reads_outstanding = reads_outstanding();
      end

      // ----------------------------------------------------------------------
      // Read data
      // ----------------------------------------------------------------------
      r_taken = axi_rvalid && axi_rready;
      if (r_taken) begin
        if (axi_rresp != 0 && r_entry[r_head % DEPTH] != 0) begin
          read_failed = entry_instruction(cases[r_entry[r_head % DEPTH]]);
          read_failed_cycle = cycle;
        end
        if (r_beat == r_length[r_head % DEPTH]) begin
          r_beat = 0;
          r_head++;
        end else begin
          r_beat++;
        end
      end
      if (!axi_rvalid || r_taken) begin
        slot = r_head % DEPTH;
        if (r_head != r_tail && cycle >= r_ready[slot] && !percent(r_gap)) begin
          entry = cases[r_entry[slot]];
          axi_rvalid <= 1;
          axi_rlast  <= r_beat == r_length[slot];
          axi_rdata  <= memory[r_address[slot][19:4] + r_beat[15:0]];
          axi_rresp  <= 0;
          if (r_entry[slot] != 0 && entry[59] && entry[67:64] == r_beat[3:0]) begin
            axi_rresp <= entry[61:60];
            axi_rdata <= {4{32'hDEADBEEF}};
            read_errors_sent++;
            reads_at_error = reads_outstanding();
          end
        end else begin
          axi_rvalid <= 0;
          axi_rlast  <= 0;
          axi_rdata  <= {4{next_random()}};
        end
      end

      // ----------------------------------------------------------------------
      // Write address
      // ----------------------------------------------------------------------
      if (axi_awvalid && axi_awready) begin
        check_address("AW", axi_awaddr, axi_awlen);
        write_bursts++;
        if (writes_outstanding() >= 4)
          fail($sformatf("AW at 0x%010h with %0d write bursts already outstanding", axi_awaddr, writes_outstanding()));
        for (int unsigned i = r_head; i != r_tail; i++)
          if (overlap(axi_awaddr[35:0], axi_awlen[3:0], r_address[i % DEPTH], r_length[i % DEPTH]))
            fail($sformatf("AW at 0x%010h overlaps the read burst at 0x%09h still in flight",
                           axi_awaddr, r_address[i % DEPTH]));
        found = match(SECTION_AW, aw_count, aw_pointer, write_failed, axi_awaddr[35:0], axi_awlen[3:0]);
        if (found == 0) begin
          fail($sformatf("AW address 0x%010h length %0d, expected %s", axi_awaddr, axi_awlen,
                         describe(SECTION_AW, aw_pointer, aw_count)));
        end else begin
          if (write_failed != 0 && entry_instruction(cases[found]) == write_failed
              && aw_valid_since > write_failed_cycle + 2)
            fail($sformatf("instruction %0d issued AW 0x%010h after its write error", write_failed, axi_awaddr));
          aw_pointer++;
        end
        if (writes_outstanding() < DEPTH) begin
          slot = w_tail % DEPTH;
          w_address[slot] = axi_awaddr[35:0];
          w_length[slot]  = axi_awlen[3:0];
          w_entry[slot]   = found;
          w_tail++;
          slot = b_tail % DEPTH;
          b_address[slot] = axi_awaddr[35:0];
          b_length[slot]  = axi_awlen[3:0];
          b_entry[slot]   = found;
          b_done[slot]    = 0;
          b_tail++;
        end
        if (writes_outstanding() > most_writes_outstanding) most_writes_outstanding = writes_outstanding();
      end

      // ----------------------------------------------------------------------
      // Write data
      // ----------------------------------------------------------------------
      if (axi_wvalid && axi_wready) begin
        if (w_head == w_tail) begin
          fail("W beat without an accepted AW");
        end else begin
          slot = w_head % DEPTH;
          if (axi_wlast != (w_beat == w_length[slot]))
            fail($sformatf("wlast %b on beat %0d of the burst at 0x%09h of length %0d",
                           axi_wlast, w_beat, w_address[slot], w_length[slot]));
          if (w_entry[slot] != 0) begin
            entry = cases[w_entry[slot]];
            expected = cases[SECTION_W + entry[87:72] + w_beat];
            for (int k = 0; k < 4; k++)
              if (expected[128+k] && axi_wdata[32*k +: 32] != expected[32*k +: 32])
                fail($sformatf("STORE instruction %0d address 0x%09h (element written by instruction %0d): expected 0x%08h got 0x%08h",
                               entry[55:40], w_address[slot] + 16 * w_beat + 4 * k, expected[148 + 11 * k +: 11],
                               expected[32*k +: 32], axi_wdata[32*k +: 32]));
            if (!entry[59]) memory[w_address[slot][19:4] + w_beat[15:0]] = axi_wdata;
          end else begin
            memory[w_address[slot][19:4] + w_beat[15:0]] = axi_wdata;
          end
          if (w_beat == w_length[slot]) begin
            w_beat = 0;
            w_head++;
            for (int unsigned i = b_head; i != b_tail; i++)
              if (!b_done[i % DEPTH]) begin
                b_done[i % DEPTH]  = 1;
                b_ready[i % DEPTH] = cycle + random_range(b_delay_min, b_delay_max);
                break;
              end
          end else begin
            w_beat++;
          end
        end
      end

      // ----------------------------------------------------------------------
      // Write response
      // ----------------------------------------------------------------------
      b_taken = axi_bvalid && axi_bready;
      if (b_taken) begin
        if (axi_bresp != 0 && b_entry[b_head % DEPTH] != 0) begin
          write_failed = entry_instruction(cases[b_entry[b_head % DEPTH]]);
          write_failed_cycle = cycle;
        end
        b_head++;
      end
      if (!axi_bvalid || b_taken) begin
        slot = b_head % DEPTH;
        if (b_head != b_tail && b_done[slot] && cycle >= b_ready[slot]) begin
          entry = cases[b_entry[slot]];
          axi_bvalid <= 1;
          axi_bresp  <= (b_entry[slot] != 0 && entry[59]) ? entry[61:60] : 2'd0;
          if (b_entry[slot] != 0 && entry[59]) begin
            write_errors_sent++;
            writes_at_error = writes_outstanding();
          end
        end else begin
          axi_bvalid <= 0;
          axi_bresp  <= 0;
        end
      end

      axi_arready <= !percent(ar_stall);
      axi_awready <= !percent(aw_stall);
      axi_wready  <= !percent(w_stall);
    end
  end

  // ==========================================================================
  // Checks at a drain point and at the end
  // ==========================================================================
  task automatic check_drained(input int unsigned reads_expected, input int unsigned writes_expected,
                               input int unsigned instruction);
    if (!quiet())
      fail($sformatf("bursts still in flight after instruction %0d completed (%0d reads, %0d writes)",
                     instruction, reads_outstanding(), writes_outstanding()));
    while (ar_pointer < reads_expected && read_failed != 0 && cases[SECTION_AR+ar_pointer][68]
           && entry_instruction(cases[SECTION_AR+ar_pointer]) == read_failed) ar_pointer++;
    while (aw_pointer < writes_expected && write_failed != 0 && cases[SECTION_AW+aw_pointer][68]
           && entry_instruction(cases[SECTION_AW+aw_pointer]) == write_failed) aw_pointer++;
    if (ar_pointer != reads_expected)
      fail($sformatf("%0d read bursts seen by instruction %0d, %0d expected; next expected %s",
                     ar_pointer, instruction, reads_expected, describe(SECTION_AR, ar_pointer, ar_count)));
    if (aw_pointer != writes_expected)
      fail($sformatf("%0d write bursts seen by instruction %0d, %0d expected; next expected %s",
                     aw_pointer, instruction, writes_expected, describe(SECTION_AW, aw_pointer, aw_count)));
    ar_pointer = reads_expected;
    aw_pointer = writes_expected;
  endtask

  task automatic check_image();
    logic         listed [0:65535];
    logic [191:0] entry;
    logic [127:0] beat;
    logic [127:0] expected;
    int unsigned  mismatches;
    mismatches = 0;
    for (int i = 0; i < 65536; i++) listed[i] = 0;
    for (int i = 0; i < expect_count; i++) begin
      entry = cases[SECTION_EXPECT+i];
      listed[entry[143:128]] = 1;
      beat = memory[entry[143:128]];
      for (int k = 0; k < 4; k++)
        if (entry[144+k] && beat[32*k +: 32] != entry[32*k +: 32]) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS)
            fail($sformatf("DRAM 0x%09h (last written by instruction %0d): expected 0x%08h got 0x%08h",
                           {segment, entry[143:128], 4'h0} + 4 * k, entry[163:148],
                           entry[32*k +: 32], beat[32*k +: 32]));
        end
    end
    for (int i = 0; i < 65536; i++)
      if (!listed[i]) begin
        expected = background_beat(i[15:0]);
        if (memory[i] != expected) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS)
            fail($sformatf("DRAM beat 0x%09h written but no instruction stores there: expected 0x%032h got 0x%032h",
                           {segment, i[15:0], 4'h0}, expected, memory[i]));
        end
      end
    if (mismatches > MAX_REPORTS) fail($sformatf("%0d DRAM words differ in all", mismatches));
    $display("DRAM image: %0d listed beats compared, %0d mismatches", expect_count, mismatches);
  endtask

endmodule
