========================================================
Run 22: Release Run of 0c1b3ea, STATUS and Reset Mends
========================================================

1. Purpose
==========

Run 22 lays out the 800 MHz block again after three mends of commit
0c1b3ea, and signs it off: one ``make signoff SIGNOFF_FLAGS=--record`` with
12 threads in a clean clone of 0c1b3ea with an empty build folder, on a new
machine of the same kind as run 20's. The build folder of runs 20 and 21
did not survive the change of machine, so no database of release 1.2 was
left for an ECO, and the run starts from synthesis.

The mends are these:

- STATUS took ``busy`` and the queue occupancy one register stage after
  their events and the counts and error flags two stages after, so a
  snapshot loaded at the second edge missed an issued or completed
  instruction. ``mxu_core_regs`` now registers ``busy`` and the occupancy
  once more (12 flip-flops).
- The ring reset reached the core's counters, error flags and ``irq``
  through ``write_strobe`` as soon as the pin fell. The core now sees
  ``ring_rst_n`` through a two-stage ``mxu_sync_bit`` on ``clk``,
  assertion included (``u_regs/u_ring_reset_sync``). The former
  ``u_ring_reset_core``, two non-scan flip-flops with asynchronous reset,
  is gone, and so is the disabled clear arc of its second stage in the
  functional constraints.
- ``scan_en`` was held by case analysis in the shift mode and false-pathed
  in the flow, so no mode timed it. The shift mode now times it as an input
  with 4,000 ps against the 10 ns period, and the flow gives it the same
  budget and period in place of the false path.

The scan netlist has 13,155 scan flip-flops (``build/flow/scan_replace.rpt``)
against run 20's 13,143, and 4 reset synchronizer flip-flops kept out of the
chains against 6.

2. Stage Times
==============

The times below, in seconds, come from ``build/flow/stage_times.txt``. The
machine is faster than run 20's: synthesis and global placement took about
0.4 of run 20's time.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Run 20
     - This run
   * - Synthesis
     - 81
     - 31
   * - Global placement
     - 1,221
     - 498
   * - Detailed placement and repair
     - 238
     - 90
   * - Clock tree
     - 934
     - 332
   * - Global routing and repair
     - 1,840
     - 694
   * - Detailed routing
     - 13,448, 40 passes
     - 5,412, 30 passes
   * - Repair on the routed database, first round
     - 923 (attempt 0, DRT-1231) and 5,961 (attempt 1)
     - 449, 671 and 1,241 (attempts 0 to 2, DRT-1231) and 2,487 (attempt 3)
   * - Repair on the routed database, second round (slew)
     - 1,216 (attempt 0, DRT-1231) and 3,203 (attempt 1)
     - 1,664
   * - Repair on the routed database, third round (setup and hold)
     - -
     - 1,702
   * - Finishing (fill, GDS)
     - 438
     - 142

3. Global and Detailed Routing
==============================

Global routing gave +38.8 ps of setup at SS and +3.1 ps of hold at FF with
no overflow (``build/backend/reports/5_1_grt_slack.txt``), against run 20's
+39.7 ps and +5.0 ps. The detailed router reached 0 violations in its pass
29 (``build/backend/logs/5_route.log``)::

    0: 45,097   1: 16,624   2: 16,381   3: 3,652   4: 1,749   5: 1,027
    9: 309     10: 53      11: 22      14: 4      16 .. 28: 1    29: 0

The extracted slack of the routed database, before the repair, is listed
below in ps (``build/backend/reports/5_3_eco_before_slack.txt``)::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               71.0          0.0      -10.6        -10.6
    fast              361.4          0.0       -7.6        -47.7

The one hold miss at SS runs from the port ``scan_in[4]`` to the head of
chain 4, ``u_lanes/g_ring[1].b_value[23]_reg``.

4. Repair on the Routed Database
================================

The first round found 6 slew violations (6 buffers), no setup violation
and 178 hold endpoints, which took 178 hold buffers. The router's report
named no net::

  ECO nets in the routing violations of 5_route: 0
  ECO cells changed: 184, cells with rebuilt wires: 607, nets: 1752

Four attempts were needed. Each of the first three stopped with DRT-1231
on a pin that the round did not change, as in runs 12, 14, 20 and 21, and
the next attempt rebuilt the wires within 1 um of that pin as well:

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Attempt
     - Time (s)
     - Violations after each pass
     - Stopped on
   * - 0
     - 449
     - (in pass 0)
     - ``u_copy/g_buffer[0].value[310]_reg/D``
   * - 1
     - 671
     - (in pass 0)
     - ``u_dma/u_load/skid_data[77]_reg/SE``
   * - 2
     - 1,241
     - 13,191, 2,165
     - ``u_queue/g_entry[0].value[26]_reg/SI``
   * - 3
     - 2,487
     - 13,549, 2,165, 1,424, 522, 227, 80, 33, 28, 28, 0
     - routed

The slack after the round (``build/backend/reports/5_3_eco_slack.txt``)
met setup and hold at SS but not hold at FF::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               71.2          0.0       12.1          0.0
    fast              360.4          0.0      -13.9        -53.1

The second round, for slew, found 6 slew violations and inserted 5
buffers, rebuilt 43 nets and 58 more around the pin of
``flow/eco_access_pins.txt``, and routed to 0 violations in one attempt of
1,664 s (4,118 violations after pass 0, 0 after pass 9). Hold at FF stayed
at -13.5 ps (TNS -50.5 ps).

5. Cause of the Hold Miss at FF
===============================

The five endpoints that miss are all input pins of bank 7 (``addr_in``,
``ce_in``), which met hold on the routed database before the repair. A
timing session on both databases with their SPEF at FF shows that bank 7's
clock arrives 22 ps later after the round (360.9 to 383.1 ps on the
timer's late arrival), while banks 0 and 3 stay within 0.1 ps. The whole
difference lies in the clock buffer of the bank, whose delay rose from
36.5 ps to 59.2 ps, so its input net was rebuilt::

    before   22.0  174.3 ^ clkbuf_4_13__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
             36.5  210.8 ^ clkbuf_bank_u_cache_u_bank7_u_sram/Y (BUFx12_ASAP7_75t_L)
    after    20.6  173.0 ^ clkbuf_4_13__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
             59.2  232.2 ^ clkbuf_bank_u_cache_u_bank7_u_sram/Y (BUFx12_ASAP7_75t_L)

The repair rebuilds the wires of every net on the cells that abut a new or
changed cell, and those of every net on the cells within 1 um of a pin
without access point. A clock buffer beside a new hold buffer therefore
has its clock nets routed again, after the round's hold repair has timed
them, and the new route can be slower.

6. Fix
======

Commit 1731ef1 keeps the wires of a clock net unless one of its pins is on
a changed cell, in both neighbourhoods, and adds a third round,
``5_5_hold``, which repairs setup and hold on the parasitics of the slew
round. The run was stopped after the slew round, its clone was brought to
commit fddae34 (1731ef1 and the scan enable report of the views check),
the two repaired databases were touched so that make kept them, and
``make signoff SIGNOFF_FLAGS=--record`` went on from the third round.

The third round found 13 slew violations (5 buffers), no setup violation
and 36 hold endpoints under its 5 ps margin, bank 7's five among them, which
took 36 hold buffers. It kept the wires of 38 clock nets beside the changed
cells::

  ECO cells changed: 43, cells with rebuilt wires: 146, nets: 384
  ECO clock nets kept beside changed cells: 38

It routed to 0 violations in one attempt of 1,702 s (4,680 violations
after pass 0, 0 after pass 9) and met setup and hold at both corners::

    scene         setup_wns    setup_tns   hold_wns     hold_tns
    slow               71.2          0.0       12.0          0.0
    fast              360.4          0.0        4.8          0.0

Finishing then wrote the GDS in 142 s.

.. figure:: images/22_units.png

   Final layout of run 22 (``build/flow/final.def``, drawn by
   ``make layout-picture``): standard cells coloured by unit, banks dark
   grey.

7. Project Checks
=================

``make checks`` ran the layout, scan stitch, scan shift and four-state
checks on the final database of the third round and the hand-off netlist.
The target failed on the clock skew of the layout check alone::

    pass utilization 57.7% of 18358.8 um2 (limit 62%)
    pass SLVT 261 of 64993 cells, 0.4% (limit 16.0%)
    pass 0 of 12965 M7 shapes on a reserved track
    pass abstract: 0 of 931 reserved M7 tracks under a shape
    pass abstract: 1862 of 1862 other M7 tracks under an obstruction
    FAIL clk at slow: 12992 registers, insertion 401.3 ps (limit 500), skew 101.6 ps (limit 62.5)
    FAIL clk at fast: 12992 registers, insertion 247.3 ps (limit 500), skew 67.8 ps (limit 62.5)
    pass ring_clk at slow: 168 registers, insertion 92.7 ps (limit 8000), skew 7.3 ps (limit 1000.0)
    pass ring_clk at fast: 168 registers, insertion 54.2 ps (limit 8000), skew 4.4 ps (limit 1000.0)
    check_layout: FAIL (2 failed)
    check_scan_stitch: PASS
    scan_shift_sim: PASS 8 chains, 13155 scan flip-flops
    four_state_sim: PASS 428 checks, no control output X after reset

The banks stand at the positions and orientations of the specification.
The clock skew is 101.6 ps at SS against run 20's 70.8 ps and now also
misses at FF. The tree is built by the same scripts as in run 20; the
placement differs with the 12 new registers, and the skew has not been
analysed further in this run. It stays in ``signoff/pending``.

8. Constraints of the Views and the Shift Mode
==============================================

Two faults of commit 0c1b3ea showed after the layout and were mended in
files that no stage of the layout reads:

- The stand-alone constraints of the functional mode stopped, because the
  writer could not unwrap the flow-only block that gives ``scan_en`` its
  budget in the implementation flow
  (``views_sdc.tcl, 151 flow/constraints/func.sdc: cannot make the line
  stand alone``). Commit 2e4cbf9 leaves such a block out.
- The first sign-off timed ``scan_en``, now free in the shift mode, into
  the 165 scan flip-flops on ``ring_clk`` under the one-period bound of
  the crossings and missed setup there::

      fail setup/shift/SS: -3.3956 ns (at least 0), scan_en to u_ring/write_data[7]_reg/SE;
           165 of 40801 endpoints miss, by 558.5 ns in all

  A maximum delay of the shift period from ``scan_en`` (commit 70807fb)
  removed the miss but broke the specification's bound on every maximum
  delay (``fail limits/shift: set_max_delay: 10 (at most 1.25)``). False
  paths through the ``scan_en`` net (commit f5d2707) crashed OpenROAD's
  timer in the stand-alone constraint sessions (signal 11 in
  ``sta::ExceptionThru::matches``). Commit 6bcf162 starts the one-period
  bound from ``clk`` to ``ring_clk`` at the registers of ``clk``, the
  synchronizer sources that it is meant for, so ``scan_en`` is checked
  into the ring's scan flip-flops at the shift period like every other
  input.

The views, the sign-off and the read-backs below come from commit 6bcf162
on the same layout.

9. Sign-off
===========

The sign-off (``make signoff-run SIGNOFF_FLAGS=--record``, sign-off 1.6d,
``build/signoff/full``) took about 780 s and gave::

    PASS  slack        39 of 39 items passed, 205 s
    OPEN  electrical   7 of 13 items passed, 203 s
          fail slew/func/SS: 57 pins over; worst u_divider/_4624_/B 0.9314 ns (at most 0.32),
               u_copy/g_buffer[1].value[281]_reg/D 0.8838 ns (at most 0.32)
    PASS  crossings    10 of 10 items passed
    PASS  sdc          23 of 23 items passed, 547 s
    PASS  drc          3 of 3 items passed, 659 s
    PASS  ir           2 of 2 items passed, 668 s
    OPEN  rtl          5 of 6 items passed, 778 s
          fail registers: 398 of 13227 registers' next states differ from the RTL
    SIGNOFF OPEN hillstar_mxu (not signed off): 26 passed; open: rtl, electrical; not applicable:
          frozen, antenna, rebuilt, levels, faults, record

The lines above are a selection; every other group passed. The figures
against run 20 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 20
     - This run
   * - Setup slack at SS, func / shift (ps)
     - +54.7 / +800.8
     - +71.2 / +767.4
   * - Hold slack at FF / SS (ps)
     - +2.9 / +11.7
     - +4.8 / +19.8
   * - Worst slew at SS (ps, limit 320)
     - 313.7
     - 931.4, 57 pins over
   * - Clock slew at TT (ps, limit 60)
     - 59.1
     - 33.4
   * - Port skew of ``clk`` at SS (ps)
     - 29.0
     - 47.7
   * - Power at TT on the workload (mW), of it banks
     - 57.8, 42.6
     - 58.0, 42.6
   * - Static IR drop on VDD
     - 1.70% (11.9 mV)
     - 1.71% (12.0 mV)
   * - Placed cells, logic cells
     - 64,758, 49,479
     - 64,993, 49,507
   * - Wire length (um)
     - 737,188
     - 740,621
   * - DRC, stock markers
     - 0, 42,167
     - 0, 40,920
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

The crossings check passed with the ring reset's new entry: the raw
``ring_rst_n`` reaches the node's reset synchronizer and the first stage of
``u_regs/u_ring_reset_sync`` only. The RTL proof failed with the count of
runs 12 to 20 and stays in ``signoff/pending`` as a fault of the sign-off
command.

The slew misses are the open item of this run. The stage reports of the
repair rounds show them growing with each round's route of the nets that it
rebuilt, while the repair before each route saw 6 to 13 violations::

    5_3_eco_before   u_lanes/_10890_/A1                    392.10 ps
    5_3_eco          u_divider/_4669_/B                    523.97 ps
    5_4_slew         u_divider/_4624_/B                   1002.30 ps
    5_5_hold         u_divider/_4624_/B                    931.36 ps

The nets with these pins have not yet been examined; the cause lies in the
routes that the repair rounds give to rebuilt nets, as in run 14. The
misses stand in ``signoff/pending``.

10. Views and Read-backs
========================

``make views`` wrote the views one corner a session. The generator matched
every port of the block within 0.002 ps in five rounds at each corner, and
the stand-alone constraints name, in both modes, ``u_divider/divisor_mantissa[10]_reg``
(clk, SS, 351.495 / 306.769 ps), ``u_lanes/g_lane[0].u_fma/partial_row[0][86]_reg``
(clk, FF, 211.049 / 186.268 ps), ``u_ring/status[27]_reg`` (ring_clk, SS)
and ``u_ring/write_data[4]_reg`` (ring_clk, FF). ``make views-check``
passed in full:

- the netlist read-back equals sign-off in both modes at both corners,
  with no register reached by one clock edge only;
- both Liberty read-backs pass, no port more than 0.003 ps from the block,
  and the model with ``axi_rresp[0]`` made 20 ps optimistic fails, as it
  must;
- the scan enable check (``build/views/check/scan_enable_slow.txt``)::

      scan_en in the shift mode at SS
      SE pins of scan flip-flops: 13155, 165 of them on ring_clk without a hold check
      SE pins of clock gates: 754, 754 held at 1 by test_mode
      scan flip-flop SE pins missing a check: 0
      latest arrival at an SE pin: 4666.5 ps
      worst setup slack: 5392.9 ps
      worst hold slack: 57.7 ps
      PASS

  At FF the worst hold slack is 33.8 ps. With ``scan_en`` at 9,990 ps the
  check fails (worst setup slack -245.6 ps), as it must.

11. Open Items
==============

- Slew on 57 pins at SS after the repair rounds (``signoff/pending``).
- The clock skew of the layout check, 101.6 ps at SS and 67.8 ps at FF
  (``signoff/pending``).
- The RTL proof, a fault of the sign-off command (``signoff/pending``).
- A clean build of a commit after 1731ef1 runs the first two repair rounds
  with the clock nets kept, which this run did not; it has not been run.
- The hold of ``scan_en`` into the 165 ring flip-flops is not checked, as
  for every path between the two clocks.
