====================================================
Run 23: Release Run of 2ddd5bd, Ring Write Mend
====================================================

1. Purpose
==========

Run 23 was to lay out the 800 MHz block again and sign it off: one
``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a clean clone of
commit 2ddd5bd with an empty build folder, from synthesis to the view
read-backs, on a machine of the same kind as run 22's. No stage was
resumed or repeated by hand. Commit 2ddd5bd differs from 55da459 only in
the specification's text, so the layout is that of 55da459.

It carries two mends against release 1.3 (run 22):

- Ring write replay (commit 40a4172). A ring reset falling inside the setup
  window of a ``ring_clk`` edge could clear the node's write toggle at that
  edge while the held index and data kept the last IRQ_ACK or ERROR_CLEAR
  for one more cycle, and the core could take that toggle change before it
  saw the reset and apply the old write again. The toggle now clears one
  ``ring_clk`` edge after the index and data, from a register
  (``write_clear_n``) that samples the reset, so a toggle change made by
  the reset carries index 0. The ring unit bench's
  ``ring_reset_replay_test`` forces that split and both orders of the
  core's two synchronizers; it fails on the former node for every seed and
  passes on the mended one.
- Slew after the repair rounds and clock skew (commit 55da459). The repair
  rounds' global route planned rebuilt nets with the first route's track
  reserve on top of the routed wires, which detoured them up to 2.5 times
  their span, and those routes gave run 22's 57 slew misses. The rounds now
  plan on every track. An electrical repair runs once more on the final
  global routes, after the timing repair's buffers. The clock tree is built
  on wires 1.4 times the routed average, since the routed upper nets came
  out 1.3 to 1.6 times as long as estimated.

The ring domain has one more flip-flop (``write_clear_n``), so the block
has 13,156 scan flip-flops (``build/flow/scan_replace.rpt``) and chain 7
starts with 166 ring flip-flops (``build/flow/scan_chains.rpt``).

2. Stage Times
==============

The times below, in seconds, come from ``build/flow/stage_times.txt``. The
machine is slower than run 22's: global placement, alone on the machine,
took 1.76 times as long. Trials and analyses of the clock tree with 3 or
4 threads ran beside global routing, detailed routing and the repair
rounds (section 6), and run 24 beside the first repair round, which slowed
them.

The stages are listed below in seconds against run 22.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Run 22
     - This run
   * - Synthesis
     - 31
     - 72
   * - Global placement
     - 498
     - 875
   * - Detailed placement and repair
     - 90
     - 161
   * - Clock tree
     - 332
     - 764
   * - Global routing and repair
     - 694
     - 1,568
   * - Detailed routing
     - 5,412, 30 passes
     - 12,313, 22 passes
   * - Repair on the routed database, first round
     - 449, 671 and 1,241 (attempts 0 to 2, DRT-1231) and 2,487 (attempt 3)
     - 939 and 2,699 (attempts 0 and 1, DRT-1231) and 4,636 (attempt 2)

3. Clock Tree and Global Routing
================================

The tree's report (``build/backend/reports/4_cts_tree_clocks.rpt``) gave
registers from 373.5 to 444.0 ps at SS, 70.5 ps of skew, on the
placement's estimates. Global routing removed the spacing rule of 1,471
clock nets, and its repair inserted 438 buffers for 314 slew violations,
repaired setup (63 endpoints, 9 buffers, 104 cells resized), and
inserted 324 hold buffers. The last electrical repair on the final global
routes found 34 slew violations under its 25% margin and inserted 58
buffers. The stage ended with no overflow, no slew or capacitance
violation in its report (``build/backend/reports/5_1_grt_drv.rpt`` is
empty), and (``build/backend/reports/5_1_grt_slack.txt``)::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               39.3          0.0       16.1          0.0
    fast              342.8          0.0        4.8          0.0

Its clock report gave registers from 342.2 to 420.6 ps at SS, 78.3 ps of
skew, against run 22's 93.0 ps at the same stage.

4. Detailed Routing
===================

The detailed router reached 0 violations in its pass 21
(``build/backend/logs/5_route.log``). Passes 0 to 2 took 22 to 25 min
each at about 11 threads' worth of CPU time. Passes 8 to 13 and 15 to 16
took 3 to 12 min each at one to two threads' worth, on fewer than 400
violations::

    0: 45,495   1: 16,546   2: 15,999   3: 3,079   4: 1,219   5: 841
    9: 315     11: 92      12: 90      14: 17     16: 6      18: 4
    21: 0

The extracted slack of the routed database, before the repair, is listed
below in ps (``build/backend/reports/5_3_eco_before_slack.txt``). Its
electrical report (``5_3_eco_before_drv.rpt``) is empty: no slew or
capacitance violation, against run 22's worst slew of 392 ps at the same
point::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               76.2          0.0        6.8          0.0
    fast              349.7          0.0        0.1          0.0

5. Repair on the Routed Database
================================

The first round found no setup violation and 148 hold endpoints under its
5 ps margin, which took 148 hold buffers, and no slew or capacitance
violation. It kept the wires of 157 clock nets beside the changed cells::

  ECO cells changed: 148, cells with rebuilt wires: 482, nets: 1253
  ECO clock nets kept beside changed cells: 157

Two attempts stopped with DRT-1231 on a pin that the round did not change,
as in runs 12, 14 and 20 to 22, and the next attempt rebuilt the wires
within 1 um of that pin as well:

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Attempt
     - Time (s)
     - Violations after each pass
     - Stopped on
   * - 0
     - 939
     - (in pass 0)
     - ``u_lanes/g_c_slot[0].value[13]_reg/SE``
   * - 1
     - 2,699
     - 6,942, 874
     - ``u_queue/g_entry[5].value[8]_reg/SI``
   * - 2
     - 4,636
     - 7,005, 881, 578, 184, 101, 52, 42, 40, 40, 0
     - routed

The slack after the round (``build/backend/reports/5_3_eco_slack.txt``)
meets setup and hold at both corners, and its electrical report
(``5_3_eco_drv.rpt``) is empty again. In run 22 the same round left a
worst slew of 524 ps::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               76.6          0.0       20.5          0.0
    fast              349.7          0.0        2.3          0.0

The second round, for slew, found no slew or capacitance violation to
repair, and passed the database on unchanged
(``ECO cells changed: 0, database passed on unchanged``). The third round,
for setup and hold, found 13 hold endpoints under its 5 ps margin at FF,
inserted 13 hold buffers and rebuilt 109 nets. Its route stood at 35
violations after pass 3 (1,021, 93, 64, 35) when the run ended with the
working session, so its database was not written.

6. Clock Skew
=============

The tree's skew was analysed on the run's clock tree database with
``runs/scripts/23_clock_branches.tcl``, which groups the late arrival of
``clk`` at every register by the tree branch above it, on the placement's
estimates at SS. Three causes show:

- The tree builder balances latency with 82 delay buffers on its own delay
  model. One of them, ``delaybuf_18_clk``, put its 683 registers at 421.3
  to 444.0 ps (mean 430.0 ps) against a block mean of 403.9 ps.
- Chains of two delay buffers ahead of clock gates lead to both ends of the
  spread: ``u_lanes/g_w_slot[4].value[6]_reg`` at 373.5 ps behind
  ``delaybuf_9_clk`` and ``delaybuf_10_clk``, and
  ``u_lanes/g_c_slot[13].value[28]_reg`` at 444.0 ps behind
  ``delaybuf_16_clk`` and ``delaybuf_17_clk``.
- Each bank's leaf buffer hangs on the net that feeds the register leaf
  nearest its clock pin. The net of ``clkbuf_4_7__f_clk_regs`` runs 75 and
  86 um to the buffers of banks 3 and 4, against 14 to 20 um to four of its
  five register leaves, and its fifth leaf, ``clkbuf_leaf_28_clk_regs``,
  52 um away, clocks the latest free registers (up to 442.1 ps).

Routing then adds to the spread: 78.3 ps at SS at global routing, against
70.5 ps after the tree.

Commit ffd42c9 balances the built tree on the timing of the
placement (Hillstar-MXU Specification, section 10.2) and starts each
bank's branch one level up, with a buffer of its own beside the driver of
the feed net. Its clock tree stage, run on this run's placement in a
build folder of its own (``make`` of the clock tree and global routing
databases with 3 threads, the placement database kept), gave the figures
below. The first row is this run's tree, the second the removal of delay
buffers alone, and the third the commit's stages.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree
     - Skew SS, tree
     - Skew FF, tree
     - Skew SS, global routing
     - Skew FF, global routing
   * - This run (2ddd5bd)
     - 70.5
     - 50.5
     - 78.3
     - 48.9
   * - Delay buffers removed only
     - 64.7
     - 49.1
     - 70.6
     - 57.0
   * - Balance and bank branches (ffd42c9)
     - 42.1
     - 30.1
     - 51.5
     - 37.5

The second row is ``runs/scripts/23_delay_buffer_trim.patch`` on commit
2ddd5bd. A form of the balance that put the new buffer at the output of an
early branch, tried once on the same placement, gave 52.0 ps at SS after
the tree, but its buffer after the clock gate of ``u_copy/config_clk_1``
took over the gate's load and made those registers 53 ps later instead of
about 27 ps, so the commit inserts the buffer at the branch's input. This
run's layout keeps the tree of 2ddd5bd.

7. Open Items
=============

- The run has no final database, no sign-off and no layout picture. The
  third repair round did not finish, and finishing, the views, the checks
  and the sign-off have not run. ``make signoff`` in the same clone would
  go on from the third round.
- The clock skew of this run's tree, 78.3 ps at SS and 48.9 ps at FF at
  global routing, would not meet release 1.2's 70.8 ps and 47.7 ps. The
  balance of commit ffd42c9 is carried into run 24, which has reached
  global routing only.
- The RTL proof, a fault of the sign-off command (``signoff/pending``).
