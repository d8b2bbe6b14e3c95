==========================================
Run 04: First Full Pass of the Frozen Netlist
==========================================

1. Purpose
==========

This run takes the clock-tree database of run 03 through global and
detailed routing, finishing, the hand-off views, the project's own checks
and the full sign-off, so that every remaining problem of the frozen design
is on the table.

2. Global Routing
=================

Global routing needed three attempts, listed below from
``build/backend/logs/5_1_grt.log`` of each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Outcome
   * - 25% adjustment, 30 overflow passes
     - After 29 passes of about 2.5 minutes the router reported
       ``GRT-0273 Disabled NDR (to reduce congestion) for net:
       clknet_0_u_cache/u_read_adapter0/gen_capture[3].capture_clk`` and
       began another 30. Stopped.
   * - 15% adjustment, 10 overflow passes
     - The same after 10 passes, on another clock net. Stopped.
   * - 15% adjustment, 3 passes, clock spacing rules removed (217 nets)
     - Routed with overflow allowed, then repaired. The stage stopped at
       its antenna step with ``EST-0005 Run global_route before estimating
       parasitics for global routing`` after ``repair_antennas`` had found
       0 violations, and wrote no database. Antenna repair was moved to
       detailed routing, and the stage ran again to completion (1,602 s).

The congestion of the completed attempt, before repair, was:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Layer
     - Usage
     - Max H / V
     - Overflow
   * - M2
     - 40.88%
     - 3 / 0
     - 269
   * - M3
     - 48.50%
     - 2 / 2
     - 18
   * - M4
     - 43.26%
     - 6 / 0
     - 713
   * - M5
     - 30.63%
     - 2 / 1
     - 10
   * - M6
     - 34.06%
     - 4 / 0
     - 89
   * - M7
     - 6.62%
     - 1 / 2
     - 5
   * - Total
     - 36.48%
     - 18 / 5
     - 1,104

Of the 816 congested tiles in ``5_1_grt_congestion.rpt``, 608 lie at
x = 90 to 120 um, y = 90 to 150 um, over bank 4 and in the north channel
beside it. Their nets are bank read data (``u_cache/bank_rd``) and read
adapter nets that cross bank 4 horizontally on M6, the only horizontal
layer above the bank's M1 to M4 obstruction, toward the read adapter cells
that global placement put north-east of the bank. The tiles over the bank
have a horizontal capacity of 5 to 7 tracks.

Timing after global routing, from ``5_1_grt_before_repair_slack.txt`` and
``5_1_grt_slack.txt`` (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - Hold TNS (FF)
   * - Before repair
     - -172.3
     - -12,183.2
     - -35.5
     - -2,241.6
   * - After repair
     - 7.6
     - 0.0
     - 2.5
     - 0.0

Repair inserted 486 buffers for 271 slew violations, resized 124 cells
(72 to SLVT) and added 7 buffers for setup, and 353 hold cells. The design
area with the banks rose from 15,333 to 15,515 um2.

3. Detailed Routing
===================

Detailed routing (``flow/scripts/detail_route.tcl``, 15 threads) started
from that database. The violation count after each pass, from
``build/backend/logs/5_route.log``, was:

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Pass
     - Violations
     - Elapsed (min)
   * - 0
     - 44,509
     - 22.6
   * - 1
     - 14,875
     - about 20
   * - 2
     - 13,954
     - about 20
   * - 3
     - 2,437
     - 13.0
   * - 4
     - 1,172
     - about 6
   * - 5
     - 840
     - about 5
   * - 6
     - 631
     - about 5
   * - 7
     - 498
     - about 6

The first pass's violations were mostly M2 to M4 end-of-line keep-outs
(10,965 on M2) and shorts (4,668 on M2), spread over the block. After the
fourth pass the rest were::

    Viol/Layer     M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6
    CutSpcTbl       0    0    0    0   84    0   47    0    7    0    1
    EOL             0   93    0   64    0   50    0   12    0    6    0
    Metal Spacing   4   68    0  202    0   45    0   11    0    6    0
    Short           0  237   19  141    4  125    7   34    2   28    0
    eolKeepOut      0  444    0  215    0  304    0   73    0   24    0

The memory peak was 29.2 GB. The run was stopped while still converging,
and it left no routed database.

4. Finish, Views and Checks
===========================

Not run. The finish stage, the hand-off views and the project's own
checks wait for a routed database. The finish stage was tried on the clock-tree
database only, to test fill and GDS streaming (0 errors, 98 cells, the banks
as black boxes).

5. Sign-off
===========

Not run on a routed database. On the clock-tree database of run 03 (its
nets renamed apart from instances, as the finish stage does) the checks
below were run with the sign-off configuration of commit 81ceec3 and
later.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Result
     - Note
   * - structure
     - pass
     - 1 listed latch, 24 listed constant outputs
   * - crossings
     - pass
     - 7 of 7 items in the functional mode
   * - equiv
     - pass
     - compared with scan_en and test_mode at 0
   * - gatesim
     - pass
     - 24 of 24 items
   * - coverage
     - pass
     - 99.6% of lines and 99.4% of branches
   * - mutants
     - pass
     - 90.0% (all) and 95.0% (control), four survivors
   * - size
     - pass
     - 49,150 logic cells of the 100,000 ceiling
   * - macros
     - pass
     - 7 of 7 items
   * - rtl
     - fail
     - 1,392 of 12,604 registers' next states not shown equal to the RTL;
       66 registers of the RTL and 56 of the netlist without a partner
       (run 05 follows this up)
   * - grid
     - fail
     - 10,790 supply pins of clock and repair buffers on no net, because
       ``global_connect`` runs only in the finish stage
   * - power, ir
     - error
     - extraction found no routed net

6. Open
=======

The next run routes this database to the end, finishes it and runs the full
sign-off. The overflow over bank 4 calls for a placement guide that keeps the
read adapters in the north channel, which needs a new placement and a new
clock tree.
