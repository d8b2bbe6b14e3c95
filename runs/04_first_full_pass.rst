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

DETAILED_ROUTE

4. Finish, Views and Checks
===========================

FINISH

5. Sign-off
===========

SIGNOFF
