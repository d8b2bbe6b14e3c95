==========================================
Run 02: Trial Netlist Placed and Clocked
==========================================

1. Purpose
==========

This run takes the trial netlist (two lanes, RTL of commit ce4c49b) through
the floorplan, scan substitution, timing-driven global placement, scan
stitching, detailed placement and the clock tree, to judge the placed timing
against the bar of about 5% of the period (-62 ps) and to find the long
paths that the RTL must remove before freeze.

2. Floorplan and Placement
==========================

The floorplan stage derived the outline from the synthesized area, as the
specification's floorplan section describes. The figures below come from
``build/flow/floorplan.rpt`` and ``build/flow/detail_place.log``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 179.712 x 150.120 um (ratio 1.197)
   * - Core
     - 177.552 x 147.960 um
   * - Cell area after scan substitution
     - 8,755.0 um2
   * - Starting utilization (plan's definition)
     - 47.0%
   * - Banks
     - 3 west (MY), 2 north (MY, R0), 3 east (R0), all upright
   * - Reserved M7 tracks
     - 936
   * - Scan chains
     - 8 chains of 1,569 or 1,570 flip-flops (spread 0.06%), chain 7
       starting with 165 ring flip-flops and a lockup latch
   * - Placed design area
     - 14,784 um2 with the banks, 56% of the core
   * - Port buffers and electrical repair
     - 527 port buffers, 996 repair buffers, 456 cells resized

The placement picture (``runs/images/02_place.png``) shows the lanes in
the middle, the divider and copy engine in the band under the north banks,
and the DMA, queue and dispatcher in the south band between the bank
columns.

.. image:: images/02_place.png
   :width: 480

3. Placed Timing
================

Placed timing before any timing repair, with ideal clocks, scan flip-flops,
clock gates, the 5% derates and 35 ps of setup uncertainty, missed by
-199.6 ps (TNS -161,647 ps). The failing endpoints, grouped by register
(``build/flow/place.odb``, slow corner), were:

.. list-table::
   :header-rows: 1
   :widths: 60 14 14

   * - Endpoints
     - Count
     - Worst (ps)
   * - ``u_copy/g_buffer[*].value[*]``
     - 1,024
     - -199.6
   * - ``u_dma/u_store`` read counters and credits
     - 15
     - -162.3
   * - ``u_copy/g_buffer[*].u_gate`` (clock gate enables)
     - 2
     - -152.8
   * - ``u_dispatch/stage_dram_end[*]``
     - 10
     - -135.9
   * - ``u_cache/u_write_scatter/gen_write[*].word_q[*]``
     - 27
     - -70.4

Every path of the first three groups starts at a requester's registers,
passes the address translator and the bank arbiter, and ends on a unit that
uses the grant in the same cycle. The worst one ran::

    u_lanes/a_rd_order[0]_reg/QN (SDFHx1)          170.2
    .../gen_port[1].gen_requester[0].gen_used.u_xlate  (5 cells)
    u_cache/u_arbiter  (10 cells)                   930.7
    u_copy  grant into the 512-bit shift select    1386.0
    slack                                          -199.6

The copy engine shifted its three 512-bit buffer entries on the write grant,
so the grant fanned out to 1,024 multiplexer selects and to the entries'
clock gates. The buffer was changed to a ring with registered head and tail
pointers (commit 3daa481), so that the grant moves a 2-bit pointer only.
The copy rates stayed at 139 and 43 cycles in the top-level testbench.

4. Clock Tree and Repair
========================

The clock tree stage (``flow/scripts/cts.tcl``) on this placement gave the
figures below, from ``build/backend/reports/4_cts_tree_slack.txt`` and
``4_cts_slack.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS (FF)
     - Hold TNS (FF)
   * - After the tree
     - -356.0
     - -215,097.5
     - -74.9
     - -68,271.2
   * - After repair
     - -77.0
     - -367.7
     - 7.4
     - 0.0

Setup repair closed every register path with 298 resizes (205 of them to
SLVT) and 27 buffers. The remaining misses run from ``rst_n`` through the
reset synchronizer's test bypass to ``instr_ready`` and the AXI valid
outputs. They exist only because this run lifted the case analysis on
``test_mode`` for the whole stage, to let repair buffer its net (595 ps of
slew at the banks). Electrical repair now lifts it alone.

Hold repair inserted 13,289 buffers (6.4% of the area) for 6,858 failing
endpoints, most of them scan shift inputs, at a 12 ps margin above the
8 ps hold uncertainty. The worst hold paths ended at the banks::

    u_cache/u_write_scatter/gen_write[1].word_q[17]_reg/CLK   158.1
    u_cache/u_bank1/u_sram/wd_in[17]                          211.3
    u_cache/u_bank1/u_sram/clk                                228.2
    library hold time                                          50.0
    slack                                                     -74.9

The banks were hung on the register tree's nearest leaf net, but their
leaf drivers stood 10 to 38 um away, so the banks were clocked 70 ps after
their write registers. The fixes that followed (commits 9d626bb and
87183e8) clock each bank from the net two tree levels above its leaf, allow
the LVT delay cells (HB1xp67 to HB4xp67) in hold repair and lower the hold
margin to 5 ps.

5. Not Run
==========

Global routing of this database was started and stopped during its
overflow iterations (19 of 50 done, 61% of the core in use), once the
frozen netlist of run 03 had been placed. It left no congestion report. No
sign-off timing was run on this database.
