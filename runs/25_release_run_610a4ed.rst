===================================================
Run 25: Release Run of 610a4ed, Ring Write Crossing
===================================================

1. Purpose
==========

Run 25 is the release run of commit 610a4ed: one
``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a clean clone with an
empty build folder, from synthesis to the view read-backs. Its flow is that
of commit ffd42c9 (runs 23 and 24): the repair rounds on the routed
database plan on every track, an electrical repair runs once more on the
final global routes, and the clock tree is balanced on the placement's
timing with each bank's branch started one level up (Hillstar-MXU
Specification, sections 10.1 and 10.2).

Commit 610a4ed changes the ring node's write crossing and the core's side
of it (specification, section 2.3):

- Of the node's write registers only the toggle reads ``ring_rst_n`` and
  ``ring_in_valid``, the two inputs that can fall at any time against
  ``ring_clk``. The held index and data load every flit that addresses
  IRQ_ACK or ERROR_CLEAR of the node, valid or not, so at an edge where the
  toggle flips they always take that flit. Before, index and data read both
  inputs as well, so at an edge inside whose setup window the reset or a
  neighbour's valid fell, the toggle could flip while index and data
  cleared some bits or kept the last write.
- The reset clears index, data and toggle together, one edge after the
  first edge that can see it, from the register that samples it
  (``write_clear_n``); at that first edge the clear is off whatever the
  timing of the fall.
- The core's synchronizer of the toggle and its copy of the last toggle
  run through the ring reset, and no write is applied while the core sees
  it. A toggle change made before or during the reset is thus never
  applied after it, also when ``ring_clk`` stops in the reset, which the
  interface specification allows, with index and data loaded at the edge
  after the split one.

The ring unit bench's split edge test (``split_edge_test`` in
``tests/unit/ring/ring_tb.sv``) builds these cases: a second node takes the
asynchronous input high at one edge while the node under test takes it
low, and just after the edge each bit of the node's write registers takes
one of the two values. Both inputs, four ways of choosing the bits, 0 to 4
``clk`` edges of delay in the core's view of the reset, and a running or
stopped ``ring_clk`` give 80 trials a seed. It passes on the mended RTL for
seeds 1 to 8 and fails on the node of commit 40a4172 (``core applied 03
00000000 at a split edge, which no write carried``) and on each half of the
former core side, the toggle's synchronizer reset by the ring reset or the
copy held at zero in it (``core applied 04 00700000 at a split edge``, with
``ring_clk`` stopped); ``tests/unit/ring/plant.py`` catches all 24 of its
planted bugs.

The block keeps 13,156 scan flip-flops (``build/flow/scan_replace.rpt``),
and chain 7 starts with 166 ring flip-flops
(``build/flow/scan_chains.rpt``), as in run 23.

2. Stage Times
==============

The stages are listed below in seconds (``build/flow/stage_times.txt``).
Analyses and a trial of the global routing stage with 2 to 3 threads ran
beside detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Time (s)
   * - Synthesis
     - 59
   * - Global placement
     - 807
   * - Detailed placement and repair
     - 128
   * - Clock tree
     - 994
   * - Global routing and repair
     - 1,246

3. Clock Tree and Global Routing
================================

The balance removed 18 of the tree builder's delay buffers and added 46
buffers in four rounds (``build/backend/logs/4_cts.log``). The tree
report gave the register arrivals below, with skew of 36.9 ps at SS and
30.1 ps at FF on the placement's estimates. At global routing the skew
was 67.5 ps at SS and 57.8 ps at FF, against 51.5 ps and 37.5 ps for
run 24 at that stage (``4_cts_tree_clocks.rpt`` and
``5_1_grt_clocks.rpt``, in ps).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage, corner
     - Earliest
     - Latest
     - Mean
     - Skew
   * - Tree, SS
     - 405.0
     - 442.0
     - 418.6
     - 36.9
   * - Tree, FF
     - 244.0
     - 274.0
     - 254.0
     - 30.1
   * - Global routing, SS
     - 367.5
     - 435.0
     - 389.8
     - 67.5
   * - Global routing, FF
     - 214.6
     - 272.4
     - 231.2
     - 57.8

Global routing ended with no overflow and an empty electrical report. Its
repair inserted 527 buffers for 358 slew violations, 28 for setup and 306
for hold, and 29 more for 16 slew violations on the final routes. One hold
path at FF is left, between two divider registers whose clocks differ by
62 ps (``build/backend/reports/5_1_grt_slack.txt``)::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               39.7          0.0        9.8          0.0
    fast              335.6          0.0      -10.3        -10.3

The register arrivals by branch (``runs/scripts/23_clock_branches.tcl``
with global-route parasitics, and a listing of the upper tree buffers'
arrivals on both stages' databases) show where the skew came from. From the
tree stage to global routing most registers came 35 to 37 ps earlier, but
those behind ``clkbuf_2_3_0_clk``, a quadrant's first buffer, only 10 to
12 ps earlier. That buffer hangs on the same net as two other quadrants'
first buffers (``delaybuf_82_clk``, 48 to 54 um to each), and its input
came 11.2 ps earlier against their 24.3 ps; the quadrant's next nets lost
another 2 to 5 ps. The routes thus moved one quadrant about 25 ps against
the rest, on top of the 36.9 ps left after the tree. The latest register
(435.0 ps at SS) is behind a capture gate of read adapter 0 in that
quadrant, and the earliest (367.5 ps) behind a lane slot gate in another.

4. Balance on the Global Routes
===============================

The run was stopped in pass 3 of detailed routing (17,048 violations
after pass 2, ``build/backend/logs/5_route.log``), since its skew
at global routing would have left the release over release 1.2's figures
at FF, and the flow was changed instead. Four trials of the new steps ran
on this run's clock tree database (``build/flow/4_cts.odb``), in a separate
build folder.

- Balance and sizing in the global routing stage (commit db977fe's form,
  3 and 12 threads). The balance of the tree stage, run again on the
  global routes, removed 7 delay buffers and added 197 buffers in four
  rounds and took the registers from 367.5 to 435.0 ps to 379.8 to
  434.3 ps at SS. Sizing then resized 338 tree buffers and gave 37.6 ps at
  SS and 35.1 ps at FF. The repair that followed stopped at once with
  ``[ERROR EST-0104] inconsistent parasitics state``, both with
  ``replace_cell`` and with ``swapMaster``. A test on the tree database
  showed that a resized buffer leaves its nets without parasitics until
  the next full estimate, and the repair then fails the same way when no
  estimate follows. The two steps were moved to a stage of their own that
  writes its database (``flow/scripts/route_balance.tcl``).
- The new stage, then global routing routed again from the start: 37.6 ps
  after the balance, but 54.9 ps at SS and 41.7 ps at FF at the end of
  global routing. The fresh route took the upper tree nets on other paths:
  the quadrant behind ``clkbuf_2_2_0_clk`` moved from a mean of 398.5 ps to
  414.0 ps.
- The new stage, then the repair of global routing on the stage's own
  global routes (commit 512454d's form, 6 threads): 37.6 ps at SS and
  35.1 ps at FF before and after the repair, no overflow, an empty
  electrical report, 545 buffers for 366 slew violations, 29 for setup,
  825 for hold and 7 for slew on the final routes::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               35.0          0.0       15.7          0.0
    fast              337.8          0.0        4.9          0.0

The latest register at SS is at 421.0 ps in that trial, over the
specification's insertion budget of 400 ps.

5. Open Items
=============

- The run has no routed database. Run 27, the release run of commit
  512454d, carries the mend of section 1 and the balance of section 4.
- The sizing step chooses each size by the arrival that STA reports right
  after the swap, before the nets are estimated again, so its choices rest
  on figures without the swapped buffer's wires. The clock reports after
  the stage were taken on full estimates.
