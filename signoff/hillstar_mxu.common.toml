# ------------------------------------------------------------------
# hillstar_mxu.common.toml  Hillstar-MXU sign-off configuration shared by
# the 800 MHz block and the 900 MHz grade
# ------------------------------------------------------------------
# Included by signoff/hillstar_mxu.toml and signoff/hillstar_mxu_900.toml,
# which add the grade's limits, modes and built files.

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_ring"]
reason = "Lockup latch of scan chain 7 between its ring_clk flip-flops and the clk flip-flops that follow."

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[36]", "axi_araddr[37]", "axi_araddr[38]", "axi_araddr[39]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_awaddr[36]", "axi_awaddr[37]", "axi_awaddr[38]", "axi_awaddr[39]",
          "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "Bursts start on 16-byte beats below a 64 GiB window and last at most 16 beats, so these address and length bits are always zero."

# ------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flip-flops are substituted and stitched by the flow after synthesis."

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
modes  = ["func"]
reason = "Core reset, asserted asynchronously and released through a two-stage synchronizer on clk."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1_reg", "u_ring_reset.stage2_reg"]
modes  = ["func"]
reason = "Ring reset of the node, asserted asynchronously and released through a two-stage synchronizer on ring_clk."

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["u_regs.u_ring_reset_sync.stage1_reg"]
modes  = ["func"]
reason = "Ring reset as the core registers see it, both edges through a two-stage synchronizer on clk, because the counters, flags and irq keep running through it."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.status_toggle_reg", "u_ring.status_taken_reg", "u_ring.write_toggle_reg"]
reason = "Toggles of the status and register-write handshakes, each into a two-stage synchronizer in the other domain."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.status_word[*]_reg"]
to     = ["u_ring.status[*]_reg"]
reason = "The status word is held while its toggle crosses, and the ring node captures it on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.write_data[*]_reg", "u_ring.write_index[*]_reg"]
to     = ["u_regs.acknowledged[*]_reg", "u_regs.errors[*]_reg", "u_regs.irq_reg"]
reason = "Register writes are held for a ring cycle after their toggle, and the core applies them on the synchronized toggle."

# ------------------------------------------------------------------
# Four-lane build, product run only
# ------------------------------------------------------------------

[[extra_bench]]
top       = "hillstar_mxu_tb"
files     = ["tb/mxu_axi_memory.sv", "tb/mxu_ring_driver.sv", "tb/hillstar_mxu_tb.sv"]
defines   = ["MXU_LANES=4"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload"]
