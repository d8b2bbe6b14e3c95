==================================================
Run 19: Release Run of 2c89e8f, Stalled in Routing
==================================================

1. Purpose
==========

Release 1.2 was to be one ``make signoff SIGNOFF_FLAGS=--record`` of commit
2c89e8f with 12 threads, in a clean clone with an empty build folder, as for
release 1.1. The run started on a machine of the kind of run 17, which runs
the flow 2.5 to 3.4 times slower than the machine of run 15. It reached
detailed routing and was stopped there by hand, in the router's pass 43,
which had made no progress for over 20 minutes. No layout came of it.

2. Stages Reached
=================

The stage times of the run are listed below, in seconds, beside run 15's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Run 15
     - This run
   * - Synthesis
     - 25
     - 61
   * - Global placement
     - 379
     - 1,055
   * - Detailed placement and repair
     - 82
     - 224
   * - Clock tree
     - 284
     - 711
   * - Global routing and repair
     - 510
     - 1,494
   * - Detailed routing
     - 3,770
     - stopped after 15,363 s, in pass 43

At global routing the run gave +39.7 ps of setup at SS and +5.0 ps of hold
at FF with no overflow, the figures of run 17's build of commit 038667a,
whose flow is the same. The detailed router then repeated run 17's build
pass by pass. The violation counts of both are equal at every pass that
either reached::

    pass        0      1      2     3     4    5    6    9   14  19  24  29  32 .. 42
    run 17  46,040 17,108 16,543 3,267 1,538  814  570  245  44  10   3   2   1
    run 19  46,040 17,108 16,543 3,267 1,538  814  570  245  44  10   3   2   1

Run 15 had 42,757 violations after the first pass on its machine, so the
database that reaches the router on this machine kind differs from run
15's.

3. Cause
========

From pass 32 on, one metal spacing violation on M3 stays::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M3
    Metal Spacing        1

Pass 43 is a pass on stubborn tiles. It reached 90% in 3 minutes and then
printed nothing more for over 20 minutes while 3 threads stayed busy. Run
17's build stopped in the same place, after the same lines. The router
writes its violation report only when it ends, so the violation's position
is not known. Run 07 had the same pattern on M2: one violation beside a
bank pin from pass 16 to pass 64, which the router's later passes never
cleared.

4. Fix
======

The detailed router now stops after 40 passes (``ROUTE_PASSES`` in
``flow/backend.mk``), where both builds had held one violation for eight
passes. The repair stage on the routed database reads the router's report
of its input stage (``5_route_drc.rpt``, then ``5_3_eco_drc.rpt``) and
rebuilds the wires of every net named in a violation together with the
nets of the cells that it changes, so such a violation is routed again from
its guides in a session of its own. The repair stage routes even where it
changes no cell if the report names a net. The report's parser was tried on
a report with one violation on a net of this build's database and on one
that names a net that does not exist, which stops the stage. The fix has
not run on a routed database.

5. Consequence for the Release
==============================

A whole ``make signoff`` takes about 9 h on this machine kind (run 15's
stage times scaled by the 2.8 times of global placement here), longer than
one working session. The release run of the next commit is therefore expected
to be resumed in a later session on the same build folder from the last
stage that completed, a stage counting as complete only once its line is in
``stage_times.txt``. The release run of commit b064d1f, which holds the
fix, started after this run was stopped. Release 1.1 (run 15) remains the
release.
