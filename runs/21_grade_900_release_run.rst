========================================================
Run 21: 900 MHz Grade, Release Run of b064d1f, Routing
========================================================

1. Purpose
==========

Run 21 is the release run of the 900 MHz grade (``hillstar_mxu_900``) at
commit b064d1f, the commit of release 1.2 (run 20): one
``make signoff-900 SIGNOFF_FLAGS=--record`` with 12 threads, so that both
blocks of release 1.3 come from one commit. The grade's build folder
``build/900`` was built from synthesis through global routing in a second
clean clone of b064d1f with 12 threads, beside run 20's detailed routing,
and then moved into run 20's build folder (run 20, section 11). This run
continues it there: make found every stage up to global routing up to date
and started at detailed routing. The run spans more than one working
session and is resumed from the last stage with its line in
``build/900/flow/stage_times.txt``. This record covers the run as far as
it went.

For part of its detailed routing the router was stopped (``SIGSTOP``) for
about 10 minutes while run 20's sign-off ran, so that the two jobs did not
exceed the machine's memory together; it then went on from where it was.
A stopped process changes no result, only the stage's elapsed time.

2. Stage Times
==============

The times below, in seconds, come from ``build/900/flow/stage_times.txt``.
The stages up to global routing ran beside run 20 and do not stand for
the machine.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Run 20 (800 MHz)
     - This run (900 MHz)
   * - Synthesis
     - 81
     - 90
   * - Global placement
     - 1,221
     - 1,485
   * - Detailed placement and repair
     - 238
     - 168
   * - Clock tree
     - 934
     - 1,710
   * - Global routing and repair
     - 1,840
     - 2,579
   * - Detailed routing
     - 13,448, 40 passes
     - 10,807, 30 passes, about 10 minutes of it stopped
   * - Repair on the routed database, first round
     - 923 (attempt 0, DRT-1231) and 5,961 (attempt 1)
     - 1,116 (attempt 0, DRT-1231), attempt 1 routing at the session's end

3. Global and Detailed Routing
==============================

Global routing gave +36.5 ps of setup at SS and +3.6 ps of hold at FF with
no overflow, the figures of run 18. The detailed router reached 0
violations in its pass 29 (``build/900/backend/logs/5_route.log``)::

    0: 44,520   1: 16,145   2: 15,852   3: 2,885   4: 1,063   5: 562
    9: 173     10: 63      13: 22      14: 2      16 .. 28: 1    29: 0

One violation stood from pass 16 to pass 28, as in run 20's router, and was
cleared in pass 29, so the cap of 40 passes was not reached and the
repair stage found no net in the router's report (``ECO nets in the
routing violations of 5_route: 0``).

The extracted slack of the routed database, before the repair, is listed
below in ps (``build/900/backend/reports/5_3_eco_before_slack.txt``)::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               24.6          0.0        0.9          0.0
    fast              256.0          0.0      -15.9       -155.2

Setup is met at SS by +24.6 ps at the grade's period of 1,111 ps, 11.9 ps
less than the router's estimate at global routing.

4. Repair on the Routed Database
================================

The first attempt of the first round found 3 slew violations (3 buffers),
no setup violation and 276 hold endpoints, which took 279 hold buffers::

  ECO cells changed: 282, cells with rebuilt wires: 891, nets: 2549

It stopped after 1,116 s with DRT-1231 on
``u_copy/g_buffer[1].value[84]_reg/D``, a pin that the round did not
change, as in runs 12, 14 and 20. The second attempt rebuilt the wires of
71 more nets within 1 um of that pin and was routing when this record was
written, 2 h in, with the violation counts of its first eight passes::

    0: 17,441   1: 3,476   2: 2,498   3: 1,046   4: 493   5: 285   6: 169   7: 151

Run 20's second attempt went from 13,013 after its first pass to 2 at pass
16, so this round converges more slowly.

5. End of the Run
=================

The run ended there. The session stopped while the second attempt of the
first round was routing, and the build machine was replaced before the
next session, so the build folder, and with it the routed database, was
lost. The run was not repeated: the RTL changed after it (commit 0c1b3ea,
run 22), so the grade has no layout of the current RTL.

6. Open Items
=============

- The grade's layout of the current RTL, its repair rounds, finishing, the
  views, the project's checks, the sign-off with ``--record``, the view
  read-backs and the abstract check against the 800 MHz block.
- The clock skew of the grade's tree, 78.6 ps at SS at global routing in
  run 18 against the grade's 55.6 ps, is listed in ``signoff/pending``.
