// ============================================================================
//  mxu_dispatch.sv
//  Decode, legality, hazard check and in-order issue
// ============================================================================

module mxu_dispatch
  import mxu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            head_valid,
  input  logic [63:0]     head_instr,
  output logic            head_pop,
  output logic [4:0]      issue_valid,
  output logic [63:0]     issue_instr,
  input  logic [4:0]      release_src,
  input  logic [4:0]      release_dst,
  input  logic [4:0]      release_dram,
  input  logic [4:0]      done,
  input  logic [4:0][1:0] done_status,
  output logic [2:0]      cpl_flagged,
  output logic [2:0]      cpl_error,
  output logic            issued,
  output logic [4:0]      busy
);

  typedef struct packed {
    logic       valid;
    logic [3:0] x_first;
    logic [3:0] x_last;
    logic [3:0] y_first;
    logic [3:0] y_last;
  } region_t;

  // table fields kept per unit
  localparam logic [UNITS-1:0] ROW_HAS_A    = 5'b11110;
  localparam logic [UNITS-1:0] ROW_HAS_B    = 5'b01100;
  localparam logic [UNITS-1:0] ROW_HAS_D    = 5'b11101;
  localparam logic [UNITS-1:0] ROW_HAS_DRAM = 5'b00011;

  function automatic logic [16:0] carry_save_sum(
    input logic [16:0] x,
    input logic [16:0] y,
    input logic [16:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [16:0] carry_save_carry(
    input logic [16:0] x,
    input logic [16:0] y,
    input logic [16:0] z
  );
    return {(x[15:0] & y[15:0]) | (x[15:0] & z[15:0]) | (y[15:0] & z[15:0]), 1'b0};
  endfunction

  function automatic logic regions_overlap(input region_t first, input region_t second);
    return first.valid & second.valid
         & (first.x_first <= second.x_last) & (second.x_first <= first.x_last)
         & (first.y_first <= second.y_last) & (second.y_first <= first.y_last);
  endfunction

  // ==========================================================================
  // Stage 1: field extraction
  // ==========================================================================

  logic [3:0] opcode;
  logic [3:0] width;
  logic [3:0] height;
  logic [3:0] depth;
  logic [3:0] dst_x;
  logic [3:0] dst_y;
  logic [3:0] src_a_x;
  logic [3:0] src_a_y;
  logic [3:0] src_b_x;
  logic [3:0] src_b_y;
  logic       dma_column;
  logic [9:0] dma_pitch;
  logic [3:0] dma_x;
  logic [3:0] dma_y;
  logic [3:0] dma_width;
  logic [3:0] dma_height;
  logic [31:0] dma_address;

  assign opcode      = head_instr[F_OPCODE +: 4];
  assign width       = head_instr[F_WIDTH +: 4];
  assign height      = head_instr[F_HEIGHT +: 4];
  assign depth       = head_instr[F_DEPTH +: 4];
  assign dst_x       = head_instr[F_DST_X +: 4];
  assign dst_y       = head_instr[F_DST_Y +: 4];
  assign src_a_x     = head_instr[F_SRCA_X +: 4];
  assign src_a_y     = head_instr[F_SRCA_Y +: 4];
  assign src_b_x     = head_instr[F_SRCB_X +: 4];
  assign src_b_y     = head_instr[F_SRCB_Y +: 4];
  assign dma_column  = head_instr[F_DMA_COLUMN];
  assign dma_pitch   = head_instr[F_DMA_PITCH +: 10];
  assign dma_x       = head_instr[F_DMA_X +: 4];
  assign dma_y       = head_instr[F_DMA_Y +: 4];
  assign dma_width   = head_instr[F_DMA_WIDTH +: 4];
  assign dma_height  = head_instr[F_DMA_HEIGHT +: 4];
  assign dma_address = head_instr[F_DMA_ADDR +: 32];

  // opcode classes
  logic is_nop;
  logic is_load;
  logic is_store;
  logic is_product;
  logic is_elementwise;
  logic is_divide;
  logic is_copy;
  logic is_transpose;
  logic is_generate;
  logic is_unknown;

  assign is_nop         = opcode == OP_NOP;
  assign is_load        = opcode == OP_LOAD;
  assign is_store       = opcode == OP_STORE;
  assign is_product     = (opcode == OP_MATMUL) | (opcode == OP_MATMAC);
  assign is_elementwise = (opcode == OP_ADD) | (opcode == OP_SUB) | (opcode == OP_MUL);
  assign is_divide      = opcode == OP_DIV;
  assign is_copy        = opcode == OP_COPY;
  assign is_transpose   = opcode == OP_TRANSPOSE;
  assign is_generate    = (opcode == OP_FILL) | (opcode == OP_IDENTITY);
  assign is_unknown     = opcode > OP_IDENTITY;

  logic [UNITS-1:0] decoded_unit;

  assign decoded_unit[UNIT_LOAD]    = is_load;
  assign decoded_unit[UNIT_STORE]   = is_store;
  assign decoded_unit[UNIT_LANES]   = is_product | is_elementwise;
  assign decoded_unit[UNIT_DIVIDER] = is_divide;
  assign decoded_unit[UNIT_COPY]    = is_copy | is_transpose | is_generate;

  // ==========================================================================
  // Stage 1: regions
  // ==========================================================================

  logic       a_used;
  logic [3:0] a_x;
  logic [3:0] a_y;
  logic [3:0] a_width;
  logic [3:0] a_height;
  logic       b_used;
  logic [3:0] b_width;
  logic [3:0] b_height;
  logic       d_used;
  logic [3:0] d_x;
  logic [3:0] d_y;
  logic [3:0] d_width;
  logic [3:0] d_height;

  always_comb begin
    a_used   = is_product | is_elementwise | is_divide | is_copy | is_transpose | is_store;
    a_x      = src_a_x;
    a_y      = src_a_y;
    a_width  = width;
    a_height = height;
    if (is_product) begin
      a_width = depth;
    end
    if (is_transpose) begin
      a_width  = height;
      a_height = width;
    end
    if (is_store) begin
      a_x      = dma_x;
      a_y      = dma_y;
      a_width  = dma_width;
      a_height = dma_height;
    end
  end

  always_comb begin
    b_used   = is_product | is_elementwise | is_divide;
    b_width  = width;
    b_height = is_product ? depth : height;
  end

  always_comb begin
    d_used   = is_product | is_elementwise | is_divide | is_copy | is_transpose | is_generate | is_load;
    d_x      = is_load ? dma_x : dst_x;
    d_y      = is_load ? dma_y : dst_y;
    d_width  = is_load ? dma_width : width;
    d_height = is_load ? dma_height : height;
  end

  // region ends, with the carry marking a region past window 15
  logic [4:0] a_x_end;
  logic [4:0] a_y_end;
  logic [4:0] b_x_end;
  logic [4:0] b_y_end;
  logic [4:0] d_x_end;
  logic [4:0] d_y_end;

  assign a_x_end = {1'b0, a_x} + {1'b0, a_width};
  assign a_y_end = {1'b0, a_y} + {1'b0, a_height};
  assign b_x_end = {1'b0, src_b_x} + {1'b0, b_width};
  assign b_y_end = {1'b0, src_b_y} + {1'b0, b_height};
  assign d_x_end = {1'b0, d_x} + {1'b0, d_width};
  assign d_y_end = {1'b0, d_y} + {1'b0, d_height};

  region_t region_a;
  region_t region_b;
  region_t region_d;

  assign region_a = '{valid: a_used, x_first: a_x, x_last: a_x_end[3:0], y_first: a_y, y_last: a_y_end[3:0]};
  assign region_b = '{valid: b_used, x_first: src_b_x, x_last: b_x_end[3:0], y_first: src_b_y, y_last: b_y_end[3:0]};
  assign region_d = '{valid: d_used, x_first: d_x, x_last: d_x_end[3:0], y_first: d_y, y_last: d_y_end[3:0]};

  // ==========================================================================
  // Stage 1: legality
  // ==========================================================================

  // The self-overlap compare works on the staged regions in stage 2, beside
  // the hazard compares, which keeps the region adders and their compares out
  // of one cycle. Only the equal-origin exceptions are found here.
  logic out_of_range;
  logic in_place_allowed;
  logic a_in_place;
  logic b_in_place;
  logic decoded_illegal;

  assign out_of_range = (a_used & (a_x_end[4] | a_y_end[4]))
                      | (b_used & (b_x_end[4] | b_y_end[4]))
                      | (d_used & (d_x_end[4] | d_y_end[4]));

  assign in_place_allowed = is_elementwise | is_divide | is_copy;
  assign a_in_place       = in_place_allowed & (a_x == d_x) & (a_y == d_y);
  assign b_in_place       = in_place_allowed & (src_b_x == d_x) & (src_b_y == d_y);

  assign decoded_illegal = is_unknown | out_of_range;

  // ==========================================================================
  // Stage 1: DRAM range
  // ==========================================================================

  // Range end in 16-byte units: start + (4 lines - 1) x pitch + beats per line.
  // The line factor is 4n + 3, so two partial products are fixed. The partial
  // products, the beat count and the low half of the start are summed in
  // carry-save form, and the high half of the start takes the carry through a
  // select, which keeps the 10 x 6 multiply and the 33-bit add in one cycle.
  logic [3:0]  line_groups;
  logic [3:0]  line_count;
  logic [16:0] product_row [8];

  assign line_groups = dma_column ? dma_width : dma_height;
  assign line_count  = dma_column ? dma_height : dma_width;

  assign product_row[0] = {1'b0, dma_address[15:0]};
  assign product_row[1] = {7'd0, dma_pitch};
  assign product_row[2] = {6'd0, dma_pitch, 1'b0};
  assign product_row[7] = {13'd0, line_count};

  for (genvar group = 0; group < 4; group++) begin : g_product
    assign product_row[3+group] = 17'({dma_pitch & {10{line_groups[group]}}, 2'b00}) << group;
  end

  // carry-save tree, eight rows to two
  logic [16:0] tree_first  [6];
  logic [16:0] tree_second [4];
  logic [16:0] tree_third  [3];
  logic [16:0] tree_sum;
  logic [16:0] tree_carry;

  assign tree_first[0] = carry_save_sum(product_row[0], product_row[1], product_row[2]);
  assign tree_first[1] = carry_save_carry(product_row[0], product_row[1], product_row[2]);
  assign tree_first[2] = carry_save_sum(product_row[3], product_row[4], product_row[5]);
  assign tree_first[3] = carry_save_carry(product_row[3], product_row[4], product_row[5]);
  assign tree_first[4] = product_row[6];
  assign tree_first[5] = product_row[7];

  assign tree_second[0] = carry_save_sum(tree_first[0], tree_first[1], tree_first[2]);
  assign tree_second[1] = carry_save_carry(tree_first[0], tree_first[1], tree_first[2]);
  assign tree_second[2] = carry_save_sum(tree_first[3], tree_first[4], tree_first[5]);
  assign tree_second[3] = carry_save_carry(tree_first[3], tree_first[4], tree_first[5]);

  assign tree_third[0] = carry_save_sum(tree_second[0], tree_second[1], tree_second[2]);
  assign tree_third[1] = carry_save_carry(tree_second[0], tree_second[1], tree_second[2]);
  assign tree_third[2] = tree_second[3];

  assign tree_sum   = carry_save_sum(tree_third[0], tree_third[1], tree_third[2]);
  assign tree_carry = carry_save_carry(tree_third[0], tree_third[1], tree_third[2]);

  // final add, the +1 of the beat count enters as the carry-in
  logic [16:0] range_low;
  logic [16:0] start_high_next;
  logic [32:0] range_end;

  assign range_low       = tree_sum + tree_carry + 17'd1;
  assign start_high_next = {1'b0, dma_address[31:16]} + 17'd1;
  assign range_end       = {range_low[16] ? start_high_next : {1'b0, dma_address[31:16]}, range_low[15:0]};

  // ==========================================================================
  // Stage 1 register
  // ==========================================================================

  logic             stage_valid;
  logic [63:0]      stage_instr;
  logic [UNITS-1:0] stage_unit;
  logic             stage_nop;
  logic             stage_early_illegal;
  logic             stage_a_in_place;
  logic             stage_b_in_place;
  logic             stage_self_overlap;
  logic             stage_illegal;
  logic             stage_immediate;
  region_t          stage_a;
  region_t          stage_b;
  region_t          stage_d;
  logic [32:0]      stage_dram_end;
  logic             issue_now;

  assign head_pop = head_valid & (~stage_valid | issue_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (head_pop) begin
      stage_valid <= 1'b1;
    end else if (issue_now) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      stage_instr         <= head_instr;
      stage_unit          <= decoded_illegal ? '0 : decoded_unit;
      stage_nop           <= is_nop;
      stage_early_illegal <= decoded_illegal;
      stage_a_in_place    <= a_in_place;
      stage_b_in_place    <= b_in_place;
      stage_a             <= region_a;
      stage_b             <= region_b;
      stage_d             <= region_d;
      stage_dram_end      <= range_end;
    end
  end

  // ==========================================================================
  // In-flight table
  // ==========================================================================

  logic    [UNITS-1:0] unit_busy;
  logic    [UNITS-1:0] unit_flagged;
  region_t [UNITS-1:0] table_a;
  region_t [UNITS-1:0] table_b;
  region_t [UNITS-1:0] table_d;
  logic    [UNITS-1:0] dram_valid;
  logic    [31:0]      dram_start [UNITS];
  logic    [32:0]      dram_end   [UNITS];

  // The fields of an idle row are written whenever the staged instruction
  // targets it, so only the valid bits wait for the hazard check.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_row
    logic write_row;
    logic load_row;

    assign write_row = issue_now & ~stage_immediate & stage_unit[unit];
    assign load_row  = stage_valid & stage_unit[unit] & ~unit_busy[unit];

    // busy and interrupt flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_busy[unit] <= 1'b0;
      end else if (write_row) begin
        unit_busy[unit] <= 1'b1;
      end else if (done[unit]) begin
        unit_busy[unit] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_row) begin
        unit_flagged[unit] <= stage_instr[F_IRQ];
      end
    end

    // source A
    if (ROW_HAS_A[unit]) begin : g_a
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          table_a[unit].valid <= 1'b0;
        end else if (write_row) begin
          table_a[unit].valid <= stage_a.valid;
        end else if (release_src[unit] | done[unit]) begin
          table_a[unit].valid <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_row) begin
          table_a[unit][15:0] <= stage_a[15:0];
        end
      end
    end else begin : g_no_a
      assign table_a[unit] = '0;
    end

    // source B
    if (ROW_HAS_B[unit]) begin : g_b
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          table_b[unit].valid <= 1'b0;
        end else if (write_row) begin
          table_b[unit].valid <= stage_b.valid;
        end else if (release_src[unit] | done[unit]) begin
          table_b[unit].valid <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_row) begin
          table_b[unit][15:0] <= stage_b[15:0];
        end
      end
    end else begin : g_no_b
      assign table_b[unit] = '0;
    end

    // destination
    if (ROW_HAS_D[unit]) begin : g_d
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          table_d[unit].valid <= 1'b0;
        end else if (write_row) begin
          table_d[unit].valid <= stage_d.valid;
        end else if (release_dst[unit] | done[unit]) begin
          table_d[unit].valid <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_row) begin
          table_d[unit][15:0] <= stage_d[15:0];
        end
      end
    end else begin : g_no_d
      assign table_d[unit] = '0;
    end

    // DRAM range
    if (ROW_HAS_DRAM[unit]) begin : g_dram
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          dram_valid[unit] <= 1'b0;
        end else if (write_row) begin
          dram_valid[unit] <= 1'b1;
        end else if (release_dram[unit] | done[unit]) begin
          dram_valid[unit] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_row) begin
          dram_start[unit] <= stage_instr[F_DMA_ADDR +: 32];
          dram_end[unit]   <= stage_dram_end;
        end
      end
    end else begin : g_no_dram
      assign dram_valid[unit] = 1'b0;
      assign dram_start[unit] = '0;
      assign dram_end[unit]   = '0;
    end
  end

  assign busy = unit_busy;

  // ==========================================================================
  // Stage 2: hazard check and issue
  // ==========================================================================

  logic [UNITS-1:0] region_conflict;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_conflict
    assign region_conflict[unit] = regions_overlap(stage_d, table_a[unit])
                                 | regions_overlap(stage_d, table_b[unit])
                                 | regions_overlap(stage_d, table_d[unit])
                                 | regions_overlap(stage_a, table_d[unit])
                                 | regions_overlap(stage_b, table_d[unit]);
  end

  // A load checks the store row and a store the load row.
  logic        other_valid;
  logic [31:0] other_start;
  logic [32:0] other_end;
  logic        dram_conflict;

  assign other_valid   = stage_unit[UNIT_LOAD] ? dram_valid[UNIT_STORE] : dram_valid[UNIT_LOAD] & stage_unit[UNIT_STORE];
  assign other_start   = stage_unit[UNIT_LOAD] ? dram_start[UNIT_STORE] : dram_start[UNIT_LOAD];
  assign other_end     = stage_unit[UNIT_LOAD] ? dram_end[UNIT_STORE] : dram_end[UNIT_LOAD];
  assign dram_conflict = other_valid & ({1'b0, stage_instr[F_DMA_ADDR +: 32]} < other_end) & ({1'b0, other_start} < stage_dram_end);

  // legality completed
  assign stage_self_overlap = (regions_overlap(stage_a, stage_d) & ~stage_a_in_place)
                            | (regions_overlap(stage_b, stage_d) & ~stage_b_in_place);
  assign stage_illegal      = stage_early_illegal | stage_self_overlap;
  assign stage_immediate    = stage_nop | stage_illegal;

  // The hold terms may see an illegal instruction, which completes anyway.
  logic hold;

  assign hold      = (|(stage_unit & unit_busy)) | (|region_conflict) | dram_conflict;
  assign issue_now = stage_valid & (stage_immediate | ~hold);

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= (issue_now & ~stage_immediate) ? stage_unit : '0;
    end
  end

  // The unit takes the instruction in the cycle after the issue edge, so the
  // register simply follows the stage.
  always_ff @(posedge clk) begin
    issue_instr <= stage_instr;
  end

  // ==========================================================================
  // Completion reporting
  // ==========================================================================

  logic       immediate_done;
  logic [2:0] flagged_count;
  logic [2:0] error_flags;

  assign immediate_done = issue_now & stage_immediate;

  always_comb begin
    flagged_count = {2'd0, immediate_done & stage_instr[F_IRQ]};
    error_flags   = {2'd0, immediate_done & stage_illegal};
    for (int unit = 0; unit < UNITS; unit++) begin
      flagged_count = flagged_count + {2'd0, done[unit] & unit_flagged[unit]};
      if (done[unit]) begin
        error_flags[0] = error_flags[0] | (done_status[unit] == STATUS_ILLEGAL);
        error_flags[1] = error_flags[1] | (done_status[unit] == STATUS_LOAD_ERROR);
        error_flags[2] = error_flags[2] | (done_status[unit] == STATUS_STORE_ERROR);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_flagged <= '0;
      cpl_error   <= '0;
      issued      <= 1'b0;
    end else begin
      cpl_flagged <= flagged_count;
      cpl_error   <= error_flags;
      issued      <= issue_now;
    end
  end

endmodule
