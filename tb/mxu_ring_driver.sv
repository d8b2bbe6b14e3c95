// ----------------------------------------------------------------------------
// mxu_ring_driver.sv  Configuration ring driver and flit checker
// ----------------------------------------------------------------------------

module mxu_ring_driver (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam logic [5:0] NODE        = 6'd1;
  localparam logic [1:0] READ        = 2'd0;
  localparam logic [1:0] WRITE       = 2'd1;
  localparam logic [1:0] READ_DATA   = 2'd2;
  localparam logic [1:0] WRITE_ACK   = 2'd3;
  localparam int         MAX_REPORTS = 8;

  int unsigned  errors;
  int unsigned  reports;
  int unsigned  noise_percent;
  logic         reset_traffic;
  logic         checks_enabled;
  int unsigned  high_edges;
  int unsigned  flits_checked;
  int unsigned  flits_dropped;

  // requests of the testbench, sent in consecutive cycles
  logic [47:0]  request [0:1];
  logic [47:0]  reply   [0:1];
  int unsigned  request_count;
  int unsigned  request_sent;
  int unsigned  replies;
  logic         requesting;
  realtime      reply_time;
  realtime      last_edge;

  // the flit driven now, and the flit the node took at the last edge
  logic         drive_mine;
  int unsigned  drive_slot;
  logic         captured_valid;
  logic [47:0]  captured_data;
  logic         captured_mine;
  int unsigned  captured_slot;
  logic         captured_accepted;
  logic         captured_known;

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

  // A flit for another node, or a response, which the node must pass on.
  function automatic logic [47:0] foreign_flit();
    logic [31:0] first;
    logic [31:0] second;
    logic [5:0]  node;
    first = next_random();
    second = next_random();
    node = first[13:8];
    if (first[15:14] < 2 && node == NODE) node = 6'd2 + 6'(first[20:16]);
    return {first[15:14], node, first[7:0], second};
  endfunction

  // A request to this node, which must be dropped in ring reset.
  function automatic logic [47:0] own_request();
    logic [31:0] first;
    first = next_random();
    return {1'b0, first[8], NODE, 5'd0, first[2:0], next_random()};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) $display("ERROR ring: %s", message);
    reports++;
  endtask

  task automatic seed(input int unsigned value);
    prng = value * 32'h9E3779B9 + 32'h7F4A7C15;
    if (prng == 0) prng = 1;
  endtask

  initial begin
    errors = 0;
    reports = 0;
    noise_percent = 0;
    reset_traffic = 0;
    checks_enabled = 0;
    high_edges = 0;
    flits_checked = 0;
    flits_dropped = 0;
    request[0] = 0;
    request[1] = 0;
    reply[0] = 0;
    reply[1] = 0;
    request_count = 0;
    request_sent = 0;
    replies = 0;
    requesting = 0;
    reply_time = 0;
    last_edge = 0;
    drive_mine = 0;
    drive_slot = 0;
    captured_valid = 0;
    captured_data = 0;
    captured_mine = 0;
    captured_slot = 0;
    captured_accepted = 0;
    captured_known = 0;
    prng = 32'h1;
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  // ==========================================================================
  // Checker and driver
  // ==========================================================================
  always @(posedge ring_clk) begin
    logic [47:0] expected;

    // ------------------------------------------------------------------------
    // The node's output now holds the flit it took at the previous edge
    // ------------------------------------------------------------------------
    if (!ring_rst_n) begin
      if (checks_enabled && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      if (captured_mine && captured_valid) fail("request lost in a ring reset");
    end else if (checks_enabled && captured_known) begin
      if (!captured_valid || !captured_accepted) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high with no flit taken (data 0x%012h)", ring_out_data));
      end else begin
        flits_checked++;
        expected = captured_data;
        if (captured_data[45:40] == NODE && captured_data[47:46] == READ)
          expected[47:46] = READ_DATA;
        if (captured_data[45:40] == NODE && captured_data[47:46] == WRITE)
          expected[47:46] = WRITE_ACK;
        if (!ring_out_valid)
          fail($sformatf("flit 0x%012h not sent on", captured_data));
        else if (expected[47:46] == READ_DATA && captured_data[47:46] == READ) begin
          if (ring_out_data[47:32] != expected[47:32])
            fail($sformatf("read request 0x%012h answered with 0x%012h", captured_data, ring_out_data));
        end else if (ring_out_data != expected)
          fail($sformatf("flit 0x%012h sent on as 0x%012h, expected 0x%012h",
                         captured_data, ring_out_data, expected));
        if (captured_mine) begin
          reply[captured_slot] = ring_out_data;
          reply_time = last_edge;
          replies++;
        end
      end
    end
    if (captured_mine && (!captured_accepted || !captured_known) && ring_rst_n)
      fail("request sent while the node was not accepting flits");

    // ------------------------------------------------------------------------
    // What the node takes at this edge
    // ------------------------------------------------------------------------
    high_edges = ring_rst_n ? high_edges + 1 : 0;
    captured_valid    = ring_in_valid;
    captured_data     = ring_in_data;
    captured_mine     = drive_mine;
    captured_slot     = drive_slot;
    captured_accepted = ring_rst_n && high_edges >= 3;
    captured_known    = !ring_rst_n || high_edges >= 3 || !ring_in_valid;
    if (!captured_accepted && captured_valid) flits_dropped++;
    last_edge = $realtime;

    // ------------------------------------------------------------------------
    // Next flit
    // ------------------------------------------------------------------------
    drive_mine = 0;
    if (requesting && request_sent < request_count && ring_rst_n && high_edges >= 2) begin
      ring_in_valid <= 1;
      ring_in_data  <= request[request_sent];
      drive_mine = 1;
      drive_slot = request_sent;
      request_sent++;
    end else if (!ring_rst_n && reset_traffic && percent(70)) begin
      ring_in_valid <= 1;
      ring_in_data  <= percent(50) ? own_request() : foreign_flit();
    end else if (ring_rst_n && high_edges >= 2 && !requesting && percent(noise_percent)) begin
      ring_in_valid <= 1;
      ring_in_data  <= foreign_flit();
    end else begin
      ring_in_valid <= 0;
      ring_in_data  <= foreign_flit();
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================
  task automatic transfer(input int unsigned count, input logic [47:0] first, input logic [47:0] second);
    wait (!requesting);
    request[0] = first;
    request[1] = second;
    request_count = count;
    request_sent = 0;
    replies = 0;
    requesting = 1;
    wait (replies == count);
    requesting = 0;
  endtask

  task automatic read(input logic [7:0] index, output logic [31:0] data);
    transfer(1, {READ, NODE, index, next_random()}, 48'h0);
    if (reply[0][47:46] != READ_DATA) fail($sformatf("read of 0x%02h answered with 0x%012h", index, reply[0]));
    data = reply[0][31:0];
  endtask

  task automatic write(input logic [7:0] index, input logic [31:0] data);
    transfer(1, {WRITE, NODE, index, data}, 48'h0);
  endtask

  task automatic write_pair(input logic [7:0] first_index, input logic [31:0] first_data,
                            input logic [7:0] second_index, input logic [31:0] second_data);
    transfer(2, {WRITE, NODE, first_index, first_data}, {WRITE, NODE, second_index, second_data});
  endtask

  task automatic pass(input logic [47:0] flit);
    transfer(1, flit, 48'h0);
  endtask

endmodule
