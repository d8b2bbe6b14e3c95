==========================================================
Run 10: Split Clock Gates, Fitted Estimates, Zero Overflow
==========================================================

1. Purpose
==========

This run takes the netlist of run 05 (the one routed in run 07) through
placement, the clock tree, global routing and detailed routing again with
the back-end changes that runs 07 and 08 called for, so that each change is
judged on a netlist whose routed result is known. It ran in
``build/flowF`` and ``build/backendF`` from the global placement of run 07
(``stitch.odb`` copied), with 8 threads up to global routing and 6 for
detailed routing, beside other work.

2. Changes
==========

The changes below are those of the flow at commit 273638c.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``flow/scripts/clock_gates.py``: every clock gate with more than 24
       flip-flops is copied, one copy for each group of up to 24, placed at
       the group's centre (103 gates became 457)
     - Gates of up to 512 flip-flops hung a subtree of their own below the
       gate, which the tree builder balanced only coarsely; one leaf of run
       07 drove 113 pins at 125 ps of clock slew
   * - ``clock_tree_synthesis -balance_levels``
     - Gated and free branches get the same number of levels
   * - ``flow/scripts/wire_rc.tcl``: layer capacitance fitted to sign-off's
       extraction, clock wires at their routed average (run 08)
     - Estimates read 121 ps better than extraction on the worst paths
   * - Slew margin 25% and capacitance margin 20% in every electrical
       repair; 40 ps setup margin at global routing
     - Run 07 had 1,096 slew violations after routing; run 08 left 30 ps
       (mean) to 65 ps (worst) of estimate gap after fitting
   * - Global-route adjustment 0.05 on M5 to M7 (0.15 below), 20 overflow
       passes instead of 3
     - Run 07's 643 overflowing tiles lay over bank 4, where M6 is the only
       horizontal layer; few pins need vias above M4

3. Clock Tree
=============

Arrivals are the late arrival of ``clk`` at every register clock pin,
banks aside, from ``flow/scripts/clock_report.tcl`` on the clock-tree
database after repair, both with the fitted estimates (run 07's database
re-measured in ``build/probe``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 07
     - Run 10
     - Budget
   * - Skew at SS (ps)
     - 112.5
     - 76.5
     - 62.5
   * - Skew at FF (ps)
     - 72.6
     - 50.9
     - 62.5
   * - Mean insertion at SS (ps)
     - 328.2
     - 337.7
     - 400
   * - Latest arrival at SS (ps)
     - 397.1
     - 377.3
     - 400
   * - Hold cells after the tree
     - 4,225
     - 3,271
     - 
   * - Clock gates
     - 103
     - 457
     - 

After global routing, on routed estimates, skew was 86.2 ps at SS and
59.8 ps at FF, with a mean insertion of 353.4 ps
(``build/backendF/reports/5_1_grt_clocks.rpt``). Skew is down by a third
and hold cells by a quarter, but skew at SS still misses the budget.

4. Global Routing
=================

The router's final report, before repair
(``build/backendF/logs/5_1_grt.log``)::

    [INFO GRT-0102] Start extra iteration 9/20
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              559853        164859           29.45%             0 /  0 /  0
    Total          3642586       1292113           35.47%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:43

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 07
     - Run 10
   * - Total overflow
     - 643
     - 0
   * - Setup WNS before repair, SS (ps)
     - -199.0 (platform estimates)
     - -135.2 (fitted estimates)
   * - Setup WNS after repair, SS (ps)
     - +10.6
     - +36.1 (margin 40)
   * - Hold WNS after repair, FF (ps)
     - +5.0
     - +4.9
   * - Hold cells
     - 4,562
     - 3,635
   * - Design area with banks (um2)
     - 15,431
     - 15,776

The overflow count was read from the log and written to
``5_1_grt_overflow.txt`` by hand, since this run's global route preceded
the stage's own count.

5. Detailed Routing
===================

Detailed routing started from the zero-overflow global route with 6
threads and ended with no violation after 12 passes, in 3 h 46 min beside
other runs (``build/backendF/logs/5_route.log``). The violation count after
each pass is compared with run 07, which started from 643 overflowing tiles
with 15 threads and ended with one violation after 64 passes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Run 10
     - Run 07
   * - 0
     - 47,805
     - 41,996
   * - 1
     - 17,487
     - 13,241
   * - 2
     - 17,305
     - 12,156
   * - 3
     - 2,969
     - 1,929
   * - last
     - 0 (pass 11)
     - 1 (pass 63)

Timing on OpenROAD's extraction of the routed layout
(``build/backendF/reports/5_route_slack.txt``), before any repair on the
routed database::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               -5.7        -12.1       11.7          0.0
    fast              349.9          0.0       -3.5         -7.1

Run 07 had -110.9 ps of setup at this point. Global routing estimated
+36.1 ps with its 40 ps margin, so extraction came out 41.8 ps below the
estimate, inside the 30 to 65 ps that run 08 measured after fitting. The
margin covered the gap to within 6 ps on this netlist.

6. Not Checked
==============

The repair on the routed database, finishing and the sign-off were not run
on this run's layout; its netlist is the one that run 11 replaces.
