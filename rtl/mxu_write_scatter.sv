// ============================================================================
//  mxu_write_scatter.sv
//  Write stages, slot scatter, bank write registers, column merge
// ============================================================================

module mxu_write_scatter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [3:0]          wp_req,
  input  logic [3:0][1:0]     wp_order,
  input  logic [3:0][511:0]   wp_data,
  input  logic [3:0]          pick,
  input  logic [1:0]          pick_order,
  input  logic [15:0]         pick_slots,
  input  logic                granted,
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
  // Stage 1 data
  // ==========================================================================

  // The slot registers load whenever a request is raised, granted or not,
  // so their clock gates see only request registers and no grant. Slots 4
  // to 15 are used by window writes only.
  logic        bus_low_enable;
  logic        bus_high_enable;
  logic [15:0] bus_enable;

  always_comb begin
    bus_low_enable  = 1'b0;
    bus_high_enable = 1'b0;
    for (int i = 0; i < 4; i++) begin
      bus_low_enable  = bus_low_enable | wp_req[i];
      bus_high_enable = bus_high_enable | (wp_req[i] & ~wp_order[i][1]);
    end
    for (int s = 0; s < 16; s++) begin
      bus_enable[s] = (s < 4) ? bus_low_enable : bus_high_enable;
    end
  end

  logic [15:0][31:0] bus_q1;

  for (genvar s = 0; s < 16; s++) begin : gen_bus
    logic        bus_clk;
    logic [31:0] slot_q;

    mxu_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (bus_enable[s]),
      .test_enable (test_enable),
      .gclk        (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      slot_q <= bus[s];
    end

    assign bus_q1[s] = slot_q;
  end

  // ==========================================================================
  // Stage 1 control, one copy per bank pair
  // ==========================================================================

  // Pair k holds banks 2k and 2k + 1, window slots 4k to 4k + 3
  logic [3:0]       valid_q1;
  logic [3:0][1:0]  order_q1;
  logic [3:0][3:0]  slots_q1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q1 <= '0;
    end else begin
      valid_q1 <= {4{granted}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      order_q1[k] <= pick_order;
      slots_q1[k] <= pick_slots[4 * k +: 4];
    end
  end

  // ==========================================================================
  // Slot scatter
  // ==========================================================================

  // Row and column writes carry their slots on bus slots 0 to 3, and every
  // window slot they touch takes bus slot w % 4 (row) or w / 4 (column).
  // The transposed code is scattered as a window.
  logic [15:0][31:0] scattered;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      unique case (order_q1[w / 4])
        mxu_pkg::ORDER_ROW:    scattered[w] = bus_q1[w % 4];
        mxu_pkg::ORDER_COLUMN: scattered[w] = bus_q1[w / 4];
        default:               scattered[w] = bus_q1[w];
      endcase
    end
  end

  // ==========================================================================
  // Stage 2 bank write registers
  // ==========================================================================

  // One gate per 32-bit half. The half that a column write keeps is not
  // loaded, because the merge takes it from the bank.
  logic [15:0]       half_write;
  logic [15:0][31:0] write_q2;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      half_write[w] = valid_q1[w / 4] & slots_q1[w / 4][w % 4];
    end
  end

  for (genvar w = 0; w < 16; w++) begin : gen_write
    logic        write_clk;
    logic [31:0] half_q;

    mxu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (half_write[w]),
      .test_enable (test_enable),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      half_q <= scattered[w];
    end

    assign write_q2[w] = half_q;
  end

  // ==========================================================================
  // Column merge
  // ==========================================================================

  // The other half of a bank that a write touches in one half only (column
  // order) is taken from the bank's read one edge before the write.
  logic [15:0]       keep_next;
  logic [15:0]       keep_q2;
  logic [15:0]       keep_q3;
  logic [15:0][31:0] read_slot;
  logic [15:0][31:0] merged;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      keep_next[w] = valid_q1[w / 4] & slots_q1[w / 4][(w % 4) ^ 1] & ~slots_q1[w / 4][w % 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_q2 <= '0;
      keep_q3 <= '0;
    end else begin
      keep_q2 <= keep_next;
      keep_q3 <= keep_q2;
    end
  end

  assign read_slot = bank_rd;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      merged[w] = keep_q3[w] ? read_slot[w] : write_q2[w];
    end
  end

  assign bank_wd = merged;

endmodule
