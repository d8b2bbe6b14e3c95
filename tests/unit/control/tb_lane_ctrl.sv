// ============================================================================
//  tb_lane_ctrl.sv
//  Lane sequencer bench with FMA lanes and a cache model
// ============================================================================

`timescale 1ns / 1ps

module tb_lane_ctrl;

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

  mxu_lane_ctrl dut (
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

  tb_cache_model cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall_percent (stall_percent),
    .write_stall_percent (write_stall_percent),
    .rp0_req       (a_rd_req),
    .rp0_order     (a_rd_order),
    .rp0_wx        (a_rd_wx),
    .rp0_wy        (a_rd_wy),
    .rp0_line      (a_rd_line),
    .rp0_gnt       (a_rd_gnt),
    .rp0_valid     (a_rd_valid),
    .rp0_data      (a_rd_data),
    .rp1_req       (b_rd_req),
    .rp1_order     (b_rd_order),
    .rp1_wx        (b_rd_wx),
    .rp1_wy        (b_rd_wy),
    .rp1_line      (b_rd_line),
    .rp1_gnt       (b_rd_gnt),
    .rp1_valid     (b_rd_valid),
    .rp1_data      (b_rd_data),
    .wp_req        (wr_req),
    .wp_order      (wr_order),
    .wp_wx         (wr_wx),
    .wp_wy         (wr_wy),
    .wp_line       (wr_line),
    .wp_data       (wr_data),
    .wp_gnt        (wr_gnt)
  );

  // ==========================================================================
  // Per-instruction protocol monitor
  // ==========================================================================

  int  errors = 0;
  int  cycle = 0;
  int  running = 0;
  int  source_releases;
  int  destination_releases;
  int  completions;
  int  last_read_grant;
  int  last_write_grant;
  int  release_src_cycle;

  int hold_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.step_valid && !dut.step_real) begin
      hold_cycles++;
    end
    if (rst_n && running) begin
      if ((a_rd_req && a_rd_gnt) || (b_rd_req && b_rd_gnt)) begin
        last_read_grant = cycle;
        if (source_releases != 0) begin
          $display("ERROR cycle %0d: source read granted after release_src", cycle);
          errors++;
        end
      end
      if (wr_req && wr_gnt) begin
        last_write_grant = cycle;
        if (completions != 0) begin
          $display("ERROR cycle %0d: write granted after done", cycle);
          errors++;
        end
      end
      if (release_src) begin
        source_releases++;
        release_src_cycle = cycle;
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
          $display("ERROR cycle %0d: done without release_dst, too early, or with status %0d", cycle, done_status);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Program
  // ==========================================================================

  logic [63:0] program_words [65];
  logic [31:0] expected [4096];
  string       folder;
  int          limit;
  int          figure;

  task automatic run_instruction(input logic [63:0] instruction, output int cycles);
    int start;
    @(negedge clk);
    issue_valid          = 1'b1;
    issue_instr          = instruction;
    source_releases      = 0;
    destination_releases = 0;
    completions          = 0;
    last_read_grant      = -1;
    last_write_grant     = -1;
    running              = 1;
    start                = cycle;
    @(negedge clk);
    issue_valid = 1'b0;
    issue_instr = 64'hx;
    while (completions == 0 && cycle - start < 200000) begin
      @(negedge clk);
    end
    cycles = cycle - start;
    repeat (8) @(negedge clk);
    running = 0;
    if (completions != 1 || destination_releases != 1 || source_releases != 1) begin
      $display("ERROR instruction %016h: %0d done, %0d release_dst, %0d release_src pulses",
               instruction, completions, destination_releases, source_releases);
      errors++;
    end
  endtask

  initial begin
    int count;
    int cycles;
    int mismatches;

    issue_valid = 1'b0;
    issue_instr = '0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR no +vectors=FOLDER");
      $finish;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    write_stall_percent = stall_percent;
    void'($value$plusargs("write_stall=%d", write_stall_percent));
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 0;
    end
    if (!$value$plusargs("figure=%d", figure)) begin
      figure = 0;
    end
    $readmemh({folder, "/mem_init.hex"}, cache.mem);
    $readmemh({folder, "/mem_expect.hex"}, expected);
    $readmemh({folder, "/program.hex"}, program_words);
    count = int'(program_words[0]);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 1; index <= count; index++) begin
      run_instruction(program_words[index], cycles);
      $display("instruction %016h: %0d cycles from issue to done", program_words[index], cycles);
      if (figure != 0) begin
        $display("FIGURE lane_product_cycles %0d", cycles);
      end
      if (limit != 0 && cycles > limit) begin
        $display("ERROR %0d cycles, limit %0d", cycles, limit);
        errors++;
      end
      repeat ($urandom_range(0, 5)) @(negedge clk);
    end

    mismatches = 0;
    for (int index = 0; index < 4096; index++) begin
      if (cache.mem[index] !== expected[index]) begin
        if (mismatches < 10) begin
          $display("ERROR element (%0d, %0d): %08h, expected %08h", index % 64, index / 64, cache.mem[index], expected[index]);
        end
        mismatches++;
      end
    end
    errors += mismatches + cache.errors;
    $display("%0d mismatching elements, %0d cache port errors, %0d hold cycles", mismatches, cache.errors, hold_cycles);
    if (errors == 0) begin
      $display("PASS tb_lane_ctrl");
    end else begin
      $display("FAIL tb_lane_ctrl");
    end
    $finish;
  end

endmodule
