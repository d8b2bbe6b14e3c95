==========================
Run 15: Release Run of 1.1
==========================

1. Purpose
==========

Run 14 left 2 pins at SS over the 320 ps slew limit after the repair on the
routed database: the output of a hold buffer that the repair inserted
(``hold15288``, ``HB4xp67``) and the scan input of
``u_copy/g_buffer[0].value[157]_reg`` that it drives. This run adds a second
round to the repair stage and is the release run of version 1.1. It is one
``make signoff SIGNOFF_FLAGS=--record`` with 12 threads in a clean clone of
commit 70c5dce, with an empty build folder, from synthesis to the view
read-backs.

2. Cause
========

The routed net from the hold buffer to the scan input had 18.7 fF of wire
for pins 6 um apart. The repair's detailed route had taken it up to
y = 148 um and back on M3 and M7, 129.5 um in all. A second new net of the
repair was 114 um longer than its pins lie apart, and no other two-pin net
of the layout exceeds 60 um of detour. The timing report of run 14's
database at SS shows the slew that this gives a weak delay cell::

  Fanout   Cap    Slew   Delay    Time   Description
       1  19.18  277.29  175.67  561.36 v hold15288/Y (HB4xp67_ASAP7_75t_L)
                 290.59   31.14  592.50 v u_copy/g_buffer[0].value[157]_reg/SI

The repair stage checks slew with estimated wires for the nets that it
creates, before they are routed, and never again once they are.

3. Fix
======

The repair stage now runs twice, each time as a session of its own under
the same script (``flow/scripts/eco.tcl``, commit 70c5dce). The first round
(``5_3_eco``) is the repair of run 14. The second (``5_4_slew``) reads the
parasitics that the first one extracted from its routed database, repairs
slew and capacitance to the limits with no margin, and routes only what it
changed, with the same rebuilt neighbourhoods and the same retries on a pin
without access. With nothing to repair it passes the database on
unchanged. Finishing now reads ``5_4_slew.odb``. On run 14's database, at
8 threads, the second round took 23 minutes and left no slew or
capacitance miss in the flow's extraction. The unchanged case was run once
on its output and changed no cell.

4. Results
==========

Every stage before the repair repeated run 14: global routing +36.1 ps of
setup at SS and +4.4 ps of hold at FF with no overflow, detailed routing to
0 violations (42,757 after the first pass), and the routed database at
+46.6 ps of setup at SS and -3.6 ps of hold at FF on 14 endpoints. The
first round of the repair also repeated run 14: 282 hold endpoints, 252
hold buffers and 3 slew buffers, 2,232 nets rebuilt, 0 violations after
10 passes.

The second round found the one violation of run 14, resized ``hold15288``
to ``BUFx2_ASAP7_75t_L`` and rebuilt the wires of 14 nets on the 5 cells
around it and of 67 nets around the listed access pin::

  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0039] Resized 1 instances.
  ECO cells changed: 1, cells with rebuilt wires: 5, nets: 14

Its route went from 464 violations after the first pass to 0 after the
sixth. The net was routed along the same 129 um path again, so the slew is
met by the stronger driver and the detour itself stays. The extracted
slack after the round is +46.2 ps of setup at SS and +3.9 ps of hold at FF
(+4.0 ps before it).

The stage times are listed below, in seconds.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Time (s)
   * - Synthesis
     - 25
   * - Global placement
     - 379
   * - Detailed placement and repair
     - 82
   * - Clock tree
     - 284
   * - Global routing and repair
     - 510
   * - Detailed routing
     - 3,770
   * - Repair on the routed database, first round
     - 1,549
   * - Repair on the routed database, second round (slew)
     - 1,042
   * - Finishing (fill, GDS)
     - 124

5. Sign-off
===========

The sign-off of ``make signoff`` read the pending rows of commit 70c5dce,
from which the slew row had been removed ahead of the run, and wrote
``runs/signoff.csv``::

  PASS  electrical   13 of 13 items passed, 144 s
  PASS  slack        39 of 39 items passed, 147 s
  PASS  clocks       16 of 16 items passed, 369 s
  OPEN  rtl          5 of 6 items passed, 554 s
          fail registers: 398 of 13217 registers' next states differ from the RTL
  SIGNOFF OPEN hillstar_mxu (not signed off): 27 passed; open: rtl; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

Every check but the RTL proof passed. Setup and hold are met at every corner
in both modes (+46.2 ps of setup at SS, +3.9 ps of hold at FF, +14.1 ps at
SS). The worst slew at SS is 319.4 ps at ``u_lanes/_11066_/A``, 0.6 ps under
the limit, and the worst capacitance 16.05 fF against 23.04 fF. ``drc``
passed (0 violations, 40,208 stock markers), as did ``lvs``, ``routing``,
``lock``, ``clocks`` (clock slew 49.4 ps at TT, port skew 30.1 ps at SS),
``ir`` (1.70%, 11.9 mV), ``power`` (57.8 mW), ``gatesim``, ``coverage``
(99.6% of lines, 99.4% of branches) and ``mutants`` (29 of 30, 19 of 20 in
control logic). The RTL proof fails on the same 398 registers as in runs
09, 12, 13 and 14, and a separate run of that check alone on run 14's
database with sign-off 1.6d gave the same result. It stays listed as a
fault of the sign-off command.

The table compares this run with run 14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 14
     - Run 15
   * - Verdict
     - SIGNOFF OPEN, 26 passed (after pending was updated)
     - SIGNOFF OPEN, 27 passed, in the run itself
   * - Setup WNS at SS (ps)
     - +46.2
     - +46.2
   * - Hold WNS at FF (ps)
     - +4.0
     - +3.9
   * - Pins over the slew limit at SS
     - 2 (worst 382.4 ps)
     - 0 (worst 319.4 ps)
   * - Clock slew at TT (ps)
     - 49.4
     - 49.4
   * - Clock skew at SS / FF (ps)
     - 90.3 / 62.6
     - 90.3 / 62.6
   * - Placed cells
     - 64,862
     - 64,862
   * - Repair stage (minutes)
     - 33
     - 26 + 17

6. Project Checks and Views
===========================

``make checks`` passed the scan stitch, scan shift (8 chains, 13,143
flip-flops) and four-state checks (428 checks). The layout check passed
utilization (57.6%), the SLVT share (226 of 64,862 cells) and the reserved
M7 tracks (0 of 11,251 M7 shapes on a reserved track, 0 of 931 tracks under
a shape of the abstract), and failed on clock skew alone::

  FAIL clk at slow: 12982 registers, insertion 387.5 ps (limit 500), skew 90.3 ps (limit 62.5)
  FAIL clk at fast: 12982 registers, insertion 239.7 ps (limit 500), skew 62.6 ps (limit 62.5)

The netlist read-back matched sign-off's setup and hold in func at both
corners and setup in shift, and missed shift hold on the 10,203 registers
behind the clock gates (4.2 ps at SS against 14.1 ps, 1.8 ps at FF against
3.9 ps). The Liberty read-back missed 14 of 16 figures at SS and 8 at FF by
the same amounts as in run 14. The pins, banks, supply straps, database
obstructions and outline of the final database were compared with odb
against run 13's and are equal, as are the pins and obstructions of the
LEF abstract.

7. Open Items
=============

- The RTL proof of the final netlist, listed as a fault of the sign-off
  command.
- Clock skew, 90.3 ps at SS after three attempts on the tree (run 13).
- The view read-backs, as listed in ``signoff/pending``.
- The worst slew at SS is 0.6 ps under the limit, so a later change of the
  repair can bring a pin over it again. The second round would then repair
  it.
- The cause of the repair route's long detours and of DRT-1231 on untouched
  scan pins is not known.
