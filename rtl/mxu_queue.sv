// ============================================================================
//  mxu_queue.sv
//  Sixteen-entry in-order instruction queue
// ============================================================================

module mxu_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        instr_valid,
  input  logic [63:0] instr_data,
  output logic        instr_ready,
  output logic        head_valid,
  output logic [63:0] head_instr,
  input  logic        head_pop,
  output logic [4:0]  occupancy
);

  localparam int ENTRIES = 16;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  // The read pointer is one-hot, so the head mux maps onto and-or cells.
  logic [3:0]         write_pointer;
  logic [ENTRIES-1:0] read_select;
  logic [4:0]         count;
  logic               push;
  logic               pop;

  assign instr_ready = ~count[4];
  assign head_valid  = count != 5'd0;
  assign push        = instr_valid & instr_ready;
  assign pop         = head_pop & head_valid;
  assign occupancy   = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= ENTRIES'(1);
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_select  <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [ENTRIES-1:0][63:0] entry;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 4'(index))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk) begin
      value <= instr_data;
    end

    assign entry[index] = value;
  end

  always_comb begin
    head_instr = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head_instr = head_instr | (entry[index] & {64{read_select[index]}});
    end
  end

endmodule
