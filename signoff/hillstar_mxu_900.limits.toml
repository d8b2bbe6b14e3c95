# ------------------------------------------------------------------
# hillstar_mxu_900.limits.toml  Hillstar-MXU 900 MHz grade sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each bank counts as active: 3 mW at 800 MHz, scaled to 900 MHz
[power.macro_mw]
fakeram_256x64 = 3.375

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
# Crossings and asynchronous inputs: one core period of the grade
max_delay_ns = 1.111

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = ["axi_*", "instr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 0.50]
load_ff   = 10.0

[[timing.port]]
name      = ["ring_in_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 8.0]
load_ff   = 10.0

# Clocks, resets and test ports
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------------
# Ports, scan shift
# ------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# 32x32 by 32x32 product, scaled to four lanes
[[goal]]
figure = "matmul_cycles_at_four_lanes"
value  = "bench_matmul_cycles * bench_lanes / 4"
max    = 9100

# Marginal copy rate, 64-window less 16-window copy
[[goal]]
figure = "copy_cycles_per_window"
value  = "(bench_copy_long_cycles - bench_copy_short_cycles) / 48"
max    = 2.0

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 178.752 x 149.310 um: 47% starting utilization at about 1.2:1
[[goal]]
figure = "die_area_um2"
max    = 26690

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.15
max    = 1.25
