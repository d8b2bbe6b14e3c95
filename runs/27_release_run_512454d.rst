===============================================
Run 27: Release Run of 512454d, Routed Balance
===============================================

1. Purpose
==========

Run 27 is the release run of commit 512454d: one
``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a clean clone with an
empty build folder, from synthesis to the view read-backs. It carries
every mend since release 1.3 (Hillstar-MXU Specification):

- the ring node's write crossing and the core's side of it (commits
  40a4172 and 610a4ed, section 2.3, run 25, section 1);
- the repair rounds on the routed database planned on every track, and
  one more electrical repair on the final global routes (commit 55da459,
  section 10.1, run 23);
- the clock tree balanced on the placement's timing, with each bank's
  branch one level up (commit ffd42c9), and balanced again on the global
  routes with its buffers sized, in a stage whose routes the repair of
  global routing keeps (commits db977fe and 512454d, section 10.2, run 25,
  section 4).

Its front end and clock tree stage equal run 25's: run 26, the release run
of db977fe, gave the same tree report and slack as run 25 before it was
stopped for commit 512454d, and the tree stage's code did not change.

2. Progress
===========

The stages that completed are listed below in seconds
(``build/flow/stage_times.txt``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Time (s)
   * - Synthesis
     - 59
   * - Global placement
     - 765
   * - Detailed placement and repair
     - 170
   * - Clock tree
     - 963
   * - Balance on the global routes
     - 896
   * - Global routing and repair
     - 1,046

The tree stage gave the same report and slack as run 25's (skew 36.9 ps at
SS and 30.1 ps at FF, setup +7.7 ps, hold +5.0 ps at FF). The balance stage
removed 7 delay buffers, added 197 buffers and resized 338 tree buffers,
as in the trial on run 25's tree, and its clock reports
(``5_0_balance_before_clocks.rpt`` and ``5_0_balance_clocks.rpt``) give,
in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step, corner
     - Earliest
     - Latest
     - Mean
     - Skew
   * - Global route, SS
     - 367.5
     - 435.0
     - 389.8
     - 67.5
   * - Global route, FF
     - 214.6
     - 272.4
     - 231.2
     - 57.8
   * - After the balance, SS
     - 383.4
     - 421.0
     - 399.0
     - 37.6
   * - After the balance, FF
     - 225.6
     - 260.7
     - 237.0
     - 35.1

Global routing kept the balance stage's routes and repaired on them. Its
repair inserted 545 buffers for 366 slew violations, 29 for setup, 825 for
hold and 7 for 5 slew violations on the final routes. The stage ended with
no overflow, an empty electrical report, the same clock arrivals as after
the balance (``5_1_grt_clocks.rpt``: 37.6 ps at SS and 35.1 ps at FF, the
latest register at 421.0 ps at SS) and the slack below
(``build/backend/reports/5_1_grt_slack.txt``)::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               35.0          0.0       15.7          0.0
    fast              337.8          0.0        4.9          0.0

Every figure of the tree, balance and global routing stages equals the
trial's on run 25's tree (run 25, section 4), so the stages repeat
exactly. The parasitics estimate warned six times of a missing route to
``u_dma/u_store/_3969_/B`` (``[WARNING EST-0026]``): the pin reaches 20 nm
below the edge of the routing cell that its net's guide covers on M1 and
M2, and the guide reaches that cell on M3 only.

Detailed routing started at the end of the working session and was
stopped with it. ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in the
same clone goes on from ``build/flow/5_1_grt.odb``.

3. Open Items
=============

- Detailed routing, the repair rounds, finishing, the views, the checks
  and the sign-off have not run. Routing added about 7 ps of skew in
  runs 22 and 23.
- The latest register at SS, 421.0 ps, is over the specification's
  insertion budget of 400 ps.
