# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Placement of the run 05 netlist with the read adapters in the pockets beside the north banks, run 06](runs/images/06_place.png)

## Targets and results

The block is not signed off, and the full sign-off has not run yet. RTL and
outline are frozen at commit 3daa481 (178.752 x 149.310 um). Synthesis was
changed after the freeze so that every register keeps its RTL partner for
the equivalence proof (run 05), and the read adapters were given placement
regions (run 06). The table compares the specification's targets with the
latest measurements, from the flow of commit c87b8f5 unless the source says
otherwise. Each figure names its run, and `runs/README.rst` lists the runs.
Timing figures rest on global-route parasitic estimates and on the banks'
typical-only model, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | +10.6 ps on global-route estimates; extracted timing not run yet | run 06 |
| Hold at FF and SS | slack >= 0 | +5.0 ps (FF), +11.0 ps (SS) on global-route estimates | run 06 |
| Ring clock | 50 MHz, asynchronous | +9,902 ps on global-route estimates (netlist of run 04) | run 04 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,202 (16,404 at two lanes) | top-level bench |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | top-level bench |
| Placed cells | about 50,000 | 62,081 standard cells after global routing, taps left out; 49,150 logic cells by sign-off's count on the netlist of run 03 | run 06, run 03 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0% | run 06 |
| SLVT share | at most 32% of cells | 0.38% (238 cells) | run 06 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, 931 reserved tracks kept free | run 06, `make flow-check` |
| Scan | eight chains, shift at 100 MHz | 8 chains of 1,573 to 1,574 flip-flops | run 06 |
| Static IR drop | at most 2% per rail | not run yet | - |
| DRC and LVS | no error class beyond a stock block's | not run yet; detailed routing of run 07 ended with 1 violation (an M2 wire 13 nm from bank 4's pin edge); run 04 had stalled at 165 and was stopped | runs 04, 07 |
| Sign-off | SIGNOFF PASS | full run not made yet; the RTL proof failed on the netlist of run 04 and passes on that of run 05; early checks pass | runs 04 to 06 |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | architecture, pipelines, unit interfaces, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, instruction format, ring registers, ordering and reset behaviour |
| `doc/integration.rst` | outline, pins, supplies, reserved tracks, scan, AXI notes |
| `doc/design_review.rst` | review findings, fixes and their covering tests |
| `doc/protocol_models.rst` | Murphi models of the dispatcher and what they found |
| `runs/README.rst` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and
the ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` needs
Rumur (Debian package `rumur`), which it installs when it is missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI gate: unit benches, model self-test, sign-off function checks with mutants, flow through placement, early sign-off checks, floorplan check |
| `make unit` | unit benches of the RTL blocks |
| `make bench` | the top-level bench runs under Verilator |
| `make cases` | regenerate the bench vectors from the reference model |
| `make model` | Murphi models of the dispatcher (outside CI, about five minutes) |
| `make synth floorplan place` | front end of the flow |
| `make cts route finish` | back end of the flow to GDS |
| `make views` | hand-off views: LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make checks` | the project's own layout, scan shift and four-state checks |
| `make signoff` | the whole flow from a clean checkout and the full sign-off |

The test command is `make test`.
