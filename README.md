# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Routed layout of run 22, the release layout, standard cells coloured by unit, banks dark grey](runs/images/22_units.png)

## Targets and results

The block is not signed off. Release 1.3 is the final database of run 22,
built by one `make signoff SIGNOFF_FLAGS=--record` with 12 threads in a
clean clone of commit 0c1b3ea with an empty build folder, through the slew
round of the repair on the routed database. That round left hold at FF
missed on bank 7, so the clone was brought to commit 1731ef1, whose repair
stage keeps the clock nets beside changed cells and adds a third round,
and the run went on from that round, then to commit 6bcf162 for the views,
the sign-off and the read-backs, whose shift constraints time `scan_en`
into the ring's scan flip-flops (`runs/22_release_run_0c1b3ea.rst`). Its
sign-off gave SIGNOFF OPEN with 26 checks passed and two open, both
listed in `signoff/pending`: the RTL proof, as a fault of the sign-off
command, and slew on 57 pins (`runs/signoff.csv`).

The main branch no longer builds release 1.3's layout. Commits 40a4172
and 610a4ed mend the ring node's write crossing, so that a ring reset or
a neighbour's `ring_in_valid` falling at the edge of a write applies that
write in full or not at all, and a write made before or during a ring
reset is never applied after it (Hillstar-MXU Specification, section 2.3).
Commit 55da459 plans the nets that the repair rounds rebuild on every
track, so they keep routes of their span, and repairs slew once more on
the final global routes (section 10.1). Commit ffd42c9 balances the clock
tree on the timing of the placement and gives each bank a branch of its
own. Commits db977fe and 512454d balance it again on the global routes,
size its buffers and keep those routes for the repair (section 10.2).
Run 23 showed the slew mend, with no slew or capacitance violation at
global routing, on the routed database or after its first repair round
(`runs/23_release_run_2ddd5bd.rst`). In run 25, the release run of
610a4ed, the global routes moved one quadrant of the tree 25 ps against
the rest, and skew rose from 36.9 ps at SS after the tree to 67.5 ps. On
its tree the balance on the global routes ends global routing at 37.6 ps
at SS and 35.1 ps at FF (`runs/25_release_run_610a4ed.rst`). Run 27, one
`make signoff` of commit 512454d in a clean clone, is the release run of
the current tree. It ended global routing with 37.6 ps of skew at SS and
35.1 ps at FF, setup met by 35.0 ps at SS and hold by 4.9 ps at FF, and no
overflow. A full run takes longer than one working session here, and it
goes on from detailed routing (`runs/27_release_run_512454d.rst`). No layout of the current
tree is signed off, and the table below describes release 1.3.

Setup and hold are met at every corner in both modes (+71.2 ps of setup at
SS, +4.8 ps of hold at FF), and capacitance, routing, clock slew, DRC, LVS,
IR drop, power, gate-level simulation, crossings, coverage and mutants
pass. The slew misses (worst 931 ps against 320 ps) come from the routes
that the repair rounds on the routed database gave to the nets they
rebuilt, and are not yet repaired. The project's own check that fails is
the clock skew of the layout check (101.6 ps at SS and 67.8 ps at FF
against 62.5 ps), which stands in `signoff/pending` with its figure and
cause. `scan_en` is timed in the shift mode to every scan flip-flop.

Each figure below names its run, and `runs/README.rst` lists the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | +71.2 ps in the functional mode, +767.4 ps in the shift mode, after routing, extracted | run 22 |
| Hold at FF and SS | slack >= 0 | +4.8 ps at FF, +19.8 ps at SS, after routing, extracted, both modes | run 22 |
| Ring clock | 50 MHz, asynchronous | met in both modes | run 22 |
| `scan_en` in the shift mode (integration notes, section 5.2) | 4,000 ps budget at the 10 ns shift period | every one of the 13,155 scan flip-flops' SE pins timed; latest arrival 4,666.5 ps at SS, setup +5,392.9 ps at SS, hold +33.8 ps at FF (165 ring flip-flops on the crossing without a hold check) | run 22, `make views-check` |
| Clock skew (budget of the specification, section 10.2) | at most 62.5 ps | 101.6 ps at SS, 67.8 ps at FF, insertion 401.3 ps at SS, after routing | run 22, `make checks` |
| Clock slew at TT (specification, section 10.2) | at most 60 ps | 33.4 ps, sign-off `clocks` | run 22 |
| Slew and capacitance (specification, section 10.2) | slew at most 320 ps | 57 pins over at SS, worst 931 ps, after the repair rounds | run 22 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,202 (16,404 at two lanes) | sign-off `bench`, run 22 |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | sign-off `bench`, run 22 |
| Placed cells | about 50,000 | 64,993 placed cells with taps; 49,507 logic cells by sign-off's count | run 22 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0%; 57.7% after routing, by the project's layout check | runs 06, 22 |
| SLVT share | at most 32% of cells | 0.4% (261 cells) | run 22 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, no shape on the 931 reserved tracks, abstract leaves them open | run 22, `make checks` |
| Scan | eight chains, shift at 100 MHz | 8 chains, 13,155 scan flip-flops, shift simulation passes on the final netlist | run 22, `make checks` |
| Static IR drop | at most 2% per rail | 1.71% (12.0 mV), sign-off `ir` passes | run 22 |
| Power at the sustained workload | estimate | 58.0 mW, banks from their abstract model | run 22 |
| DRC and LVS | no error class beyond a stock block's | `drc` passes (0 violations, 40,920 stock markers), `lvs` and `routing` pass, 0 detailed-routing violations | run 22 |
| Timing models against the block (integration notes, section 1.3) | no port more optimistic than the block, within 1 ps | every port within 0.003 ps at SS and FF; netlist, SPEF and SDC equal sign-off in both modes | run 22, `make views-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed; rtl (a fault of the sign-off command) and slew open in `signoff/pending` | run 22 |

## Releases

Release 1.3 is run 22's layout: commit 0c1b3ea through the second repair
round, commit 1731ef1 for the third round and finishing, and commit 6bcf162
for the views and the sign-off. A clean build of a later commit runs the
first two repair rounds with the clock nets kept, which run 22 did not, so
its layout can differ from the release's. Against release 1.2 it brings
three RTL and constraint mends: every field of a STATUS snapshot from one
`clk` cycle (Hillstar-MXU Specification, section 7), the ring reset brought
into the core registers through a synchronizer on both edges (section 2.2),
and `scan_en` timed in the shift mode with its 4,000 ps budget
(integration notes, section 5.2). The block has 13,155 scan flip-flops, 12
more than release 1.2. No script or patch of an earlier ECO is kept: every
stage of the release layout is a stage of the flow.

Release 1.2 is commit b064d1f, built by run 20. Its sign-off was SIGNOFF
OPEN with only the RTL proof open, and both view read-backs passed.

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
includes the grade's limits. It is not signed off, and it has no layout of
the current RTL.

Its first attempt, the flow aimed at 1,111 ps with the 800 MHz settings,
met setup at global routing by +36.5 ps on the router's estimates, with
hold met and no overflow (run 18). Its release run at commit b064d1f
(run 21) routed to 0 violations and met setup at SS by +24.6 ps on the
routed database before the repair, and ended in its first repair round
when the build folder was lost with the build machine. The power and IR
checks alone, run on release 1.2's layout at the grade's period and bank
power, gave 64.8 mW and a static drop of 1.91% on VDD against the 2%
limit (run 20, section 11). Its rows in `signoff/pending` are the RTL
proof, which fails on the 800 MHz block with the same netlist and stitch,
and the clock skew of the tree against the grade's 55.6 ps.

## Running `make signoff`

`make signoff` builds from synthesis to the view read-backs with 12 threads
(`THREADS`). Its time depends on the machine: 2 h 55 min for run 15 on a
machine with 15 cores, 6 h 13 min for a repeat of run 15 from a clean clone
of a664635 on another machine of the same kind (8,486 s of detailed routing
against 3,770 s), which repeated every figure of that release's table that
the run produces, about 9 h 25 min for run 20 on a third machine of the
same kind: 29,549 s of stages, failed repair attempts included (detailed
routing 13,448 s), 1,185 s of views and 52 min for the checks, the
sign-off and the read-backs, and 15,430 s of stages for run 22 on a
fourth, faster machine (three repair rounds and three failed attempts,
detailed routing 5,412 s). On a fifth machine, slower again, run 23 took
12,313 s for detailed routing alone. A run that long spans more than one working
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
| `runs/scripts/` | analysis scripts and patches that the run records cite, outside the flow |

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
| `make views-check` | reads the views back and compares their slack with sign-off's and the block's, port by port for the models, and shows that the model check fails on an optimistic arc (`doc/integration.rst`, section 1.3); times `scan_en` to every SE pin in the shift mode and shows that this check fails with `scan_en` late |
| `make checks` | the project's own layout, scan stitch, scan shift and four-state checks; all run, and the target fails at the end if any failed |
| `make signoff` | the whole flow from a clean checkout and the full sign-off |
| `make signoff-900` | the same for the 900 MHz grade (`hillstar_mxu_900`) in `build/900`, at the period of `flow/constraints/grade_900.sdc`, signed off on `signoff/hillstar_mxu_900.toml`, and then `make abstract-check-900`, which fails unless the grade's LEF pins and obstructions equal those of the 800 MHz block built in `build` |
| `make unit-slack STAGE=5_1_grt` | setup endpoints by start and end unit, with the worst paths, on a stage's database (`GRADE=900` times it at 1,111 ps) |

The test command is `make test`.
