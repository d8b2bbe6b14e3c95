# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Routed layout of run 14, the release layout, standard cells coloured by unit, banks dark grey](runs/images/14_units.png)

## Targets and results

The block is not signed off. Release 1.0 is the final database of run 14,
the repair on the routed database included, built by `make signoff` with
12 threads in one build folder of a clean clone: every stage through
detailed routing from commit 382dd9b, the repair stage and everything after
it from commit 6a7e89d, which changes only the repair stage and the views'
scripts, so no earlier stage ran again. With `signoff/pending` brought up
to date, a sign-off run of that database with `--record` gave
SIGNOFF OPEN with 26 checks passed and rtl and electrical open (`runs/signoff.csv`). Setup and hold are met at every corner in
both modes (+46.2 ps of setup at SS, +4.0 ps of hold at FF), and routing,
capacitance, clock slew, DRC, LVS and IR drop pass. Open are the slew of 2
pins at SS behind a hold buffer that the repair added (382.4 ps against
320 ps), the clock skew of the project's own check (90.3 ps at SS against
62.5 ps, after three attempts on the tree) and the RTL proof of the final
netlist, which is listed as a fault of the sign-off command (runs 09, 12,
13 and 14). Each stands in `signoff/pending` with its figure, and the
read-backs of the hand-off views stand there as the project's own misses.

The cache write port has two register stages at the bank side, added after
the RTL freeze because of run 07's routed setup miss on the write path
(specification, section 3.3). Each figure below names its run, and
`runs/README.rst` lists the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | +46.2 ps after routing, extracted, both modes | run 14 |
| Hold at FF and SS | slack >= 0 | +4.0 ps at FF, +14.1 ps at SS, after routing, extracted, both modes | run 14 |
| Ring clock | 50 MHz, asynchronous | met in both modes; ring_clk skew 5.9 ps at SS | run 14 |
| Clock skew (budget of the specification, section 10.2) | at most 62.5 ps | 90.3 ps at SS, 62.6 ps at FF, insertion 387.5 ps at SS, after routing | run 14 |
| Clock slew at TT (specification, section 10.2) | at most 60 ps | 49.4 ps, sign-off `clocks` | run 14 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,202 (16,404 at two lanes) | sign-off `bench`, run 14 |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | sign-off `bench`, run 14 |
| Placed cells | about 50,000 | 64,862 placed cells with taps; 49,479 logic cells by sign-off's count | run 14 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0%; 57.6% after routing, by the project's layout check | runs 06, 14 |
| SLVT share | at most 32% of cells | 0.3% (226 cells) | run 14 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, no shape on the 931 reserved tracks, abstract leaves them open | run 14, `make checks` |
| Scan | eight chains, shift at 100 MHz | 8 chains, 13,143 scan flip-flops, shift simulation passes on the final netlist | run 14 |
| Static IR drop | at most 2% per rail | 1.70% (11.9 mV), sign-off `ir` passes | run 14 |
| Power at the sustained workload | estimate | 57.8 mW, banks from their abstract model | run 14 |
| DRC and LVS | no error class beyond a stock block's | `drc` passes (0 violations, 40,220 stock markers), `lvs` and `routing` pass, 0 detailed-routing violations | run 14 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed; electrical (slew on 2 pins) and rtl open in `signoff/pending` | run 14 |

## Release 1.0

Release 1.0 (tag `v1.0`) hands over the final database of run 14. It was
built by `make signoff` in one clean clone, through detailed routing at
commit 382dd9b and from the repair stage on at commit 6a7e89d. The commits
after 6a7e89d up to the tag add only the run records, the documents,
`signoff/pending` and a comment in `flow/backend.mk`. The hand-off views are those of `make views` on that
database, with figures in `doc/integration.rst`. The block is not signed
off: the sign-off of the release database is SIGNOFF OPEN, with the slew of
2 pins at SS and the RTL proof open, and the project's clock skew check and
view read-backs fail as listed in `signoff/pending`.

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
