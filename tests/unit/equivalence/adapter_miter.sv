// ----------------------------------------------------------------------------
// adapter_miter.sv  Read adapter against a mutant, on the bus contract
// ----------------------------------------------------------------------------

module adapter_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       gnt,
  input  logic [1:0]       order,
  input  logic [1:0]       line,
  input  logic [7:0]       banks,
  input  logic [7:0][63:0] bank_rd
);

  logic [3:0]   gold_valid;
  logic [3:0]   gate_valid;
  logic [511:0] gold_data;
  logic [511:0] gate_data;

  gold_top gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .gnt         (gnt),
    .order       (order),
    .line        (line),
    .banks       (banks),
    .bank_rd     (bank_rd),
    .valid       (gold_valid),
    .data        (gold_data)
  );

  gate_top gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .gnt         (gnt),
    .order       (order),
    .line        (line),
    .banks       (banks),
    .bank_rd     (bank_rd),
    .valid       (gate_valid),
    .data        (gate_data)
  );

  // Order of the access on the bus, sampled at its grant edge
  logic [3:0][1:0] order_sent;
  logic            whole_window;

  always_ff @(posedge clk) begin
    order_sent <= {order_sent[2:0], order};
  end

  assign whole_window = (order_sent[3] == mxu_pkg::ORDER_WINDOW) | (order_sent[3] == mxu_pkg::ORDER_TRANSPOSED);

  // Slots 4 to 15 of a row or column access carry no data.
  always_comb begin
    assert (gold_valid == gate_valid);
    if (gold_valid != '0) assert (gold_data[127:0] == gate_data[127:0]);
    if ((gold_valid != '0) & whole_window) assert (gold_data[511:128] == gate_data[511:128]);
  end

endmodule
