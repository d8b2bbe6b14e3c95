==============================================
Run 24: Release Run of ffd42c9, Balanced Tree
==============================================

1. Purpose
==========

Run 24 is the release run of commit ffd42c9, which adds the clock tree's
branch balance and the banks' own branches (Hillstar-MXU Specification,
section 10.2) to the mends of run 23: one
``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a clean clone with
an empty build folder. It ran beside run 23's repair rounds and was
stopped at the start of detailed routing, which could not finish before
the working session ended. It is not continued: commit 610a4ed changes the
ring node's write crossing and the core's copy of the write toggle
(Hillstar-MXU Specification, section 2.3), so the release layout must be
built from that commit, and run 25 does so with the same flow.

2. Stage Times
==============

The stages that completed are listed below in seconds
(``build/flow/stage_times.txt``). Run 23's repair rounds and the checks of
the repository ran beside them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Time (s)
   * - Synthesis
     - 70
   * - Global placement
     - 956
   * - Detailed placement and repair
     - 169
   * - Clock tree
     - 912
   * - Global routing and repair
     - 1,191

3. Clock Tree and Global Routing
================================

The balance removed 9 of the tree builder's delay buffers and added 34
buffers (``build/backend/logs/4_cts.log``). The placement and every figure
below equal those of the trial of ffd42c9's clock tree stage on run 23's
placement (run 23, section 6), so the stages repeat exactly. The
clock reports give the register arrivals below in ps
(``4_cts_tree_clocks.rpt`` and ``5_1_grt_clocks.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage, corner
     - Earliest
     - Latest
     - Mean
     - Skew
   * - Tree, SS
     - 390.2
     - 432.3
     - 404.2
     - 42.1
   * - Tree, FF
     - 233.5
     - 263.6
     - 245.7
     - 30.1
   * - Global routing, SS
     - 352.1
     - 403.6
     - 370.8
     - 51.5
   * - Global routing, FF
     - 207.3
     - 244.8
     - 220.2
     - 37.5

Global routing ended with no overflow, an empty electrical report and the
slack below (``build/backend/reports/5_1_grt_slack.txt``). The latest
register at SS, 403.6 ps, is 3.6 ps over the specification's insertion
budget of 400 ps::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               37.7          0.0       18.7          0.0
    fast              343.0          0.0        1.7          0.0

4. Open Items
=============

- Detailed routing, the repair rounds, finishing, the views, the checks
  and the sign-off have not run, and will not: the run is superseded by
  run 25. Detailed routing added about 7 ps of skew in run 22.
- Insertion at SS, 403.6 ps at global routing against 400 ps.
