# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Routed layout of run 07, standard cells coloured by unit, banks dark grey](runs/images/07_units.png)

## Targets and results

The block is not signed off. The last full sign-off ran on the routed layout
of run 07 (commit 0f00013), before repair on the routed database, and gave
SIGNOFF OPEN: slack, electrical, clocks, routing and rtl fail, and each miss
stands in `signoff/pending` with its figure. The rtl miss is listed as a
fault of the sign-off command (run 09). RTL and outline were frozen at
commit 3daa481 (178.752 x 149.310 um).

Because of the routed setup miss of run 07 on the write path, the cache write
port was given two register stages at the bank side after the freeze
(specification, section 3.3). With that RTL, run 11 reached global routing
with no overflow and +39.5 ps of setup slack at SS on estimates that carry a
40 ps margin for the gap to extraction (run 08); it has not been routed in
detail yet. The same flow on the old netlist routed with no violation from a
global route without overflow and came to -5.7 ps extracted (run 10). The back-end changes of runs 08 to 10 (fitted wire estimates,
clock gates split to one leaf each, more routing capacity above M4, repair
margins, repair on the routed database in the default chain) are in the
flow. Each figure below names its run, and `runs/README.rst` lists the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | -110.9 ps after routing, extracted (246 endpoints, write path); new write port: +39.5 ps at global routing on estimates with a 40 ps margin | runs 07, 11 |
| Hold at FF and SS | slack >= 0 | -5.2 ps (FF), -4.1 ps (SS) after routing, extracted | run 07 |
| Ring clock | 50 MHz, asynchronous | no ring_clk path among the misses; the shift-mode reset paths met once the resets are held inactive by case analysis (probe on the layout) | run 07 |
| Clock skew (budget of the specification, section 10.2) | at most 62.5 ps | 148.5 ps at SS after routing (run 07); 80.5 ps after the tree and 89.8 ps at global routing with split gates (run 11) | runs 07, 11 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,212 (16,404 at two lanes) | top-level bench, new write port |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | top-level bench, new write port |
| Placed cells | about 50,000 | 62,081 standard cells, taps left out; 49,147 logic cells by sign-off's count | run 07 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0%; 53.0% after routing and fill | runs 06, 07 |
| SLVT share | at most 32% of cells | 0.4% (238 cells) | run 07 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, no shape on the 931 reserved tracks, abstract leaves them open | run 07, `make checks` |
| Scan | eight chains, shift at 100 MHz | 8 chains of 1,573 to 1,574 flip-flops, shift simulation passes on the final netlist | run 07 |
| Static IR drop | at most 2% per rail | 1.67% (11.7 mV), sign-off `ir` passes | run 07 |
| DRC and LVS | no error class beyond a stock block's | `drc` passes (0 violations in 54 of 270 windows, 38,051 stock markers), `lvs` passes; `routing` finds 1 M2 spacing marker at bank 4 | run 07 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passed; rtl, routing, slack, clocks and electrical open in `signoff/pending` | run 07 |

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
Yosys with `read_slang`, SymbiYosys, Verilator 5, Icarus Verilog, KLayout,
Python 3 and the ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` needs
Rumur (Debian package `rumur`), which it installs when it is missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI gate: unit benches, model self-test, sign-off function checks with coverage and mutants, and beside them the flow through placement, early sign-off checks and floorplan check |
| `make unit` | unit benches of the RTL blocks and the proof of the read adapter's surviving mutant |
| `make equivalence` | every mutant proof (outside CI; two of them end undecided) |
| `make bench` | the top-level bench runs under Verilator |
| `make cases` | regenerate the bench vectors from the reference model |
| `make model` | Murphi models of the dispatcher and the search for the arbiter's longest waits (outside CI, about fifteen minutes) |
| `make synth floorplan place` | front end of the flow |
| `make cts route eco finish` | back end of the flow to GDS, with repair on the routed database |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, stand-alone SDC of each mode and corner |
| `make views-check` | reads the views back and compares their slack with sign-off's and the block's (`doc/integration.rst`, section 1.3) |
| `make checks` | the project's own layout, scan stitch, scan shift and four-state checks; all run, and the target fails at the end if any failed |
| `make signoff` | the whole flow from a clean checkout and the full sign-off |

The test command is `make test`.
