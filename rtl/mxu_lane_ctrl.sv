// ============================================================================
//  mxu_lane_ctrl.sv
//  Lane sequencer for matrix products and elementwise operations
// ============================================================================

module mxu_lane_ctrl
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

  // A k step of a product and one elementwise window both take PHASES cycles.
  // Phase p covers tile column (or window row) p / GROUPS and row group
  // p % GROUPS. With two lanes, lane i owns tile rows i and i + 2.
  localparam int PHASES = 16 / LANES;
  localparam int GROUPS = 4 / LANES;

  // An elementwise window fills the whole operand ring in one access. The
  // next window is requested no earlier than this phase of the current one,
  // so that its data lands no earlier than the edge after the last phase.
  localparam int READ_AHEAD_PHASE = (PHASES > 6) ? PHASES - 6 : 0;

  // ==========================================================================
  // Instruction registers
  // ==========================================================================

  logic       config_clk;
  logic       mode_product;
  logic       mode_accumulate;
  logic       mode_multiply;
  logic       mode_subtract;
  logic [3:0] last_x;
  logic [3:0] last_y;
  logic [5:0] last_k;
  logic [3:0] dst_x;
  logic [3:0] dst_y;
  logic [3:0] src_a_x;
  logic [3:0] src_a_y;
  logic [3:0] src_b_x;
  logic [3:0] src_b_y;

  mxu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    mode_product    <= (issue_instr[F_OPCODE +: 4] == OP_MATMUL) | (issue_instr[F_OPCODE +: 4] == OP_MATMAC);
    mode_accumulate <= issue_instr[F_OPCODE +: 4] == OP_MATMAC;
    mode_multiply   <= issue_instr[F_OPCODE +: 4] == OP_MUL;
    mode_subtract   <= issue_instr[F_OPCODE +: 4] == OP_SUB;
    last_x          <= issue_instr[F_WIDTH +: 4];
    last_y          <= issue_instr[F_HEIGHT +: 4];
    last_k          <= {issue_instr[F_DEPTH +: 4], 2'b11};
    dst_x           <= issue_instr[F_DST_X +: 4];
    dst_y           <= issue_instr[F_DST_Y +: 4];
    src_a_x         <= issue_instr[F_SRCA_X +: 4];
    src_a_y         <= issue_instr[F_SRCA_Y +: 4];
    src_b_x         <= issue_instr[F_SRCB_X +: 4];
    src_b_y         <= issue_instr[F_SRCB_Y +: 4];
  end

  logic active;
  logic start;
  logic start_accumulate;

  assign start            = issue_valid;
  assign start_accumulate = issue_instr[F_OPCODE +: 4] == OP_MATMAC;

  // ==========================================================================
  // Shared state declarations
  // ==========================================================================

  logic                 step_valid;
  logic                 step_real;
  logic                 step_first;
  logic                 step_last;
  logic [2:0]           phase;
  logic                 phase_last;
  logic                 step_end;
  logic                 step_real_end;

  logic [3:0][3:0][31:0] a_ring;
  logic [3:0]           a_ready;
  logic [1:0]           a_head;
  logic [1:0]           a_fill;
  logic [2:0]           a_used;
  logic                 a_pending;
  logic                 a_free_now;

  logic [3:0][3:0][31:0] b_ring;
  logic [3:0]           b_ready;
  logic [1:0]           b_head;
  logic [1:0]           b_fill;
  logic [2:0]           b_used;
  logic                 b_pending;
  logic                 b_free_now;

  logic [15:0][31:0]    c_buffer;
  logic                 c_busy;
  logic                 c_full;
  logic                 c_complete;

  logic [15:0][31:0]    w_buffer;
  logic [1:0]           result_count;

  logic [LANES-1:0][31:0] lane_result;

  logic                 read_ahead;

  assign step_end      = step_valid & phase_last;
  assign read_ahead    = phase >= 3'(READ_AHEAD_PHASE);
  assign step_real_end = step_end & step_real;
  assign a_free_now    = mode_product & step_real_end;
  assign b_free_now    = mode_product & step_real_end;

  // ==========================================================================
  // RP0 request stream: C tiles and A columns, or A windows
  // ==========================================================================

  // A new request is loaded only into a free request register, never in the
  // cycle of a grant. The grant arrives late in the cycle, so it only clears
  // the request. One request every two cycles is far more than a k step or a
  // window needs.

  logic [3:0] rp0_col;
  logic [3:0] rp0_row;
  logic [5:0] rp0_k;
  logic       rp0_need_c;
  logic       rp0_more;
  logic       rp0_item_c;
  logic       rp0_item_ok;
  logic       rp0_load;
  logic       rp0_tile_end;
  logic       rp0_region_end;
  logic       a_space;
  logic       a_window_free;
  logic       a_rd_is_c;

  assign a_space       = (a_used != 3'd4) | a_free_now;
  assign a_window_free = ~a_pending & ~a_ready[0] & (~step_valid | read_ahead);

  assign rp0_item_c     = mode_product & rp0_need_c;
  assign rp0_item_ok    = mode_product ? (rp0_need_c ? ~c_busy : a_space) : a_window_free;
  assign rp0_load       = active & rp0_more & ~a_rd_req & rp0_item_ok;
  assign rp0_tile_end   = ~mode_product | (~rp0_need_c & (rp0_k == last_k));
  assign rp0_region_end = (rp0_col == last_x) & (rp0_row == last_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_rd_req   <= 1'b0;
      rp0_more   <= 1'b0;
      rp0_need_c <= 1'b0;
      rp0_col    <= '0;
      rp0_row    <= '0;
      rp0_k      <= '0;
    end else if (start) begin
      rp0_more   <= 1'b1;
      rp0_need_c <= start_accumulate;
      rp0_col    <= '0;
      rp0_row    <= '0;
      rp0_k      <= '0;
    end else if (rp0_load) begin
      a_rd_req <= 1'b1;
      if (rp0_item_c) begin
        rp0_need_c <= 1'b0;
      end else if (rp0_tile_end) begin
        rp0_k      <= '0;
        rp0_need_c <= mode_accumulate;
        rp0_col    <= (rp0_col == last_x) ? 4'd0 : rp0_col + 4'd1;
        rp0_row    <= (rp0_col == last_x) ? rp0_row + 4'd1 : rp0_row;
        rp0_more   <= ~rp0_region_end;
      end else begin
        rp0_k <= rp0_k + 6'd1;
      end
    end else if (a_rd_gnt) begin
      a_rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rp0_load) begin
      a_rd_is_c <= rp0_item_c;
      a_rd_line <= mode_product ? rp0_k[1:0] : 2'd0;
      if (rp0_item_c) begin
        a_rd_order <= ORDER_WINDOW;
        a_rd_wx    <= dst_x + rp0_col;
        a_rd_wy    <= dst_y + rp0_row;
      end else if (mode_product) begin
        a_rd_order <= ORDER_COLUMN;
        a_rd_wx    <= src_a_x + rp0_k[5:2];
        a_rd_wy    <= src_a_y + rp0_row;
      end else begin
        a_rd_order <= ORDER_WINDOW;
        a_rd_wx    <= src_a_x + rp0_col;
        a_rd_wy    <= src_a_y + rp0_row;
      end
    end
  end

  // ==========================================================================
  // RP1 request stream: B rows, or B windows
  // ==========================================================================

  logic [3:0] rp1_col;
  logic [3:0] rp1_row;
  logic [5:0] rp1_k;
  logic       rp1_more;
  logic       rp1_item_ok;
  logic       rp1_load;
  logic       rp1_tile_end;
  logic       rp1_region_end;
  logic       b_space;
  logic       b_window_free;

  assign b_space       = (b_used != 3'd4) | b_free_now;
  assign b_window_free = ~b_pending & ~b_ready[0] & (~step_valid | read_ahead);

  assign rp1_item_ok    = mode_product ? b_space : b_window_free;
  assign rp1_load       = active & rp1_more & ~b_rd_req & rp1_item_ok;
  assign rp1_tile_end   = ~mode_product | (rp1_k == last_k);
  assign rp1_region_end = (rp1_col == last_x) & (rp1_row == last_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_rd_req <= 1'b0;
      rp1_more <= 1'b0;
      rp1_col  <= '0;
      rp1_row  <= '0;
      rp1_k    <= '0;
    end else if (start) begin
      rp1_more <= 1'b1;
      rp1_col  <= '0;
      rp1_row  <= '0;
      rp1_k    <= '0;
    end else if (rp1_load) begin
      b_rd_req <= 1'b1;
      if (rp1_tile_end) begin
        rp1_k    <= '0;
        rp1_col  <= (rp1_col == last_x) ? 4'd0 : rp1_col + 4'd1;
        rp1_row  <= (rp1_col == last_x) ? rp1_row + 4'd1 : rp1_row;
        rp1_more <= ~rp1_region_end;
      end else begin
        rp1_k <= rp1_k + 6'd1;
      end
    end else if (b_rd_gnt) begin
      b_rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rp1_load) begin
      b_rd_line <= mode_product ? rp1_k[1:0] : 2'd0;
      if (mode_product) begin
        b_rd_order <= ORDER_ROW;
        b_rd_wx    <= src_b_x + rp1_col;
        b_rd_wy    <= src_b_y + rp1_k[5:2];
      end else begin
        b_rd_order <= ORDER_WINDOW;
        b_rd_wx    <= src_b_x + rp1_col;
        b_rd_wy    <= src_b_y + rp1_row;
      end
    end
  end

  // ==========================================================================
  // Read returns
  // ==========================================================================

  // The return is tracked with a local copy of the fixed read latency, so the
  // capture enables come from registers here and not from the far rd_valid.
  logic [3:0] rp0_tag_valid;
  logic [3:0] rp0_tag_c;
  logic [3:0] rp1_tag_valid;
  logic       landing_a;
  logic       landing_c;
  logic       landing_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp0_tag_valid <= '0;
      rp1_tag_valid <= '0;
    end else begin
      rp0_tag_valid <= {rp0_tag_valid[2:0], a_rd_req & a_rd_gnt};
      rp1_tag_valid <= {rp1_tag_valid[2:0], b_rd_req & b_rd_gnt};
    end
  end

  always_ff @(posedge clk) begin
    rp0_tag_c <= {rp0_tag_c[2:0], a_rd_is_c};
  end

  assign landing_a = rp0_tag_valid[3] & ~rp0_tag_c[3];
  assign landing_c = rp0_tag_valid[3] & rp0_tag_c[3];
  assign landing_b = rp1_tag_valid[3];

  // ==========================================================================
  // Operand rings
  // ==========================================================================

  // A product fills one entry per access (a column of A or a row of B). An
  // elementwise window fills all four, one window row per entry.
  for (genvar entry = 0; entry < 4; entry++) begin : g_ring
    logic a_entry_clk;
    logic b_entry_clk;

    mxu_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (landing_a & (~mode_product | (a_fill == 2'(entry)))),
      .test_enable (test_enable),
      .gclk        (a_entry_clk)
    );

    mxu_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (landing_b & (~mode_product | (b_fill == 2'(entry)))),
      .test_enable (test_enable),
      .gclk        (b_entry_clk)
    );

    logic [127:0] a_value;
    logic [127:0] b_value;

    always_ff @(posedge a_entry_clk) begin
      a_value <= mode_product ? a_rd_data[127:0] : a_rd_data[128*entry +: 128];
    end

    always_ff @(posedge b_entry_clk) begin
      b_value <= mode_product ? b_rd_data[127:0] : b_rd_data[128*entry +: 128];
    end

    assign a_ring[entry] = a_value;
    assign b_ring[entry] = b_value;
  end

  // ring bookkeeping
  logic       step_open_window;
  logic [3:0] a_fill_mask;
  logic [3:0] b_fill_mask;
  logic [3:0] a_consume_mask;
  logic [3:0] b_consume_mask;

  assign a_fill_mask    = mode_product ? 4'(landing_a) << a_fill : {4{landing_a}};
  assign b_fill_mask    = mode_product ? 4'(landing_b) << b_fill : {4{landing_b}};
  assign a_consume_mask = mode_product ? 4'(a_free_now) << a_head : {4{step_open_window}};
  assign b_consume_mask = mode_product ? 4'(b_free_now) << b_head : {4{step_open_window}};

  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      a_ready   <= '0;
      a_head    <= '0;
      a_fill    <= '0;
      a_used    <= '0;
      a_pending <= 1'b0;
      b_ready   <= '0;
      b_head    <= '0;
      b_fill    <= '0;
      b_used    <= '0;
      b_pending <= 1'b0;
    end else begin
      a_ready <= (a_ready | a_fill_mask) & ~a_consume_mask;
      b_ready <= (b_ready | b_fill_mask) & ~b_consume_mask;
      if (landing_a & mode_product) begin
        a_fill <= a_fill + 2'd1;
      end
      if (landing_b & mode_product) begin
        b_fill <= b_fill + 2'd1;
      end
      if (a_free_now) begin
        a_head <= a_head + 2'd1;
      end
      if (b_free_now) begin
        b_head <= b_head + 2'd1;
      end
      a_used <= a_used + {2'd0, rp0_load & ~rp0_item_c & mode_product} - {2'd0, a_free_now};
      b_used <= b_used + {2'd0, rp1_load & mode_product} - {2'd0, b_free_now};
      if (rp0_load & ~mode_product) begin
        a_pending <= 1'b1;
      end else if (landing_a) begin
        a_pending <= 1'b0;
      end
      if (rp1_load & ~mode_product) begin
        b_pending <= 1'b1;
      end else if (landing_b) begin
        b_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       tile_open;
  logic [5:0] step_k;
  logic [3:0] seq_col;
  logic [3:0] seq_row;
  logic       seq_more;
  logic       decide;
  logic       a_stay_ok;
  logic       a_advance_ok;
  logic       b_stay_ok;
  logic       b_advance_ok;
  logic       a_next_ok;
  logic       b_next_ok;
  logic       c_next_ok;
  logic       tile_continues;
  logic [5:0] k_next;
  logic       k_next_last;
  logic       step_continue_real;
  logic       tile_open_ok;
  logic       window_open_ok;
  logic       result_space;
  logic       step_open_tile;

  assign decide = ~step_valid | step_end;

  // Operand readiness after this edge counts data landing now. Both
  // candidates for the next head entry are looked up in parallel, and the end
  // of the current step picks one, which keeps the decision short.
  assign a_stay_ok    = a_ready[a_head] | (landing_a & (a_fill == a_head));
  assign a_advance_ok = a_ready[a_head + 2'd1] | (landing_a & (a_fill == a_head + 2'd1));
  assign b_stay_ok    = b_ready[b_head] | (landing_b & (b_fill == b_head));
  assign b_advance_ok = b_ready[b_head + 2'd1] | (landing_b & (b_fill == b_head + 2'd1));
  assign a_next_ok    = mode_product ? (a_free_now ? a_advance_ok : a_stay_ok) : a_ready[0] | landing_a;
  assign b_next_ok    = mode_product ? (b_free_now ? b_advance_ok : b_stay_ok) : b_ready[0] | landing_b;
  assign c_next_ok    = ~mode_accumulate | c_full | landing_c;

  // product steps
  assign tile_continues     = tile_open & ~(step_real_end & step_last);
  assign k_next             = step_k + 6'(step_real_end);
  assign k_next_last        = step_real_end ? (step_k + 6'd1 == last_k) : step_last;
  assign step_continue_real = a_next_ok & b_next_ok & (~k_next_last | ~wr_req);
  assign tile_open_ok       = seq_more & a_next_ok & b_next_ok & c_next_ok;

  // An elementwise window opens only when its results have a buffer to go to:
  // at most two windows sit between the lanes and a write grant.
  assign result_space   = result_count != 2'd2;
  assign window_open_ok = seq_more & a_next_ok & b_next_ok & result_space;

  assign step_open_tile   = active & decide & mode_product & ~tile_continues & tile_open_ok;
  assign step_open_window = active & decide & ~mode_product & window_open_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_real  <= 1'b0;
      step_first <= 1'b0;
      step_last  <= 1'b0;
      phase      <= '0;
      phase_last <= 1'b0;
      tile_open  <= 1'b0;
      step_k     <= '0;
      seq_col    <= '0;
      seq_row    <= '0;
      seq_more   <= 1'b0;
    end else if (start) begin
      tile_open <= 1'b0;
      seq_col   <= '0;
      seq_row   <= '0;
      seq_more  <= 1'b1;
    end else if (decide) begin
      phase      <= '0;
      phase_last <= PHASES == 1;
      if (mode_product & tile_continues) begin
        step_valid <= 1'b1;
        step_real  <= step_continue_real;
        step_first <= 1'b0;
        step_last  <= k_next_last;
        step_k     <= k_next;
      end else if (step_open_tile | step_open_window) begin
        step_valid <= 1'b1;
        step_real  <= 1'b1;
        step_first <= 1'b1;
        step_last  <= 1'b0;
        step_k     <= '0;
        tile_open  <= mode_product;
        seq_col    <= (seq_col == last_x) ? 4'd0 : seq_col + 4'd1;
        seq_row    <= (seq_col == last_x) ? seq_row + 4'd1 : seq_row;
        seq_more   <= ~((seq_col == last_x) & (seq_row == last_y));
      end else begin
        step_valid <= 1'b0;
        tile_open  <= 1'b0;
      end
    end else begin
      phase      <= phase + 3'd1;
      phase_last <= phase == 3'(PHASES - 2);
    end
  end

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  logic [1:0] phase_high;
  logic [1:0] phase_low;

  assign phase_high = 2'(phase / 3'(GROUPS));
  assign phase_low  = 2'(phase % 3'(GROUPS));

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0]       lane_c_sel;
  logic [LANES-1:0][31:0] lane_c;
  logic [LANES-1:0][31:0] lane_feedback;

  // B(k, column) is shared by every lane in a product
  logic [31:0] b_shared;

  assign b_shared = b_ring[b_head][phase_high];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [1:0]  row_slot;
    logic [1:0]  a_entry;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] c_value;
    logic [31:0] addend;

    // product: A(row, k) and B(k, column); elementwise: window row phase_high
    assign row_slot = 2'(phase_low * LANES + lane);
    assign a_entry  = mode_product ? a_head : phase_high;
    assign a_value  = a_ring[a_entry][row_slot];
    assign b_value  = mode_product ? b_shared : b_ring[phase_high][row_slot];
    assign c_value  = c_buffer[{row_slot, phase_high}];

    // A hold step multiplies -0 by +0, which leaves every accumulator as it is.
    assign lane_valid[lane] = step_valid;
    assign lane_a[lane]     = (mode_product & ~step_real) ? FP_NEG_ZERO : a_value;

    always_comb begin
      if (mode_product) begin
        lane_b[lane] = step_real ? b_value : FP_ZERO;
      end else if (mode_multiply) begin
        lane_b[lane] = b_value;
      end else begin
        lane_b[lane] = FP_ONE;
      end
    end

    assign addend = mode_accumulate ? c_value : FP_ZERO;

    always_comb begin
      if (mode_product) begin
        lane_c_sel[lane] = (LANES == 2) | step_first;
        lane_c[lane]     = ((LANES == 2) & ~step_first) ? lane_feedback[lane] : addend;
      end else begin
        lane_c_sel[lane] = 1'b1;
        lane_c[lane]     = mode_multiply ? FP_NEG_ZERO : {b_value[31] ^ mode_subtract, b_value[30:0]};
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mxu_fma_lane u_fma (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (lane_valid[i]),
      .in_a       (lane_a[i]),
      .in_b       (lane_b[i]),
      .in_c_sel   (lane_c_sel[i]),
      .in_c       (lane_c[i]),
      .out_valid  (),
      .out_result (lane_result[i])
    );
  end

  // With two lanes an accumulator comes round every eight cycles, twice the
  // lane's own loop, so each result is delayed by two cycles and fed back.
  if (LANES == 2) begin : g_feedback
    logic                   feedback_clk;
    logic [LANES-1:0][31:0] feedback_first;

    mxu_clock_gate u_feedback_gate (
      .clk         (clk),
      .enable      (active & mode_product),
      .test_enable (test_enable),
      .gclk        (feedback_clk)
    );

    always_ff @(posedge feedback_clk) begin
      feedback_first <= lane_result;
      lane_feedback  <= feedback_first;
    end
  end else begin : g_no_feedback
    assign lane_feedback = '0;
  end

  // ==========================================================================
  // Result collection
  // ==========================================================================

  // The tag of each lane operation travels six cycles, the lane latency.
  logic [5:0]      collect_valid;
  logic [5:0][2:0] collect_phase;
  logic            collect_now;
  logic [1:0]      collect_high;
  logic [1:0]      collect_low;
  logic            collect_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= '0;
    end else begin
      collect_valid <= {collect_valid[4:0], step_valid & (~mode_product | (step_real & step_last))};
    end
  end

  always_ff @(posedge clk) begin
    collect_phase <= {collect_phase[4:0], phase};
  end

  assign collect_now  = collect_valid[5];
  assign collect_high = 2'(collect_phase[5] / 3'(GROUPS));
  assign collect_low  = 2'(collect_phase[5] % 3'(GROUPS));
  assign collect_last = collect_now & (collect_phase[5] == 3'(PHASES - 1));

  // write position
  logic [3:0] write_col;
  logic [3:0] write_row;
  logic       write_final;
  logic       transfer_landing;
  logic       transfer_held;
  logic       load_write;
  logic       write_done;

  // A finished elementwise window moves to the W buffer as its last results
  // land, or later from the C buffer if W was still waiting for its grant.
  assign transfer_landing = ~mode_product & collect_last & ~wr_req;
  assign transfer_held    = ~mode_product & c_complete & ~wr_req;
  assign load_write       = (mode_product & collect_last) | transfer_landing | transfer_held;
  assign write_done       = wr_req & wr_gnt & write_final;

  // C buffer: the MATMAC C tile, or the collected elementwise window
  for (genvar slot = 0; slot < 16; slot++) begin : g_c_slot
    logic slot_clk;
    logic slot_collect;

    assign slot_collect = ~mode_product & collect_now & (collect_high == 2'(slot / 4)) & (collect_low == 2'((slot % 4) / LANES));

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing_c | slot_collect),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    logic [31:0] value;

    always_ff @(posedge slot_clk) begin
      value <= mode_product ? a_rd_data[32*slot +: 32] : lane_result[(slot % 4) % LANES];
    end

    assign c_buffer[slot] = value;
  end

  // W buffer: the result tile, or an elementwise window
  for (genvar slot = 0; slot < 16; slot++) begin : g_w_slot
    localparam bit LAST_GROUP = (slot / 4 == 3) && ((slot % 4) / LANES == GROUPS - 1);

    logic slot_clk;
    logic slot_collect;

    assign slot_collect = mode_product & collect_now & (collect_high == 2'(slot % 4)) & (collect_low == 2'((slot / 4) / LANES));

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (transfer_landing | transfer_held | slot_collect),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    logic [31:0] value;

    always_ff @(posedge slot_clk) begin
      if (mode_product) begin
        value <= lane_result[(slot / 4) % LANES];
      end else if (LAST_GROUP && transfer_landing) begin
        value <= lane_result[(slot % 4) % LANES];
      end else begin
        value <= c_buffer[slot];
      end
    end

    assign w_buffer[slot] = value;
  end

  assign wr_data  = w_buffer;
  assign wr_order = ORDER_WINDOW;
  assign wr_line  = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_busy       <= 1'b0;
      c_full       <= 1'b0;
      c_complete   <= 1'b0;
      wr_req       <= 1'b0;
      write_col    <= '0;
      write_row    <= '0;
      write_final  <= 1'b0;
      result_count <= '0;
    end else if (start) begin
      c_busy       <= 1'b0;
      c_full       <= 1'b0;
      c_complete   <= 1'b0;
      write_col    <= '0;
      write_row    <= '0;
      write_final  <= 1'b0;
      result_count <= '0;
    end else begin
      // C tile in use from its request to the end of the first step
      if (rp0_load & rp0_item_c) begin
        c_busy <= 1'b1;
      end else if (step_real_end & step_first & mode_product) begin
        c_busy <= 1'b0;
      end
      if (landing_c) begin
        c_full <= 1'b1;
      end else if (step_real_end & step_first & mode_product) begin
        c_full <= 1'b0;
      end

      // elementwise window held in the C buffer
      if (~mode_product & collect_last & wr_req) begin
        c_complete <= 1'b1;
      end else if (transfer_held) begin
        c_complete <= 1'b0;
      end

      // write request
      if (load_write) begin
        wr_req      <= 1'b1;
        write_col   <= (write_col == last_x) ? 4'd0 : write_col + 4'd1;
        write_row   <= (write_col == last_x) ? write_row + 4'd1 : write_row;
        write_final <= (write_col == last_x) & (write_row == last_y);
      end else if (wr_gnt) begin
        wr_req <= 1'b0;
      end

      result_count <= result_count + {1'b0, step_open_window} - {1'b0, ~mode_product & wr_req & wr_gnt};
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      wr_wx <= dst_x + write_col;
      wr_wy <= dst_y + write_row;
    end
  end

  // ==========================================================================
  // Release and completion
  // ==========================================================================

  logic sources_released;
  logic sources_done;

  assign sources_done = ~rp0_more & ~rp1_more & ~a_rd_req & ~b_rd_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      sources_released <= 1'b0;
      release_src      <= 1'b0;
      release_dst      <= 1'b0;
      done             <= 1'b0;
    end else begin
      release_src <= active & ~start & sources_done & ~sources_released;
      release_dst <= write_done;
      done        <= write_done;
      if (start) begin
        active           <= 1'b1;
        sources_released <= 1'b0;
      end else begin
        if (active & sources_done) begin
          sources_released <= 1'b1;
        end
        if (write_done) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign done_status = STATUS_OK;

endmodule
