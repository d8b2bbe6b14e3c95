===============================================
Run 20: Release Run of b064d1f, up to the Views
===============================================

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
record covers the run through finishing (fill and GDS) and the views. The
project's checks and the sign-off were to follow when the second session
ended, and no sign-off of the run exists yet.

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
for FF, 229 to 237 s for each functional SDC, 144 s for the shift SDC at
SS). This is the first run of the late and early models on an extracted
layout. The generator matched every port of the block within 0.002 ps in
five rounds at each corner::

    slow  round 1: largest difference 168.244 ps at irq
          round 5: largest difference 0.002 ps at ring_in_data[2]
    fast  round 1: largest difference 108.826 ps at irq
          round 5: largest difference 0.002 ps at ring_in_valid

No arc passes a bank, the reset pins ``rst_n`` and ``ring_rst_n`` take the
arcs of the ideal-clock model, and the abstract has 931 M7 strips between
the reserved tracks. The read-backs of these views had not run when the
session ended, so no figure of them stands here.

8. 900 MHz Grade Through Global Routing
=======================================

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

9. Open Items
=============

- The run is to be resumed after the views: the project's checks, the
  sign-off with ``--record`` and the view read-backs have not completed.
- One M3 spacing violation beside a VSS via pad is left after both the
  router and the first repair round (section 5). The second round of this
  run, at commit b064d1f and without the cell move of section 6, cleared
  it, so the release layout does not rest on that move. The move has not
  been routed in any run.
- DRT-1231 stopped the first attempt of each repair round on a scan pin
  that the round did not change, as in runs 12 and 14. Each costs one
  attempt, 15 to 20 minutes here.
