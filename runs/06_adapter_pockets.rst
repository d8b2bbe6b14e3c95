============================================
Run 06: New Netlist and Read Adapter Pockets
============================================

1. Purpose
==========

This run takes the netlist of run 05 through placement, the clock tree and
global routing with three sets of placement guides: those of run 04
(variant C), each read adapter held in the pocket between a bank column and
the north banks (variant D), and both adapters in one band below the north
banks (variant E). Detailed routing of run 04 had stalled at 165
violations, with shorts on M6 over bank 4.

2. Cause
========

Global placement of run 04 spread read adapter 0 over both sides of bank 4
(x = 93 to 146 um, y = 106 to 128 um, ``build/flow/place.odb``) and put
read adapter 1 beside bank 3. Each adapter captures the read data of all
eight banks. The congested tiles of run 04 lie over bank 4, where M6 is the
only free horizontal layer below M7 (5 to 7 tracks a tile), and their nets
are the adapters' own nets and the bank read data that crosses to them.

3. Change
=========

``flow/scripts/place_guides.py`` gives each read adapter an inclusive region:
adapter 1 the north-west pocket (19.80 to 62.64 um by 104.22 to 148.23 um),
adapter 0 the north-east pocket (116.14 to 158.92 um by 104.22 to
148.23 um). Nothing else changed. Both variants start from the same
floorplan (47.0% starting utilization, cell area 8,628.9 um2 with scan
flip-flops) and have 8 scan chains of 1,573 to 1,574 flip-flops.

4. Results
==========

The table compares the variants with run 04. Slack is in ps, setup at the
slow corner and hold at the fast corner, from ``4_cts_slack.txt`` and
``5_1_grt_slack.txt`` in each variant's back-end reports. Congested tiles
are counted in ``5_1_grt_congestion.rpt``, and the tiles over bank 4 are
those at x = 90 to 120 um, y = 90 to 150 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 04
     - Variant C
     - Variant D
   * - Setup WNS after the clock tree
     - 8.6
     - 6.1
     - 8.8
   * - Hold WNS after the clock tree
     - 4.8
     - 4.6
     - 5.0
   * - Setup WNS before repair at global routing
     - -172.3
     - -161.8
     - -199.0
   * - Setup WNS after repair at global routing
     - 7.6
     - 6.8
     - 10.6
   * - Hold WNS after repair at global routing
     - 2.5
     - -4.6
     - 5.0
   * - Total overflow
     - 1,104
     - 785
     - 643
   * - Congested tiles (over bank 4)
     - 648 (610)
     - 469 (451)
     - 405 (361)
   * - Design area with banks (um2)
     - 15,515
     - 15,510
     - 15,431

Total overflow is the global router's first report, before repair, as in
run 04. The pockets cut the congested tiles by a third and the overflow on
M4 from 552 to 321, and variant D has the best slack of the three. Most
tiles that remain lie over bank 4 and in the channel beside it. Their nets
are now bank read data (``u_cache/bank_rd``, 1,680 tile entries) and the
write scatter's bank data (``u_cache/u_write_scatter/scattered``, 314):
each north bank's pins face the channel between the two north banks, so
the read data of bank 4 crosses bank 4 to reach adapter 0, and that of
bank 3 crosses bank 3 to reach adapter 1.

The project's scan shift simulation and four-state simulation were run on
the netlist of variant D's global-route database (written with
``write_verilog``, taps left out). The scan shift passed on all 8 chains
(12,590 scan flip-flops, chains 6 and 7 inverting), and the four-state run
passed 428 checks with no control output unknown after reset.

A third placement (variant E) put both adapters in the band between the
lanes and the north banks, centred below the channel between the north
banks, and moved the divider and the copy engine into the pockets. Its
clock tree closed at +11.2 ps setup and +5.0 ps hold, but global routing
overflowed far more: 3,839 in the first report (2,520 on M4 and 784 on
M6), with 912,681 um of wire against 857,819 um for variant D, and repair
at global routing ended at -54.4 ps setup and -3.9 ps hold. The read data
of the column banks then runs horizontally into one band. Variant E was not
taken further.

5. Outcome
==========

Variant D became the flow, and its database went on to detailed routing
(run 07).
