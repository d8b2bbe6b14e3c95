// ============================================================================
//  mxu_write_scatter.sv
//  Write slot scatter, bank write registers, column merge
// ============================================================================

module mxu_write_scatter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [3:0]          pick,
  input  logic [1:0]          pick_order,
  input  logic [15:0]         write_slots,
  input  logic [3:0][511:0]   wp_data,
  input  logic [7:0][63:0]    bank_rd,
  output logic [7:0][63:0]    bank_wd
);

  // ==========================================================================
  // Requester select
  // ==========================================================================

  logic [15:0][31:0] bus;

  always_comb begin
    bus = '0;
    for (int i = 0; i < 4; i++) begin
      bus = bus | ({512{pick[i]}} & wp_data[i]);
    end
  end

  // ==========================================================================
  // Slot scatter
  // ==========================================================================

  // Row and column accesses carry their slots on bus slots 0 to 3, and every
  // window slot they touch takes bus slot w % 4 (row) or w / 4 (column).
  logic [15:0][31:0] scattered;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      unique case (pick_order)
        mxu_pkg::ORDER_WINDOW:     scattered[w] = bus[w];
        mxu_pkg::ORDER_TRANSPOSED: scattered[w] = bus[(w % 4) * 4 + w / 4];
        mxu_pkg::ORDER_ROW:        scattered[w] = bus[w % 4];
        default:                   scattered[w] = bus[w / 4];
      endcase
    end
  end

  // ==========================================================================
  // Bank write registers
  // ==========================================================================

  logic [7:0]       bank_write;
  logic [7:0][63:0] write_q;

  for (genvar b = 0; b < 8; b++) begin : gen_write
    logic        write_clk;
    logic [63:0] word_q;

    assign bank_write[b] = write_slots[2 * b] | write_slots[2 * b + 1];

    mxu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (test_enable),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      word_q <= {scattered[2 * b + 1], scattered[2 * b]};
    end

    assign write_q[b] = word_q;
  end

  // ==========================================================================
  // Column merge
  // ==========================================================================

  // Halves of a written bank outside the access are kept from the bank's
  // read in the second cycle of the column write.
  logic [15:0]       keep_next;
  logic [15:0]       keep_q1;
  logic [15:0]       keep_q2;
  logic [15:0][31:0] write_slot;
  logic [15:0][31:0] read_slot;
  logic [15:0][31:0] merged;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      keep_next[w] = bank_write[w / 2] & ~write_slots[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_q1 <= '0;
      keep_q2 <= '0;
    end else begin
      keep_q1 <= keep_next;
      keep_q2 <= keep_q1;
    end
  end

  assign write_slot = write_q;
  assign read_slot  = bank_rd;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      merged[w] = keep_q2[w] ? read_slot[w] : write_slot[w];
    end
  end

  assign bank_wd = merged;

endmodule
