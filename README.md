# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Routed layout of run 12, standard cells coloured by unit, banks dark grey](runs/images/12_units.png)

## Targets and results

The block is not signed off. The last full sign-off ran on the routed layout
of run 12, built by `make signoff` from a clean checkout of commit ddb6095
with 12 threads, and gave SIGNOFF OPEN with 24 checks passed once
`signoff/pending` was brought up to date (`runs/signoff.csv`). Setup is met at every corner in both
modes (+50.6 ps at SS), and routing, slew, capacitance, DRC, LVS and IR drop
pass. Open are hold at FF (-3.0 ps on 7 endpoints), clock slew at TT on 8
pins, clock skew at SS (the project's own check) and the RTL proof of the
final netlist, which is listed as a fault of the sign-off command (runs 09
and 12). Each stands in `signoff/pending` with its figure. That sign-off ran
without the repair on the routed database, whose detailed routing stopped
on a pin access error (run 12). The stage now rebuilds the wires around such
a pin and routes again, which got past the error, but that database was not
yet finished or signed off. The repair fixes the hold misses on its
estimates.

The cache write port has two register stages at the bank side, added after
the RTL freeze because of run 07's routed setup miss on the write path
(specification, section 3.3). Each figure below names its run, and
`runs/README.rst` lists the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | +50.6 ps after routing, extracted, both modes | run 12 |
| Hold at FF and SS | slack >= 0 | -3.0 ps at FF on 7 endpoints (bank 6 write enable), +11.2 ps at SS, after routing, extracted | run 12 |
| Ring clock | 50 MHz, asynchronous | met in both modes; ring_clk skew 6.0 ps at SS | run 12 |
| Clock skew (budget of the specification, section 10.2) | at most 62.5 ps | 91.4 ps at SS, 54.8 ps at FF, insertion 366.4 ps at SS, after routing | run 12 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,202 (16,404 at two lanes) | sign-off `bench`, run 12 |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | sign-off `bench`, run 12 |
| Placed cells | about 50,000 | 64,718 placed cells with taps; 49,479 logic cells by sign-off's count | run 12 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0%; 57.6% after routing | runs 06, 12 |
| SLVT share | at most 32% of cells | 0.3% (215 cells) | run 12 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, no shape on the 931 reserved tracks, abstract leaves them open | run 12, `make checks` |
| Scan | eight chains, shift at 100 MHz | 8 chains of 1,642 to 1,643 flip-flops, shift simulation passes on the final netlist | run 12 |
| Static IR drop | at most 2% per rail | 1.70% (11.9 mV), sign-off `ir` passes | run 12 |
| DRC and LVS | no error class beyond a stock block's | `drc` passes (0 violations in 54 of 270 windows, 40,932 stock markers), `lvs` and `routing` pass, 0 detailed-routing violations | run 12 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passed; hold, clock slew and rtl open in `signoff/pending` | run 12 |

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
