# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Routed layout of run 13, standard cells coloured by unit, banks dark grey](runs/images/13_units.png)

## Targets and results

The block is not signed off. The last full sign-off ran on the final
database of run 13, the repair on the routed database included, built by
`make signoff` with 12 threads in one build folder of a clean clone: up to
placement from commit 792243b, the clock tree onward from commit 59dcc10
and the repair stage onward from commit 26bc841, which leave the earlier
stages unchanged. With `signoff/pending` brought up to date, a sign-off run
of that database with `--record` gave SIGNOFF OPEN with 26 checks passed (`runs/signoff.csv`).
Setup is met at every corner in both modes (+48.5 ps at SS), and routing,
slew, capacitance, clock slew, DRC, LVS and IR drop pass. Open are hold at
FF (-2.5 ps on 7 endpoints), the clock skew of the project's own check
(90.9 ps at SS against 62.5 ps, after three attempts on the tree) and the
RTL proof of the final netlist, which is listed as a fault of the sign-off
command (runs 09, 12 and 13). Each stands in `signoff/pending` with its
figure, and the read-backs of the hand-off views stand there as the
project's own misses. A release from a clean checkout of one commit has not
yet been run.

The cache write port has two register stages at the bank side, added after
the RTL freeze because of run 07's routed setup miss on the write path
(specification, section 3.3). Each figure below names its run, and
`runs/README.rst` lists the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | +48.5 ps after routing, extracted, both modes | run 13 |
| Hold at FF and SS | slack >= 0 | -2.5 ps at FF on 7 endpoints, +11.8 ps at SS, after routing, extracted | run 13 |
| Ring clock | 50 MHz, asynchronous | met in both modes; ring_clk skew 6.0 ps at SS | run 13 |
| Clock skew (budget of the specification, section 10.2) | at most 62.5 ps | 90.9 ps at SS, 62.6 ps at FF, insertion 387.1 ps at SS, after routing | run 13 |
| Clock slew at TT (specification, section 10.2) | at most 60 ps | 51.2 ps, sign-off `clocks` | run 13 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,202 (16,404 at two lanes) | sign-off `bench`, run 13 |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | sign-off `bench`, run 13 |
| Placed cells | about 50,000 | 64,661 placed cells with taps; 49,479 logic cells by sign-off's count | run 13 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0%; 57.5% after routing, by the project's layout check | runs 06, 13 |
| SLVT share | at most 32% of cells | 0.3% (226 cells) | run 13 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, no shape on the 931 reserved tracks, abstract leaves them open | run 13, `make checks` |
| Scan | eight chains, shift at 100 MHz | 8 chains, 13,143 scan flip-flops, shift simulation passes on the final netlist | run 13 |
| Static IR drop | at most 2% per rail | 1.70% (11.9 mV), sign-off `ir` passes | run 13 |
| Power at the sustained workload | estimate | 57.8 mW, banks from their abstract model | run 13 |
| DRC and LVS | no error class beyond a stock block's | `drc` passes (0 violations, 40,149 stock markers), `lvs` and `routing` pass, 0 detailed-routing violations | run 13 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed; hold and rtl open in `signoff/pending` | run 13 |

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
