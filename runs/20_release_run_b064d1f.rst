=============================================
Run 20: Release Run of b064d1f, Release 1.2
=============================================

1. Purpose
==========

Run 20 is the release run of commit b064d1f for release 1.2: one
``make signoff SIGNOFF_FLAGS=--record`` with 12 threads in a clean clone
with an empty build folder. The commit holds the late and early timing
models of run 17, the router's cap of 40 passes and the repair stage that
routes the nets of any violation left by the router (run 19). The run
started on the machine kind of runs 17 and 19, and a whole run takes about
9 h there, so it spans more than one working session.

The first session ran it from synthesis through global routing and was
stopped at the start of detailed routing. The run was resumed in the next
session on the same build folder with the same command, after checking that
each stage database had its line in ``build/flow/stage_times.txt``. Make
then started at detailed routing, the first stage without a database. This
second session ran it through finishing (fill and GDS) and the views, and
was stopped while ``make checks`` ran. The third session checked that every
view of ``flow/views.mk`` had its line in
``build/backend/logs/view_times.txt`` and that no file of the checks was
newer than the last view, and ran the same command again. Make found every
stage and view up to date and ran the project's checks, the sign-off with
``--record`` and the view read-backs. Every figure of this record comes
from that one build folder, and the release is commit b064d1f.

2. Stage Times
==============

The times below, in seconds, come from ``build/flow/stage_times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Run 19
     - This run
   * - Synthesis
     - 61
     - 81
   * - Global placement
     - 1,055
     - 1,221
   * - Detailed placement and repair
     - 224
     - 238
   * - Clock tree
     - 711
     - 934
   * - Global routing and repair
     - 1,494
     - 1,840
   * - Detailed routing
     - stopped after 15,363 s, in pass 43
     - 13,448, 40 passes
   * - Repair on the routed database, first round
     - -
     - 923 (attempt 0, DRT-1231) and 5,961 (attempt 1)
   * - Repair on the routed database, second round (slew)
     - -
     - 1,216 (attempt 0, DRT-1231) and 3,203 (attempt 1)
   * - Finishing (fill, GDS)
     - -
     - 438

3. Global and Detailed Routing
==============================

Global routing gave +39.7 ps of setup at SS and +5.0 ps of hold at FF with
no overflow, the figures of runs 17 and 19. The detailed router again
repeated run 19 pass by pass and held one violation from pass 32 on. It
ended after pass 39, the 40th, as the cap sets, and wrote its report::

    0: 46,040   1: 17,108   2: 16,543   3: 3,267   4: 1,538   5: 814
    9: 245     14: 44      19: 10      24: 3      29: 2      32 .. 39: 1

    violation type: Metal Spacing
        srcs: net:u_lanes/_03022_ net:VSS
        bbox = (120.2250, 72.3430) - (120.2400, 72.3770) on Layer M3

The extracted slack of the routed database is +56.2 ps of setup at SS and
-2.8 ps of hold at FF (TNS -20.1 ps), before the repair.

4. Repair on the Routed Database
================================

The first round found 7 slew violations (2 cells resized, 5 buffers), no
setup violation and 188 hold endpoints, which took 188 hold buffers. It read
the router's report and rebuilt the one net named there with the others::

  ECO nets in the routing violations of 5_route: 1
  ECO cells changed: 195, cells with rebuilt wires: 638, nets: 1885

Its first attempt stopped after 923 s with DRT-1231 on
``u_cache/u_read_adapter1/gen_capture[4].word_q[5]_reg/SE``. The second
attempt rebuilt the wires around that pin as well (75 nets within 1 um)
and routed from 13,013 violations after its first pass to 2 at pass 16
and 1 from pass 29 to pass 39. The violation left is of the same kind and
in the same column as the router's, on another net of the lanes::

    violation type: Metal Spacing
        srcs: net:u_lanes/_02329_ net:VSS
        bbox = (120.2250, 61.5760) - (120.2400, 61.5770) on Layer M3

After the round the extracted slack is +54.7 ps of setup at SS, +2.9 ps of
hold at FF and +15.3 ps of hold at SS.

The second round changed no cell and rebuilt the one net of that report.
Its first attempt stopped after 1,216 s with DRT-1231 on
``u_copy/g_buffer[2].value[244]_reg/SE``. Its second attempt rebuilt the
wires around that pin as well and routed to 0 violations::

    0: 1,523   1: 349   2: 186   3: 33   4: 13   5: 13   6: 11   7: 0

The slack after the round is that of the first round: +54.7 ps of setup
at SS, +2.9 ps of hold at FF and +15.3 ps at SS, on the stage's own
extraction. Finishing then wrote the GDS.

.. figure:: images/20_units.png

   Final layout of run 20 (``build/flow/final.def``, drawn by
   ``make layout-picture``): standard cells coloured by unit, banks dark
   grey.

5. Cause of the Remaining Violation
===================================

Both violations lie between x = 120.225 um and 120.240 um on M3. The
database (``5_3_eco.odb``, read with odb) has there the M3 landing pads of
the VSS via stacks from the M2 rails up to the M5 strap at x = 120.12 to
120.24 um. Each pad spans x = 120.135 to 120.225 um, 0.090 um wide and
centred at 120.180 um. The M3 tracks lie at 0.009 + 0.036 k um, so the
track at 120.249 um carries a 0.018 um wire whose edge is at 120.240 um,
0.015 um from the pad against the layer's spacing of 0.018 um. A wire on
that track beside a pad therefore breaks the rule by 3 nm. The strap
pitch of 5.4 um is 150 M3 tracks, so every VSS strap of the core grid has
the same offset from the tracks. The VDD pads, 0.192 um from the VSS pads,
sit at another offset. In both routes one wire was left beside a pad in
the lanes' area near x = 120 um, and the passes after pass 32 (pass 29 in
the repair) did not move it.

Rebuilding the net in the repair stage moved the violation along the
strap instead of clearing it. In the repair's route the wire is the M2 to
M3 via of ``u_lanes/_02329_`` at (120.249, 61.605) um, above the ``QN``
pin of ``u_lanes/g_c_slot[3].value[25]_reg``, whose M3 enclosure comes
within 15 nm of the pad below it. A grid whose pads are centred on M3
tracks would leave no track 3 nm short of the rule. That changes the
floorplan's grid and every stage after it, and it has not been tried.

6. Fix
======

The repair stage now also moves a cell for each violation between a
signal net and a supply shape in its input's report: the cell of that net
nearest the violation, if it lies within 3 um, moves along its row by the
fewest whole sites (up to 8 either way) to a place where it overlaps no
other cell (``flow/scripts/eco_violations.tcl``). Its pins and their
access points then change, and its wires and those of its neighbours are
rebuilt like those of any changed cell. On ``5_3_eco.odb`` with fillers
removed, the script read the one violation, moved
``u_lanes/g_c_slot[3].value[25]_reg`` by one site, and ``check_placement``
passed. The report reader stopped, as it must, on a report naming a net
that does not exist and on one with a violation without a box. The moved
cell has not yet been routed.

7. Views
========

The view sessions of ``make views`` ran on the final database, one corner
a session (``build/backend/logs/view_times.txt``: 227 s for SS and 216 s
for FF, 229 to 237 s for each functional SDC, 144 s and 134 s for the
shift SDC at SS and FF). This is the first run of the late and early models on an extracted
layout. The generator matched every port of the block within 0.002 ps in
five rounds at each corner::

    slow  round 1: largest difference 168.244 ps at irq
          round 5: largest difference 0.002 ps at ring_in_data[2]
    fast  round 1: largest difference 108.826 ps at irq
          round 5: largest difference 0.002 ps at ring_in_valid

No arc passes a bank, the reset pins ``rst_n`` and ``ring_rst_n`` take the
arcs of the ideal-clock model, and the abstract has 931 M7 strips between
the reserved tracks. The stand-alone constraints name the registers
nearest the mean clock arrival, the same in both modes since the sessions
read the clock gates without the condition of their falling arc (run 17)::

    SS  clk at u_divider/divisor_window[215]_reg/CLK   late 330.502  early 287.333
        ring_clk at u_ring/scratch[14]_reg/CLK         late  88.273  early  74.413
    FF  clk at u_cache/u_read_adapter1/high_q[54]_reg  late 198.358  early 172.861
        ring_clk at u_ring/scratch[14]_reg/CLK         late  52.078  early  44.571

The sessions measured the mean arrival of ``clk`` at 308.918 ps at SS and
185.603 ps at FF in both modes, as sign-off's clock checks do (308.9 ps and
185.6 ps).

8. Project Checks
=================

``make checks`` ran the layout, scan stitch, scan shift and four-state
checks on the final database and the hand-off netlist. Each ran, and the
target failed on the clock skew of the layout check alone::

    pass utilization 57.6% of 18358.8 um2 (limit 62%)
    pass SLVT 218 of 64758 cells, 0.3% (limit 16.0%)
    pass 0 of 13140 M7 shapes on a reserved track
    pass abstract: 0 of 931 reserved M7 tracks under a shape
    pass abstract: 1862 of 1862 other M7 tracks under an obstruction
    FAIL clk at slow: 12982 registers, insertion 368.7 ps (limit 500), skew 70.8 ps (limit 62.5)
    pass clk at fast: 12982 registers, insertion 225.6 ps (limit 500), skew 47.7 ps (limit 62.5)
    pass ring_clk at slow: 168 registers, insertion 90.9 ps (limit 8000), skew 5.7 ps (limit 1000.0)
    pass ring_clk at fast: 168 registers, insertion 54.3 ps (limit 8000), skew 4.3 ps (limit 1000.0)
    pass 16 of 16 bank clock arrivals reported
    pass 0 of 555 signal ports off their edge
    check_layout: FAIL (1 failed)
    check_scan_stitch: PASS
    scan_shift_sim: PASS 8 chains, 13143 scan flip-flops
    four_state_sim: PASS 428 checks, no control output X after reset

The eight banks stand at the positions and orientations of the
specification (eight ``pass`` lines of the same check). The scan chains have
the lengths of run 15: chains 0 to 6 hold 1,643 flip-flops each and invert,
and chain 7 holds 1,642 and does not. The clock skew at SS is 70.8 ps
against run 15's 90.3 ps, still 8.3 ps over the budget of 62.5 ps, and at FF
it now passes (47.7 ps against 62.6 ps). The tree is built by the same
scripts as in run 15; the difference comes from this commit's placement,
which differs from run 15's since the rebuild of run 17.

9. Sign-off
===========

The sign-off of ``make signoff`` (``signoff run signoff/hillstar_mxu.toml
--record``, sign-off 1.6d, ``build/signoff/full``) took 1,480 s and gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  electrical   13 of 13 items passed, 539 s
    PASS  slack        39 of 39 items passed, 552 s
    PASS  lvs          7 of 7 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 1041 s
    PASS  gatesim      24 of 24 items passed, 1096 s
    PASS  power        4 of 4 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1161 s
    PASS  clocks       16 of 16 items passed, 1267 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  routing      6 of 6 items passed, 1470 s
    OPEN  rtl          5 of 6 items passed, 1480 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hillstar_mxu (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are a selection; the other passing groups are size,
structure, placement, grid, crossings, parasitics, corners, macros,
exceptions, constrained, sdc and goals. The figures of the sign-off
against run 15 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 15
     - This run
   * - Setup slack at SS, func (ps)
     - +46.2
     - +54.7, ``u_copy/wr_req_reg`` to ``u_dma/u_store/read_beat[3]_reg``
   * - Hold slack at FF / SS (ps)
     - +3.9 / +14.1
     - +2.9 / +11.7
   * - Worst slew at SS (ps, limit 320)
     - 319.4
     - 313.7
   * - Clock slew at TT (ps, limit 60)
     - 49.4
     - 59.1, at ``u_copy/head[1]_reg/CLK``
   * - Power at TT on the workload (mW), of it banks
     - 57.8, 42.6
     - 57.8, 42.6
   * - Static IR drop, VDD / VSS
     - 1.70% / 1.47%
     - 1.70% (11.9 mV) / 1.47% (10.3 mV), at bank 6
   * - Placed cells, logic cells
     - 64,862, 49,479
     - 64,758, 49,479
   * - Wire length (um)
     - 732,354
     - 737,188
   * - DRC, stock markers
     - 0, 40,208
     - 0, 42,167

The worst register path at SS (``build/signoff/full/timing/func/SS/setup.rpt``,
shortened) runs from the copy engine through the cache
arbiter to the DMA store engine::

    Startpoint: u_copy/wr_req_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_dma/u_store/read_beat[3]_reg
        0.3263 ^ u_copy/wr_req_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.5407 ^ u_cache/wire11129/Y (BUFx10_ASAP7_75t_L)
        0.8802 v u_cache/u_arbiter/_0959_/Y (OR4x2_ASAP7_75t_SL)
        1.1387 ^ u_dma/u_store/load_slew9273/Y (BUFx6f_ASAP7_75t_SL)
        1.4177 ^ u_dma/u_store/read_beat[3]_reg/D (SDFHx1_ASAP7_75t_L)
        1.5132 ^ u_dma/u_store/read_beat[3]_reg/CLK, capture
       -0.0350   clock uncertainty
        0.0168   clock reconvergence pessimism
       -0.0225   library setup time
        0.0547   slack (MET)

The launch clock arrives at 326.3 ps and the capture clock at 263.2 ps
after the edge, so 63 ps of the tree's skew works against this path. Its
data path has 29 cells, the launching register included, 14 of them SLVT.

The port skew of ``clk`` at SS is 29.0 ps (limit 62.5 ps), and the
mutant check caught 29 of 30 mutants and 19 of 20 control mutants.

The RTL proof failed as in runs 12 to 15, with the same count::

    registers  fail  398 of 13217 registers' next states differ from the RTL: rp0_valid,
               u_regs.write_data, u_cache.u_write_scatter.gen_write[10].half_q[0], ... and 393 more

It stays in ``signoff/pending`` as a fault of the sign-off command, with
the fourth attempt of run 16 on its row.

The clock slew at TT is 0.9 ps under the limit. The worst pin is a sink of
``clknet_leaf_35_clk_regs``, a leaf of the tree with 16 sinks and 87.3 um of
wire after detailed routing and 85.9 um after the repair (read with odb from
``5_route.odb``, ``5_3_eco.odb`` and ``final.odb``), so the repair did not
lengthen it. The leaf comes from the clock tree of this placement.

10. View Read-backs
===================

``make views-check`` read the views back against ``build/signoff/full``.
The netlist read-back passed in both modes at both corners, with no
register reached by one clock edge only::

    check         signoff     measured      diff  result
    func SS  setup   54.723       54.723     0.000  ok
             hold    11.660       11.660     0.000  ok
    func FF  setup  343.284      343.283    -0.001  ok
             hold     2.893        2.893     0.000  ok
    shift SS setup  800.825      800.825     0.000  ok
             hold    11.660       11.660     0.000  ok
    shift FF setup 1015.044     1015.044     0.000  ok
             hold     2.893        2.893     0.000  ok

Every port group of the stand-alone constraints agreed with the reference
pins within 0.001 ps. The shift hold, which missed in run 15 on the 10,203
registers behind the clock gates, now equals the functional hold, as the
trial of run 17 showed on placement estimates.

The Liberty read-back passed at SS and FF: every port of the late and
early models lies within 0.002 ps of the block's slack (model less block,
positive is optimistic), against the tolerance of 1 ps. At FF::

    group              check    largest  port
    axi_inputs         hold      -0.001  instr_data[63]
    axi_inputs         setup      0.001  axi_rdata[127]
    axi_outputs        hold       0.002  axi_awvalid
    axi_outputs        setup     -0.001  axi_awaddr[25]
    irq                hold       0.001  irq
    ring_inputs        setup      0.002  ring_in_valid
    ...
    PASS

The late model of SS with the setup arc of ``axi_wready`` made 20 ps
optimistic failed the read-back, as it must::

    views-check-liberty-fault: the read-back failed on axi_wready made 20 ps optimistic, as it must

The offsets that the generator applied stand in each model's header. At SS
they reach 31.1 ps on the AXI inputs' setup arcs and 177.1 ps on the hold
arc of ``irq``, the differences that run 15's read-back had found.

``make signoff`` exited 2, on the layout check alone.

11. 900 MHz Grade Through Global Routing
========================================

During this run's detailed routing the 900 MHz grade was built from the
same commit in a second clean clone with 12 threads, under ``nice``
beside this run, from synthesis through global routing (``make`` of
``build/900/flow/5_1_grt.odb`` with the variables of ``make signoff-900``).
Its figures equal run 18's: +2.0 ps of setup at SS after the clock tree,
-24.3 ps before and +36.5 ps after the repair at global routing, +3.6 ps
of hold at FF and no overflow. Its stage times (global placement 1,485 s,
clock tree 1,710 s, global routing 2,579 s) are those of a job that ran
beside another and do not stand for the machine. The build folder
``build/900`` was then moved into this run's build folder, so that
``make signoff-900`` in this run's clone continues from detailed routing
and ``make abstract-check-900`` finds both blocks' views.

To learn the IR margin of the grade before its layout exists, the power and
IR checks alone (``signoff run ... --only power,ir``, own ``--out``) ran on a
scratch copy of ``signoff/hillstar_mxu_900.toml`` whose files were this
run's 800 MHz netlist, database and GDS, with the grade's design description
(core clock at 1.111 ns) and so the banks at 3.375 mW each. Both passed::

    power total pass 64.77 mW on the run test=workload, mode func, corner TT
    ir drop/VDD pass 1.9097 % (at most 2), 13.4 mV at u_cache/u_bank6/u_sram (169.28, 81.36)
    ir drop/VSS pass 1.6516 % (at most 2), 11.6 mV at u_cache/u_bank6/u_sram (169.28, 80.976)

The grade's own layout differs in placement, tree and repair, so this is an
estimate of its drop, 0.09 percentage points under the limit.

12. Open Items
==============

- The RTL proof of the final netlist, as a fault of the sign-off command
  (section 9).
- Clock skew at SS, 70.8 ps against 62.5 ps (section 8).
- The clock slew at TT is 0.9 ps under its limit at one leaf of the tree
  (section 9).
- One M3 spacing violation beside a VSS via pad is left after both the
  router and the first repair round (section 5). The second round of this
  run, at commit b064d1f and without the cell move of section 6, cleared
  it, so the release layout does not rest on that move. The move has not
  been routed in any run.
- DRT-1231 stopped the first attempt of each repair round on a scan pin
  that the round did not change, as in runs 12 and 14. Each costs one
  attempt, 15 to 20 minutes here.
