// ============================================================================
//  mxu_read_adapter.sv
//  Bank capture and slot permutation for one read port
// ============================================================================

module mxu_read_adapter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [REQUESTERS-1:0] gnt,
  input  logic [1:0]            order,
  input  logic [1:0]            line,
  input  logic [7:0]            banks,
  input  logic [7:0][63:0]      bank_rd,
  output logic [REQUESTERS-1:0] valid,
  output logic [511:0]          data
);

  // Permutation modes, one-hot
  localparam int MODE_WINDOW     = 0;
  localparam int MODE_TRANSPOSED = 1;
  localparam int MODE_ROW        = 2;
  localparam int MODE_COLUMN     = 6;
  localparam int MODES           = 10;

  // Window slot that feeds bus slot s in a mode. Slots 4 to 15 of a row or
  // column access are don't care and follow the window order.
  function automatic int source_slot(input int mode, input int s);
    if (mode == MODE_TRANSPOSED) begin
      return (s % 4) * 4 + s / 4;
    end else if (mode >= MODE_COLUMN && s < 4) begin
      return s * 4 + (mode - MODE_COLUMN);
    end else if (mode >= MODE_ROW && mode < MODE_COLUMN && s < 4) begin
      return (mode - MODE_ROW) * 4 + s;
    end
    return s;
  endfunction

  // Modes in which window slot w feeds bus slot s
  function automatic logic [15:0][15:0][MODES-1:0] select_table();
    logic [15:0][15:0][MODES-1:0] table_value;
    table_value = '0;
    for (int s = 0; s < 16; s++) begin
      for (int m = 0; m < MODES; m++) begin
        table_value[s][source_slot(m, s)][m] = 1'b1;
      end
    end
    return table_value;
  endfunction

  localparam logic [15:0][15:0][MODES-1:0] SELECT_MODES = select_table();

  // ==========================================================================
  // Access pipeline
  // ==========================================================================

  logic [REQUESTERS-1:0] owner_q1;
  logic [REQUESTERS-1:0] owner_q2;
  logic [REQUESTERS-1:0] owner_q3;
  logic [REQUESTERS-1:0] owner_q4;
  logic [7:0]            read_q1;
  logic [7:0]            read_q2;
  logic [1:0]            order_q1;
  logic [1:0]            order_q2;
  logic [1:0]            line_q1;
  logic [1:0]            line_q2;
  logic [MODES-1:0]      mode_next;
  logic [MODES-1:0]      mode_q3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q1 <= '0;
      owner_q2 <= '0;
      owner_q3 <= '0;
      owner_q4 <= '0;
      read_q1  <= '0;
      read_q2  <= '0;
    end else begin
      owner_q1 <= gnt;
      owner_q2 <= owner_q1;
      owner_q3 <= owner_q2;
      owner_q4 <= owner_q3;
      read_q1  <= banks & {8{|gnt}};
      read_q2  <= read_q1;
    end
  end

  assign valid = owner_q4;

  always_ff @(posedge clk) begin
    if (|gnt) begin
      order_q1 <= order;
      line_q1  <= line;
    end
    if (|owner_q1) begin
      order_q2 <= order_q1;
      line_q2  <= line_q1;
    end
    if (|owner_q2) begin
      mode_q3 <= mode_next;
    end
  end

  always_comb begin
    mode_next = '0;
    unique case (order_q2)
      mxu_pkg::ORDER_WINDOW:     mode_next[MODE_WINDOW] = 1'b1;
      mxu_pkg::ORDER_TRANSPOSED: mode_next[MODE_TRANSPOSED] = 1'b1;
      mxu_pkg::ORDER_ROW:        mode_next[MODE_ROW + int'(line_q2)] = 1'b1;
      default:                   mode_next[MODE_COLUMN + int'(line_q2)] = 1'b1;
    endcase
  end

  // ==========================================================================
  // Bank capture
  // ==========================================================================

  logic [7:0][63:0] capture_q;

  for (genvar b = 0; b < 8; b++) begin : gen_capture
    logic        capture_clk;
    logic [63:0] word_q;

    mxu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_q2[b]),
      .test_enable (test_enable),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_q <= bank_rd[b];
    end

    assign capture_q[b] = word_q;
  end

  // ==========================================================================
  // Slot permutation
  // ==========================================================================

  logic [15:0][31:0] window_slot;
  logic [15:0][15:0] source_select;
  logic [15:0][31:0] permuted;

  assign window_slot = capture_q;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int w = 0; w < 16; w++) begin
        source_select[s][w] = |(mode_q3 & SELECT_MODES[s][w]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      permuted[s] = '0;
      for (int w = 0; w < 16; w++) begin
        permuted[s] = permuted[s] | ({32{source_select[s][w]}} & window_slot[w]);
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // Slots 4 to 15 load only for window and transposed accesses
  logic              low_enable;
  logic              high_enable;
  logic              low_clk;
  logic              high_clk;
  logic [3:0][31:0]  low_q;
  logic [11:0][31:0] high_q;

  assign low_enable  = |owner_q3;
  assign high_enable = low_enable & (mode_q3[MODE_WINDOW] | mode_q3[MODE_TRANSPOSED]);

  mxu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (test_enable),
    .gclk        (low_clk)
  );

  mxu_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (test_enable),
    .gclk        (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= permuted[3:0];
  end

  always_ff @(posedge high_clk) begin
    high_q <= permuted[15:4];
  end

  assign data = {high_q, low_q};

endmodule
