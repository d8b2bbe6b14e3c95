// ============================================================================
//  mxu_arbiter.sv
//  Cache port arbitration and bank address registers
// ============================================================================

module mxu_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      rp0_req,
  input  logic [3:0][1:0] rp0_order,
  input  logic [3:0][3:0] rp0_wx,
  input  logic [3:0][3:0] rp0_wy,
  input  logic [3:0][1:0] rp0_line,
  output logic [3:0]      rp0_gnt,
  output logic [1:0]      rp0_pick_order,
  output logic [1:0]      rp0_pick_line,
  output logic [7:0]      rp0_pick_banks,

  input  logic [1:0]      rp1_req,
  input  logic [1:0][1:0] rp1_order,
  input  logic [1:0][3:0] rp1_wx,
  input  logic [1:0][3:0] rp1_wy,
  input  logic [1:0][1:0] rp1_line,
  output logic [1:0]      rp1_gnt,
  output logic [1:0]      rp1_pick_order,
  output logic [1:0]      rp1_pick_line,
  output logic [7:0]      rp1_pick_banks,

  input  logic [3:0]      wp_req,
  input  logic [3:0][1:0] wp_order,
  input  logic [3:0][3:0] wp_wx,
  input  logic [3:0][3:0] wp_wy,
  input  logic [3:0][1:0] wp_line,
  output logic [3:0]      wp_gnt,
  output logic [3:0]      wp_pick,
  output logic [1:0]      wp_pick_order,
  output logic [15:0]     wp_pick_slots,
  output logic            wp_granted,

  output logic [7:0]      bank_ce,
  output logic [7:0]      bank_we,
  output logic [7:0][7:0] bank_addr
);

  // Port numbers double as the tie order
  localparam int PORTS = 3;
  localparam int WP    = 0;
  localparam int RP0   = 1;
  localparam int RP1   = 2;

  localparam logic [2:0] AGE_LIMIT = 3'd7;

  function automatic int requester_count(input int port);
    return (port == RP1) ? 2 : 4;
  endfunction

  // Pointer positions from j + 1 up to k, cyclic over count requesters
  function automatic logic [3:0] pointer_span(input int j, input int k, input int count);
    logic [3:0] span;
    logic       reached;
    span    = '0;
    reached = 1'b0;
    for (int d = 1; d < count; d++) begin
      if (!reached) begin
        span[(j + d) % count] = 1'b1;
      end
      if ((j + d) % count == k) begin
        reached = 1'b1;
      end
    end
    return span;
  endfunction

  function automatic logic [3:0] round_robin(
    input logic [3:0] request,
    input logic [3:0] pointer,
    input int         count
  );
    logic [3:0] pick;
    pick = '0;
    for (int i = 0; i < count; i++) begin
      pick[i] = request[i];
      for (int j = 0; j < count; j++) begin
        if (j != i) begin
          if (request[j] && !(|(pointer & pointer_span(j, i, count)))) begin
            pick[i] = 1'b0;
          end
        end
      end
    end
    return pick;
  endfunction

  // ==========================================================================
  // Requests by port
  // ==========================================================================

  logic [PORTS-1:0][3:0]       request;
  logic [PORTS-1:0][3:0][1:0]  request_order;
  logic [PORTS-1:0][3:0][3:0]  request_wx;
  logic [PORTS-1:0][3:0][3:0]  request_wy;
  logic [PORTS-1:0][3:0][1:0]  request_line;

  assign request[WP]        = wp_req;
  assign request[RP0]       = rp0_req;
  assign request[RP1]       = {2'b00, rp1_req};
  assign request_order[WP]  = wp_order;
  assign request_order[RP0] = rp0_order;
  assign request_order[RP1] = {4'b0000, rp1_order};
  assign request_wx[WP]     = wp_wx;
  assign request_wx[RP0]    = rp0_wx;
  assign request_wx[RP1]    = {8'h00, rp1_wx};
  assign request_wy[WP]     = wp_wy;
  assign request_wy[RP0]    = rp0_wy;
  assign request_wy[RP1]    = {8'h00, rp1_wy};
  assign request_line[WP]   = wp_line;
  assign request_line[RP0]  = rp0_line;
  assign request_line[RP1]  = {4'b0000, rp1_line};

  // ==========================================================================
  // Translation per requester
  // ==========================================================================

  logic [PORTS-1:0][3:0][7:0]  request_banks;
  logic [PORTS-1:0][3:0][15:0] request_slots;
  logic [PORTS-1:0][3:0][7:0]  request_address;
  logic [PORTS-1:0][3:0]       request_merge;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    for (genvar i = 0; i < 4; i++) begin : gen_requester
      if (i < requester_count(p)) begin : gen_used
        mxu_xlate u_xlate (
          .order     (request_order[p][i]),
          .wx        (request_wx[p][i]),
          .wy        (request_wy[p][i]),
          .line      (request_line[p][i]),
          .bank_mask (request_banks[p][i]),
          .slot_mask (request_slots[p][i]),
          .address   (request_address[p][i]),
          .merge     (request_merge[p][i])
        );
      end else begin : gen_unused
        assign request_banks[p][i]   = '0;
        assign request_slots[p][i]   = '0;
        assign request_address[p][i] = '0;
        assign request_merge[p][i]   = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Round robin within each port
  // ==========================================================================

  logic [PORTS-1:0][3:0] pointer_q;
  logic [PORTS-1:0][3:0] pick;
  logic [PORTS-1:0]      active;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pick[p]   = round_robin(request[p], pointer_q[p], requester_count(p));
      active[p] = |request[p];
    end
  end

  // ==========================================================================
  // Candidate access per port
  // ==========================================================================

  logic [PORTS-1:0][7:0]  port_banks;
  logic [PORTS-1:0][15:0] port_slots;
  logic [PORTS-1:0][7:0]  port_address;
  logic [PORTS-1:0][1:0]  port_order;
  logic [PORTS-1:0][1:0]  port_line;
  logic [PORTS-1:0]       port_merge;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_banks[p]   = '0;
      port_slots[p]   = '0;
      port_address[p] = '0;
      port_order[p]   = '0;
      port_line[p]    = '0;
      port_merge[p]   = 1'b0;
      for (int i = 0; i < 4; i++) begin
        port_banks[p]   = port_banks[p] | ({8{pick[p][i]}} & request_banks[p][i]);
        port_slots[p]   = port_slots[p] | ({16{pick[p][i]}} & request_slots[p][i]);
        port_address[p] = port_address[p] | ({8{pick[p][i]}} & request_address[p][i]);
        port_order[p]   = port_order[p] | ({2{pick[p][i]}} & request_order[p][i]);
        port_line[p]    = port_line[p] | ({2{pick[p][i]}} & request_line[p][i]);
        port_merge[p]   = port_merge[p] | (pick[p][i] & request_merge[p][i]);
      end
    end
  end

  // ==========================================================================
  // Grant between ports
  // ==========================================================================

  // writes granted one and two cycles back
  logic [7:0] write_banks_q1;
  logic [7:0] write_address_q1;
  logic       write_column_q1;
  logic [7:0] write_banks_q2;
  logic [7:0] write_address_q2;

  // registered outcome of the age compare
  logic                        wp_over_rp0_q;
  logic                        wp_over_rp1_q;
  logic                        rp0_over_rp1_q;
  logic [PORTS-1:0][PORTS-1:0] above;

  always_comb begin
    above           = '0;
    above[WP][RP0]  = wp_over_rp0_q;
    above[RP0][WP]  = ~wp_over_rp0_q;
    above[WP][RP1]  = wp_over_rp1_q;
    above[RP1][WP]  = ~wp_over_rp1_q;
    above[RP0][RP1] = rp0_over_rp1_q;
    above[RP1][RP0] = ~rp0_over_rp1_q;
  end

  logic [PORTS-1:0]            free;
  logic [PORTS-1:0][PORTS-1:0] overlap;
  logic [PORTS-1:0]            granted;

  logic [PORTS-1:0]            held;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        overlap[p][q] = |(port_banks[p] & port_banks[q]);
      end
    end
  end

  // Bank holds from the write pipeline
  always_comb begin
    for (int p = RP0; p <= RP1; p++) begin
      held[p] = |(port_banks[p] & write_banks_q2)
              | (write_column_q1 & (|(port_banks[p] & write_banks_q1)))
              | ((|(port_banks[p] & write_banks_q1)) & (port_address[p] == write_address_q1));
    end
    held[WP] = |(port_banks[WP] & write_banks_q1);
  end

  // The write port also gives way to an older read port on a shared bank
  // when that port is held or loses to the other read port. Otherwise a
  // write granted beside it holds it again two cycles later, and a stream
  // of writes could starve it.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      free[p] = active[p] & ~held[p];
    end
    for (int p = RP0; p <= RP1; p++) begin
      if (above[p][WP] & overlap[WP][p] & active[p]) begin
        free[WP] = 1'b0;
      end
    end
  end

  // A port loses to another port above it that shares a bank, unless that
  // port has itself lost to the third one. Three ports leave at most one
  // level of that nesting, so the grants are unrolled without a loop.
  always_comb begin
    for (int x = 0; x < PORTS; x++) begin
      granted[x] = free[x];
      for (int y = 0; y < PORTS; y++) begin
        if (y != x) begin
          if (above[y][x] & overlap[x][y] & free[y]
              & ~(above[3 - x - y][y] & overlap[y][3 - x - y] & free[3 - x - y])) begin
            granted[x] = 1'b0;
          end
        end
      end
    end
  end

  assign wp_gnt  = pick[WP] & {4{granted[WP]}};
  assign rp0_gnt = pick[RP0] & {4{granted[RP0]}};
  assign rp1_gnt = pick[RP1][1:0] & {2{granted[RP1]}};

  assign wp_pick       = pick[WP];
  assign wp_pick_order = port_order[WP];
  assign wp_pick_slots = port_slots[WP];
  assign wp_granted    = granted[WP];

  assign rp0_pick_order = port_order[RP0];
  assign rp0_pick_line  = port_line[RP0];
  assign rp0_pick_banks = port_banks[RP0];
  assign rp1_pick_order = port_order[RP1];
  assign rp1_pick_line  = port_line[RP1];
  assign rp1_pick_banks = port_banks[RP1];

  // ==========================================================================
  // Pointers and ages
  // ==========================================================================

  logic [PORTS-1:0][3:0] pointer_next;
  logic [PORTS-1:0][2:0] age_q;
  logic [PORTS-1:0][2:0] age_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pointer_next[p] = pointer_q[p];
      if (granted[p]) begin
        pointer_next[p] = '0;
        for (int i = 0; i < requester_count(p); i++) begin
          if (pick[p][i]) begin
            pointer_next[p][(i + 1) % requester_count(p)] = 1'b1;
          end
        end
      end
      if (!active[p] || granted[p]) begin
        age_next[p] = '0;
      end else if (age_q[p] == AGE_LIMIT) begin
        age_next[p] = AGE_LIMIT;
      end else begin
        age_next[p] = age_q[p] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        pointer_q[p] <= 4'b0001;
      end
      age_q          <= '0;
      wp_over_rp0_q  <= 1'b1;
      wp_over_rp1_q  <= 1'b1;
      rp0_over_rp1_q <= 1'b1;
    end else begin
      pointer_q      <= pointer_next;
      age_q          <= age_next;
      wp_over_rp0_q  <= (age_next[WP] >= age_next[RP0]);
      wp_over_rp1_q  <= (age_next[WP] >= age_next[RP1]);
      rp0_over_rp1_q <= (age_next[RP0] >= age_next[RP1]);
    end
  end

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_banks_q1  <= '0;
      write_column_q1 <= 1'b0;
      write_banks_q2  <= '0;
    end else begin
      write_banks_q1  <= port_banks[WP] & {8{granted[WP]}};
      write_column_q1 <= granted[WP] & port_merge[WP];
      write_banks_q2  <= write_banks_q1;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q1 <= port_address[WP];
    write_address_q2 <= write_address_q1;
  end

  // ==========================================================================
  // Bank address registers
  // ==========================================================================

  // Reads load the registers one edge after their grant. A write loads them
  // three edges after its grant, and a column write loads them a cycle
  // earlier as well for its read.
  logic [7:0]      access_next;
  logic [7:0]      write_next;
  logic [7:0][7:0] address_next;
  logic [7:0]      column_read;

  assign column_read = write_banks_q1 & {8{write_column_q1}};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      access_next[b]  = column_read[b] | write_banks_q2[b];
      write_next[b]   = write_banks_q2[b];
      address_next[b] = (write_address_q1 & {8{column_read[b]}})
                      | (write_address_q2 & {8{write_banks_q2[b]}});
      for (int p = RP0; p <= RP1; p++) begin
        if (granted[p] && port_banks[p][b]) begin
          access_next[b]  = 1'b1;
          address_next[b] = address_next[b] | port_address[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= access_next;
      bank_we <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (access_next[b]) begin
        bank_addr[b] <= address_next[b];
      end
    end
  end

endmodule
