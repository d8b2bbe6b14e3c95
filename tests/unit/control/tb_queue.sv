// ============================================================================
//  tb_queue.sv
//  Instruction queue bench against a reference queue
// ============================================================================

`timescale 1ns / 1ps

module tb_queue;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        instr_valid = 1'b0;
  logic [63:0] instr_data = '0;
  logic        instr_ready;
  logic        head_valid;
  logic [63:0] head_instr;
  logic        head_pop = 1'b0;
  logic [4:0]  occupancy;

  always #5 clk = ~clk;

  mxu_queue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .instr_valid (instr_valid),
    .instr_data  (instr_data),
    .instr_ready (instr_ready),
    .head_valid  (head_valid),
    .head_instr  (head_instr),
    .head_pop    (head_pop),
    .occupancy   (occupancy)
  );

  logic [63:0] reference [$];
  int          errors = 0;
  int          pushes = 0;
  int          pops = 0;
  int          full_cycles = 0;
  int          empty_pops = 0;

  // Inputs change in the middle of the cycle. The reference takes the same
  // decisions at the next rising edge.
  task automatic cycle_check(input int push_percent, input int pop_percent);
    logic accept;
    logic take;
    @(negedge clk);
    if (occupancy != 5'(reference.size()) || instr_ready != (reference.size() < 16)
        || head_valid != (reference.size() > 0)) begin
      $display("ERROR occupancy %0d ready %0d valid %0d, expected %0d entries", occupancy, instr_ready,
               head_valid, reference.size());
      errors++;
    end
    if (reference.size() > 0 && head_instr != reference[0]) begin
      $display("ERROR head %016h, expected %016h", head_instr, reference[0]);
      errors++;
    end
    if (reference.size() == 16) begin
      full_cycles++;
    end
    if (!instr_valid || instr_ready) begin
      instr_valid = ($urandom_range(0, 99) < push_percent);
      instr_data  = {$urandom, $urandom};
    end
    head_pop = ($urandom_range(0, 99) < pop_percent);
    if (head_pop && reference.size() == 0) begin
      empty_pops++;
    end
    accept = instr_valid && reference.size() < 16;
    take   = head_pop && reference.size() > 0;
    @(posedge clk);
    if (take) begin
      void'(reference.pop_front());
      pops++;
    end
    if (accept) begin
      reference.push_back(instr_data);
      pushes++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 400; index++) begin
        cycle_check(round % 2 == 0 ? 90 : 30, round % 2 == 0 ? 30 : 90);
      end
      // reset in the middle of traffic empties the queue
      if (round == 3) begin
        @(negedge clk);
        rst_n = 1'b0;
        instr_valid = 1'b0;
        head_pop = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        reference.delete();
      end
    end
    $display("%0d pushes, %0d pops, %0d full cycles, %0d pops of an empty queue", pushes, pops, full_cycles, empty_pops);
    if (errors == 0 && full_cycles > 0 && empty_pops > 0) begin
      $display("PASS tb_queue");
    end else begin
      $display("FAIL tb_queue");
    end
    $finish;
  end

endmodule
