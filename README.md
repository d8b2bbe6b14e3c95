# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Routed layout of run 20, the release layout, standard cells coloured by unit, banks dark grey](runs/images/20_units.png)

## Targets and results

The block is not signed off. Release 1.2 is the final database of run 20,
built by one `make signoff SIGNOFF_FLAGS=--record` with 12 threads in a
clean clone of commit b064d1f with an empty build folder, from synthesis
to the view read-backs, resumed across two session stops from the last
stage with its line in `build/flow/stage_times.txt`. Its sign-off gave
SIGNOFF OPEN with 27 checks passed and only the RTL proof open
(`runs/signoff.csv`). Setup and hold are met at every corner in both modes
(+54.7 ps of setup at SS, +2.9 ps of hold at FF), and slew, capacitance,
routing, clock slew, DRC, LVS, IR drop, power, gate-level simulation,
coverage and mutants pass. The RTL proof of the final netlist is listed in
`signoff/pending` as a fault of the sign-off command (runs 09, 12 to 16
and 20). The project's own check that fails is the clock skew of the
layout check (70.8 ps at SS against 62.5 ps), which stands in
`signoff/pending` with its figure and cause. The read-backs of the hand-off
views pass in both modes at both corners: the late and early timing models
lie within 0.002 ps of the block's own slack on every port.

The cache write port has two register stages at the bank side, added after
the RTL freeze because of run 07's routed setup miss on the write path
(specification, section 3.3). Each figure below names its run, and
`runs/README.rst` lists the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | +54.7 ps after routing, extracted, both modes | run 20 |
| Hold at FF and SS | slack >= 0 | +2.9 ps at FF, +11.7 ps at SS, after routing, extracted, both modes | run 20 |
| Ring clock | 50 MHz, asynchronous | met in both modes; ring_clk port skew 2.8 ps at SS | run 20 |
| Clock skew (budget of the specification, section 10.2) | at most 62.5 ps | 70.8 ps at SS, 47.7 ps at FF, insertion 368.7 ps at SS, after routing | run 20, `make checks` |
| Clock slew at TT (specification, section 10.2) | at most 60 ps | 59.1 ps, sign-off `clocks` | run 20 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,202 (16,404 at two lanes) | sign-off `bench`, run 20 |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | sign-off `bench`, run 20 |
| Placed cells | about 50,000 | 64,758 placed cells with taps; 49,479 logic cells by sign-off's count | run 20 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0%; 57.6% after routing, by the project's layout check | runs 06, 20 |
| SLVT share | at most 32% of cells | 0.3% (218 cells) | run 20 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, no shape on the 931 reserved tracks, abstract leaves them open | run 20, `make checks` |
| Scan | eight chains, shift at 100 MHz | 8 chains, 13,143 scan flip-flops, shift simulation passes on the final netlist | run 20, `make checks` |
| Static IR drop | at most 2% per rail | 1.70% (11.9 mV), sign-off `ir` passes | run 20 |
| Power at the sustained workload | estimate | 57.8 mW, banks from their abstract model | run 20 |
| DRC and LVS | no error class beyond a stock block's | `drc` passes (0 violations, 42,167 stock markers), `lvs` and `routing` pass, 0 detailed-routing violations | run 20 |
| Timing models against the block (integration notes, section 1.3) | no port more optimistic than the block, within 1 ps | every port within 0.002 ps at SS and FF; netlist, SPEF and SDC equal sign-off in both modes | run 20, `make views-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed; rtl open in `signoff/pending` as a fault of the sign-off command | run 20 |

The clock slew at TT lies 0.9 ps under its limit at one leaf of the tree
(run 20, section 9), so a later placement can bring it over.

## Releases

Release 1.2 is commit b064d1f, built by run 20. The final database and the
hand-off views of `make views` on it are the release. The commits after it
add the run record, the documents, `runs/signoff.csv` and the text of
`signoff/pending` rows, and one change of the repair stage
(`flow/scripts/eco_violations.tcl`, a cell move for a routing violation
beside a supply shape) that the release layout does not use and that has
not been routed in any run. A build of a later commit therefore reruns the
repair stage, and its layout can differ from the release's. Against release
1.1 it brings late and early timing models for each corner, matched port by
port to the block (`doc/integration.rst`, section 1.3), shift-mode
constraints and read-backs without the clock gate condition that left
10,203 registers untimed, a cap of 40 passes on the detailed router, and a
repair stage that routes again the nets of any violation left by the
router. Its run resolved one M3 spacing violation beside a VSS via pad of
the grid, which the router and the first repair round left, in the second
repair round (`runs/20_release_run_b064d1f.rst`).

Release 1.1 is commit 70c5dce, built by run 15. The commits after it up to
a664635 add only the run record, the documents, `runs/signoff.csv` and the
text of `signoff/pending` rows. Its sign-off was SIGNOFF OPEN with only the
RTL proof open, and its Liberty models read up to 31 ps more slack on
inputs and 169.8 ps on `irq` hold than the block.

Release 1.0 is the final database of run 14, built in one clean clone
through detailed routing at commit 382dd9b and from the repair stage on at
commit 6a7e89d. Its sign-off was SIGNOFF OPEN with the slew of 2 pins at SS
and the RTL proof open.

## 900 MHz grade

The 900 MHz grade, level `hillstar_mxu_900`, is the same RTL, outline, pins,
banks and grid closed at a core period of 1,111 ps, for the same socket
(specification, section 10.4). It is built by `make signoff-900` in
`build/900` and signed off on `signoff/hillstar_mxu_900.toml`, which
includes the grade's limits. It is not signed off.

Its first attempt, the flow aimed at 1,111 ps with the 800 MHz settings,
met setup at global routing by +36.5 ps on the router's estimates, with
hold met and no overflow (run 18). Its release run at commit b064d1f
(run 21) repeated those figures through global routing, routed to 0
violations in the router's pass 29 and met setup at SS by +24.6 ps on the
routed database before the repair, whose first round was still routing
when the run was last recorded. The power and IR checks alone, run on
release 1.2's layout at the grade's period and bank power, gave 64.8 mW
and a static drop of 1.91% on VDD against the 2% limit, an estimate of the
grade's margin before its own layout exists (run 20, section 11). Its rows
in `signoff/pending` are the RTL proof, which fails on the 800 MHz block
with the same netlist and stitch, and the clock skew of the tree against
the grade's 55.6 ps.

## Running `make signoff`

`make signoff` builds from synthesis to the view read-backs with 12 threads
(`THREADS`). Its time depends on the machine: 2 h 55 min for run 15 on a
machine with 15 cores, 6 h 13 min for a repeat of run 15 from a clean clone
of a664635 on another machine of the same kind (8,486 s of detailed routing
against 3,770 s), which repeated every figure of that release's table that
the run produces, and about 9 h 25 min for run 20 on a third machine of the
same kind: 29,549 s of stages, failed repair attempts included (detailed
routing 13,448 s), 1,185 s of views and 52 min for the checks, the
sign-off and the read-backs. A run that long spans more than one working
session and is resumed from the last stage whose line stands in
`build/flow/stage_times.txt`. Detailed routing and the repair rounds on the
routed database took 61% of run 15 and 84% of run 20's stage time.

The sign-off check `lock` compares the limits files with the specification's
locked copies. It runs only where those copies lie beside the clone, as on
the build machine of the release runs, and reports N/A elsewhere. The target
exits 2 while any project check listed in `signoff/pending` fails.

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
| `make views` | hand-off views: GDS, LEF, late and early Liberty models at SS and FF, netlist, SPEF, stand-alone SDC of each mode and corner |
| `make views-check` | reads the views back and compares their slack with sign-off's and the block's, port by port for the models, and shows that the model check fails on an optimistic arc (`doc/integration.rst`, section 1.3) |
| `make checks` | the project's own layout, scan stitch, scan shift and four-state checks; all run, and the target fails at the end if any failed |
| `make signoff` | the whole flow from a clean checkout and the full sign-off |
| `make signoff-900` | the same for the 900 MHz grade (`hillstar_mxu_900`) in `build/900`, at the period of `flow/constraints/grade_900.sdc`, signed off on `signoff/hillstar_mxu_900.toml`, and then `make abstract-check-900`, which fails unless the grade's LEF pins and obstructions equal those of the 800 MHz block built in `build` |
| `make unit-slack STAGE=5_1_grt` | setup endpoints by start and end unit, with the worst paths, on a stage's database (`GRADE=900` times it at 1,111 ps) |

The test command is `make test`.
