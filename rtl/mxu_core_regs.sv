// ============================================================================
//  mxu_core_regs.sv
//  Core status, counters, error flags and interrupt
// ============================================================================

module mxu_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        write_toggle,
  input  logic [7:0]  write_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        status_toggle,
  output logic [31:0] status_word,
  input  logic        status_ack_toggle,
  input  logic [2:0]  cpl_flagged,
  input  logic [2:0]  cpl_error,
  input  logic        issued,
  input  logic [4:0]  busy,
  input  logic [4:0]  occupancy,
  output logic        irq
);

  import mxu_pkg::*;

  // ==========================================================================
  // Ring reset seen from the core
  // ==========================================================================

  logic ring_sync_n;
  logic ring_active_n;

  // Both edges are synchronized, so the handshake registers that the ring
  // reset clears change only at clk edges and never pass its assertion on to
  // the counters, flags and irq, which keep running through it.
  mxu_sync_bit u_ring_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_sync_n)
  );

  // scan controls the reset directly in test mode
  assign ring_active_n = test_mode ? ring_rst_n : ring_sync_n;

  // ==========================================================================
  // Register writes from the ring
  // ==========================================================================

  logic write_sync;
  logic write_seen;
  logic write_strobe;
  logic ack_write;
  logic clear_write;

  // Runs through both resets. While the core sees the ring reset, and during
  // a core reset, write_seen keeps following the synchronized toggle and no
  // write is applied, so a toggle change made before or during either reset
  // is never applied afterwards: at the release both copies agree.
  mxu_sync_bit u_write_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_toggle),
    .q     (write_sync)
  );

  always_ff @(posedge clk) begin
    write_seen <= write_sync;
  end

  assign write_strobe = (write_sync ^ write_seen) & rst_n & ring_active_n;
  assign ack_write    = write_strobe & (write_index == REG_IRQ_ACK);
  assign clear_write  = write_strobe & (write_index == REG_ERROR_CLEAR);

  // ==========================================================================
  // Counters and interrupt
  // ==========================================================================

  logic [7:0] completions;
  logic [7:0] completions_next;
  logic [7:0] acknowledged;
  logic [7:0] acknowledged_next;
  logic [7:0] issued_count;

  assign completions_next  = completions + {5'd0, cpl_flagged};
  assign acknowledged_next = ack_write ? write_data[7:0] : acknowledged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completions  <= 8'd0;
      acknowledged <= 8'd0;
      issued_count <= 8'd0;
      irq          <= 1'b0;
    end else begin
      completions  <= completions_next;
      acknowledged <= acknowledged_next;
      issued_count <= issued_count + {7'd0, issued};
      irq          <= completions_next != acknowledged_next;
    end
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  // bit 0 illegal, bit 1 load error, bit 2 store error
  logic [2:0] errors;
  logic [2:0] clear_mask;

  assign clear_mask = clear_write ? write_data[22:20] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 3'd0;
    end else begin
      errors <= (errors & ~clear_mask) | cpl_error;
    end
  end

  // ==========================================================================
  // Status snapshot to the ring
  // ==========================================================================

  logic        status_ack_sync;
  logic        status_idle;
  logic [31:0] snapshot;

  mxu_sync_bit u_status_ack_sync (
    .clk   (clk),
    .rst_n (ring_active_n),
    .d     (status_ack_toggle),
    .q     (status_ack_sync)
  );

  // The counts and flags are two register stages after their events (the
  // dispatcher's and these), busy and occupancy one. One more stage on the
  // latter puts every field of a snapshot in the same cycle.
  logic [4:0] busy_q;
  logic [4:0] occupancy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q      <= 5'd0;
      occupancy_q <= 5'd0;
    end else begin
      busy_q      <= busy;
      occupancy_q <= occupancy;
    end
  end

  assign status_idle = status_toggle == status_ack_sync;
  assign snapshot    = {issued_count, 1'b0, errors, 2'b00, busy_q, occupancy_q, completions};

  // The handshake is reset by the ring reset only. A core reset while the node
  // samples status_word would change the word under it, so during a core
  // reset the handshake goes on and carries the cleared counters.
  always_ff @(posedge clk) begin
    if (!ring_active_n) begin
      status_toggle <= 1'b0;
      status_word   <= 32'd0;
    end else if (status_idle) begin
      status_toggle <= ~status_toggle;
      status_word   <= snapshot;
    end
  end

endmodule
