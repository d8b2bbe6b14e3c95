# ------------------------------------------------------------------
# hillstar_mxu.toml  Hillstar-MXU sign-off configuration
# ------------------------------------------------------------------

include = "signoff/hillstar_mxu.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Four-lane build, product run only
# ------------------------------------------------------------------

[[extra_bench]]
top       = "hillstar_mxu_tb"
files     = ["tb/mxu_axi_memory.sv", "tb/mxu_ring_driver.sv", "tb/hillstar_mxu_tb.sv"]
defines   = ["MXU_LANES=4"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload"]

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "mxu_write_scatter"
text   = ["mxu_pkg::ORDER_TRANSPOSED"]
reason = "No write requester drives the transposed order. The copy engine transposes on its read and writes windows, the lanes and the divider write windows, the DMA load writes rows or columns, and an idle write port selects the window order."
