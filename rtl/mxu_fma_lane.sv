// ============================================================================
//  mxu_fma_lane.sv
//  Pipelined FP32 fused multiply-add lane
// ============================================================================

module mxu_fma_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic        in_c_sel,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // Sum of the Booth sign-extension terms, -(2^25 + 2^27 + ... + 2^49) mod 2^48
  localparam logic [47:0] BOOTH_SIGN_CONSTANT = 48'h5555_5600_0000;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF  = 2'd2;
  localparam logic [1:0] SPECIAL_NAN  = 2'd3;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  function automatic logic [47:0] carry_save_sum(
    input logic [47:0] x,
    input logic [47:0] y,
    input logic [47:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] carry_save_carry(
    input logic [47:0] x,
    input logic [47:0] y,
    input logic [47:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [5:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[5];

  // ==========================================================================
  // Operand registers (stage 1)
  // ==========================================================================

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        operand_c_sel;

  always_ff @(posedge clk) begin
    operand_a     <= in_a;
    operand_b     <= in_b;
    operand_c     <= in_c;
    operand_c_sel <= in_c_sel;
  end

  // ==========================================================================
  // Booth partial products and first tree levels (stage 2)
  // ==========================================================================

  // unpack with subnormal flush
  logic        a_zero;
  logic        a_all_ones;
  logic        a_nan;
  logic        a_inf;
  logic [23:0] a_mantissa;
  logic        b_zero;
  logic        b_all_ones;
  logic        b_nan;
  logic        b_inf;
  logic [23:0] b_mantissa;

  assign a_zero     = operand_a[30:23] == 8'h00;
  assign a_all_ones = operand_a[30:23] == 8'hFF;
  assign a_nan      = a_all_ones & (operand_a[22:0] != 23'd0);
  assign a_inf      = a_all_ones & (operand_a[22:0] == 23'd0);
  assign a_mantissa = a_zero ? 24'd0 : {1'b1, operand_a[22:0]};

  assign b_zero     = operand_b[30:23] == 8'h00;
  assign b_all_ones = operand_b[30:23] == 8'hFF;
  assign b_nan      = b_all_ones & (operand_b[22:0] != 23'd0);
  assign b_inf      = b_all_ones & (operand_b[22:0] == 23'd0);
  assign b_mantissa = b_zero ? 24'd0 : {1'b1, operand_b[22:0]};

  // product class
  logic product_nan;
  logic product_inf;
  logic product_zero;
  logic product_sign;

  assign product_nan  = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign product_inf  = (a_inf | b_inf) & ~product_nan;
  assign product_zero = (a_zero | b_zero) & ~product_nan;
  assign product_sign = operand_a[31] ^ operand_b[31];

  // exponent offsets for the alignment stage
  logic [9:0] exponent_sum;
  logic [9:0] distance_base;
  logic [9:0] sticky_base;
  logic [9:0] product_exponent;

  assign exponent_sum     = {2'b00, operand_a[30:23]} + {2'b00, operand_b[30:23]};
  assign distance_base    = exponent_sum - 10'd100;
  assign sticky_base      = exponent_sum - 10'd151;
  assign product_exponent = exponent_sum - 10'd99;

  // radix-4 Booth recoding of b
  logic [26:0] multiplier_bits;
  logic [12:0] booth_negative;
  logic [47:0] booth_row [14];

  assign multiplier_bits = {2'b00, b_mantissa, 1'b0};

  for (genvar digit = 0; digit < 13; digit++) begin : g_booth
    logic [2:0]  window;
    logic        select_one;
    logic        select_two;
    logic [24:0] multiple;
    logic [47:0] row_bits;

    assign window     = multiplier_bits[2*digit+2 -: 3];
    assign select_one = window[1] ^ window[0];
    assign select_two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign multiple   = ({25{select_one}} & {1'b0, a_mantissa}) | ({25{select_two}} & {a_mantissa, 1'b0});

    assign booth_negative[digit] = window[2] & ~(window[1] & window[0]);

    assign row_bits = {22'd0, ~booth_negative[digit], multiple ^ {25{booth_negative[digit]}}};

    // the +1 of a negative row is placed in the free slot of the next row
    if (digit == 0) begin : g_first
      assign booth_row[digit] = row_bits;
    end else begin : g_next
      assign booth_row[digit] = (row_bits << (2 * digit)) | ({47'd0, booth_negative[digit-1]} << (2 * digit - 2));
    end
  end

  assign booth_row[13] = BOOTH_SIGN_CONSTANT;

  // carry-save tree, 14 rows to 3
  logic [47:0] tree_level1 [10];
  logic [47:0] tree_level2 [7];
  logic [47:0] tree_level3 [5];
  logic [47:0] tree_level4 [4];
  logic [47:0] tree_level5 [3];

  for (genvar group = 0; group < 4; group++) begin : g_level1
    assign tree_level1[2*group]   = carry_save_sum(booth_row[3*group], booth_row[3*group+1], booth_row[3*group+2]);
    assign tree_level1[2*group+1] = carry_save_carry(booth_row[3*group], booth_row[3*group+1], booth_row[3*group+2]);
  end
  assign tree_level1[8] = booth_row[12];
  assign tree_level1[9] = booth_row[13];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    assign tree_level2[2*group]   = carry_save_sum(tree_level1[3*group], tree_level1[3*group+1], tree_level1[3*group+2]);
    assign tree_level2[2*group+1] = carry_save_carry(tree_level1[3*group], tree_level1[3*group+1], tree_level1[3*group+2]);
  end
  assign tree_level2[6] = tree_level1[9];

  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign tree_level3[2*group]   = carry_save_sum(tree_level2[3*group], tree_level2[3*group+1], tree_level2[3*group+2]);
    assign tree_level3[2*group+1] = carry_save_carry(tree_level2[3*group], tree_level2[3*group+1], tree_level2[3*group+2]);
  end
  assign tree_level3[4] = tree_level2[6];

  assign tree_level4[0] = carry_save_sum(tree_level3[0], tree_level3[1], tree_level3[2]);
  assign tree_level4[1] = carry_save_carry(tree_level3[0], tree_level3[1], tree_level3[2]);
  assign tree_level4[2] = tree_level3[3];
  assign tree_level4[3] = tree_level3[4];

  assign tree_level5[0] = carry_save_sum(tree_level4[0], tree_level4[1], tree_level4[2]);
  assign tree_level5[1] = carry_save_carry(tree_level4[0], tree_level4[1], tree_level4[2]);
  assign tree_level5[2] = tree_level4[3];

  // stage 2 registers
  logic [47:0] partial_row [3];
  logic [31:0] partial_c;
  logic        partial_c_sel;
  logic        partial_nan;
  logic        partial_inf;
  logic        partial_zero;
  logic        partial_sign;
  logic [9:0]  partial_distance_base;
  logic [9:0]  partial_sticky_base;
  logic [9:0]  partial_exponent;

  always_ff @(posedge clk) begin
    partial_row[0]        <= tree_level5[0];
    partial_row[1]        <= tree_level5[1];
    partial_row[2]        <= tree_level5[2];
    partial_c             <= operand_c;
    partial_c_sel         <= operand_c_sel;
    partial_nan           <= product_nan;
    partial_inf           <= product_inf;
    partial_zero          <= product_zero;
    partial_sign          <= product_sign;
    partial_distance_base <= distance_base;
    partial_sticky_base   <= sticky_base;
    partial_exponent      <= product_exponent;
  end

  // ==========================================================================
  // Product add, addend select and alignment (stage 3)
  // ==========================================================================

  // product
  logic [47:0] product_last_sum;
  logic [47:0] product_last_carry;
  logic [47:0] product;

  assign product_last_sum   = carry_save_sum(partial_row[0], partial_row[1], partial_row[2]);
  assign product_last_carry = carry_save_carry(partial_row[0], partial_row[1], partial_row[2]);
  assign product            = product_last_sum + product_last_carry;

  // addend select
  // The accumulate loop closes here, with out_result taken straight from
  // the output register.
  logic [31:0] addend;
  logic [7:0]  c_exponent;
  logic        c_sign;
  logic        c_zero;
  logic        c_all_ones;
  logic        c_fraction_zero;
  logic        c_nan;
  logic        c_inf;
  logic [23:0] c_mantissa;

  assign addend          = partial_c_sel ? partial_c : out_result;
  assign c_exponent      = addend[30:23];
  assign c_sign          = addend[31];
  assign c_zero          = c_exponent == 8'h00;
  assign c_all_ones      = c_exponent == 8'hFF;
  assign c_fraction_zero = addend[22:0] == 23'd0;
  assign c_nan           = c_all_ones & ~c_fraction_zero;
  assign c_inf           = c_all_ones & c_fraction_zero;
  assign c_mantissa      = c_zero ? 24'd0 : {1'b1, addend[22:0]};

  // alignment distance
  logic [9:0] distance;
  logic [9:0] sticky_distance;
  logic       distance_negative;
  logic       distance_beyond;

  assign distance          = partial_distance_base - {2'b00, c_exponent};
  assign sticky_distance   = partial_sticky_base - {2'b00, c_exponent};
  assign distance_negative = distance[9];
  assign distance_beyond   = ~distance[9] & (distance[8:7] != 2'b00);

  // The addend starts 50 places above the product LSB, so a right shift of
  // 0 to 73 covers every case in which both operands matter.
  logic [73:0] addend_shifted;
  logic [73:0] addend_aligned;
  logic        addend_anchor;
  logic        effective_subtract;

  assign addend_shifted     = {c_mantissa, 50'd0} >> distance[6:0];
  assign addend_anchor      = distance_negative | partial_zero;
  assign effective_subtract = (partial_sign ^ c_sign) & ~c_zero;

  always_comb begin
    if (addend_anchor) begin
      addend_aligned = {c_mantissa, 50'd0};
    end else if (distance_beyond) begin
      addend_aligned = 74'd0;
    end else begin
      addend_aligned = addend_shifted;
    end
  end

  // The addend is inverted here for a subtraction, which keeps the wide
  // select fanout out of the adder stage.
  logic [73:0] addend_operand;

  assign addend_operand = addend_aligned ^ {74{effective_subtract}};

  // addend trailing zeros
  logic [4:0] c_trailing_zeros;

  always_comb begin
    c_trailing_zeros = 5'd23;
    for (int index = 22; index >= 0; index--) begin
      if (addend[index]) begin
        c_trailing_zeros = 5'(index);
      end
    end
  end

  // result exponent base
  logic [9:0] exponent_base;

  assign exponent_base = (addend_anchor & ~c_zero) ? {2'b00, c_exponent} + 10'd1 : partial_exponent;

  // special results
  logic [1:0] special_kind;
  logic       special_sign;

  always_comb begin
    special_kind = SPECIAL_NONE;
    special_sign = partial_sign;
    if (partial_nan | c_nan | (partial_inf & c_inf & (partial_sign ^ c_sign))) begin
      special_kind = SPECIAL_NAN;
    end else if (partial_inf) begin
      special_kind = SPECIAL_INF;
    end else if (c_inf) begin
      special_kind = SPECIAL_INF;
      special_sign = c_sign;
    end else if (partial_zero & c_zero) begin
      special_kind = SPECIAL_ZERO;
      special_sign = partial_sign & c_sign;
    end
  end

  // stage 3 registers
  logic [47:0] aligned_product;
  logic [73:0] aligned_addend;
  logic        aligned_subtract;
  logic        aligned_sticky_enable;
  logic [9:0]  aligned_sticky_distance;
  logic [4:0]  aligned_trailing_zeros;
  logic        aligned_sign;
  logic [9:0]  aligned_exponent;
  logic [1:0]  aligned_special_kind;
  logic        aligned_special_sign;

  always_ff @(posedge clk) begin
    aligned_product         <= product;
    aligned_addend          <= addend_operand;
    aligned_subtract        <= effective_subtract;
    aligned_sticky_enable   <= ~c_zero & ~partial_zero;
    aligned_sticky_distance <= sticky_distance;
    aligned_trailing_zeros  <= c_trailing_zeros;
    aligned_sign            <= partial_sign;
    aligned_exponent        <= exponent_base;
    aligned_special_kind    <= special_kind;
    aligned_special_sign    <= special_sign;
  end

  // ==========================================================================
  // End-around-carry add (stage 4)
  // ==========================================================================

  logic [74:0] sum_left;
  logic [74:0] sum_right;
  logic [74:0] sum_propagate;
  logic [74:0] sum_plain;
  logic [74:0] sum_incremented;
  logic        sum_carry;
  logic        addend_lost;

  assign sum_left      = {27'd0, aligned_product};
  assign sum_right     = {aligned_subtract, aligned_addend};
  assign sum_propagate = sum_left ^ sum_right;

  assign {sum_carry, sum_plain} = {1'b0, sum_left} + {1'b0, sum_right};

  // Addend bits below the product LSB are folded into a sticky bit. For a
  // subtraction they also cancel the +1 of the two's complement.
  assign addend_lost = aligned_sticky_enable
                     & ($signed(aligned_sticky_distance) >= $signed({5'd0, aligned_trailing_zeros}));

  // propagate prefix for the +1 sum
  logic [74:0] propagate_prefix [8];

  assign propagate_prefix[0] = sum_propagate;

  for (genvar level = 0; level < 7; level++) begin : g_prefix
    for (genvar index = 0; index < 75; index++) begin : g_bit
      if (((index >> level) & 1) == 1) begin : g_merge
        localparam int PARTNER = ((index >> (level + 1)) << (level + 1)) + (1 << level) - 1;
        assign propagate_prefix[level+1][index] = propagate_prefix[level][index] & propagate_prefix[level][PARTNER];
      end else begin : g_pass
        assign propagate_prefix[level+1][index] = propagate_prefix[level][index];
      end
    end
  end

  assign sum_incremented[0] = ~sum_propagate[0];

  for (genvar index = 1; index < 75; index++) begin : g_increment
    assign sum_incremented[index] = propagate_prefix[7][index-1] ? ~sum_propagate[index] : sum_plain[index];
  end

  // magnitude select
  // Without lost addend bits a subtraction uses the carry out as its sign.
  // The magnitude is then the plain sum plus one, or the complement of the
  // plain sum when the addend was larger.
  logic [74:0] sum_magnitude;
  logic        sum_negative;

  assign sum_negative = aligned_subtract & ~addend_lost & ~sum_carry;

  always_comb begin
    if (~aligned_subtract | addend_lost) begin
      sum_magnitude = sum_plain;
    end else if (sum_carry) begin
      sum_magnitude = sum_incremented;
    end else begin
      sum_magnitude = ~sum_plain;
    end
  end

  // stage 4 registers
  logic [74:0] total_magnitude;
  logic        total_sticky;
  logic        total_sign;
  logic [9:0]  total_exponent;
  logic [1:0]  total_special_kind;
  logic        total_special_sign;

  always_ff @(posedge clk) begin
    total_magnitude    <= sum_magnitude;
    total_sticky       <= addend_lost;
    total_sign         <= aligned_sign ^ sum_negative;
    total_exponent     <= aligned_exponent;
    total_special_kind <= aligned_special_kind;
    total_special_sign <= aligned_special_sign;
  end

  // ==========================================================================
  // Leading-zero count and normalize (stage 5)
  // ==========================================================================

  logic [127:0] count_valid;
  logic [6:0]   count_zeros [128];

  always_comb begin
    count_valid = {total_magnitude, 53'd0};
    for (int index = 0; index < 128; index++) begin
      count_zeros[index] = 7'd0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int node = 0; node < 64; node++) begin
        if (node < (128 >> level)) begin
          if (count_valid[2*node+1]) begin
            count_zeros[node] = count_zeros[2*node+1];
          end else begin
            count_zeros[node] = count_zeros[2*node] | 7'(1 << (level - 1));
          end
          count_valid[node] = count_valid[2*node+1] | count_valid[2*node];
        end
      end
    end
  end

  logic [6:0]  leading_zeros;
  logic [73:0] normalized;
  logic [9:0]  normalized_exponent;
  logic        magnitude_zero;

  assign leading_zeros       = count_zeros[0];
  assign magnitude_zero      = ~count_valid[0];
  assign normalized          = total_magnitude[73:0] << leading_zeros;
  assign normalized_exponent = total_exponent - {3'd0, leading_zeros};

  // stage 5 registers
  logic [73:0] normal_bits;
  logic        normal_sticky;
  logic        normal_sign;
  logic        normal_zero;
  logic [9:0]  normal_exponent;
  logic [1:0]  normal_special_kind;
  logic        normal_special_sign;

  always_ff @(posedge clk) begin
    normal_bits         <= normalized;
    normal_sticky       <= total_sticky;
    normal_sign         <= total_sign;
    normal_zero         <= magnitude_zero;
    normal_exponent     <= normalized_exponent;
    normal_special_kind <= total_special_kind;
    normal_special_sign <= total_special_sign;
  end

  // ==========================================================================
  // Round, range check and pack (stage 6)
  // ==========================================================================

  logic        round_sticky;
  logic        round_up;
  logic [23:0] fraction_incremented;
  logic [23:0] rounded_fraction;
  logic        round_carry;
  logic        exponent_underflow;
  logic        exponent_overflow;
  logic [7:0]  result_exponent;

  assign round_sticky = (normal_bits[49:0] != 50'd0) | normal_sticky;
  assign round_up     = normal_bits[50] & (normal_bits[51] | round_sticky);

  // The increment starts from the register and is selected late, because
  // the round decision waits for the sticky OR.
  assign fraction_incremented = {1'b0, normal_bits[73:51]} + 24'd1;
  assign rounded_fraction     = round_up ? fraction_incremented : {1'b0, normal_bits[73:51]};
  assign round_carry          = rounded_fraction[23];

  assign exponent_underflow = round_carry ? $signed(normal_exponent) < 10'sd0 : $signed(normal_exponent) < 10'sd1;
  assign exponent_overflow  = round_carry ? $signed(normal_exponent) > 10'sd253 : $signed(normal_exponent) > 10'sd254;
  assign result_exponent    = normal_exponent[7:0] + {7'd0, round_carry};

  logic [31:0] result;

  always_comb begin
    if (normal_special_kind == SPECIAL_NAN) begin
      result = CANONICAL_NAN;
    end else if (normal_special_kind == SPECIAL_INF) begin
      result = {normal_special_sign, 8'hFF, 23'd0};
    end else if (normal_special_kind == SPECIAL_ZERO) begin
      result = {normal_special_sign, 31'd0};
    end else if (normal_zero) begin
      result = 32'd0;
    end else if (exponent_overflow) begin
      result = {normal_sign, 8'hFF, 23'd0};
    end else if (exponent_underflow) begin
      result = {normal_sign, 31'd0};
    end else begin
      result = {normal_sign, result_exponent, rounded_fraction[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
  end

endmodule
