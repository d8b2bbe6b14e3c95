// ============================================================================
//  tb_mxu_fma_lane.sv
//  Vector-driven testbench for the FMA lane
// ============================================================================

module tb_mxu_fma_lane;

  localparam int LATENCY = 6;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic        in_c_sel;
  logic [31:0] in_c;
  logic        out_valid;
  logic [31:0] out_result;

  mxu_fma_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c_sel   (in_c_sel),
    .in_c       (in_c),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Vector file
  // ==========================================================================

  logic        vector_valid    [$];
  logic [31:0] vector_a        [$];
  logic [31:0] vector_b        [$];
  logic        vector_select   [$];
  logic [31:0] vector_c        [$];
  logic [31:0] vector_expected [$];

  task automatic load_vectors(input string path);
    int          file;
    int          fields;
    logic        valid;
    logic [31:0] a;
    logic [31:0] b;
    logic        select;
    logic [31:0] c;
    logic [31:0] expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", valid, a, b, select, c, expected);
      if (fields == 6) begin
        vector_valid.push_back(valid);
        vector_a.push_back(a);
        vector_b.push_back(b);
        vector_select.push_back(select);
        vector_c.push_back(c);
        vector_expected.push_back(expected);
      end else if (fields != -1) begin
        $fatal(1, "FAIL: malformed line %0d in %s", vector_valid.size() + 1, path);
      end
    end
    $fclose(file);
    if (vector_valid.size() == 0) begin
      $fatal(1, "FAIL: no vectors in %s", path);
    end
  endtask

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  string path;
  int    errors;
  int    checked;

  initial begin
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: +vectors=<file> not given");
    end
    load_vectors(path);

    // reset with traffic on the inputs
    rst_n    = 1'b0;
    in_valid = 1'b1;
    in_a     = 32'h3F80_0000;
    in_b     = 32'h3F80_0000;
    in_c_sel = 1'b1;
    in_c     = 32'h0000_0000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < vector_valid.size() + LATENCY; cycle++) begin
      if (cycle < LATENCY) begin
        if (out_valid !== 1'b0) begin
          $display("FAIL: out_valid set %0d cycles after reset", cycle);
          errors++;
        end
      end else begin
        int issue;
        issue = cycle - LATENCY;
        if (out_valid !== vector_valid[issue]) begin
          $display("FAIL: issue %0d out_valid %b expected %b", issue, out_valid, vector_valid[issue]);
          errors++;
        end else if (vector_valid[issue]) begin
          checked++;
          if (out_result !== vector_expected[issue]) begin
            if (errors < 20) begin
              $display("FAIL: issue %0d a=%08h b=%08h sel=%0d c=%08h result=%08h expected=%08h",
                       issue, vector_a[issue], vector_b[issue], vector_select[issue],
                       vector_c[issue], out_result, vector_expected[issue]);
            end
            errors++;
          end
        end
      end

      if (cycle < vector_valid.size()) begin
        in_valid = vector_valid[cycle];
        in_a     = vector_a[cycle];
        in_b     = vector_b[cycle];
        in_c_sel = vector_select[cycle];
        in_c     = vector_c[cycle];
      end else begin
        in_valid = 1'b0;
        in_a     = 32'hFFFF_FFFF;
        in_b     = 32'hFFFF_FFFF;
        in_c_sel = 1'b1;
        in_c     = 32'hFFFF_FFFF;
      end
      @(negedge clk);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d checked results", errors, checked);
    end
    $display("PASS: mxu_fma_lane %0d results checked", checked);
    $finish;
  end

endmodule
