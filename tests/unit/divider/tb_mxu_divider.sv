// ============================================================================
//  tb_mxu_divider.sv
//  Divider testbench with a behavioural cache and dispatcher
// ============================================================================

module tb_mxu_divider;

  import mxu_pkg::*;

  localparam int READ_LATENCY = 4;
  localparam int TIMEOUT      = 200000;

  logic         clk;
  logic         rst_n;
  logic         issue_valid;
  logic [63:0]  issue_instr;
  logic         release_src;
  logic         release_dst;
  logic         done;
  logic [1:0]   done_status;
  logic         a_rd_req;
  logic [1:0]   a_rd_order;
  logic [3:0]   a_rd_wx;
  logic [3:0]   a_rd_wy;
  logic [1:0]   a_rd_line;
  logic         a_rd_gnt;
  logic         a_rd_valid;
  logic [511:0] a_rd_data;
  logic         b_rd_req;
  logic [1:0]   b_rd_order;
  logic [3:0]   b_rd_wx;
  logic [3:0]   b_rd_wy;
  logic [1:0]   b_rd_line;
  logic         b_rd_gnt;
  logic         b_rd_valid;
  logic [511:0] b_rd_data;
  logic         wr_req;
  logic [1:0]   wr_order;
  logic [3:0]   wr_wx;
  logic [3:0]   wr_wy;
  logic [1:0]   wr_line;
  logic [511:0] wr_data;
  logic         wr_gnt;

  mxu_divider dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .issue_valid (issue_valid),
    .issue_instr (issue_instr),
    .release_src (release_src),
    .release_dst (release_dst),
    .done        (done),
    .done_status (done_status),
    .a_rd_req    (a_rd_req),
    .a_rd_order  (a_rd_order),
    .a_rd_wx     (a_rd_wx),
    .a_rd_wy     (a_rd_wy),
    .a_rd_line   (a_rd_line),
    .a_rd_gnt    (a_rd_gnt),
    .a_rd_valid  (a_rd_valid),
    .a_rd_data   (a_rd_data),
    .b_rd_req    (b_rd_req),
    .b_rd_order  (b_rd_order),
    .b_rd_wx     (b_rd_wx),
    .b_rd_wy     (b_rd_wy),
    .b_rd_line   (b_rd_line),
    .b_rd_gnt    (b_rd_gnt),
    .b_rd_valid  (b_rd_valid),
    .b_rd_data   (b_rd_data),
    .wr_req      (wr_req),
    .wr_order    (wr_order),
    .wr_wx       (wr_wx),
    .wr_wy       (wr_wy),
    .wr_line     (wr_line),
    .wr_data     (wr_data),
    .wr_gnt      (wr_gnt)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL: %s", message);
    end
    errors++;
  endtask

  // ==========================================================================
  // Cache model
  // ==========================================================================

  // element (x, y) is memory[64 * y + x]
  logic [31:0] memory   [4096];
  logic [31:0] expected [4096];
  int          stall_percent;

  function automatic logic [511:0] read_window(input logic [3:0] wx, input logic [3:0] wy);
    logic [511:0] data;
    for (int slot = 0; slot < 16; slot++) begin
      data[32*slot +: 32] = memory[64 * (4 * wy + slot / 4) + 4 * wx + slot % 4];
    end
    return data;
  endfunction

  logic a_stall;
  logic b_stall;
  logic w_stall;

  always_ff @(posedge clk) begin
    a_stall <= $urandom_range(0, 99) < stall_percent;
    b_stall <= $urandom_range(0, 99) < stall_percent;
    w_stall <= $urandom_range(0, 99) < stall_percent;
  end

  assign a_rd_gnt = a_rd_req & ~a_stall;
  assign b_rd_gnt = b_rd_req & ~b_stall;
  assign wr_gnt   = wr_req & ~w_stall;

  // read data taken at the grant, returned READ_LATENCY cycles later
  logic [READ_LATENCY-1:0]        a_pipe_valid;
  logic [READ_LATENCY-1:0][511:0] a_pipe_data;
  logic [READ_LATENCY-1:0]        b_pipe_valid;
  logic [READ_LATENCY-1:0][511:0] b_pipe_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_pipe_valid <= '0;
      b_pipe_valid <= '0;
    end else begin
      a_pipe_valid <= {a_pipe_valid[READ_LATENCY-2:0], a_rd_gnt};
      b_pipe_valid <= {b_pipe_valid[READ_LATENCY-2:0], b_rd_gnt};
    end
    a_pipe_data <= {a_pipe_data[READ_LATENCY-2:0], read_window(a_rd_wx, a_rd_wy)};
    b_pipe_data <= {b_pipe_data[READ_LATENCY-2:0], read_window(b_rd_wx, b_rd_wy)};
  end

  // the shared buses carry other requesters' data outside the valid cycle
  assign a_rd_valid = a_pipe_valid[READ_LATENCY-1];
  assign b_rd_valid = b_pipe_valid[READ_LATENCY-1];
  assign a_rd_data  = a_rd_valid ? a_pipe_data[READ_LATENCY-1] : {16{32'h3F80_0000}};
  assign b_rd_data  = b_rd_valid ? b_pipe_data[READ_LATENCY-1] : {16{32'h4000_0000}};

  always_ff @(posedge clk) begin
    if (rst_n && wr_gnt) begin
      for (int slot = 0; slot < 16; slot++) begin
        memory[64 * (4 * wr_wy + slot / 4) + 4 * wr_wx + slot % 4] <= wr_data[32*slot +: 32];
      end
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // A request that is not granted must come back unchanged, and every
  // access is a whole window.
  logic [11:0]  a_held;
  logic [11:0]  b_held;
  logic [11:0]  w_held;
  logic [511:0] w_held_data;
  logic         a_waiting;
  logic         b_waiting;
  logic         w_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_waiting <= 1'b0;
      b_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else begin
      if (a_waiting && (!a_rd_req || {a_rd_order, a_rd_wx, a_rd_wy, a_rd_line} != a_held)) begin
        fail("A read request changed before its grant");
      end
      if (b_waiting && (!b_rd_req || {b_rd_order, b_rd_wx, b_rd_wy, b_rd_line} != b_held)) begin
        fail("B read request changed before its grant");
      end
      if (w_waiting && (!wr_req || {wr_order, wr_wx, wr_wy, wr_line} != w_held || wr_data != w_held_data)) begin
        fail("write request changed before its grant");
      end
      if ((a_rd_req && a_rd_order != ORDER_WINDOW) || (b_rd_req && b_rd_order != ORDER_WINDOW) ||
          (wr_req && wr_order != ORDER_WINDOW)) begin
        fail("access not in window order");
      end
      a_waiting <= a_rd_req & ~a_rd_gnt;
      b_waiting <= b_rd_req & ~b_rd_gnt;
      w_waiting <= wr_req & ~wr_gnt;
    end
    a_held      <= {a_rd_order, a_rd_wx, a_rd_wy, a_rd_line};
    b_held      <= {b_rd_order, b_rd_wx, b_rd_wy, b_rd_line};
    w_held      <= {wr_order, wr_wx, wr_wy, wr_line};
    w_held_data <= wr_data;
  end

  // ==========================================================================
  // Dispatcher model
  // ==========================================================================

  logic [63:0] program_word  [$];
  int          program_reset [$];

  task automatic load_files(input string folder);
    int          file;
    int          fields;
    logic [63:0] word;
    int          delay;

    $readmemh({folder, "/memory_init.hex"}, memory);
    $readmemh({folder, "/memory_expected.hex"}, expected);
    file = $fopen({folder, "/instructions.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s/instructions.hex", folder);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %d\n", word, delay);
      if (fields == 2) begin
        program_word.push_back(word);
        program_reset.push_back(delay);
      end else if (fields != -1) begin
        $fatal(1, "FAIL: malformed instruction line %0d", program_word.size() + 1);
      end
    end
    $fclose(file);
    if (program_word.size() == 0) begin
      $fatal(1, "FAIL: no instructions in %s", folder);
    end
  endtask

  // per-instruction bookkeeping, checked at the done edge
  logic active;
  int   windows;
  int   a_grants;
  int   b_grants;
  int   w_grants;
  int   src_releases;
  int   completions;
  int   instructions_done;
  int   cycles;
  int   last_read_cycle;
  logic bench_reset;

  always_ff @(posedge clk) begin
    if (bench_reset) begin
      cycles            <= 0;
      instructions_done <= 0;
      last_read_cycle   <= 0;
    end else begin
      cycles <= cycles + 1;
      if (a_rd_gnt || b_rd_gnt) begin
        last_read_cycle <= cycles;
      end
      if (done) begin
        instructions_done <= instructions_done + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_grants     <= 0;
      b_grants     <= 0;
      w_grants     <= 0;
      src_releases <= 0;
      completions  <= 0;
    end else begin
      if (a_rd_gnt || b_rd_gnt) begin
        if (src_releases != 0) begin
          fail("read granted after release_src");
        end
      end
      if (wr_gnt && completions != 0) begin
        fail("write granted after done");
      end
      if ((a_rd_req || b_rd_req || wr_req) && !active) begin
        fail("request while idle");
      end
      if (release_src && (a_rd_req || b_rd_req || cycles - last_read_cycle < 2)) begin
        fail("release_src before the edge after the last read grant");
      end
      if (done != release_dst) begin
        fail("release_dst and done apart");
      end
      if (done) begin
        if (done_status != STATUS_OK) begin
          fail("done_status not OK");
        end
        if (completions != 0) begin
          fail("done twice");
        end
        if (a_grants + int'(a_rd_gnt) != windows || b_grants + int'(b_rd_gnt) != windows ||
            w_grants != windows) begin
          fail($sformatf("windows %0d reads %0d/%0d writes %0d", windows, a_grants, b_grants, w_grants));
        end
        if (src_releases + int'(release_src) != 1) begin
          fail($sformatf("release_src pulsed %0d times", src_releases + int'(release_src)));
        end
      end
      if (issue_valid) begin
        windows      <= (int'(issue_instr[55:52]) + 1) * (int'(issue_instr[51:48]) + 1);
        a_grants     <= 0;
        b_grants     <= 0;
        w_grants     <= 0;
        src_releases <= 0;
        completions  <= 0;
      end else begin
        a_grants     <= a_grants + int'(a_rd_gnt);
        b_grants     <= b_grants + int'(b_rd_gnt);
        w_grants     <= w_grants + int'(wr_gnt);
        src_releases <= src_releases + int'(release_src);
        completions  <= completions + int'(done);
      end
    end
  end

  task automatic issue(input logic [63:0] word);
    issue_valid = 1'b1;
    issue_instr = word;
    active      = 1'b1;
    @(negedge clk);
    issue_valid = 1'b0;
    issue_instr = {$urandom, $urandom};
  endtask

  // leaves the caller in the cycle in which done is high
  task automatic wait_done(input int index);
    int waited;
    waited = 0;
    while (!done && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!done) begin
      $fatal(1, "FAIL: instruction %0d did not complete", index);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string folder;
  int    checked;

  initial begin
    errors      = 0;
    bench_reset = 1'b1;
    active      = 1'b0;
    issue_valid = 1'b0;
    issue_instr = '0;
    rst_n       = 1'b0;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "FAIL: +cases=<folder> not given");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    load_files(folder);
    repeat (3) @(negedge clk);
    rst_n       = 1'b1;
    bench_reset = 1'b0;

    for (int index = 0; index < program_word.size(); index++) begin
      if (program_reset[index] != 0) begin
        // reset mid-instruction, then issue again in the first cycle after it
        issue(program_word[index]);
        repeat (program_reset[index]) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (release_src || release_dst || done) begin
          fail("pulse during reset");
        end
        rst_n  = 1'b1;
        active = 1'b0;
        @(negedge clk);
        if (a_rd_req || b_rd_req || wr_req || done) begin
          fail("activity after reset");
        end
      end
      issue(program_word[index]);
      wait_done(index);
      // the next issue may share the done cycle
      if ($urandom_range(0, 1) == 0) begin
        @(negedge clk);
        active = 1'b0;
        repeat ($urandom_range(0, 5)) @(negedge clk);
      end
    end
    @(negedge clk);
    active = 1'b0;
    repeat (8) @(negedge clk);
    if (instructions_done != program_word.size()) begin
      fail($sformatf("%0d completions for %0d instructions", instructions_done, program_word.size()));
    end

    checked = 0;
    for (int index = 0; index < 4096; index++) begin
      if (memory[index] !== expected[index]) begin
        if (errors < 20) begin
          $display("FAIL: element x=%0d y=%0d result %08h expected %08h", index % 64, index / 64, memory[index],
                   expected[index]);
        end
        errors++;
      end
      checked++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: mxu_divider %0d instructions, %0d elements checked, %0d cycles", program_word.size(), checked,
             cycles);
    $finish;
  end

endmodule
