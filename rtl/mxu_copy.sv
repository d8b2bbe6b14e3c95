// ============================================================================
//  mxu_copy.sv
//  Copy, transpose, fill and identity engine
// ============================================================================

module mxu_copy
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

  output logic         rd_req,
  output logic [1:0]   rd_order,
  output logic [3:0]   rd_wx,
  output logic [3:0]   rd_wy,
  output logic [1:0]   rd_line,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,

  output logic         wr_req,
  output logic [1:0]   wr_order,
  output logic [3:0]   wr_wx,
  output logic [3:0]   wr_wy,
  output logic [1:0]   wr_line,
  output logic [511:0] wr_data,
  input  logic         wr_gnt
);

  localparam int BUFFER_WINDOWS = 3;

  // ==========================================================================
  // Instruction registers
  // ==========================================================================

  logic        config_clk;
  logic        mode_transpose;
  logic        mode_generate;
  logic        mode_identity;
  logic [3:0]  last_x;
  logic [3:0]  last_y;
  logic [3:0]  dst_x;
  logic [3:0]  dst_y;
  logic [3:0]  src_x;
  logic [3:0]  src_y;
  logic [31:0] fill_value;

  mxu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    mode_transpose <= issue_instr[F_OPCODE +: 4] == OP_TRANSPOSE;
    mode_generate  <= (issue_instr[F_OPCODE +: 4] == OP_FILL) | (issue_instr[F_OPCODE +: 4] == OP_IDENTITY);
    mode_identity  <= issue_instr[F_OPCODE +: 4] == OP_IDENTITY;
    last_x         <= issue_instr[F_WIDTH +: 4];
    last_y         <= issue_instr[F_HEIGHT +: 4];
    dst_x          <= issue_instr[F_DST_X +: 4];
    dst_y          <= issue_instr[F_DST_Y +: 4];
    src_x          <= issue_instr[F_SRCA_X +: 4];
    src_y          <= issue_instr[F_SRCA_Y +: 4];
    fill_value     <= issue_instr[F_VALUE +: 32];
  end

  // ==========================================================================
  // Cycle parity
  // ==========================================================================

  // Reads are requested in even cycles and writes in odd cycles, so the
  // engine's own window accesses never meet on the banks. The parity restarts
  // at every issue, which keeps the start-up time of an instruction fixed.
  logic odd_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= issue_valid | ~odd_cycle;
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  logic       active;
  logic [3:0] read_col;
  logic [3:0] read_row;
  logic       read_more;
  logic [1:0] buffer_used;
  logic       buffer_space;
  logic       read_load;
  logic       write_grant;

  // A read is loaded only into a free request register, so the late read
  // grant merely clears it. The write grant frees a buffer entry for a read
  // loaded in the same cycle, which the two-cycle window rate needs.
  assign write_grant  = wr_req & wr_gnt;
  assign buffer_space = (buffer_used != 2'(BUFFER_WINDOWS)) | write_grant;
  assign read_load    = active & read_more & odd_cycle & ~rd_req & buffer_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req    <= 1'b0;
      read_more <= 1'b0;
      read_col  <= '0;
      read_row  <= '0;
    end else if (issue_valid) begin
      read_more <= (issue_instr[F_OPCODE +: 4] == OP_COPY) | (issue_instr[F_OPCODE +: 4] == OP_TRANSPOSE);
      read_col  <= '0;
      read_row  <= '0;
    end else if (read_load) begin
      rd_req    <= 1'b1;
      read_col  <= (read_col == last_x) ? 4'd0 : read_col + 4'd1;
      read_row  <= (read_col == last_x) ? read_row + 4'd1 : read_row;
      read_more <= ~((read_col == last_x) & (read_row == last_y));
    end else if (rd_gnt) begin
      rd_req <= 1'b0;
    end
  end

  // TRANSPOSE reads window (row, col) of A in transposed order for window
  // (col, row) of D.
  always_ff @(posedge clk) begin
    if (read_load) begin
      rd_order <= mode_transpose ? ORDER_TRANSPOSED : ORDER_WINDOW;
      rd_wx    <= src_x + (mode_transpose ? read_row : read_col);
      rd_wy    <= src_y + (mode_transpose ? read_col : read_row);
    end
  end

  assign rd_line = 2'd0;

  // ==========================================================================
  // Window buffer
  // ==========================================================================

  // A buffer entry is claimed when its read is requested and freed when its
  // write is granted, so a stalled write stops new reads. The entries form a
  // ring with registered pointers. The write grant is late in the cycle, so it
  // moves only the head pointer and never the 512-bit entries.
  logic [3:0] return_valid;
  logic       landing;
  logic [1:0] buffer_filled;
  logic [1:0] head;
  logic [1:0] tail;
  logic       load_write;
  logic       diagonal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:0], rd_req & rd_gnt};
    end
  end

  assign landing = return_valid[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (issue_valid) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (write_grant & ~mode_generate) begin
        head <= (head == 2'(BUFFER_WINDOWS - 1)) ? 2'd0 : head + 2'd1;
      end
      if (landing) begin
        tail <= (tail == 2'(BUFFER_WINDOWS - 1)) ? 2'd0 : tail + 2'd1;
      end
    end
  end

  logic [BUFFER_WINDOWS-1:0][511:0] buffer;

  for (genvar entry = 0; entry < BUFFER_WINDOWS; entry++) begin : g_buffer
    logic         entry_clk;
    logic [511:0] value;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing & (tail == 2'(entry))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= rd_data;
    end

    assign buffer[entry] = value;
  end

  // Generated window: the fill value, or 1.0 on the diagonal of D
  logic [511:0] pattern;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      if (!mode_identity) begin
        pattern[32*slot +: 32] = fill_value;
      end else if ((slot % 5 == 0) && diagonal) begin
        pattern[32*slot +: 32] = FP_ONE;
      end else begin
        pattern[32*slot +: 32] = FP_ZERO;
      end
    end
  end

  assign wr_data = mode_generate ? pattern : buffer[head];

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic [3:0] write_col;
  logic [3:0] write_row;
  logic       write_more;
  logic       write_final;
  logic       head_ready;
  logic [1:0] filled_next;
  logic       write_done;

  assign filled_next = buffer_filled - {1'b0, write_grant} + {1'b0, landing};
  assign head_ready  = mode_generate | (filled_next != 2'd0);
  assign load_write  = active & write_more & ~odd_cycle & (~wr_req | wr_gnt) & head_ready;
  assign write_done  = write_grant & write_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req        <= 1'b0;
      write_more    <= 1'b0;
      write_final   <= 1'b0;
      write_col     <= '0;
      write_row     <= '0;
      buffer_used   <= '0;
      buffer_filled <= '0;
    end else if (issue_valid) begin
      write_more    <= 1'b1;
      write_final   <= 1'b0;
      write_col     <= '0;
      write_row     <= '0;
      buffer_used   <= '0;
      buffer_filled <= '0;
    end else begin
      if (load_write) begin
        wr_req      <= 1'b1;
        write_col   <= (write_col == last_x) ? 4'd0 : write_col + 4'd1;
        write_row   <= (write_col == last_x) ? write_row + 4'd1 : write_row;
        write_more  <= ~((write_col == last_x) & (write_row == last_y));
        write_final <= (write_col == last_x) & (write_row == last_y);
      end else if (wr_gnt) begin
        wr_req <= 1'b0;
      end
      buffer_used   <= buffer_used + {1'b0, read_load} - {1'b0, write_grant & ~mode_generate};
      buffer_filled <= mode_generate ? 2'd0 : filled_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      wr_wx    <= dst_x + write_col;
      wr_wy    <= dst_y + write_row;
      diagonal <= write_col == write_row;
    end
  end

  assign wr_order = ORDER_WINDOW;
  assign wr_line  = 2'd0;

  // ==========================================================================
  // Release and completion
  // ==========================================================================

  logic sources_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      sources_released <= 1'b0;
      release_src      <= 1'b0;
      release_dst      <= 1'b0;
      done             <= 1'b0;
    end else begin
      release_src <= active & ~issue_valid & ~mode_generate & ~read_more & ~rd_req & ~sources_released;
      release_dst <= write_done;
      done        <= write_done;
      if (issue_valid) begin
        active           <= 1'b1;
        sources_released <= 1'b0;
      end else begin
        if (active & ~read_more & ~rd_req) begin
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
