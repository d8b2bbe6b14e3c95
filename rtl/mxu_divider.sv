// ============================================================================
//  mxu_divider.sv
//  Iterative FP32 element-wise divide unit
// ============================================================================

module mxu_divider
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         issue_valid,
  input  logic [63:0]  issue_instr,
  output logic         release_src,
  output logic         release_dst,
  output logic         done,
  output logic [1:0]   done_status,

  output logic         a_rd_req,
  output logic [1:0]   a_rd_order,
  output logic [3:0]   a_rd_wx,
  output logic [3:0]   a_rd_wy,
  output logic [1:0]   a_rd_line,
  input  logic         a_rd_gnt,
  input  logic         a_rd_valid,
  input  logic [511:0] a_rd_data,

  output logic         b_rd_req,
  output logic [1:0]   b_rd_order,
  output logic [3:0]   b_rd_wx,
  output logic [3:0]   b_rd_wy,
  output logic [1:0]   b_rd_line,
  input  logic         b_rd_gnt,
  input  logic         b_rd_valid,
  input  logic [511:0] b_rd_data,

  output logic         wr_req,
  output logic [1:0]   wr_order,
  output logic [3:0]   wr_wx,
  output logic [3:0]   wr_wy,
  output logic [1:0]   wr_line,
  output logic [511:0] wr_data,
  input  logic         wr_gnt
);

  // one load step, 25 quotient bits, one round step
  localparam logic [4:0] STEP_LOAD  = 5'd0;
  localparam logic [4:0] STEP_ROUND = 5'd26;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF  = 2'd2;
  localparam logic [1:0] SPECIAL_NAN  = 2'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_DIVIDE,
    STATE_STORE
  } state_t;

  // ==========================================================================
  // Instruction registers
  // ==========================================================================

  logic       config_clk;
  logic [3:0] last_x;
  logic [3:0] last_y;
  logic [3:0] dst_x;
  logic [3:0] dst_y;
  logic [3:0] a_x;
  logic [3:0] a_y;
  logic [3:0] b_x;
  logic [3:0] b_y;

  mxu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    last_x <= issue_instr[F_WIDTH +: 4];
    last_y <= issue_instr[F_HEIGHT +: 4];
    dst_x  <= issue_instr[F_DST_X +: 4];
    dst_y  <= issue_instr[F_DST_Y +: 4];
    a_x    <= issue_instr[F_SRCA_X +: 4];
    a_y    <= issue_instr[F_SRCA_Y +: 4];
    b_x    <= issue_instr[F_SRCB_X +: 4];
    b_y    <= issue_instr[F_SRCB_Y +: 4];
  end

  // ==========================================================================
  // Window sequence
  // ==========================================================================

  state_t     state;
  logic [3:0] window_column;
  logic [3:0] window_row;
  logic       window_last;
  logic [3:0] next_column;
  logic [3:0] next_row;
  logic       a_waiting;
  logic       b_waiting;
  logic [3:0] element;
  logic [4:0] step;
  logic       element_done;
  logic       write_grant;
  logic       fetch_next;

  assign window_last  = (window_column == last_x) & (window_row == last_y);
  assign next_column  = (window_column == last_x) ? 4'd0 : window_column + 4'd1;
  assign next_row     = (window_column == last_x) ? window_row + 4'd1 : window_row;
  assign element_done = (state == STATE_DIVIDE) & (step == STEP_ROUND);
  assign write_grant  = wr_req & wr_gnt;
  assign fetch_next   = (state == STATE_STORE) & write_grant & ~window_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      window_column <= '0;
      window_row    <= '0;
      element       <= '0;
      step          <= STEP_LOAD;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (issue_valid) begin
            state         <= STATE_FETCH;
            window_column <= '0;
            window_row    <= '0;
          end
        end
        STATE_FETCH: begin
          if (~a_waiting & ~b_waiting) begin
            state   <= STATE_DIVIDE;
            element <= '0;
            step    <= STEP_LOAD;
          end
        end
        STATE_DIVIDE: begin
          if (element_done) begin
            step    <= STEP_LOAD;
            element <= element + 4'd1;
            if (element == 4'd15) begin
              state <= STATE_STORE;
            end
          end else begin
            step <= step + 5'd1;
          end
        end
        default: begin
          if (write_grant & window_last) begin
            state <= STATE_IDLE;
          end else if (write_grant) begin
            state         <= STATE_FETCH;
            window_column <= next_column;
            window_row    <= next_row;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Source reads
  // ==========================================================================

  // Both windows are requested together and each waits for its own data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_rd_req  <= 1'b0;
      b_rd_req  <= 1'b0;
      a_waiting <= 1'b0;
      b_waiting <= 1'b0;
    end else begin
      if (issue_valid | fetch_next) begin
        a_rd_req  <= 1'b1;
        b_rd_req  <= 1'b1;
        a_waiting <= 1'b1;
        b_waiting <= 1'b1;
      end else begin
        if (a_rd_gnt) begin
          a_rd_req <= 1'b0;
        end
        if (b_rd_gnt) begin
          b_rd_req <= 1'b0;
        end
        if (a_rd_valid) begin
          a_waiting <= 1'b0;
        end
        if (b_rd_valid) begin
          b_waiting <= 1'b0;
        end
      end
    end
  end

  // the first window's addresses come straight from the instruction
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      a_rd_wx <= issue_instr[F_SRCA_X +: 4];
      a_rd_wy <= issue_instr[F_SRCA_Y +: 4];
      b_rd_wx <= issue_instr[F_SRCB_X +: 4];
      b_rd_wy <= issue_instr[F_SRCB_Y +: 4];
    end else if (fetch_next) begin
      a_rd_wx <= a_x + next_column;
      a_rd_wy <= a_y + next_row;
      b_rd_wx <= b_x + next_column;
      b_rd_wy <= b_y + next_row;
    end
  end

  assign a_rd_order = ORDER_WINDOW;
  assign a_rd_line  = 2'd0;
  assign b_rd_order = ORDER_WINDOW;
  assign b_rd_line  = 2'd0;

  // ==========================================================================
  // Window registers
  // ==========================================================================

  // The dividend window shifts down one slot per element, and each quotient
  // enters at slot 15, so the register holds the result window in slot order
  // after sixteen elements.
  logic         dividend_clk;
  logic         divisor_clk;
  logic [511:0] dividend_window;
  logic [511:0] divisor_window;
  logic [31:0]  quotient;

  mxu_clock_gate u_dividend_gate (
    .clk         (clk),
    .enable      (a_rd_valid | element_done),
    .test_enable (test_enable),
    .gclk        (dividend_clk)
  );

  always_ff @(posedge dividend_clk) begin
    if (a_rd_valid) begin
      dividend_window <= a_rd_data;
    end else begin
      dividend_window <= {quotient, dividend_window[511:32]};
    end
  end

  mxu_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (b_rd_valid),
    .test_enable (test_enable),
    .gclk        (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_window <= b_rd_data;
  end

  // ==========================================================================
  // Element unpack
  // ==========================================================================

  logic [31:0] dividend;
  logic [31:0] divisor;

  assign dividend = dividend_window[31:0];
  assign divisor  = divisor_window[32*element +: 32];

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
  logic        result_sign;

  assign a_zero     = dividend[30:23] == 8'h00;
  assign a_all_ones = dividend[30:23] == 8'hFF;
  assign a_nan      = a_all_ones & (dividend[22:0] != 23'd0);
  assign a_inf      = a_all_ones & (dividend[22:0] == 23'd0);
  assign a_mantissa = {1'b1, dividend[22:0]};

  assign b_zero     = divisor[30:23] == 8'h00;
  assign b_all_ones = divisor[30:23] == 8'hFF;
  assign b_nan      = b_all_ones & (divisor[22:0] != 23'd0);
  assign b_inf      = b_all_ones & (divisor[22:0] == 23'd0);
  assign b_mantissa = {1'b1, divisor[22:0]};

  assign result_sign = dividend[31] ^ divisor[31];

  // special results
  logic [1:0] special_kind;

  always_comb begin
    if (a_nan | b_nan | (a_inf & b_inf) | (a_zero & b_zero)) begin
      special_kind = SPECIAL_NAN;
    end else if (a_inf | b_zero) begin
      special_kind = SPECIAL_INF;
    end else if (a_zero | b_inf) begin
      special_kind = SPECIAL_ZERO;
    end else begin
      special_kind = SPECIAL_NONE;
    end
  end

  // A dividend mantissa below the divisor's is doubled, so the quotient
  // lies in [1, 2). Its leading one is shifted out of quotient_bits, which
  // keeps the 23 fraction bits and the guard bit.
  logic        mantissa_below;
  logic [24:0] first_remainder;
  logic [9:0]  first_exponent;

  assign mantissa_below  = a_mantissa < b_mantissa;
  assign first_remainder = mantissa_below ? {a_mantissa, 1'b0} : {1'b0, a_mantissa};
  assign first_exponent  = {2'b00, dividend[30:23]} - {2'b00, divisor[30:23]} + 10'd127 - {9'd0, mantissa_below};

  // ==========================================================================
  // Restoring recurrence
  // ==========================================================================

  logic        core_clk;
  logic [24:0] remainder;
  logic [23:0] divisor_mantissa;
  logic [23:0] quotient_bits;
  logic [9:0]  quotient_exponent;
  logic        quotient_sign;
  logic [1:0]  quotient_special;
  logic [25:0] difference;
  logic        difference_negative;

  assign difference          = {1'b0, remainder} - {2'b00, divisor_mantissa};
  assign difference_negative = difference[25];

  mxu_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (state == STATE_DIVIDE),
    .test_enable (test_enable),
    .gclk        (core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (step == STEP_LOAD) begin
      remainder         <= first_remainder;
      divisor_mantissa  <= b_mantissa;
      quotient_bits     <= '0;
      quotient_exponent <= first_exponent;
      quotient_sign     <= result_sign;
      quotient_special  <= special_kind;
    end else begin
      remainder     <= difference_negative ? {remainder[23:0], 1'b0} : 25'(difference[24:0] << 1);
      quotient_bits <= {quotient_bits[22:0], ~difference_negative};
    end
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  // The exact quotient of two 24-bit significands never has exactly 25
  // significant bits and stays below 2 - 2^-23 before normalization. A set
  // guard bit therefore always has a nonzero remainder below it, and rounding
  // up never carries out of the fraction. Rounding needs no sticky bit and no
  // exponent increment.
  logic [22:0] rounded_fraction;
  logic        exponent_underflow;
  logic        exponent_overflow;

  assign rounded_fraction   = quotient_bits[23:1] + {22'd0, quotient_bits[0]};
  assign exponent_underflow = $signed(quotient_exponent) < 10'sd1;
  assign exponent_overflow  = $signed(quotient_exponent) > 10'sd254;

  always_comb begin
    if (quotient_special == SPECIAL_NAN) begin
      quotient = FP_NAN;
    end else if ((quotient_special == SPECIAL_INF) | ((quotient_special == SPECIAL_NONE) & exponent_overflow)) begin
      quotient = {quotient_sign, 8'hFF, 23'd0};
    end else if ((quotient_special == SPECIAL_ZERO) | exponent_underflow) begin
      quotient = {quotient_sign, 31'd0};
    end else begin
      quotient = {quotient_sign, quotient_exponent[7:0], rounded_fraction};
    end
  end

  // ==========================================================================
  // Result write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else if (element_done & (element == 4'd15)) begin
      wr_req <= 1'b1;
    end else if (wr_gnt) begin
      wr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (element_done & (element == 4'd15)) begin
      wr_wx <= dst_x + window_column;
      wr_wy <= dst_y + window_row;
    end
  end

  assign wr_order = ORDER_WINDOW;
  assign wr_line  = 2'd0;
  assign wr_data  = dividend_window;

  // ==========================================================================
  // Release and completion
  // ==========================================================================

  // Sources are released once both reads of the last window are granted.
  logic sources_released;
  logic sources_free;

  assign sources_free = (state == STATE_FETCH) & window_last & ~a_rd_req & ~b_rd_req & ~sources_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sources_released <= 1'b0;
      release_src      <= 1'b0;
      release_dst      <= 1'b0;
      done             <= 1'b0;
    end else begin
      release_src <= sources_free;
      release_dst <= (state == STATE_STORE) & write_grant & window_last;
      done        <= (state == STATE_STORE) & write_grant & window_last;
      if (issue_valid) begin
        sources_released <= 1'b0;
      end else if (sources_free) begin
        sources_released <= 1'b1;
      end
    end
  end

  assign done_status = STATUS_OK;

endmodule
