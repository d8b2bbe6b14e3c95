// ============================================================================
//  mxu_dma_load.sv
//  DMA load, AXI read bursts into the cache write port
// ============================================================================

module mxu_dma_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [63:0]  issue_instr,
  input  logic         issue_valid,
  output logic         release_dst,
  output logic         release_dram,
  output logic         done,
  output logic [1:0]   done_status,
  output logic         wr_req,
  output logic [1:0]   wr_order,
  output logic [3:0]   wr_wx,
  output logic [3:0]   wr_wy,
  output logic [1:0]   wr_line,
  output logic [511:0] wr_data,
  input  logic         wr_gnt,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  import mxu_pkg::*;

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
  // Read responses
  // ==========================================================================

  logic busy;
  logic error;
  logic r_beat;
  logic r_error;
  logic r_burst_end;

  assign r_beat      = axi_rvalid & axi_rready;
  assign r_error     = r_beat & (axi_rresp != 2'b00);
  assign r_burst_end = r_beat & axi_rlast;

  // ==========================================================================
  // Read address bursts
  // ==========================================================================

  logic [31:0] line_address;
  logic [5:0]  burst_line;
  logic        split_pending;
  logic        bursts_issued;
  logic [2:0]  outstanding;
  logic [31:0] burst_address;
  logic [3:0]  burst_length;
  logic        ar_valid;
  logic        ar_issue;
  logic        line_advance;

  // 4 KB split, from the low beat address bits only
  logic [4:0] split_sum;
  logic       split_crossing;

  assign split_sum      = {1'b0, line_address[3:0]} + {1'b0, beat_last};
  assign split_crossing = (line_address[7:4] == 4'hF) & split_sum[4];

  assign ar_issue     = busy & ~bursts_issued & ~error & ~r_error & (~ar_valid | axi_arready) & (outstanding != 3'd4);
  assign line_advance = ar_issue & (split_pending | ~split_crossing);

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      line_address <= issue_instr[F_DMA_ADDR +: 32];
    end else if (line_advance) begin
      line_address <= line_address + {22'd0, pitch};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_issue) begin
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
      ar_valid      <= 1'b0;
      outstanding   <= 3'd0;
    end else begin
      if (issue_valid) begin
        burst_line    <= 6'd0;
        split_pending <= 1'b0;
        bursts_issued <= 1'b0;
      end else if (ar_issue) begin
        split_pending <= ~split_pending & split_crossing;
        if (line_advance) begin
          burst_line    <= burst_line + 6'd1;
          bursts_issued <= burst_line == line_last;
        end
      end

      if (ar_issue) begin
        ar_valid <= 1'b1;
      end else if (axi_arready) begin
        ar_valid <= 1'b0;
      end

      if (ar_issue & ~r_burst_end) begin
        outstanding <= outstanding + 3'd1;
      end else if (~ar_issue & r_burst_end) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  assign axi_araddr  = {4'd0, burst_address, 4'd0};
  assign axi_arlen   = {4'd0, burst_length};
  assign axi_arvalid = ar_valid;

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  // The write request register is the head of the buffer and the skid
  // register its second entry, so a stalled write port never loses a beat.
  logic         skid_valid;
  logic         skid_next;
  logic         read_ready;
  logic [127:0] skid_data;
  logic         write_free;
  logic         write_load;
  logic         skid_load;
  logic         discard;
  logic         skid_clock;
  logic         write_clock;
  logic [127:0] write_data;

  assign discard    = error | r_error;
  assign write_free = ~wr_req | wr_gnt;
  assign write_load = write_free & (skid_valid | r_beat) & ~discard;
  assign skid_load  = ~write_free & r_beat & ~discard;
  assign skid_next  = ~(discard | write_free) & (skid_valid | r_beat);

  // rready has its own register, away from the skid select fanout
  assign axi_rready = read_ready;

  mxu_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= axi_rdata;
  end

  mxu_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= skid_valid ? skid_data : axi_rdata;
  end

  assign wr_data = {384'd0, write_data};

  // ==========================================================================
  // Cache write sequence
  // ==========================================================================

  logic [5:0] write_line;
  logic [3:0] write_beat;
  logic [3:0] next_wx;
  logic [3:0] next_wy;

  assign next_wx = origin_x + (column_major ? write_line[5:2] : write_beat);
  assign next_wy = origin_y + (column_major ? write_beat : write_line[5:2]);

  always_ff @(posedge clk) begin
    if (write_load) begin
      wr_order <= column_major ? ORDER_COLUMN : ORDER_ROW;
      wr_wx    <= next_wx;
      wr_wy    <= next_wy;
      wr_line  <= write_line[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req     <= 1'b0;
      skid_valid <= 1'b0;
      read_ready <= 1'b1;
      write_line <= 6'd0;
      write_beat <= 4'd0;
    end else begin
      if (write_load) begin
        wr_req <= 1'b1;
      end else if (wr_gnt) begin
        wr_req <= 1'b0;
      end

      skid_valid <= skid_next;
      read_ready <= ~skid_next;

      if (issue_valid) begin
        write_line <= 6'd0;
        write_beat <= 4'd0;
      end else if (write_load) begin
        if (write_beat == beat_last) begin
          write_beat <= 4'd0;
          write_line <= write_line + 6'd1;
        end else begin
          write_beat <= write_beat + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic reads_complete;
  logic dram_released;
  logic finished;

  assign reads_complete = busy & (bursts_issued | error) & (outstanding == 3'd0);
  assign finished       = reads_complete & ~skid_valid & ~wr_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      error         <= 1'b0;
      dram_released <= 1'b0;
      release_dram  <= 1'b0;
      release_dst   <= 1'b0;
      done          <= 1'b0;
      done_status   <= STATUS_OK;
    end else begin
      if (issue_valid) begin
        busy <= 1'b1;
      end else if (finished) begin
        busy <= 1'b0;
      end

      if (issue_valid) begin
        error <= 1'b0;
      end else if (r_error) begin
        error <= 1'b1;
      end

      if (issue_valid) begin
        dram_released <= 1'b0;
      end else if (reads_complete) begin
        dram_released <= 1'b1;
      end

      release_dram <= reads_complete & ~dram_released;
      release_dst  <= finished;
      done         <= finished;
      if (finished) begin
        done_status <= error ? STATUS_LOAD_ERROR : STATUS_OK;
      end
    end
  end

endmodule
