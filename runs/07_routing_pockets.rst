=============================================
Run 07: Detailed Routing with Adapter Pockets
=============================================

1. Purpose
==========

This run routes the global-route database of run 06, variant D (netlist of
run 05, read adapters in the pockets beside the north banks), with
``flow/scripts/detail_route.tcl`` and 15 threads, and then finishes it and
runs the full sign-off.

2. Detailed Routing
===================

The violation count and the elapsed time of each pass, from
``build/backend/logs/5_route.log``, are compared below with the second
routing of run 04.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pass
     - Violations, run 07
     - Elapsed (min), run 07
     - Violations, run 04
   * - 0
     - 41,996
     - 18.2
     - 44,509
   * - 1
     - 13,241
     - 21.6
     - 14,875
   * - 2
     - 12,156
     - 17.5
     - 13,954
   * - 3
     - 1,929
     - 10.7
     - 2,437
   * - 4
     - 760
     - 4.2
     - 1,172
   * - 5
     - 339
     - 2.7
     - 840
   * - 6
     - 267
     - 3.6
     - 631
   * - 7
     - 215
     - 3.8
     - 498
   * - 8
     - 212
     - 4.2
     - 398
   * - 9
     - 175
     - 6.7
     - 324
   * - 10
     - 95
     - 4.0
     - 193
   * - 11
     - 69
     - 4.8
     - 167
   * - 12
     - 69
     - 3.1
     - 165
   * - 13
     - 8
     - 13.3
     - -
   * - 14
     - 8
     - 0.4
     - -
   * - 15
     - 8
     - 0.4
     - -

After pass 7 the violations were::

    Viol/Layer      M2   V2   M3   V3   M4   V4   M5   V5   M6
    CutSpcTbl        0    0    0    9    0    4    0    2    0
    EOL              8    0    5    0    4    0    1    0    0
    Metal Spacing   10    0   26    0    4    0    1    0    0
    Short           37    1    8    0   12    0    0    0   10
    eolKeepOut      30    0   19    0   21    0    3    0    0

The shorts on M6 fell from 20 in run 04 to 10. Passes 11 and 12 worked on
guide tiles and pass 13 on stubborn tiles, the router's last phase. After
pass 12 the violations were::

    Viol/Layer      M2   M3   V3   M4   M5   V5   M6   V6
    CutSpcTbl        0    0    1    0    0    1    0    1
    EOL              0    3    0    4    0    0    0    0
    Metal Spacing    1    9    0    5    0    0    0    0
    Short            9    1    0    2    0    0    7    0
    eolKeepOut       0    7    0   15    3    0    0    0

From pass 16 on a single violation was left. The router ran its 64 passes
and wrote the database with it, from ``5_route_drc.rpt``::

    violation type: Metal Spacing
        srcs: inst:u_cache/u_bank4/u_sram net:wp_data\[1318\]
        bbox = (97.4030, 110.8080) - (97.4160, 110.8260) on Layer M2

It is an M2 wire 13 nm from the obstruction at bank 4's pin edge.
``check_antennas`` found no violation, so no antenna repair followed. The
memory peak was 29.4 GB, and detailed routing took 2 h 25 min.

3. Extracted Timing After Routing
=================================

The routing stage extracts the routed database and reports it
(``5_route_slack.txt``, ps). Global routing had estimated +10.6 ps setup.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - Slow
     - -110.9
     - -11,170.8
     - -4.1
     - -4.1
   * - Fast
     - 306.1
     - 0.0
     - -5.2
     - -20.7

The worst setup paths run from the copy engine's write request
(``u_copy/wr_req_reg``) through the arbiter's grant and the write scatter's
select tree to the write registers beside the banks
(``u_cache/u_write_scatter/gen_write[1].word_q[15]_reg``, -110.9 ps). On the
routed wires the select buffers drive 31 to 47 fF with slews of 200 to
240 ps, and the capture clock arrives 66 ps before the launch clock. Repair
on the routed database (``make eco``) followed.

4. Finish and Sign-off
======================

The finish stage filled the rows, wrote the final database, DEF and GDS of
the routed database (before repair) and extracted it. The full sign-off
(``signoff run signoff/hillstar_mxu.toml -j 12 --record``) ran on it, in both
modes at SS, TT and FF. Its results by check are listed below, from
``build/signoff/full``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - lock, design, bench
     - pass
     - 16 of 16 bench items
   * - coverage
     - pass
     - 99.6% of lines, 99.4% of branches
   * - mutants, gatesim
     - pass
     - 24 of 24 gate-level items
   * - size
     - pass
     - 49,147 logic cells
   * - structure, crossings, equiv
     - pass
     - 7, 7 and 6 items
   * - rtl
     - fail
     - 2 of 12,662 next states differ (``rp0_valid``,
       ``u_regs.write_data``), 15 netlist registers without a partner
   * - placement, grid, macros
     - pass
     - 4, 7 and 7 items
   * - parasitics, corners
     - pass
     - 3 and 11 items
   * - slack
     - fail
     - setup -110.9 ps in the functional mode at SS (246 endpoints); hold
       -5.2 ps at FF; in shift mode -3.29 ns setup and -2.85 ns recovery
       from ``ring_rst_n``
   * - electrical
     - fail
     - 1,096 pins over 0.32 ns slew at SS, worst 0.521 ns; one pin
       23.08 fF against 23.04 fF
   * - clocks
     - fail
     - 113 clock pins at up to 125 ps slew at TT against 60 ps
   * - sdc, constrained, exceptions
     - pass
     - 23, 19 and 3 items
   * - routing
     - fail
     - 1 M2 spacing marker, ``wp_data[1318]`` at bank 4's pin edge, the
       router's own last violation
   * - power, ir
     - pass
     - 55.1 mW (42.6 mW in the banks); static drop 1.67% (11.7 mV) with
       the supply on the M9 pins
   * - goals
     - pass
     - 2 of 2 items
   * - drc
     - pass
     - 54 of 270 windows; 38,051 markers in 16 rules that stock blocks
       break too
   * - lvs
     - pass
     - 7 of 7 items, metal and vias traced to every pin
   * - antenna, frozen, rebuilt, levels, faults, record
     - N/A
     - no antenna rules in the kit, nothing frozen, listed or hardened;
       the run wrote ``runs/signoff.csv``

The verdict was ``SIGNOFF FAIL hillstar_mxu (not signed off): 23 passed;
failed: rtl, routing, slack, clocks, electrical``. Every miss was then
written into ``signoff/pending``, and a second whole run on the same files,
without ``--record`` (``build/signoff/full2``), ended with ``SIGNOFF OPEN
hillstar_mxu (not signed off): 24 passed; open: rtl, routing, slack, clocks,
electrical``. Its ``record`` check found all 21 figures within 2% of
``runs/signoff.csv``.

The project's own checks on the final database and the hand-off netlist
(``make checks``, then the two simulations by hand after the layout check
stopped the target): utilization 53.0% of 18,358.8 um2, SLVT 238 of 62,081
cells (0.4%), no M7 shape on a reserved track, the abstract leaves all 931
reserved tracks open and obstructs the 1,862 others, 555 signal ports on
their edges and all banks in their orientations pass. The clk tree fails
the project's skew limit of 62.5 ps: 148.5 ps at slow and 101.3 ps at fast,
with 439.8 ps of insertion. The scan shift simulation passed on all 8
chains and the four-state simulation passed 428 checks.

Every miss stands in ``signoff/pending``.

5. Repair on the Routed Database
================================

``make eco`` (``flow/scripts/eco.tcl``, 4 threads) read the routed database
with its SPEF. Electrical repair inserted 268 buffers on 281 nets for 280
slew and 1 capacitance violations, setup repair resized 157 cells (120 of
them to another threshold voltage) and reached +10.8 ps on its estimates,
and hold repair inserted 212 buffers (+5.0 ps). It destroyed the wires of
1,531 touched nets and rerouted them. Detailed routing then stopped in its
first pass with::

    [ERROR DRT-1231] Pin u_cache/u_write_scatter/gen_write\[0\].word_q\[62\]_reg/SE does not have access point

so no repaired database was written. The pin belongs to a flip-flop that
the repair did not touch. Destroying the wires of the nets on such pins too
and routing again is the next step.

6. Shift-Mode Reset Constraint
==============================

In shift mode, test mode hands ``ring_rst_n`` straight to the core-side
registers, so the shift constraints held it to the 1,250 ps ring-to-core
bound (-3.29 ns setup, -2.85 ns recovery at SS). The tester holds both
resets inactive for the whole shift, so ``flow/constraints/shift.sdc`` now
sets them to 1 by case analysis, in place of the false hold path it had from
them. With that file on the same layout, ``--only
slack,sdc,constrained,exceptions`` (``build/signoff/sdcfix``) met setup and
recovery in shift mode, and ``sdc``, ``constrained`` and ``exceptions``
passed. The two rows for these items left ``signoff/pending``; the whole
runs above used the earlier file.
