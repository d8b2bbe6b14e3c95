// ============================================================================
//  tb_copy.sv
//  Copy engine bench with a cache model
// ============================================================================

`timescale 1ns / 1ps

module tb_copy;

  import mxu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   stall_percent = 0;
  int   write_stall_percent = 0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device and cache
  // ==========================================================================

  logic         issue_valid;
  logic [63:0]  issue_instr;
  logic         release_src;
  logic         release_dst;
  logic         done;
  logic [1:0]   done_status;
  logic         rd_req;
  logic [1:0]   rd_order;
  logic [3:0]   rd_wx;
  logic [3:0]   rd_wy;
  logic [1:0]   rd_line;
  logic         rd_gnt;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic         wr_req;
  logic [1:0]   wr_order;
  logic [3:0]   wr_wx;
  logic [3:0]   wr_wy;
  logic [1:0]   wr_line;
  logic [511:0] wr_data;
  logic         wr_gnt;
  logic         unused_gnt;
  logic         unused_valid;
  logic [511:0] unused_data;

  mxu_copy dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .issue_valid (issue_valid),
    .issue_instr (issue_instr),
    .release_src (release_src),
    .release_dst (release_dst),
    .done        (done),
    .done_status (done_status),
    .rd_req      (rd_req),
    .rd_order    (rd_order),
    .rd_wx       (rd_wx),
    .rd_wy       (rd_wy),
    .rd_line     (rd_line),
    .rd_gnt      (rd_gnt),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .wr_req      (wr_req),
    .wr_order    (wr_order),
    .wr_wx       (wr_wx),
    .wr_wy       (wr_wy),
    .wr_line     (wr_line),
    .wr_data     (wr_data),
    .wr_gnt      (wr_gnt)
  );

  tb_cache_model cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall_percent (stall_percent),
    .write_stall_percent (write_stall_percent),
    .rp0_req       (rd_req),
    .rp0_order     (rd_order),
    .rp0_wx        (rd_wx),
    .rp0_wy        (rd_wy),
    .rp0_line      (rd_line),
    .rp0_gnt       (rd_gnt),
    .rp0_valid     (rd_valid),
    .rp0_data      (rd_data),
    .rp1_req       (1'b0),
    .rp1_order     (2'd0),
    .rp1_wx        (4'd0),
    .rp1_wy        (4'd0),
    .rp1_line      (2'd0),
    .rp1_gnt       (unused_gnt),
    .rp1_valid     (unused_valid),
    .rp1_data      (unused_data),
    .wp_req        (wr_req),
    .wp_order      (wr_order),
    .wp_wx         (wr_wx),
    .wp_wy         (wr_wy),
    .wp_line       (wr_line),
    .wp_data       (wr_data),
    .wp_gnt        (wr_gnt)
  );

  // ==========================================================================
  // Protocol monitor
  // ==========================================================================

  int errors = 0;
  int cycle = 0;
  int running = 0;
  int source_releases;
  int destination_releases;
  int completions;
  int last_read_grant;
  int last_write_grant;
  int read_grants;
  int write_grants;
  int parity_faults;
  int read_parity;
  logic read_waiting;
  logic write_waiting;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && running) begin
      // New reads and new writes start in cycles of opposite parity. A
      // request that waits for its grant may run into the other parity.
      if (rd_req && !read_waiting) begin
        if (read_parity < 0) begin
          read_parity = cycle % 2;
        end
        if (cycle % 2 != read_parity) begin
          parity_faults++;
        end
      end
      if (wr_req && !write_waiting && read_parity >= 0 && cycle % 2 == read_parity) begin
        parity_faults++;
      end
      if (stall_percent == 0 && rd_req && wr_req) begin
        parity_faults++;
      end
      read_waiting  = rd_req && !rd_gnt;
      write_waiting = wr_req && !wr_gnt;
      if (rd_req && rd_gnt) begin
        last_read_grant = cycle;
        read_grants++;
        if (source_releases != 0) begin
          $display("ERROR cycle %0d: read granted after release_src", cycle);
          errors++;
        end
      end
      if (wr_req && wr_gnt) begin
        last_write_grant = cycle;
        write_grants++;
        if (completions != 0) begin
          $display("ERROR cycle %0d: write granted after done", cycle);
          errors++;
        end
      end
      if (release_src) begin
        source_releases++;
        if (last_read_grant >= cycle) begin
          $display("ERROR cycle %0d: release_src in the cycle of a read grant", cycle);
          errors++;
        end
      end
      if (release_dst) begin
        destination_releases++;
      end
      if (done) begin
        completions++;
        if (!release_dst || last_write_grant >= cycle || done_status != STATUS_OK) begin
          $display("ERROR cycle %0d: done without release_dst, too early, or with a status", cycle);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [31:0] expected [4096];

  function automatic logic [63:0] encode(input logic [3:0] opcode, input int width, input int height,
                                         input int dx, input int dy, input int ax, input int ay,
                                         input logic [31:0] value);
    logic [63:0] instruction;
    instruction        = '0;
    instruction[63:60] = opcode;
    instruction[55:52] = 4'(width - 1);
    instruction[51:48] = 4'(height - 1);
    instruction[43:40] = 4'(dx);
    instruction[39:36] = 4'(dy);
    if (opcode == OP_FILL) begin
      instruction[31:0] = value;
    end else begin
      instruction[35:32] = 4'(ax);
      instruction[31:28] = 4'(ay);
    end
    return instruction;
  endfunction

  task automatic predict(input logic [63:0] instruction);
    logic [3:0] opcode;
    int width;
    int height;
    int dx;
    int dy;
    int ax;
    int ay;
    logic [31:0] previous [4096];
    opcode = instruction[63:60];
    width  = 4 * (int'(instruction[55:52]) + 1);
    height = 4 * (int'(instruction[51:48]) + 1);
    dx     = 4 * int'(instruction[43:40]);
    dy     = 4 * int'(instruction[39:36]);
    ax     = 4 * int'(instruction[35:32]);
    ay     = 4 * int'(instruction[31:28]);
    previous = expected;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        case (opcode)
          OP_COPY:      expected[64 * (dy + y) + dx + x] = previous[64 * (ay + y) + ax + x];
          OP_TRANSPOSE: expected[64 * (dy + y) + dx + x] = previous[64 * (ay + x) + ax + y];
          OP_FILL:      expected[64 * (dy + y) + dx + x] = instruction[31:0];
          default:      expected[64 * (dy + y) + dx + x] = (x == y) ? FP_ONE : FP_ZERO;
        endcase
      end
    end
  endtask

  task automatic run(input logic [63:0] instruction, output int cycles);
    int start;
    logic has_source;
    has_source = (instruction[63:60] == OP_COPY) || (instruction[63:60] == OP_TRANSPOSE);
    predict(instruction);
    @(negedge clk);
    issue_valid          = 1'b1;
    issue_instr          = instruction;
    source_releases      = 0;
    destination_releases = 0;
    completions          = 0;
    last_read_grant      = -1;
    last_write_grant     = -1;
    read_grants          = 0;
    write_grants         = 0;
    parity_faults        = 0;
    read_parity          = -1;
    read_waiting         = 1'b0;
    write_waiting        = 1'b0;
    running              = 1;
    start                = cycle;
    @(negedge clk);
    issue_valid = 1'b0;
    issue_instr = 64'hx;
    while (completions == 0 && cycle - start < 20000) begin
      @(negedge clk);
    end
    cycles = cycle - start;
    repeat (6) @(negedge clk);
    running = 0;
    if (completions != 1 || destination_releases != 1 || source_releases != int'(has_source)) begin
      $display("ERROR instruction %016h: %0d done, %0d release_dst, %0d release_src pulses",
               instruction, completions, destination_releases, source_releases);
      errors++;
    end
    if (parity_faults != 0) begin
      $display("ERROR instruction %016h: %0d requests out of the read and write parity", instruction, parity_faults);
      errors++;
    end
    for (int index = 0; index < 4096; index++) begin
      if (cache.mem[index] !== expected[index]) begin
        $display("ERROR instruction %016h, element (%0d, %0d): %08h, expected %08h",
                 instruction, index % 64, index / 64, cache.mem[index], expected[index]);
        errors++;
        break;
      end
    end
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  initial begin
    int cycles;
    int long_cycles;
    int short_cycles;
    int seed;
    real rate;

    issue_valid = 1'b0;
    issue_instr = '0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int index = 0; index < 4096; index++) begin
      cache.mem[index] = $urandom;
      expected[index]  = cache.mem[index];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // copy rate without contention, 64 and 16 windows
    stall_percent       = 0;
    write_stall_percent = 0;
    run(encode(OP_COPY, 16, 4, 0, 8, 0, 0, 0), long_cycles);
    run(encode(OP_COPY, 4, 4, 8, 12, 4, 4, 0), short_cycles);
    rate = real'(long_cycles - short_cycles) / 48.0;
    $display("FIGURE copy_unit_long_cycles %0d", long_cycles);
    $display("FIGURE copy_unit_short_cycles %0d", short_cycles);
    $display("FIGURE copy_unit_rate %0.3f", rate);
    if (rate > 2.0) begin
      $display("ERROR copy rate %0.3f cycles per window, limit 2.0", rate);
      errors++;
    end
    run(encode(OP_FILL, 16, 16, 0, 0, 0, 0, 32'h4049_0FDB), cycles);
    $display("FIGURE fill_unit_cycles_256_windows %0d", cycles);

    // every operation with and without stalls
    for (int pass = 0; pass < 4; pass++) begin
      stall_percent       = (pass == 0) ? 0 : (pass == 1) ? 30 : 70;
      write_stall_percent = (pass == 3) ? 95 : stall_percent;
      for (int index = 0; index < 4096; index++) begin
        cache.mem[index] = $urandom;
        expected[index]  = cache.mem[index];
      end
      run(encode(OP_COPY, 3, 2, 9, 1, 1, 9, 0), cycles);
      run(encode(OP_COPY, 5, 3, 2, 2, 2, 2, 0), cycles);
      run(encode(OP_TRANSPOSE, 3, 2, 10, 10, 1, 1, 0), cycles);
      run(encode(OP_TRANSPOSE, 1, 16, 15, 0, 0, 15, 0), cycles);
      run(encode(OP_TRANSPOSE, 4, 4, 0, 0, 4, 4, 0), cycles);
      run(encode(OP_FILL, 2, 5, 6, 3, 0, 0, $urandom), cycles);
      run(encode(OP_IDENTITY, 3, 3, 5, 7, 0, 0, 0), cycles);
      run(encode(OP_IDENTITY, 1, 2, 12, 0, 0, 0, 0), cycles);
      run(encode(OP_IDENTITY, 2, 1, 0, 15, 0, 0, 0), cycles);
      run(encode(OP_COPY, 1, 1, 15, 15, 0, 0, 0), cycles);
      run(encode(OP_COPY, 16, 16, 0, 0, 0, 0, 0), cycles);
    end

    errors += cache.errors;
    $display("%0d errors, %0d cache port errors", errors, cache.errors);
    if (errors == 0) begin
      $display("PASS tb_copy");
    end else begin
      $display("FAIL tb_copy");
    end
    $finish;
  end

endmodule
