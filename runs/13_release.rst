==========================================
Run 13: Clock Tree Rework and Release Run
==========================================

1. Purpose
==========

Run 12 left three misses on the routed layout that belong to the clock tree
or to the repair after routing: clock skew of 91.4 ps at SS against 62.5 ps,
clock slew of 91.5 ps at TT on 8 pins against 60 ps, and hold at FF of
-3.0 ps on 7 endpoints, whose repair stage did not finish. This run changes
the clock tree stage and the repair stage, and builds the design with
``make signoff`` and 12 threads. Synthesis and placement are those of a
clean checkout of commit 792243b (run 12's flow, unchanged up to placement).
The clock tree stage and everything after it ran from commit 59dcc10 in the
same build folder.

2. Clock Tree
=============

The register arrivals of run 12's tree were read at the clock tree stage
(slow corner, placement parasitics), with the leaf net and the number of
tree levels of each clock pin. The spread of 80.5 ps came from two causes.
The latest registers, 24 of them near 359 ps against a mean of 328 ps,
shared leaf nets with bank clock pins. Each bank hung on the register leaf
whose driver stood nearest its pin, and that leaf then spanned up to 80 um.
The same leaves carried the 8 clock pins over the slew limit. The earliest
register, ``u_copy/return_valid[3]_reg`` at 279 ps, sat on an upper-level
net, one buffer level short of the common depth of 8. Without those two
groups the spread was 36.8 ps.

The tree stage now gives each bank a leaf buffer of its own beside its clock
pin, fed from the net that feeds the nearest register leaf driver, and it
adds buffers above any register leaf that is shorter than the common depth
(one leaf here). Nothing else in the tree changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - Register skew of ``clk`` (ps)
     - Run 12 SS
     - Run 12 FF
     - Run 13 SS
     - Run 13 FF
   * - After the tree, placement parasitics
     - 80.5
     - 55.3
     - 45.0
     - 35.4
   * - Global routing
     - 87.7
     - 56.4
     - 76.7
     - 54.2
   * - Routed, before the repair
     - 91.4
     - 54.8
     - 89.7
     - 62.1
   * - Final, after the repair
     - 
     - 
     - 90.9
     - 62.6

The banks are clocked 3 to 34 ps after the mean register arrival at SS
after the tree (331.3 to 361.9 ps against 328.3 ps). The clock tree stage
inserted 2,630 hold buffers, against 2,828 in run 12.

Global routing took back most of the gain. With global-route parasitics,
the registers behind clock gates arrive 16.5 ps later on average than the
free ones (352.4 ps against 335.9 ps), where the placement estimate had
them 3.7 ps apart. The gates' own delay hardly changes (20.8 ps against
21.5 ps on average), but the arrival at their clock inputs moves by 20.6 ps,
against 11 ps at the free registers. The nets above the gates are therefore
slower once routed than the tree builder estimates, and the gated branches,
one level of which is a gate rather than a buffer, are not rebalanced
against them.

3. Detailed Routing
===================

Global routing left no overflow, with +36.1 ps of setup at SS and +4.4 ps
of hold at FF on its estimates. Detailed routing took 69 minutes and ended
with no violation after 22 passes (``[INFO DRT-0199] Number of violations
= 0.``). The routed database, extracted, read +46.6 ps of setup at SS and
-3.6 ps of hold at FF on 14 endpoints.

The routed database was also finished and signed off without the repair
(``make signoff ROUTED_ODB=build/flow/5_route.odb``, 3 threads, in a copy
of the build folder), to see the tree's effect ahead of the repair. That
sign-off gave SIGNOFF FAIL with 24 checks passed. Clock slew at TT passed
(49.7 ps against 60 ps, from 91.5 ps in run 12), so nothing failed under
its pending row. Setup held at +46.6 ps at SS. Hold at FF missed by 3.6 ps
on 14 endpoints, and 10 pins in the copy engine exceeded the slew limit at
SS (353.7 ps against 320 ps at ``u_copy/_4502_/B``), both left to the
repair. The project's clock check read 89.7 ps of skew at SS and 62.1 ps at
FF, with 386.9 ps of insertion.

4. Repair on the Routed Database
================================

The repair stage now works to the extracted slack. It drops the slew and
capacitance margins that cover the estimate gap before routing, and uses
setup and hold margins of 5 ps and 2 ps. On this database it found 3 slew
violations and 54 hold endpoints, and inserted 3 buffers and 51 hold
buffers (run 12's stage, with the margins, had inserted 182 and 221). The
wires of the 491 nets on the 54 changed cells and the 120 cells that abut
them were rebuilt.

The first detailed route of the stage stopped in its first pass on an
untouched flip-flop, as in run 12::

  [ERROR DRT-1231] Pin u_lanes/g_c_slot\[11\].value\[3\]_reg/SE does not have access point

The stage rebuilt the wires of the 132 nets within 1 um of that pin and
routed again. That second route started as from scratch (43,488 violations
after its first pass, against 42,757 in the stage's own detailed routing)
and took about 70 minutes to end with no violation. Why the first route
loses that pin's access, and why the second one reroutes every net, was not
found. The stage's first attempt on this database ended with no violation
too, but failed to write its marker file (``tee`` passed the file name
unsubstituted), so the stage was fixed and run again from the routed
database.

After the repair and the second route, the database read +48.5 ps of setup
at SS and -2.5 ps of hold at FF on 7 endpoints (6.1 ps in all). The hold
buffers had been sized against the first routing, and rerouting every net
moved the hold slack of other endpoints by up to 6 ps, more than the 2 ps
margin. The stage took 76 minutes.

5. Sign-off
===========

``make signoff`` went on to the views, the project's checks, the sign-off
and the view read-backs. Its sign-off gave SIGNOFF FAIL with 25 checks
passed, failing only ``clocks`` because nothing failed any more under the
pending row for clock slew::

  OPEN  slack        hold/func/FF: -0.002535 ns (at least 0), u_copy/done_reg/QN to
                     u_copy/g_buffer[0].value[26]_reg/SI; 7 of 27639 endpoints miss,
                     by 0.006128 ns in all
  OPEN  rtl          registers: 398 of 13217 registers' next states differ from the RTL
  FAIL  clocks       pending/slew/*: nothing fails under the pending row
                     hillstar_mxu:clocks:slew/*: remove the row

The clock slew row was removed, the hold, skew, RTL and view rows were
brought to this run's figures, and a sign-off run of the same database
with ``--record`` gave SIGNOFF OPEN with 26 checks passed, rtl and
slack open, and wrote ``runs/signoff.csv``.
Electrical checks passed, so the repair's 3 buffers cleared the 10 slew
misses of the routed layout. ``drc`` passed (0 violations in 54 of 270
windows, 40,149 stock markers), as did ``lvs``, ``ir`` (1.70%, 11.9 mV),
``power`` (57.8 mW), ``gatesim`` and ``mutants`` (29 of 30, 19 of 20 in
control logic, the same two survivors as in run 12).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 13
   * - Setup WNS at SS (ps)
     - +50.6
     - +48.5
   * - Hold WNS at FF (ps)
     - -3.0 (7 endpoints, no repair)
     - -2.5 (7 endpoints, after the repair)
   * - Pins over the slew limit at SS
     - 0
     - 0
   * - Clock slew at TT (ps)
     - 91.5 (8 pins over 60)
     - 51.2
   * - Clock skew at SS / FF (ps)
     - 91.4 / 54.8
     - 90.9 / 62.6
   * - Clock insertion at SS (ps)
     - 366.4
     - 387.1
   * - Routing violations
     - 0
     - 0
   * - Standard-cell area (um2)
     - 10,568
     - 10,562

6. Project Checks and Views
===========================

``make checks`` passed the scan stitch, scan shift (8 chains, 13,143
flip-flops) and four-state checks. The layout check failed on clock skew
alone, at SS (90.9 ps) and, by 0.1 ps, at FF (62.6 ps). With ``make -k``,
both read-backs of the views ran. The netlist read-back matched sign-off's
setup and hold to 0.001 ps in func at both corners and setup in shift, and
missed shift hold (5.0 ps at SS against 11.8 ps, 1.7 ps at FF against
-2.5 ps), the difference already listed for the ICG models. The Liberty
read-back found more port slack in the models than in the block's own
timing in every group, from 6 ps up to 273 ps (ring controls setup at SS)
and 169 ps (irq hold at SS). Both stay listed as misses.

7. Open Items
=============

- Hold at FF, -2.5 ps on 7 endpoints. A second round of the repair, or a
  larger hold margin, needs a repair stage whose retry does not reroute
  every net.
- Clock skew, 90.9 ps at SS after three attempts. The next change has to
  balance the gated branches against routed, not estimated, delay above the
  gates.
- The RTL proof fails from the scan stitch on, as in runs 09 and 12, and
  stays listed as a fault of the sign-off command.
- The Liberty views read optimistic port slack, and the netlist read-back
  misses shift hold.
- The release has not yet been run from a clean checkout of one commit.
