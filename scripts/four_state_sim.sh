#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# four_state_sim.sh  Control outputs known after reset, from X
# -----------------------------------------------------------------------------
# Usage: scripts/four_state_sim.sh NETLIST WORK_DIR
set -euo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
models=$platform/verilog/stdcell
cell_models=(
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

fail() {
  echo "four_state_sim: FAIL $*"
  exit 1
}

for file in "$netlist" "${cell_models[@]}"; do
  [[ -f $file ]] || fail "no file $file"
done
command -v iverilog > /dev/null || fail "no iverilog"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Netlist on the kit's RVT models
# -----------------------------------------------------------------------------
# Every flavour has the same function, so the work copy is renamed to RVT.
# Each register output is delayed 20 ps through a wrapper around the kit's
# model, so that no capture races the clock tree in a zero-delay run.
sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_rvt.v"

# An instance that shares a net's name makes the netlist illegal Verilog, and
# Icarus stops on it. Such instances get a prefix in the work copy only.
rm -f "$work/renamed.txt"
awk -v renamed="$work/renamed.txt" '
  NR == FNR {
    if ($1 ~ /^(wire|input|output|inout)$/) {
      name = ($NF == ";") ? $(NF - 1) : $NF
      sub(/;$/, "", name)
      nets[name] = 1
    }
    next
  }
  $1 !~ /^(module|wire|input|output|inout|assign)$/ && $3 ~ /^\(/ && ($2 in nets) {
    print $2 > renamed
    sub(/^ *[^ ]+ \\?/, "&cell_")
  }
  { print }
' "$work/netlist_rvt.v" "$work/netlist_rvt.v" > "$work/netlist.v"
if [[ -s $work/renamed.txt ]]; then
  echo "note: $(wc -l < "$work/renamed.txt") instances share a net's name, such as $(head -n 1 "$work/renamed.txt"), renamed in the work copy"
fi
registers=$(grep -oE '\b(SDF|DFF|DLL|DHL)[A-Za-z0-9]*_ASAP7_75t_R\b' "$work/netlist.v" | sort -u || true)
[[ -n $registers ]] || fail "no registers in $netlist"

echo '`timescale 1ns/1ps' > "$work/registers.v"
for cell in $registers; do
  ports=$(grep -hE "^module $cell \(" "${cell_models[@]}" | sed -E 's/^module [^(]*\(([^)]*)\).*/\1/' | tr -d ' ')
  [[ -n $ports ]] || fail "no kit model for $cell"
  {
    echo "module ${cell}_delayed ($ports);"
    connections=()
    for port in ${ports//,/ }; do
      if [[ $port == Q || $port == QN ]]; then
        echo "  output $port;"
        echo "  wire ${port}_now;"
        echo "  assign #0.02 $port = ${port}_now;"
        connections+=(".$port(${port}_now)")
      else
        echo "  input $port;"
        connections+=(".$port($port)")
      fi
    done
    echo "  $cell model ($(IFS=,; echo "${connections[*]}"));"
    echo "endmodule"
  } >> "$work/registers.v"
  sed -i -E "s/(^|[[:space:]])$cell([[:space:]])/\1${cell}_delayed\2/" "$work/netlist.v"
done

# The kit's bank model does not parse in Icarus. This one keeps its
# behaviour: words start unknown and a disabled bank reads X.
cat > "$work/bank.v" <<'EOF'
`timescale 1ns/1ps
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  reg [63:0] words [0:255];
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) words[addr_in] <= wd_in;
      else if (we_in !== 1'b0) words[addr_in] <= 64'bx;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end
endmodule
EOF

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# Clocks, inputs and state start at X. Both resets fall at 2 ns, with the
# test ports and every handshake input low; data inputs stay X throughout.
# The handshake outputs and irq are checked on every clock fall. axi_wlast is
# payload, so it is checked only while axi_wvalid is high.
cat > "$work/four_state_tb.v" <<'EOF'
`timescale 1ns/1ps
module four_state_tb;
  reg clk, rst_n, ring_clk, ring_rst_n, scan_en, test_mode;
  reg [7:0] scan_in;
  reg instr_valid;
  reg [63:0] instr_data;
  reg axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_rlast;
  reg [1:0] axi_bresp, axi_rresp;
  reg [127:0] axi_rdata;
  reg ring_in_valid;
  reg [47:0] ring_in_data;
  wire [7:0] scan_out;
  wire instr_ready, irq;
  wire [39:0] axi_awaddr, axi_araddr;
  wire [7:0] axi_awlen, axi_arlen;
  wire axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready;
  wire [127:0] axi_wdata;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  hillstar_mxu dut (.*);

  wire [7:0] control = {instr_ready, irq, axi_awvalid, axi_wvalid, axi_bready,
                        axi_arvalid, axi_rready, ring_out_valid};
  wire [6:0] core_control = control[7:1];
  wire wlast_unknown = axi_wvalid === 1'b1 && axi_wlast !== 1'b0 && axi_wlast !== 1'b1;
  integer errors = 0;
  integer checks = 0;
  integer unknown [0:8];
  integer index;
  initial for (index = 0; index < 9; index = index + 1) unknown[index] = 0;
  integer ready_seen = 0;
  reg core_released = 0;
  reg ring_released = 0;

  always #0.625 if (clk !== 1'bx) clk = ~clk;
  always #10 if (ring_clk !== 1'bx) ring_clk = ~ring_clk;

  task check(input [8*16-1:0] when);
    begin
      checks = checks + 1;
      for (index = 0; index < 8; index = index + 1) if (control[index] !== 1'b0 && control[index] !== 1'b1) unknown[index] = unknown[index] + 1;
      if (wlast_unknown) unknown[8] = unknown[8] + 1;
      if (^control === 1'bx || wlast_unknown) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("X at %0.3f ns (%0s): instr_ready %b irq %b awvalid %b wvalid %b wlast %b bready %b arvalid %b rready %b ring_out_valid %b",
                   $realtime, when, instr_ready, irq, axi_awvalid, axi_wvalid, axi_wlast, axi_bready,
                   axi_arvalid, axi_rready, ring_out_valid);
      end else if ((!core_released && core_control !== 7'b0) || (!ring_released && ring_out_valid !== 1'b0)) begin
        errors = errors + 1;
        if (errors <= 20) $display("output high in reset at %0.3f ns (%0s): %b", $realtime, when, control);
      end
    end
  endtask

  always @(negedge clk) if ($realtime > 2.0) check("clk fall");
  always @(negedge ring_clk) if ($realtime > 2.0) check("ring_clk fall");
  always @(posedge clk) if (core_released && instr_ready === 1'b1) ready_seen = ready_seen + 1;

  initial begin
    #1;
    clk = 0;
    ring_clk = 0;
    #1;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 8'b0;
    instr_valid = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rlast = 0;
    ring_in_valid = 0;
    #0.05 check("reset fall");
    #98.16;
    rst_n = 1;
    #0.01 core_released = 1;
    #5;
    ring_rst_n = 1;
    #0.01 ring_released = 1;
    #400;
    if (ready_seen == 0) begin
      errors = errors + 1;
      $display("instr_ready never rose after reset");
    end
    $display("unknown in checks: instr_ready %0d irq %0d axi_awvalid %0d axi_wvalid %0d axi_bready %0d axi_arvalid %0d axi_rready %0d ring_out_valid %0d axi_wlast %0d",
             unknown[7], unknown[6], unknown[5], unknown[4], unknown[3], unknown[2], unknown[1], unknown[0], unknown[8]);
    $display("FOUR_STATE %0d checks, %0d errors", checks, errors);
    $finish;
  end
endmodule
EOF

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$work/four_state_tb.v" "$work/netlist.v" "$work/registers.v" "$work/bank.v" "${cell_models[@]}" \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Icarus could not build the testbench"; }
if grep -v -i "sorry\|timing checks are not supported" "$work/build.log" | grep -qi "error"; then
  tail -n 20 "$work/build.log"
  fail "Icarus reported errors"
fi
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 || fail "simulation failed, see $work/run.log"
result=$(grep -E '^FOUR_STATE ' "$work/run.log" || true)
[[ -n $result ]] || fail "no result line in $work/run.log"
grep -E '^(X at|output high|instr_ready never|unknown in)' "$work/run.log" | head -n 20 || true
read -r _ checks _ errors _ <<< "$result"
[[ $checks -gt 0 ]] || fail "no check ran"
[[ $errors -eq 0 ]] || fail "$errors of $checks checks"
echo "four_state_sim: PASS $checks checks, no control output X after reset"
