// ============================================================================
//  mxu_xlate.sv
//  Cache access to bank mask and address
// ============================================================================

module mxu_xlate (
  input  logic [1:0]  order,
  input  logic [3:0]  wx,
  input  logic [3:0]  wy,
  input  logic [1:0]  line,
  output logic [7:0]  bank_mask,
  output logic [15:0] slot_mask,
  output logic [7:0]  address,
  output logic        merge
);

  assign address = {wy, wx};
  assign merge   = (order == mxu_pkg::ORDER_COLUMN);

  // window slots touched
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      unique case (order)
        mxu_pkg::ORDER_ROW: begin
          slot_mask[w] = (w / 4 == int'(line));
        end
        mxu_pkg::ORDER_COLUMN: begin
          slot_mask[w] = (w % 4 == int'(line));
        end
        default: begin
          slot_mask[w] = 1'b1;
        end
      endcase
    end
  end

  // bank b holds slots 2b and 2b+1
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_mask[b] = slot_mask[2 * b] | slot_mask[2 * b + 1];
    end
  end

endmodule
