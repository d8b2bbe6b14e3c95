=============================================
Run 04: First Full Pass of the Frozen Netlist
=============================================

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

Of the 648 congested tiles in ``5_1_grt_congestion.rpt``, 610 lie at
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

Detailed routing (``flow/scripts/detail_route.tcl``) ran twice from that
database: first with 15 threads, stopped after pass 7 when its session
ended, and then again from the start with 13 threads. Both runs gave the
same count after each pass they shared. The counts and the elapsed times of
the second run, from ``build/backend/logs/5_route.log``, are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Pass
     - Violations
     - Elapsed (min)
   * - 0
     - 44,509
     - 25.7
   * - 1
     - 14,875
     - 23.9
   * - 2
     - 13,954
     - 20.3
   * - 3
     - 2,437
     - 13.4
   * - 4
     - 1,172
     - 5.5
   * - 5
     - 840
     - 4.8
   * - 6
     - 631
     - 5.0
   * - 7
     - 498
     - 6.8
   * - 8
     - 398
     - 5.4
   * - 9
     - 324
     - 7.3
   * - 10
     - 193
     - 16.7
   * - 11
     - 167
     - 12.4
   * - 12
     - 165
     - 6.0
   * - 13
     - 165
     - 11.6

The first pass's violations were mostly M2 to M4 end-of-line keep-outs
(10,965 on M2) and shorts (4,668 on M2), spread over the block. After pass
13 the rest were::

    Viol/Layer      M2   V2   M3   V3   M4   V4   M5   V5   M6
    CutSpcTbl        0    0    0    7    0    7    0    3    0
    EOL              6    0    2    0    2    0    4    0    0
    Metal Spacing    4    0    9    0    3    0    2    0    0
    Short           18    1    6    0   12    0    2    0   20
    eolKeepOut      21    0    6    0   12    0   15    0    3

The count stood at 165 for two passes while each pass took 6 to 12 minutes
on a few hard regions (CPU time 1.5 to 2 times the elapsed time with 13
threads). The run was stopped in pass 14 as not converging, and it left no
routed database. The 20 shorts on M6, the only horizontal layer over the
north banks below M7, point at the global-routing overflow over bank 4; run
06 moves the read adapters out of its way. The memory peak was 28.6 GB.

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

6. Outcome
==========

This netlist was not routed to the end and was not signed off. Two causes
came out of it: the RTL proof fails on the synthesized netlist (run 05) and
detailed routing stalls where the read adapters' nets cross bank 4 (run 06).
Both are fixed in the flow, not in the RTL, and the next full pass starts
from a new synthesis.
