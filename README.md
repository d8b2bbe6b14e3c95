# Hillstar-MXU

Hillstar-MXU is the FP32 matrix coprocessor of a flight-control SoC, hardened
as one flat ASAP7 macro (`hillstar_mxu`). Instructions of 64 bits arrive on a
valid/ready port and run on a matrix cache of eight `fakeram_256x64` banks
(4,096 elements addressed as a 64 x 64 space), with FMA lanes for products and
elementwise operations, an iterative divider, a copy and transpose engine and
an AXI4 DMA engine with 128-bit data. The core runs at 800 MHz; configuration
arrives on a 50 MHz register ring.

![Routed layout of run 15, the release layout, standard cells coloured by unit, banks dark grey](runs/images/15_units.png)

## Targets and results

The block is not signed off. Release 1.1 is the final database of run 15,
built by one `make signoff SIGNOFF_FLAGS=--record` with 12 threads in a
clean clone of commit 70c5dce with an empty build folder, from synthesis
to the view read-backs. Its sign-off gave SIGNOFF OPEN with 27 checks
passed and only the RTL proof open (`runs/signoff.csv`). Setup and hold are
met at every corner in both modes (+46.2 ps of setup at SS, +3.9 ps of hold
at FF), and slew, capacitance, routing, clock slew, DRC, LVS, IR drop,
power, gate-level simulation, coverage and mutants pass. The RTL proof of
the final netlist is listed in `signoff/pending` as a fault of the
sign-off command (runs 09 and 12 to 15). The project's own checks that
fail are the clock skew of the layout check (90.3 ps at SS against
62.5 ps, after three attempts on the tree) and the read-backs of the
hand-off views. Each stands in `signoff/pending` with its figure and cause.

The cache write port has two register stages at the bank side, added after
the RTL freeze because of run 07's routed setup miss on the write path
(specification, section 3.3). Each figure below names its run, and
`runs/README.rst` lists the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 800 MHz, setup slack >= 0 | +46.2 ps after routing, extracted, both modes | run 15 |
| Hold at FF and SS | slack >= 0 | +3.9 ps at FF, +14.1 ps at SS, after routing, extracted, both modes | run 15 |
| Ring clock | 50 MHz, asynchronous | met in both modes; ring_clk port skew 2.9 ps at SS | run 15 |
| Clock skew (budget of the specification, section 10.2) | at most 62.5 ps | 90.3 ps at SS, 62.6 ps at FF, insertion 387.5 ps at SS, after routing | run 15 |
| Clock slew at TT (specification, section 10.2) | at most 60 ps | 49.4 ps, sign-off `clocks` | run 15 |
| Lanes | 2 to 4 | 2 | run 01 |
| 32 x 32 by 32 x 32 product, scaled to four lanes | at most 9,100 cycles | 8,202 (16,404 at two lanes) | sign-off `bench`, run 15 |
| Copy rate, 64 less 16 windows over 48 | at most 2.0 cycles a window | 2.0 (139 and 43 cycles) | sign-off `bench`, run 15 |
| Placed cells | about 50,000 | 64,862 placed cells with taps; 49,479 logic cells by sign-off's count | run 15 |
| Outline | about 1.2:1 | 1.197:1, 178.752 x 149.310 um | run 03 |
| Starting utilization | 47% | 47.0%; 57.6% after routing, by the project's layout check | runs 06, 15 |
| SLVT share | at most 32% of cells | 0.3% (226 cells) | run 15 |
| Signal layers | M1 to M7, one M7 track in three reserved | M2 to M7, no shape on the 931 reserved tracks, abstract leaves them open | run 15, `make checks` |
| Scan | eight chains, shift at 100 MHz | 8 chains, 13,143 scan flip-flops, shift simulation passes on the final netlist | run 15 |
| Static IR drop | at most 2% per rail | 1.70% (11.9 mV), sign-off `ir` passes | run 15 |
| Power at the sustained workload | estimate | 57.8 mW, banks from their abstract model | run 15 |
| DRC and LVS | no error class beyond a stock block's | `drc` passes (0 violations, 40,208 stock markers), `lvs` and `routing` pass, 0 detailed-routing violations | run 15 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed; rtl open in `signoff/pending` as a fault of the sign-off command | run 15 |

## Releases

Release 1.1 is commit 70c5dce, built by run 15. The final database and the
hand-off views of `make views` on it are the release. The commits after it
up to a664635 add only the run record, the documents, `runs/signoff.csv`
and the text of `signoff/pending` rows, so a build of a664635 gives the same
layout. Against release 1.0 it repairs the slew of the 2 pins behind a hold
buffer of the repair (`runs/15_release.rst`).

Release 1.0 is the final database of run 14, built in one clean clone
through detailed routing at commit 382dd9b and from the repair stage on at
commit 6a7e89d. Its sign-off was SIGNOFF OPEN with the slew of 2 pins at SS
and the RTL proof open.

The next release changes the timing models (`doc/integration.rst`,
section 1.3): the Liberty views are now a late and an early model for each
corner, matched port by port to the block. Its run of commit 2c89e8f
(run 19) stopped in detailed routing, where the router held one violation
from its pass 32 on and stalled in pass 43, so that release has not been
built. The router now stops after 40 passes, and the repair stage routes
the nets of any remaining violation again. The release run of that fix,
commit b064d1f (run 20), has reached the GDS with no routing violation
and is to be resumed from the views. One M3 spacing violation, a wire 3 nm
too close to a VSS via pad of the power grid, was left by the router and
again, on another net of the same column, by the first repair round, and
the second round cleared it (`runs/20_release_run_b064d1f.rst`).

## 900 MHz grade

The 900 MHz grade, level `hillstar_mxu_900`, is the same RTL, outline, pins,
banks and grid closed at a core period of 1,111 ps, for the same socket
(specification, section 10.4). It is built by `make signoff-900` in
`build/900` and signed off on `signoff/hillstar_mxu_900.toml`, which
includes the grade's limits. It is not signed off and has not been routed
in detail. Its first attempt, the flow aimed at 1,111 ps with the 800 MHz
settings, met setup at global routing by +36.5 ps on the router's estimates,
with hold met and no overflow (run 18). A build of commit b064d1f
repeated those figures through global routing (run 20, section 6). Its rows in `signoff/pending` are
the RTL proof, which fails on the 800 MHz block with the same netlist and
stitch, and the clock skew of the tree against the grade's 55.6 ps.

## Running `make signoff`

`make signoff` builds from synthesis to the view read-backs with 12 threads
(`THREADS`). Run 15 took 2 h 55 min on a machine with 15 cores. A repeat of
run 15 from a clean clone of a664635 on another machine of the same kind
took 6 h 13 min, with 8,486 s of detailed routing against 3,770 s, and
repeated every figure of the table above that the run produces. On the
machines of runs 17 and 19, global placement took 1,212 s and 1,055 s
against run 15's 379 s, so a whole run there takes about 9 h, more than one
working session, and is resumed from the last stage whose line stands in
`build/flow/stage_times.txt`. Detailed routing and the two repair rounds on
the routed database took 61% of run 15.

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
