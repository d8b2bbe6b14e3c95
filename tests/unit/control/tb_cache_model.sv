// ============================================================================
//  tb_cache_model.sv
//  Behavioural matrix cache with two read ports and one write port
// ============================================================================

module tb_cache_model (
  input  logic         clk,
  input  logic         rst_n,
  input  int           stall_percent,
  input  int           write_stall_percent,

  input  logic         rp0_req,
  input  logic [1:0]   rp0_order,
  input  logic [3:0]   rp0_wx,
  input  logic [3:0]   rp0_wy,
  input  logic [1:0]   rp0_line,
  output logic         rp0_gnt,
  output logic         rp0_valid,
  output logic [511:0] rp0_data,

  input  logic         rp1_req,
  input  logic [1:0]   rp1_order,
  input  logic [3:0]   rp1_wx,
  input  logic [3:0]   rp1_wy,
  input  logic [1:0]   rp1_line,
  output logic         rp1_gnt,
  output logic         rp1_valid,
  output logic [511:0] rp1_data,

  input  logic         wp_req,
  input  logic [1:0]   wp_order,
  input  logic [3:0]   wp_wx,
  input  logic [3:0]   wp_wy,
  input  logic [1:0]   wp_line,
  input  logic [511:0] wp_data,
  output logic         wp_gnt
);

  // element (x, y) is mem[64 * y + x]
  logic [31:0] mem [4096];

  int errors;
  int rp0_grants;
  int rp1_grants;
  int wp_grants;

  // ==========================================================================
  // Access geometry
  // ==========================================================================

  function automatic logic [7:0] bank_mask(input logic [1:0] order, input logic [1:0] line);
    case (order)
      2'd2:    return 8'b0000_0011 << (2 * line);
      2'd3:    return 8'b0101_0101 << (line / 2);
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int slot_count(input logic [1:0] order);
    return (order >= 2'd2) ? 4 : 16;
  endfunction

  function automatic int slot_index(input logic [1:0] order, input logic [3:0] wx, input logic [3:0] wy,
                                    input logic [1:0] line, input int slot);
    int x;
    int y;
    case (order)
      2'd0: begin x = slot % 4; y = slot / 4; end
      2'd1: begin x = slot / 4; y = slot % 4; end
      2'd2: begin x = slot;     y = line;     end
      default: begin x = line; y = slot;    end
    endcase
    return 64 * (4 * wy + y) + 4 * wx + x;
  endfunction

  // ==========================================================================
  // Grants
  // ==========================================================================

  // Fixed priority WP, RP0, RP1 on bank conflicts, random stalls on top, and
  // the second cycle of a column write blocking its banks and the port.
  logic       stall_rp0;
  logic       stall_rp1;
  logic       stall_wp;
  logic [7:0] column_hold;
  logic [7:0] wp_banks;
  logic [7:0] rp0_banks;
  logic [7:0] rp1_banks;

  assign wp_banks  = bank_mask(wp_order, wp_line);
  assign rp0_banks = bank_mask(rp0_order, rp0_line);
  assign rp1_banks = bank_mask(rp1_order, rp1_line);

  always_comb begin
    logic [7:0] taken;
    taken   = column_hold;
    wp_gnt  = wp_req & ~stall_wp & (column_hold == 8'd0) & ((wp_banks & taken) == 8'd0);
    if (wp_gnt) begin
      taken = taken | wp_banks;
    end
    rp0_gnt = rp0_req & ~stall_rp0 & ((rp0_banks & taken) == 8'd0);
    if (rp0_gnt) begin
      taken = taken | rp0_banks;
    end
    rp1_gnt = rp1_req & ~stall_rp1 & ((rp1_banks & taken) == 8'd0);
  end

  always_ff @(posedge clk) begin
    stall_rp0   <= ($urandom_range(0, 99) < stall_percent);
    stall_rp1   <= ($urandom_range(0, 99) < stall_percent);
    stall_wp    <= ($urandom_range(0, 99) < write_stall_percent);
    column_hold <= (wp_gnt && wp_order == 2'd3) ? wp_banks : 8'd0;
  end

  // ==========================================================================
  // Read pipelines, data taken at the grant
  // ==========================================================================

  logic [3:0]         rp0_pipe_valid;
  logic [3:0][511:0]  rp0_pipe_data;
  logic [3:0]         rp1_pipe_valid;
  logic [3:0][511:0]  rp1_pipe_data;

  function automatic logic [511:0] read_slots(input logic [1:0] order, input logic [3:0] wx, input logic [3:0] wy,
                                              input logic [1:0] line);
    logic [511:0] data;
    data = '0;
    for (int slot = 0; slot < slot_count(order); slot++) begin
      data[32*slot +: 32] = mem[slot_index(order, wx, wy, line, slot)];
    end
    return data;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp0_pipe_valid <= '0;
      rp1_pipe_valid <= '0;
    end else begin
      rp0_pipe_valid <= {rp0_pipe_valid[2:0], rp0_req & rp0_gnt};
      rp1_pipe_valid <= {rp1_pipe_valid[2:0], rp1_req & rp1_gnt};
    end
    rp0_pipe_data <= {rp0_pipe_data[2:0], read_slots(rp0_order, rp0_wx, rp0_wy, rp0_line)};
    rp1_pipe_data <= {rp1_pipe_data[2:0], read_slots(rp1_order, rp1_wx, rp1_wy, rp1_line)};
  end

  // Data outside the valid cycle is scrambled, so a unit that samples it at
  // the wrong time sees garbage.
  assign rp0_valid = rp0_pipe_valid[3];
  assign rp1_valid = rp1_pipe_valid[3];
  assign rp0_data  = rp0_pipe_valid[3] ? rp0_pipe_data[3] : {16{32'hDEAD_BEEF}};
  assign rp1_data  = rp1_pipe_valid[3] ? rp1_pipe_data[3] : {16{32'hDEAD_BEEF}};

  // ==========================================================================
  // Writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && wp_req && wp_gnt) begin
      for (int slot = 0; slot < slot_count(wp_order); slot++) begin
        mem[slot_index(wp_order, wp_wx, wp_wy, wp_line, slot)] <= wp_data[32*slot +: 32];
      end
    end
  end

  // ==========================================================================
  // Requester rules
  // ==========================================================================

  // A request that was not granted must come back unchanged.
  logic        rp0_waiting;
  logic        rp1_waiting;
  logic        wp_waiting;
  logic [11:0] rp0_last;
  logic [11:0] rp1_last;
  logic [11:0] wp_last;
  logic [511:0] wp_last_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp0_waiting <= 1'b0;
      rp1_waiting <= 1'b0;
      wp_waiting  <= 1'b0;
      errors      <= 0;
      rp0_grants  <= 0;
      rp1_grants  <= 0;
      wp_grants   <= 0;
    end else begin
      if (rp0_waiting && (!rp0_req || {rp0_order, rp0_wx, rp0_wy, rp0_line} != rp0_last)) begin
        $display("ERROR cache model: RP0 request changed before its grant");
        errors <= errors + 1;
      end
      if (rp1_waiting && (!rp1_req || {rp1_order, rp1_wx, rp1_wy, rp1_line} != rp1_last)) begin
        $display("ERROR cache model: RP1 request changed before its grant");
        errors <= errors + 1;
      end
      if (wp_waiting && (!wp_req || {wp_order, wp_wx, wp_wy, wp_line} != wp_last || wp_data != wp_last_data)) begin
        $display("ERROR cache model: write request changed before its grant");
        errors <= errors + 1;
      end
      rp0_waiting  <= rp0_req & ~rp0_gnt;
      rp1_waiting  <= rp1_req & ~rp1_gnt;
      wp_waiting   <= wp_req & ~wp_gnt;
      rp0_last     <= {rp0_order, rp0_wx, rp0_wy, rp0_line};
      rp1_last     <= {rp1_order, rp1_wx, rp1_wy, rp1_line};
      wp_last      <= {wp_order, wp_wx, wp_wy, wp_line};
      wp_last_data <= wp_data;
      rp0_grants   <= rp0_grants + int'(rp0_req & rp0_gnt);
      rp1_grants   <= rp1_grants + int'(rp1_req & rp1_gnt);
      wp_grants    <= wp_grants + int'(wp_req & wp_gnt);
    end
  end

endmodule
