// ============================================================================
//  mxu_ring_node.sv
//  Configuration ring node and ring-side registers
// ============================================================================

module mxu_ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        write_toggle,
  output logic [7:0]  write_index,
  output logic [31:0] write_data,
  input  logic        status_toggle,
  input  logic [31:0] status_word,
  output logic        status_ack_toggle
);

  import mxu_pkg::*;

  localparam logic [31:0] CAPABILITY_VALUE = {20'd0, 8'd16, 4'(LANES)};

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  logic [1:0]  in_command;
  logic [5:0]  in_node;
  logic [7:0]  in_index;
  logic [31:0] in_data;
  logic        request;
  logic        read_request;
  logic        write_request;

  assign in_command    = ring_in_data[47:46];
  assign in_node       = ring_in_data[45:40];
  assign in_index      = ring_in_data[39:32];
  assign in_data       = ring_in_data[31:0];
  assign request       = ring_in_valid & (in_node == RING_NODE) & ~in_command[1];
  assign read_request  = request & (in_command == RING_READ);
  assign write_request = request & (in_command == RING_WRITE);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [7:0]  irq_ack;
  logic [31:0] scratch;
  logic [31:0] status;
  logic        status_sync;
  logic        status_taken;
  logic        status_update;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      irq_ack <= 8'd0;
      scratch <= 32'd0;
    end else if (write_request) begin
      if (in_index == REG_IRQ_ACK) begin
        irq_ack <= in_data[7:0];
      end
      if (in_index == REG_SCRATCH) begin
        scratch <= in_data;
      end
    end
  end

  // register write crossing to the core
  logic core_flit;
  logic core_write;
  logic write_clear_n;
  logic write_clear;

  // a write to a core register, whether or not ring_in_valid is high
  assign core_flit  = (in_node == RING_NODE) && (in_command == RING_WRITE) &&
                      (in_index == REG_IRQ_ACK || in_index == REG_ERROR_CLEAR);
  assign core_write = ring_in_valid && core_flit;

  // ring_rst_n falls and a neighbour's ring_in_valid can fall at any time
  // against ring_clk, so at one edge each register that reads either of them
  // may take it or miss it. Only the toggle reads them. Index and data load
  // every flit that addresses a core register, valid or not, so whenever the
  // toggle flips they hold that flit, and between flips they change only at
  // ring_clk edges, which come after the core has taken the last write. The
  // reset reaches index, data and toggle together through write_clear_n,
  // which samples it: at the edge where the reset first falls write_clear_n
  // is still high, so write_clear is low there whatever the reset's timing,
  // and from the next edge on it is a registered value. A toggle change made
  // by the reset therefore carries index 0, which the core ignores.
  always_ff @(posedge ring_clk) begin
    write_clear_n <= ring_rst_n;
  end

  assign write_clear = !ring_rst_n && !write_clear_n;

  always_ff @(posedge ring_clk) begin
    if (write_clear) begin
      write_index <= 8'd0;
      write_data  <= 32'd0;
    end else if (core_flit) begin
      write_index <= in_index;
      write_data  <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_clear) begin
      write_toggle <= 1'b0;
    end else if (ring_rst_n && core_write) begin
      write_toggle <= ~write_toggle;
    end
  end

  // status snapshot from the core
  mxu_sync_bit u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_toggle),
    .q     (status_sync)
  );

  assign status_update = status_sync ^ status_taken;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_taken <= 1'b0;
      status       <= 32'd0;
    end else begin
      status_taken <= status_sync;
      if (status_update) begin
        status <= status_word;
      end
    end
  end

  assign status_ack_toggle = status_taken;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (in_index)
      REG_ID:         read_value = ID_VALUE;
      REG_CAPABILITY: read_value = CAPABILITY_VALUE;
      REG_STATUS:     read_value = status;
      REG_IRQ_ACK:    read_value = {24'd0, irq_ack};
      REG_SCRATCH:    read_value = scratch;
      default:        read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Output flit
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 48'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (read_request) begin
        ring_out_data <= {RING_READ_DATA, in_node, in_index, read_value};
      end else if (write_request) begin
        ring_out_data <= {RING_WRITE_ACK, in_node, in_index, in_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
