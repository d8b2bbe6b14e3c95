// ============================================================================
//  tb_mxu_dma.sv
//  Unit testbench for the DMA load and store units
// ============================================================================

module tb_mxu_dma;

  import mxu_pkg::*;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     failures = 0;

  always #5 clk = ~clk;

  // Counted on the falling edge so that every process sees one value at the
  // rising edge.
  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [63:0]  issue_instr = '0;
  logic         load_issue_valid = 1'b0;
  logic         store_issue_valid = 1'b0;
  logic         load_release_dst;
  logic         load_release_dram;
  logic         load_done;
  logic [1:0]   load_done_status;
  logic         store_release_src;
  logic         store_release_dram;
  logic         store_done;
  logic [1:0]   store_done_status;
  logic         wr_req;
  logic [1:0]   wr_order;
  logic [3:0]   wr_wx;
  logic [3:0]   wr_wy;
  logic [1:0]   wr_line;
  logic [511:0] wr_data;
  logic         wr_gnt;
  logic         rd_req;
  logic [1:0]   rd_order;
  logic [3:0]   rd_wx;
  logic [3:0]   rd_wy;
  logic [1:0]   rd_line;
  logic         rd_gnt;
  logic         rd_valid = 1'b0;
  logic [511:0] rd_data;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [1:0]   axi_bresp = 2'b00;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'b00;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  mxu_dma dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .issue_instr        (issue_instr),
    .load_issue_valid   (load_issue_valid),
    .store_issue_valid  (store_issue_valid),
    .load_release_dst   (load_release_dst),
    .load_release_dram  (load_release_dram),
    .load_done          (load_done),
    .load_done_status   (load_done_status),
    .store_release_src  (store_release_src),
    .store_release_dram (store_release_dram),
    .store_done         (store_done),
    .store_done_status  (store_done_status),
    .wr_req             (wr_req),
    .wr_order           (wr_order),
    .wr_wx              (wr_wx),
    .wr_wy              (wr_wy),
    .wr_line            (wr_line),
    .wr_data            (wr_data),
    .wr_gnt             (wr_gnt),
    .rd_req             (rd_req),
    .rd_order           (rd_order),
    .rd_wx              (rd_wx),
    .rd_wy              (rd_wy),
    .rd_line            (rd_line),
    .rd_gnt             (rd_gnt),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready)
  );

  // ==========================================================================
  // Stall and latency settings
  // ==========================================================================

  // Percentages are the chance per cycle that the model stalls.
  int unsigned ar_stall  = 0;
  int unsigned r_stall   = 0;
  int unsigned aw_stall  = 0;
  int unsigned w_stall   = 0;
  int unsigned b_stall   = 0;
  int unsigned wp_stall  = 0;
  int unsigned rp_stall  = 0;
  int unsigned r_latency = 1;
  int unsigned b_latency = 1;

  function automatic bit stalled(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  // ==========================================================================
  // DRAM model
  // ==========================================================================

  logic [127:0] memory [logic [31:0]];

  function automatic logic [31:0] fresh_word(logic [31:0] beat, int word);
    logic [31:0] hash;
    hash = beat * 32'h9E37_79B1 + 32'(word) * 32'h85EB_CA77 + 32'h0123_4567;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash;
  endfunction

  function automatic logic [127:0] memory_read(logic [31:0] beat);
    if (memory.exists(beat)) begin
      return memory[beat];
    end
    return {fresh_word(beat, 3), fresh_word(beat, 2), fresh_word(beat, 1), fresh_word(beat, 0)};
  endfunction

  function automatic logic [31:0] memory_word(logic [33:0] word_address);
    logic [127:0] beat_data;
    beat_data = memory_read(word_address[33:2]);
    return beat_data[32 * word_address[1:0] +: 32];
  endfunction

  // ==========================================================================
  // Cache model
  // ==========================================================================

  logic [31:0] cache [64][64];

  function automatic logic [127:0] cache_line(logic [1:0] order, logic [3:0] wx, logic [3:0] wy, logic [1:0] line);
    logic [127:0] value;
    for (int slot = 0; slot < 4; slot++) begin
      if (order == ORDER_ROW) begin
        value[32 * slot +: 32] = cache[4 * wy + line][4 * wx + slot];
      end else begin
        value[32 * slot +: 32] = cache[4 * wy + slot][4 * wx + line];
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Expected traffic
  // ==========================================================================

  typedef struct {
    logic [31:0] address;
    int          beats;
  } burst_t;

  typedef struct {
    logic [1:0]   order;
    logic [3:0]   wx;
    logic [3:0]   wy;
    logic [1:0]   line;
    logic [127:0] data;
  } access_t;

  burst_t       ar_expected [$];
  access_t      wp_expected [$];
  burst_t       aw_expected [$];
  access_t      rp_expected [$];
  logic [127:0] w_expected  [$];

  typedef struct {
    bit          column;
    logic [9:0]  pitch;
    logic [3:0]  x;
    logic [3:0]  y;
    logic [3:0]  width;
    logic [3:0]  height;
    logic [31:0] address;
  } transfer_t;

  function automatic logic [63:0] encode(transfer_t transfer, logic [3:0] opcode);
    return {opcode, 1'b0, transfer.column, transfer.pitch, transfer.x, transfer.y,
            transfer.width, transfer.height, transfer.address};
  endfunction

  // Bursts and cache accesses in DRAM line order, with the 4 KB split.
  function automatic void plan(transfer_t transfer, bit is_load);
    int          lines;
    int          beats;
    logic [31:0] start;
    int          first;
    access_t     access;

    lines = transfer.column ? 4 * (transfer.width + 1) : 4 * (transfer.height + 1);
    beats = transfer.column ? transfer.height + 1 : transfer.width + 1;

    for (int line = 0; line < lines; line++) begin
      start = transfer.address + 32'(line) * {22'd0, transfer.pitch};
      first = 256 - int'(start[7:0]);
      if (first < beats) begin
        split_lines++;
        if (is_load) begin
          ar_expected.push_back('{start, first});
          ar_expected.push_back('{start + 32'(first), beats - first});
        end else begin
          aw_expected.push_back('{start, first});
          aw_expected.push_back('{start + 32'(first), beats - first});
        end
      end else if (is_load) begin
        ar_expected.push_back('{start, beats});
      end else begin
        aw_expected.push_back('{start, beats});
      end

      for (int beat = 0; beat < beats; beat++) begin
        access.order = transfer.column ? ORDER_COLUMN : ORDER_ROW;
        access.wx    = transfer.x + (transfer.column ? 4'(line / 4) : 4'(beat));
        access.wy    = transfer.y + (transfer.column ? 4'(beat) : 4'(line / 4));
        access.line  = 2'(line % 4);
        if (is_load) begin
          access.data = memory_read(start + 32'(beat));
          wp_expected.push_back(access);
        end else begin
          access.data = cache_line(access.order, access.wx, access.wy, access.line);
          rp_expected.push_back(access);
          w_expected.push_back(access.data);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Error injection
  // ==========================================================================

  int         r_error_beat  = -1;
  logic [1:0] r_error_code  = 2'b00;
  int         b_error_index = -1;
  logic [1:0] b_error_code  = 2'b00;

  // ==========================================================================
  // Unit activity, as seen by the monitors
  // ==========================================================================

  bit     load_active     = 1'b0;
  bit     store_active    = 1'b0;
  int     load_done_seen  = 0;
  int     store_done_seen = 0;
  longint load_issue_cycle;
  longint store_issue_cycle;
  longint load_done_cycle;
  longint store_done_cycle;
  logic   [1:0] load_status_seen;
  logic   [1:0] store_status_seen;
  longint load_error_cycle = -1;
  longint store_error_cycle = -1;
  longint last_r_cycle;
  longint last_wp_cycle;
  longint last_rp_cycle;
  longint last_b_cycle;
  int     load_release_dst_count;
  int     load_release_dram_count;
  int     store_release_src_count;
  int     store_release_dram_count;
  int     r_beats_seen;
  int     split_lines;
  int     r_beats_after_error;
  int     w_beats_after_error;
  int     dropped_store_beats;
  int     b_seen;
  int     wp_writes;
  int     w_beats_seen;

  // ==========================================================================
  // Cache write port
  // ==========================================================================

  logic wp_allow = 1'b0;
  logic column_hold = 1'b0;
  logic wr_req_held = 1'b0;

  assign wr_gnt = wr_req & wp_allow & ~column_hold;

  always @(posedge clk) begin
    access_t expected;
    logic    fresh_request;

    wp_allow    <= ~stalled(wp_stall);
    column_hold <= wr_gnt & (wr_order == ORDER_COLUMN);

    // a request is new when it was not being held from the previous cycle
    fresh_request = wr_req & ~wr_req_held;
    wr_req_held  <= wr_req & ~wr_gnt;

    if (rst_n) begin
      if (wr_req & ~load_active) begin
        fail("wr_req while no load is in flight");
      end
      if (fresh_request & (load_error_cycle >= 0) & (cycle > load_error_cycle)) begin
        fail("new cache write after a read error");
      end

      if (wr_gnt) begin
        wp_writes++;
        last_wp_cycle = cycle;
        if (wp_expected.size() == 0) begin
          fail("unexpected cache write");
        end else begin
          expected = wp_expected.pop_front();
          if (wr_order != expected.order || wr_wx != expected.wx || wr_wy != expected.wy || wr_line != expected.line) begin
            fail($sformatf("cache write to order %0d window (%0d,%0d) line %0d, expected order %0d (%0d,%0d) line %0d",
                           wr_order, wr_wx, wr_wy, wr_line, expected.order, expected.wx, expected.wy, expected.line));
          end
          if (wr_data[127:0] != expected.data) begin
            fail($sformatf("cache write data %h, expected %h", wr_data[127:0], expected.data));
          end
        end
        for (int slot = 0; slot < 4; slot++) begin
          if (wr_order == ORDER_ROW) begin
            cache[4 * wr_wy + wr_line][4 * wr_wx + slot] = wr_data[32 * slot +: 32];
          end else begin
            cache[4 * wr_wy + slot][4 * wr_wx + wr_line] = wr_data[32 * slot +: 32];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cache read port
  // ==========================================================================

  logic         rp_allow = 1'b0;
  logic [2:0]   read_pipe_valid = '0;
  logic [127:0] read_pipe_data [3];
  int           reads_in_flight;

  assign rd_gnt = rd_req & rp_allow;

  always_comb begin
    reads_in_flight = int'(rd_valid);
    for (int stage = 0; stage < 3; stage++) begin
      reads_in_flight += int'(read_pipe_valid[stage]);
    end
  end

  // three pipe stages and the output register, so rd_valid rises in cycle g + 4
  always @(posedge clk) begin
    access_t expected;

    rp_allow <= ~stalled(rp_stall);
    read_pipe_valid <= rst_n ? {read_pipe_valid[1:0], rd_gnt} : 3'b000;
    read_pipe_data[1] <= read_pipe_data[0];
    read_pipe_data[2] <= read_pipe_data[1];

    // other slots and idle cycles carry noise
    rd_valid <= read_pipe_valid[2] & rst_n;
    rd_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (read_pipe_valid[2]) begin
      rd_data[127:0] <= read_pipe_data[2];
    end

    if (rst_n) begin
      if (rd_req & ~store_active) begin
        fail("rd_req while no store is in flight");
      end
      if (rd_gnt) begin
        last_rp_cycle = cycle;
        read_pipe_data[0] <= cache_line(rd_order, rd_wx, rd_wy, rd_line);
        if (rp_expected.size() == 0) begin
          fail("unexpected cache read");
        end else begin
          expected = rp_expected.pop_front();
          if (rd_order != expected.order || rd_wx != expected.wx || rd_wy != expected.wy || rd_line != expected.line) begin
            fail($sformatf("cache read of order %0d window (%0d,%0d) line %0d, expected order %0d (%0d,%0d) line %0d",
                           rd_order, rd_wx, rd_wy, rd_line, expected.order, expected.wx, expected.wy, expected.line));
          end
        end
      end
    end
  end

  // ==========================================================================
  // AXI read subordinate
  // ==========================================================================

  typedef struct {
    logic [31:0] address;
    int          beats;
    longint      ready_cycle;
  } pending_t;

  pending_t r_queue [$];
  int       r_beat = 0;
  int       r_outstanding = 0;
  logic     ar_held = 1'b0;

  always @(posedge clk) begin
    burst_t   expected;
    pending_t pending;
    logic     fresh_address;

    fresh_address = axi_arvalid & ~ar_held;
    ar_held <= axi_arvalid & ~axi_arready;

    if (!rst_n) begin
      r_queue.delete();
      r_beat        = 0;
      r_outstanding = 0;
      axi_rvalid   <= 1'b0;
      axi_arready  <= 1'b0;
    end else begin
      if (axi_arvalid & ~load_active) begin
        fail("arvalid while no load is in flight");
      end
      if (fresh_address & (load_error_cycle >= 0) & (cycle > load_error_cycle)) begin
        fail("new read address after a read error");
      end

      // address
      if (axi_arvalid & axi_arready) begin
        if (axi_araddr[39:36] != 4'd0 || axi_araddr[3:0] != 4'd0 || axi_arlen[7:4] != 4'd0) begin
          fail($sformatf("read address %h length %h out of range", axi_araddr, axi_arlen));
        end
        if (int'(axi_araddr[11:4]) + int'(axi_arlen) > 255) begin
          fail($sformatf("read burst at %h length %0d crosses 4 KB", axi_araddr, axi_arlen));
        end
        if (r_outstanding >= 4) begin
          fail("fifth read burst outstanding");
        end
        if (ar_expected.size() == 0) begin
          fail("unexpected read burst");
        end else begin
          expected = ar_expected.pop_front();
          if (axi_araddr[35:4] != expected.address || int'(axi_arlen) + 1 != expected.beats) begin
            fail($sformatf("read burst %h+%0d, expected %h+%0d", axi_araddr[35:4], axi_arlen + 1, expected.address, expected.beats));
          end
        end
        pending.address     = axi_araddr[35:4];
        pending.beats       = int'(axi_arlen) + 1;
        pending.ready_cycle = cycle + 1 + longint'($urandom_range(r_latency));
        r_queue.push_back(pending);
        r_outstanding++;
      end

      // data
      if (axi_rvalid & axi_rready) begin
        last_r_cycle = cycle;
        if (axi_rresp != 2'b00 && load_error_cycle < 0) begin
          load_error_cycle = cycle;
        end
        r_beats_seen++;
        r_beat++;
        if (load_error_cycle >= 0 && cycle > load_error_cycle) begin
          r_beats_after_error++;
        end
        if (r_beat == r_queue[0].beats) begin
          void'(r_queue.pop_front());
          r_beat = 0;
          r_outstanding--;
        end
      end

      if (~axi_rvalid | axi_rready) begin
        if (r_queue.size() != 0 && cycle >= r_queue[0].ready_cycle && !stalled(r_stall)) begin
          axi_rvalid <= 1'b1;
          axi_rdata  <= memory_read(r_queue[0].address + 32'(r_beat));
          axi_rlast  <= r_beat == r_queue[0].beats - 1;
          axi_rresp  <= (r_beats_seen == r_error_beat) ? r_error_code : 2'b00;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata  <= {$urandom, $urandom, $urandom, $urandom};
          axi_rlast  <= 1'($urandom);
          axi_rresp  <= 2'($urandom);
        end
      end

      axi_arready <= ~stalled(ar_stall);
    end
  end

  // ==========================================================================
  // AXI write subordinate
  // ==========================================================================

  pending_t w_queue [$];
  longint   b_queue [$];
  int       w_beat = 0;
  int       aw_outstanding = 0;
  int       b_index = 0;
  logic     aw_held = 1'b0;

  always @(posedge clk) begin
    burst_t       expected;
    pending_t     pending;
    logic [127:0] expected_data;
    logic         fresh_address;

    fresh_address = axi_awvalid & ~aw_held;
    aw_held <= axi_awvalid & ~axi_awready;

    if (!rst_n) begin
      w_queue.delete();
      b_queue.delete();
      w_beat         = 0;
      aw_outstanding = 0;
      axi_awready   <= 1'b0;
      axi_wready    <= 1'b0;
      axi_bvalid    <= 1'b0;
    end else begin
      if ((axi_awvalid | axi_wvalid) & ~store_active) begin
        fail("write channel valid while no store is in flight");
      end
      if (fresh_address & (store_error_cycle >= 0) & (cycle > store_error_cycle)) begin
        fail("new write address after a write error");
      end
      if (axi_bready !== 1'b1) begin
        fail("bready low out of reset");
      end

      // data, checked before this cycle's address so a write can never ride
      // on an address accepted in the same cycle
      if (axi_wvalid & w_queue.size() == 0) begin
        fail("write data before its address");
      end
      if (axi_wvalid & axi_wready & w_queue.size() != 0) begin
        w_beats_seen++;
        if (store_error_cycle >= 0 && cycle > store_error_cycle) begin
          w_beats_after_error++;
        end
        memory[w_queue[0].address + 32'(w_beat)] = axi_wdata;
        if (w_expected.size() == 0) begin
          fail("unexpected write beat");
        end else begin
          expected_data = w_expected.pop_front();
          if (axi_wdata != expected_data) begin
            fail($sformatf("write data %h, expected %h", axi_wdata, expected_data));
          end
        end
        w_beat++;
        if (axi_wlast != (w_beat == w_queue[0].beats)) begin
          fail($sformatf("wlast %0d on beat %0d of %0d", axi_wlast, w_beat, w_queue[0].beats));
        end
        if (w_beat == w_queue[0].beats) begin
          void'(w_queue.pop_front());
          w_beat = 0;
          b_queue.push_back(cycle + 1 + longint'($urandom_range(b_latency)));
        end
      end

      // address
      if (axi_awvalid & axi_awready) begin
        if (axi_awaddr[39:36] != 4'd0 || axi_awaddr[3:0] != 4'd0 || axi_awlen[7:4] != 4'd0) begin
          fail($sformatf("write address %h length %h out of range", axi_awaddr, axi_awlen));
        end
        if (int'(axi_awaddr[11:4]) + int'(axi_awlen) > 255) begin
          fail($sformatf("write burst at %h length %0d crosses 4 KB", axi_awaddr, axi_awlen));
        end
        if (aw_outstanding >= 4) begin
          fail("fifth write burst outstanding");
        end
        if (aw_expected.size() == 0) begin
          fail("unexpected write burst");
        end else begin
          expected = aw_expected.pop_front();
          if (axi_awaddr[35:4] != expected.address || int'(axi_awlen) + 1 != expected.beats) begin
            fail($sformatf("write burst %h+%0d, expected %h+%0d", axi_awaddr[35:4], axi_awlen + 1, expected.address, expected.beats));
          end
        end
        pending.address     = axi_awaddr[35:4];
        pending.beats       = int'(axi_awlen) + 1;
        pending.ready_cycle = 0;
        w_queue.push_back(pending);
        aw_outstanding++;
      end

      // response
      if (axi_bvalid & axi_bready) begin
        last_b_cycle = cycle;
        if (axi_bresp != 2'b00 && store_error_cycle < 0) begin
          store_error_cycle = cycle;
        end
        b_seen++;
        aw_outstanding--;
      end

      if (~axi_bvalid | axi_bready) begin
        if (b_queue.size() != 0 && cycle >= b_queue[0] && !stalled(b_stall)) begin
          void'(b_queue.pop_front());
          axi_bvalid <= 1'b1;
          axi_bresp  <= (b_index == b_error_index) ? b_error_code : 2'b00;
          b_index++;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bresp  <= 2'($urandom);
        end
      end

      axi_awready <= ~stalled(aw_stall);
      axi_wready  <= ~stalled(w_stall);
    end
  end

  // ==========================================================================
  // Handshake stability
  // ==========================================================================

  logic         previous_arvalid = 1'b0;
  logic         previous_arready;
  logic [39:0]  previous_araddr;
  logic [7:0]   previous_arlen;
  logic         previous_awvalid = 1'b0;
  logic         previous_awready;
  logic [39:0]  previous_awaddr;
  logic [7:0]   previous_awlen;
  logic         previous_wvalid = 1'b0;
  logic         previous_wready;
  logic [127:0] previous_wdata;
  logic         previous_wlast;
  logic         previous_wr_req = 1'b0;
  logic         previous_wr_gnt;
  logic [140:0] previous_wr_payload;
  logic         previous_rd_req = 1'b0;
  logic         previous_rd_gnt;
  logic [11:0]  previous_rd_payload;

  always @(posedge clk) begin
    if (rst_n) begin
      if (previous_arvalid & ~previous_arready & (~axi_arvalid | axi_araddr != previous_araddr | axi_arlen != previous_arlen)) begin
        fail("read address changed or dropped before arready");
      end
      if (previous_awvalid & ~previous_awready & (~axi_awvalid | axi_awaddr != previous_awaddr | axi_awlen != previous_awlen)) begin
        fail("write address changed or dropped before awready");
      end
      if (previous_wvalid & ~previous_wready & (~axi_wvalid | axi_wdata != previous_wdata | axi_wlast != previous_wlast)) begin
        fail("write data changed or dropped before wready");
      end
      if (previous_wr_req & ~previous_wr_gnt & (~wr_req | {wr_order, wr_wx, wr_wy, wr_line, wr_data[127:0]} != previous_wr_payload)) begin
        fail("cache write request changed before its grant");
      end
      if (previous_rd_req & ~previous_rd_gnt & (~rd_req | {rd_order, rd_wx, rd_wy, rd_line} != previous_rd_payload)) begin
        fail("cache read request changed before its grant");
      end
    end
    previous_arvalid    <= axi_arvalid & rst_n;
    previous_arready    <= axi_arready;
    previous_araddr     <= axi_araddr;
    previous_arlen      <= axi_arlen;
    previous_awvalid    <= axi_awvalid & rst_n;
    previous_awready    <= axi_awready;
    previous_awaddr     <= axi_awaddr;
    previous_awlen      <= axi_awlen;
    previous_wvalid     <= axi_wvalid & rst_n;
    previous_wready     <= axi_wready;
    previous_wdata      <= axi_wdata;
    previous_wlast      <= axi_wlast;
    previous_wr_req     <= wr_req & rst_n;
    previous_wr_gnt     <= wr_gnt;
    previous_wr_payload <= {wr_order, wr_wx, wr_wy, wr_line, wr_data[127:0]};
    previous_rd_req     <= rd_req & rst_n;
    previous_rd_gnt     <= rd_gnt;
    previous_rd_payload <= {rd_order, rd_wx, rd_wy, rd_line};
  end

  // ==========================================================================
  // Releases and completions
  // ==========================================================================

  // beats that the store read ahead of an error and dropped
  always @(posedge clk) begin
    if (rst_n && dut.u_store.buffer_pop && !dut.u_store.w_load) begin
      dropped_store_beats++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (load_release_dram) begin
        load_release_dram_count++;
        if (!load_active || cycle <= last_r_cycle || r_outstanding != 0) begin
          fail("load released its DRAM range before its last read beat");
        end
      end
      if (load_release_dst) begin
        load_release_dst_count++;
        if (!load_active || cycle <= last_wp_cycle || wr_req) begin
          fail("load released its destination before its last cache write");
        end
      end
      if (load_done) begin
        load_done_seen++;
        load_done_cycle = cycle;
        load_status_seen = load_done_status;
        if (!load_active || cycle <= last_wp_cycle || cycle <= last_r_cycle || wr_req || axi_arvalid || r_outstanding != 0) begin
          fail("load done before its last read beat and cache write");
        end
        load_active = 1'b0;
      end

      if (store_release_src) begin
        store_release_src_count++;
        if (!store_active || cycle <= last_rp_cycle || rd_req || rp_expected.size() != 0) begin
          fail("store released its source before its last cache read");
        end
      end
      if (store_release_dram) begin
        store_release_dram_count++;
        if (!store_active || cycle <= last_b_cycle || aw_outstanding != 0) begin
          fail("store released its DRAM range before its last response");
        end
      end
      if (store_done) begin
        store_done_seen++;
        store_done_cycle = cycle;
        store_status_seen = store_done_status;
        if (!store_active || cycle <= last_b_cycle || aw_outstanding != 0 || w_queue.size() != 0 ||
            axi_awvalid || axi_wvalid || rd_req || reads_in_flight != 0) begin
          fail("store done before its last response, write beat or cache read");
        end
        store_active = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  bit issue_busy = 1'b0;
  bit verbose    = 1'b0;

  task automatic issue(logic [63:0] instruction, bit is_load);
    while (issue_busy) begin
      @(posedge clk);
    end
    issue_busy = 1'b1;
    @(posedge clk);
    issue_instr <= instruction;
    if (is_load) begin
      load_issue_valid <= 1'b1;
      load_active = 1'b1;
      load_issue_cycle = cycle;
    end else begin
      store_issue_valid <= 1'b1;
      store_active = 1'b1;
      store_issue_cycle = cycle;
    end
    @(posedge clk);
    load_issue_valid  <= 1'b0;
    store_issue_valid <= 1'b0;
    issue_instr       <= {$urandom, $urandom};
    issue_busy = 1'b0;
  endtask

  task automatic wait_done(bit is_load, int count);
    longint start;
    start = cycle;
    while ((is_load ? load_done_seen : store_done_seen) < count) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail(is_load ? "load never completed" : "store never completed");
        return;
      end
    end
  endtask

  function automatic int lines_of(transfer_t transfer);
    return transfer.column ? 4 * (transfer.width + 1) : 4 * (transfer.height + 1);
  endfunction

  function automatic int beats_of(transfer_t transfer);
    return transfer.column ? transfer.height + 1 : transfer.width + 1;
  endfunction

  // Byte address of region element (i, j), in words.
  function automatic logic [33:0] element_word(transfer_t transfer, int i, int j);
    logic [35:0] byte_address;
    if (transfer.column) begin
      byte_address = {transfer.address, 4'd0} + 36'(i) * {22'd0, transfer.pitch, 4'd0} + 36'(4 * j);
    end else begin
      byte_address = {transfer.address, 4'd0} + 36'(j) * {22'd0, transfer.pitch, 4'd0} + 36'(4 * i);
    end
    return byte_address[35:2];
  endfunction

  task automatic run_load(transfer_t transfer, int error_beat, logic [1:0] error_code);
    logic [1:0] expected_status;
    int         dst_before;
    int         dram_before;
    int         done_before;

    ar_expected.delete();
    wp_expected.delete();
    plan(transfer, 1'b1);
    r_error_beat     = error_beat;
    r_error_code     = error_code;
    r_beats_seen     = 0;
    load_error_cycle = -1;
    last_r_cycle     = 0;
    last_wp_cycle    = 0;
    dst_before       = load_release_dst_count;
    dram_before      = load_release_dram_count;
    done_before      = load_done_seen;

    if (verbose) begin
      $display("cycle %0d load %p error %0d", cycle, transfer, error_beat);
    end
    issue(encode(transfer, OP_LOAD), 1'b1);
    wait_done(1'b1, done_before + 1);
    repeat (3) @(posedge clk);

    expected_status = (error_beat >= 0) ? STATUS_LOAD_ERROR : STATUS_OK;
    if (load_status_seen != expected_status) begin
      fail($sformatf("load status %0d, expected %0d", load_status_seen, expected_status));
    end
    if (load_release_dst_count > dst_before + 1 || load_release_dram_count > dram_before + 1 || load_done_seen != done_before + 1) begin
      fail("load pulsed a release or done more than once");
    end
    if (error_beat < 0) begin
      if (load_release_dst_count != dst_before + 1 || load_release_dram_count != dram_before + 1) begin
        fail("load did not release its destination and DRAM range");
      end
      if (ar_expected.size() != 0 || wp_expected.size() != 0) begin
        fail($sformatf("load left %0d bursts and %0d cache writes undone", ar_expected.size(), wp_expected.size()));
      end
      for (int j = 0; j < 4 * (transfer.height + 1); j++) begin
        for (int i = 0; i < 4 * (transfer.width + 1); i++) begin
          if (cache[4 * transfer.y + j][4 * transfer.x + i] != memory_word(element_word(transfer, i, j))) begin
            fail($sformatf("cache element (%0d,%0d) of the load region differs from DRAM", i, j));
          end
        end
      end
    end
  endtask

  task automatic run_store(transfer_t transfer, int error_index, logic [1:0] error_code);
    logic [1:0]  expected_status;
    logic [31:0] expected_words [logic [33:0]];
    int          src_before;
    int          dram_before;
    int          done_before;

    aw_expected.delete();
    rp_expected.delete();
    w_expected.delete();
    plan(transfer, 1'b0);
    b_error_index     = error_index;
    b_error_code      = error_code;
    b_index           = 0;
    store_error_cycle = -1;
    last_rp_cycle     = 0;
    last_b_cycle      = 0;
    src_before        = store_release_src_count;
    dram_before       = store_release_dram_count;
    done_before       = store_done_seen;

    // final DRAM image, element by element, later lines overwriting earlier
    for (int line = 0; line < lines_of(transfer); line++) begin
      for (int element = 0; element < 4 * beats_of(transfer); element++) begin
        if (transfer.column) begin
          expected_words[element_word(transfer, line, element)] = cache[4 * transfer.y + element][4 * transfer.x + line];
        end else begin
          expected_words[element_word(transfer, element, line)] = cache[4 * transfer.y + line][4 * transfer.x + element];
        end
      end
    end

    if (verbose) begin
      $display("cycle %0d store %p error %0d", cycle, transfer, error_index);
    end
    issue(encode(transfer, OP_STORE), 1'b0);
    wait_done(1'b0, done_before + 1);
    repeat (3) @(posedge clk);

    expected_status = (error_index >= 0) ? STATUS_STORE_ERROR : STATUS_OK;
    if (store_status_seen != expected_status) begin
      fail($sformatf("store status %0d, expected %0d", store_status_seen, expected_status));
    end
    if (store_release_src_count > src_before + 1 || store_release_dram_count > dram_before + 1 || store_done_seen != done_before + 1) begin
      fail("store pulsed a release or done more than once");
    end
    if (error_index < 0) begin
      if (store_release_src_count != src_before + 1 || store_release_dram_count != dram_before + 1) begin
        fail("store did not release its source and DRAM range");
      end
      if (aw_expected.size() != 0 || w_expected.size() != 0) begin
        fail($sformatf("store left %0d bursts and %0d beats unsent", aw_expected.size(), w_expected.size()));
      end
      foreach (expected_words[word]) begin
        if (memory_word(word) != expected_words[word]) begin
          fail($sformatf("DRAM word %h is %h, expected %h", word, memory_word(word), expected_words[word]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Random transfers
  // ==========================================================================

  function automatic void randomize_stalls();
    int unsigned levels [5] = '{0, 10, 30, 60, 85};
    ar_stall  = levels[$urandom_range(4)];
    r_stall   = levels[$urandom_range(4)];
    aw_stall  = levels[$urandom_range(4)];
    w_stall   = levels[$urandom_range(4)];
    b_stall   = levels[$urandom_range(4)];
    wp_stall  = levels[$urandom_range(4)];
    rp_stall  = levels[$urandom_range(4)];
    r_latency = $urandom_range(1, 40);
    b_latency = $urandom_range(1, 40);
    if ($urandom_range(3) == 0) begin
      ar_stall  = 0;
      r_stall   = 0;
      aw_stall  = 0;
      w_stall   = 0;
      b_stall   = 0;
      wp_stall  = 0;
      rp_stall  = 0;
      r_latency = 1;
      b_latency = 1;
    end
  endfunction

  function automatic transfer_t random_transfer(bit upper_half);
    transfer_t transfer;
    int        beats;
    transfer.column = 1'($urandom);
    transfer.x      = 4'($urandom);
    transfer.y      = 4'($urandom);
    transfer.width  = 4'($urandom_range(15 - transfer.x));
    transfer.height = 4'($urandom_range(15 - transfer.y));
    if ($urandom_range(5) == 0) begin
      transfer.x      = 4'd0;
      transfer.y      = 4'd0;
      transfer.width  = 4'd15;
      transfer.height = 4'd15;
    end
    beats = transfer.column ? transfer.height + 1 : transfer.width + 1;
    case ($urandom_range(4))
      0:       transfer.pitch = 10'($urandom_range(beats));
      1:       transfer.pitch = 10'(beats);
      2:       transfer.pitch = 10'(256 - $urandom_range(8));
      default: transfer.pitch = 10'($urandom);
    endcase
    transfer.address = {1'b0, 31'($urandom_range(32'h7FF0_0000))};
    if ($urandom_range(1) == 0) begin
      transfer.address[7:0] = 8'(8'hF0 + $urandom_range(15));
    end
    if (upper_half) begin
      transfer.address[31] = 1'b1;
    end
    return transfer;
  endfunction

  function automatic bit regions_overlap(transfer_t first, transfer_t second);
    return (first.x <= second.x + second.width) && (second.x <= first.x + first.width) &&
           (first.y <= second.y + second.height) && (second.y <= first.y + first.height);
  endfunction

  function automatic int bursts_of(transfer_t transfer);
    int          count;
    logic [31:0] start;
    count = 0;
    for (int line = 0; line < lines_of(transfer); line++) begin
      start = transfer.address + 32'(line) * {22'd0, transfer.pitch};
      count += (int'(start[7:0]) + beats_of(transfer) > 256) ? 2 : 1;
    end
    return count;
  endfunction

  function automatic logic [1:0] random_error_code();
    case ($urandom_range(2))
      0:       return 2'b10;
      1:       return 2'b11;
      default: return 2'b01;
    endcase
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int unsigned seed;
  int          loads;
  int          stores;
  int          load_errors;
  int          store_errors;

  initial begin
    transfer_t load_transfer;
    transfer_t store_transfer;
    int        error_point;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_mxu_dma seed %0d", seed);
    verbose = $test$plusargs("verbose");

    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 64; column++) begin
        cache[row][column] = $urandom;
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // single transfers
    for (int test = 0; test < 60; test++) begin
      randomize_stalls();
      if ($urandom_range(1) == 0) begin
        run_load(random_transfer(1'b0), -1, 2'b00);
        loads++;
      end else begin
        run_store(random_transfer(1'b0), -1, 2'b00);
        stores++;
      end
      repeat ($urandom_range(3)) @(posedge clk);
    end

    // 4 KB corner cases: one-beat halves, a line ending on the boundary
    load_transfer = '{1'b0, 10'd16, 4'd0, 4'd0, 4'd15, 4'd0, 32'h0000_10FF};
    run_load(load_transfer, -1, 2'b00);
    load_transfer = '{1'b1, 10'd1, 4'd4, 4'd0, 4'd0, 4'd15, 32'h0000_20F1};
    run_load(load_transfer, -1, 2'b00);
    store_transfer = '{1'b0, 10'd0, 4'd0, 4'd0, 4'd15, 4'd3, 32'h8000_30F0};
    run_store(store_transfer, -1, 2'b00);
    store_transfer = '{1'b1, 10'd255, 4'd0, 4'd0, 4'd15, 4'd15, 32'h8000_40FE};
    run_store(store_transfer, -1, 2'b00);
    loads  += 2;
    stores += 2;

    // rate without stalls, 1,024 beats each
    ar_stall  = 0;
    r_stall   = 0;
    aw_stall  = 0;
    w_stall   = 0;
    b_stall   = 0;
    wp_stall  = 0;
    rp_stall  = 0;
    r_latency = 1;
    b_latency = 1;
    for (int test = 0; test < 4; test++) begin
      longint limit;
      longint taken;
      string  direction;
      string  layout;
      load_transfer = '{1'(test / 2), 10'd16, 4'd0, 4'd0, 4'd15, 4'd15, 32'h0001_0000};
      // a column write holds the write port for two cycles
      limit = (test == 2) ? 2 * 1024 + 40 : 1024 + 40;
      if (test % 2 == 0) begin
        run_load(load_transfer, -1, 2'b00);
        taken = load_done_cycle - load_issue_cycle;
        loads++;
      end else begin
        load_transfer.address[31] = 1'b1;
        run_store(load_transfer, -1, 2'b00);
        taken = store_done_cycle - store_issue_cycle;
        stores++;
      end
      direction = (test % 2 == 0) ? "load" : "store";
      layout    = (test / 2 == 0) ? "row" : "column";
      $display("tb_mxu_dma %s %s-major 1024 beats in %0d cycles", direction, layout, taken);
      if (taken > limit) begin
        fail($sformatf("transfer took %0d cycles, limit %0d", taken, limit));
      end
    end

    // load and store in flight together
    for (int test = 0; test < 30; test++) begin
      randomize_stalls();
      do begin
        load_transfer  = random_transfer(1'b0);
        store_transfer = random_transfer(1'b1);
      end while (regions_overlap(load_transfer, store_transfer));
      fork
        run_load(load_transfer, -1, 2'b00);
        begin
          repeat ($urandom_range(20)) @(posedge clk);
          run_store(store_transfer, -1, 2'b00);
        end
      join
      loads++;
      stores++;
    end

    // error drain, each followed by a clean transfer of the same region
    for (int test = 0; test < 24; test++) begin
      randomize_stalls();
      load_transfer = random_transfer(1'b0);
      case (test % 3)
        0:       error_point = 0;
        1:       error_point = 4 * (load_transfer.width + 1) * (load_transfer.height + 1) - 1;
        default: error_point = $urandom_range(4 * (load_transfer.width + 1) * (load_transfer.height + 1) - 1);
      endcase
      run_load(load_transfer, error_point, random_error_code());
      load_errors++;
      run_load(load_transfer, -1, 2'b00);
      loads++;

      store_transfer = random_transfer(1'b1);
      case (test % 3)
        0:       error_point = 0;
        1:       error_point = bursts_of(store_transfer) - 1;
        default: error_point = $urandom_range(bursts_of(store_transfer) - 1);
      endcase
      run_store(store_transfer, error_point, random_error_code());
      store_errors++;
      run_store(store_transfer, -1, 2'b00);
      stores++;
    end

    // errors on both units at once
    for (int test = 0; test < 6; test++) begin
      randomize_stalls();
      do begin
        load_transfer  = random_transfer(1'b0);
        store_transfer = random_transfer(1'b1);
      end while (regions_overlap(load_transfer, store_transfer));
      fork
        run_load(load_transfer, $urandom_range(4 * (load_transfer.width + 1) * (load_transfer.height + 1) - 1), 2'b10);
        run_store(store_transfer, $urandom_range(bursts_of(store_transfer) - 1), 2'b11);
      join
      load_errors++;
      store_errors++;
    end

    // reset with both units in flight, then the same transfers again
    for (int test = 0; test < 6; test++) begin
      randomize_stalls();
      do begin
        load_transfer  = random_transfer(1'b0);
        store_transfer = random_transfer(1'b1);
      end while (regions_overlap(load_transfer, store_transfer));
      ar_expected.delete();
      wp_expected.delete();
      aw_expected.delete();
      rp_expected.delete();
      w_expected.delete();
      plan(load_transfer, 1'b1);
      plan(store_transfer, 1'b0);
      r_error_beat      = -1;
      b_error_index     = -1;
      load_error_cycle  = -1;
      store_error_cycle = -1;
      issue(encode(load_transfer, OP_LOAD), 1'b1);
      issue(encode(store_transfer, OP_STORE), 1'b0);
      repeat ($urandom_range(2, 200)) @(posedge clk);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      load_active  = 1'b0;
      store_active = 1'b0;
      rst_n <= 1'b1;
      repeat (2) @(posedge clk);
      run_load(load_transfer, -1, 2'b00);
      run_store(store_transfer, -1, 2'b00);
      loads++;
      stores++;
    end

    repeat (10) @(posedge clk);
    if (load_active || store_active) begin
      fail("a unit is still active at the end");
    end

    $display("tb_mxu_dma %0d loads, %0d stores, %0d load errors, %0d store errors, %0d cycles",
             loads, stores, load_errors, store_errors, cycle);
    $display("tb_mxu_dma %0d split lines, %0d read beats and %0d write beats after an error, %0d store beats dropped",
             split_lines, r_beats_after_error, w_beats_after_error, dropped_store_beats);
    if (split_lines == 0 || r_beats_after_error == 0 || w_beats_after_error == 0 || dropped_store_beats == 0) begin
      fail("a split or an error drain was never exercised");
    end
    if (failures != 0) begin
      $display("tb_mxu_dma FAILED with %0d errors", failures);
      $fatal(1);
    end
    $display("tb_mxu_dma PASSED");
    $finish;
  end

endmodule
