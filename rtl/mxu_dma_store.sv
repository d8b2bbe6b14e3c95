// ============================================================================
//  mxu_dma_store.sv
//  DMA store, cache read port into AXI write bursts
// ============================================================================

module mxu_dma_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [63:0]  issue_instr,
  input  logic         issue_valid,
  output logic         release_src,
  output logic         release_dram,
  output logic         done,
  output logic [1:0]   done_status,
  output logic         rd_req,
  output logic [1:0]   rd_order,
  output logic [3:0]   rd_wx,
  output logic [3:0]   rd_wy,
  output logic [1:0]   rd_line,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0] rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  import mxu_pkg::*;

  // Six entries cover the credit loop from a read request to the pop of its
  // beat into the write data register, so reads can run at one per cycle.
  localparam int          DEPTH      = 6;
  localparam logic [2:0]  DEPTH_LAST = 3'(DEPTH - 1);
  localparam logic [2:0]  DEPTH_FULL = 3'(DEPTH);

  // ==========================================================================
  // Instruction fields
  // ==========================================================================

  logic        column_major;
  logic [9:0]  pitch;
  logic [3:0]  origin_x;
  logic [3:0]  origin_y;
  logic [3:0]  beat_last;
  logic [5:0]  line_last;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      column_major <= issue_instr[F_DMA_COLUMN];
      pitch        <= issue_instr[F_DMA_PITCH +: 10];
      origin_x     <= issue_instr[F_DMA_X +: 4];
      origin_y     <= issue_instr[F_DMA_Y +: 4];
      if (issue_instr[F_DMA_COLUMN]) begin
        beat_last <= issue_instr[F_DMA_HEIGHT +: 4];
        line_last <= {issue_instr[F_DMA_WIDTH +: 4], 2'b11};
      end else begin
        beat_last <= issue_instr[F_DMA_WIDTH +: 4];
        line_last <= {issue_instr[F_DMA_HEIGHT +: 4], 2'b11};
      end
    end
  end

  // ==========================================================================
  // Write responses
  // ==========================================================================

  logic busy;
  logic error;
  logic b_error;

  assign axi_bready = 1'b1;
  assign b_error    = axi_bvalid & (axi_bresp != 2'b00);

  // ==========================================================================
  // Write address bursts
  // ==========================================================================

  logic [31:0] line_address;
  logic [5:0]  burst_line;
  logic        split_pending;
  logic        bursts_issued;
  logic [2:0]  outstanding;
  logic [31:0] burst_address;
  logic [3:0]  burst_length;
  logic        aw_valid;
  logic        aw_issue;
  logic        line_advance;

  // 4 KB split, from the low beat address bits only
  logic [4:0] split_sum;
  logic       split_crossing;

  assign split_sum      = {1'b0, line_address[3:0]} + {1'b0, beat_last};
  assign split_crossing = (line_address[7:4] == 4'hF) & split_sum[4];

  assign aw_issue     = busy & ~bursts_issued & ~error & ~b_error & (~aw_valid | axi_awready) & (outstanding != 3'd4);
  assign line_advance = aw_issue & (split_pending | ~split_crossing);

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      line_address <= issue_instr[F_DMA_ADDR +: 32];
    end else if (line_advance) begin
      line_address <= line_address + {22'd0, pitch};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      if (split_pending) begin
        burst_address <= {line_address[31:8] + 24'd1, 8'd0};
        burst_length  <= split_sum[3:0];
      end else if (split_crossing) begin
        burst_address <= line_address;
        burst_length  <= ~line_address[3:0];
      end else begin
        burst_address <= line_address;
        burst_length  <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_line    <= 6'd0;
      split_pending <= 1'b0;
      bursts_issued <= 1'b0;
      aw_valid      <= 1'b0;
      outstanding   <= 3'd0;
    end else begin
      if (issue_valid) begin
        burst_line    <= 6'd0;
        split_pending <= 1'b0;
        bursts_issued <= 1'b0;
      end else if (aw_issue) begin
        split_pending <= ~split_pending & split_crossing;
        if (line_advance) begin
          burst_line    <= burst_line + 6'd1;
          bursts_issued <= burst_line == line_last;
        end
      end

      if (aw_issue) begin
        aw_valid <= 1'b1;
      end else if (axi_awready) begin
        aw_valid <= 1'b0;
      end

      if (aw_issue & ~axi_bvalid) begin
        outstanding <= outstanding + 3'd1;
      end else if (~aw_issue & axi_bvalid) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  assign axi_awaddr  = {4'd0, burst_address, 4'd0};
  assign axi_awlen   = {4'd0, burst_length};
  assign axi_awvalid = aw_valid;

  // ==========================================================================
  // Accepted burst lengths
  // ==========================================================================

  logic [3:0] length_entry [4];
  logic [1:0] length_write_pointer;
  logic [1:0] length_read_pointer;
  logic [2:0] length_count;
  logic       length_push;
  logic       length_pop;
  logic [3:0] length_head;

  assign length_push = aw_valid & axi_awready;
  assign length_head = length_entry[length_read_pointer];

  always_ff @(posedge clk) begin
    if (length_push) begin
      length_entry[length_write_pointer] <= burst_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_write_pointer <= 2'd0;
      length_read_pointer  <= 2'd0;
      length_count         <= 3'd0;
    end else begin
      if (length_push) begin
        length_write_pointer <= length_write_pointer + 2'd1;
      end
      if (length_pop) begin
        length_read_pointer <= length_read_pointer + 2'd1;
      end
      if (length_push & ~length_pop) begin
        length_count <= length_count + 3'd1;
      end else if (~length_push & length_pop) begin
        length_count <= length_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Cache read sequence
  // ==========================================================================

  logic [5:0] read_line;
  logic [3:0] read_beat;
  logic       reads_issued;
  logic       read_last;
  logic       read_issue;
  logic [2:0] credits;
  logic       buffer_pop;
  logic       drain;
  logic [3:0] next_wx;
  logic [3:0] next_wy;
  logic       next_last;

  // A read takes a buffer entry when it is requested and gives it back when
  // its beat leaves the buffer, so returning read data always has room.
  assign read_issue = busy & ~reads_issued & ~drain & (~rd_req | rd_gnt) & ((credits != 3'd0) | buffer_pop);

  assign next_wx   = origin_x + (column_major ? read_line[5:2] : read_beat);
  assign next_wy   = origin_y + (column_major ? read_beat : read_line[5:2]);
  assign next_last = (read_line == line_last) & (read_beat == beat_last);

  always_ff @(posedge clk) begin
    if (read_issue) begin
      rd_order  <= column_major ? ORDER_COLUMN : ORDER_ROW;
      rd_wx     <= next_wx;
      rd_wy     <= next_wy;
      rd_line   <= read_line[1:0];
      read_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req       <= 1'b0;
      read_line    <= 6'd0;
      read_beat    <= 4'd0;
      reads_issued <= 1'b0;
      credits      <= DEPTH_FULL;
      release_src  <= 1'b0;
    end else begin
      if (read_issue) begin
        rd_req <= 1'b1;
      end else if (rd_gnt) begin
        rd_req <= 1'b0;
      end

      if (issue_valid) begin
        read_line    <= 6'd0;
        read_beat    <= 4'd0;
        reads_issued <= 1'b0;
      end else if (read_issue) begin
        reads_issued <= next_last;
        if (read_beat == beat_last) begin
          read_beat <= 4'd0;
          read_line <= read_line + 6'd1;
        end else begin
          read_beat <= read_beat + 4'd1;
        end
      end

      if (read_issue & ~buffer_pop) begin
        credits <= credits - 3'd1;
      end else if (~read_issue & buffer_pop) begin
        credits <= credits + 3'd1;
      end

      release_src <= rd_req & rd_gnt & read_last;
    end
  end

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  logic [2:0]   fill_pointer;
  logic [2:0]   drain_pointer;
  logic [2:0]   filled;
  logic [127:0] buffer_data [DEPTH];
  logic [127:0] head_data;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [127:0] entry_data;

    mxu_clock_gate entry_gate (
      .clk         (clk),
      .enable      (rd_valid & (fill_pointer == 3'(entry))),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= rd_data[127:0];
    end

    assign buffer_data[entry] = entry_data;
  end

  assign head_data = buffer_data[drain_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer  <= 3'd0;
      drain_pointer <= 3'd0;
      filled        <= 3'd0;
    end else begin
      if (rd_valid) begin
        fill_pointer <= (fill_pointer == DEPTH_LAST) ? 3'd0 : fill_pointer + 3'd1;
      end
      if (buffer_pop) begin
        drain_pointer <= (drain_pointer == DEPTH_LAST) ? 3'd0 : drain_pointer + 3'd1;
      end
      if (rd_valid & ~buffer_pop) begin
        filled <= filled + 3'd1;
      end else if (~rd_valid & buffer_pop) begin
        filled <= filled - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  logic       w_valid;
  logic       w_load;
  logic [3:0] w_beat;
  logic       w_last_beat;
  logic       w_clock;

  assign w_load      = (filled != 3'd0) & (~w_valid | axi_wready) & (length_count != 3'd0);
  assign w_last_beat = w_beat == length_head;
  assign length_pop  = w_load & w_last_beat;

  // After an error, beats read ahead of the last accepted burst are dropped
  // once every write of the accepted bursts has been sent.
  assign drain      = error & ~aw_valid & (length_count == 3'd0) & ~w_valid;
  assign buffer_pop = w_load | (drain & (filled != 3'd0));

  mxu_clock_gate w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (test_enable),
    .gclk        (w_clock)
  );

  always_ff @(posedge w_clock) begin
    axi_wdata <= head_data;
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wlast <= w_last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_beat  <= 4'd0;
    end else begin
      if (w_load) begin
        w_valid <= 1'b1;
      end else if (axi_wready) begin
        w_valid <= 1'b0;
      end

      if (length_pop) begin
        w_beat <= 4'd0;
      end else if (w_load) begin
        w_beat <= w_beat + 4'd1;
      end
    end
  end

  assign axi_wvalid = w_valid;

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic finished;

  assign finished = busy & (bursts_issued | error) & (outstanding == 3'd0) & (credits == DEPTH_FULL) & ~w_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      error        <= 1'b0;
      release_dram <= 1'b0;
      done         <= 1'b0;
      done_status  <= STATUS_OK;
    end else begin
      if (issue_valid) begin
        busy <= 1'b1;
      end else if (finished) begin
        busy <= 1'b0;
      end

      if (issue_valid) begin
        error <= 1'b0;
      end else if (b_error) begin
        error <= 1'b1;
      end

      release_dram <= finished;
      done         <= finished;
      if (finished) begin
        done_status <= error ? STATUS_STORE_ERROR : STATUS_OK;
      end
    end
  end

endmodule
