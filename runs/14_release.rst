==========================
Run 14: Release Run of 1.0
==========================

1. Purpose
==========

Run 13 left hold at FF open by 2.5 ps on 7 endpoints after the repair on the
routed database, because the repair's detailed route rebuilt every net and
moved the hold slack by up to 6 ps, more than the 2 ps hold margin. This run
raises the repair's hold margin to 8 ps and is the release run of version
1.0. It was started as ``make signoff`` with 12 threads in a clean clone of
commit 382dd9b.

2. Synthesis to Detailed Routing
================================

Every stage up to detailed routing repeated run 13 exactly, as its inputs
were unchanged. Global routing read +36.1 ps of setup at SS and +4.4 ps of
hold at FF with no overflow, and detailed routing needed the same 22 passes
(42,757 violations after the first, 0 after the last). The routed database
read +46.6 ps of setup at SS and -3.6 ps of hold at FF on 14 endpoints, as
in run 13.

The stage times are listed below, in seconds.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Time (s)
   * - Synthesis
     - 26
   * - Global placement
     - 406
   * - Detailed placement and repair
     - 92
   * - Clock tree
     - 319
   * - Global routing and repair
     - 506
   * - Detailed routing
     - 3,928
   * - Repair on the routed database, third attempt
     - 2,009
   * - Finishing (fill, GDS)
     - 175

3. Repair on the Routed Database
================================

With the 8 ps margin the repair found 1,461 hold endpoints and inserted
1,433 hold buffers and 3 slew buffers. The wires of 10,223 nets on the
1,436 changed cells and their neighbours were rebuilt. The stage's detailed
route visits the whole die in its first pass, with the track assignment and
the memory of the first detailed routing, and that pass left 56,994
violations (42,757 in the first detailed routing). After its second pass
(11,545 violations) it stopped on a flip-flop that the repair had not
touched::

  [ERROR DRT-1231] Pin u_dma/u_store/g_entry\[0\].entry_data\[62\]_reg/SI does not have access point

The stage then rebuilt the wires of the 27 nets within 1 um of that pin and
routed again in the same session. That route started as from scratch and
stalled: 59,056 violations after its first pass, 13,708 after its fourth
and 10,794 after its ninth, on every layer from M2 to M7 (3,483 shorts and
4,272 end-of-line keep-out markers among them). It was stopped. In run 13
the same kind of second route had converged, but both show that a detailed
route after a failed one in the same session does not start from the
database alone.

The stage now runs each attempt in a session of its own. An attempt that
stops with DRT-1231 lists the pins in the build folder, and the next one
repeats the repair and also rebuilds the wires around those pins. The pin
above is listed in ``flow/eco_access_pins.txt``, which every attempt reads,
so the route of this layout starts with its neighbourhood rebuilt. The
stage ran again from commit 364da7b in the same build folder. Its inputs up
to detailed routing were unchanged, so no earlier stage ran again.

That attempt repeated the repair, rebuilt the 27 nets around the listed pin
and passed the point of the earlier stop, but converged far more slowly than
the first detailed routing, as the table below shows. After 10 passes it
still had 2,023 violations and lost 4 to 9% a pass, at 4 minutes a pass, so
it was stopped. The 1,433 hold buffers stand in the dense scan-input
neighbourhoods of the copy buffer and the DMA store. The hold margin was set
to 5 ps (commit 6a7e89d), which covers most of run 13's drift of up to
6 ps, and the stage ran a third time. It found 282 hold endpoints and
inserted 252 hold buffers and the same 3 slew buffers. The wires of 2,232
nets on the 255 changed cells and their neighbours, and of 38 more nets
around the listed pin, were rebuilt.

The violations after each pass of the detailed routes are compared below.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pass
     - Detailed routing
     - Repair, 8 ps, second route in one session
     - Repair, 8 ps, own session
     - Repair, 5 ps, own session
   * - 0
     - 42,757
     - 59,056
     - 56,955
     - 11,679
   * - 1
     - 15,074
     - 27,362
     - 11,529
     - 2,076
   * - 3
     - 2,159
     - 13,708
     - 4,743
     - 292
   * - 6
     - 271
     - 11,269
     - 2,641
     - 26
   * - 9
     - 83
     - 
     - 2,023
     - 0
   * - last
     - 0 (pass 21)
     - 10,794 (pass 8), stopped
     - 2,023 (pass 9), stopped
     - 0 (pass 9)

The third attempt's route ended with no violation after 10 passes, and the
stage took 33 minutes. The repaired database, extracted in the stage, read
+46.2 ps of setup at SS and +4.0 ps of hold at FF, against +46.6 ps and
-3.6 ps on 14 endpoints before the repair.

4. Sign-off
===========

``make signoff`` went on to the views, the project's checks, the sign-off
and the view read-backs. Its sign-off read the pending rows of commit
6a7e89d and gave SIGNOFF FAIL with 25 checks passed: ``slack`` failed
because nothing failed any more under run 13's hold row, ``electrical`` on
the 2 slew pins below, and ``rtl`` was open. The pending rows were then
brought to this run (hold removed, a slew row added), and a sign-off run of the same database with ``--record`` gave
SIGNOFF OPEN with 26 checks passed, rtl and electrical open, and wrote
``runs/signoff.csv``::

  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst u_copy/g_buffer[0].value[157]_reg/SI 0.3824 ns
          (at most 0.32), hold15288/Y 0.3723 ns (at most 0.32)
  OPEN  rtl          5 of 6 items passed
          fail registers: 398 of 13217 registers' next states differ from the RTL
  SIGNOFF OPEN hillstar_mxu (not signed off): 26 passed; open: rtl, electrical

Setup and hold are met at every corner in both modes (+46.2 ps of setup at
SS, +4.0 ps of hold at FF, +14.1 ps at SS). The two slew pins are the
output of a hold buffer (``HB4xp67``) that the repair inserted on a scan
input of the copy buffer, and that scan input. The repair stage repairs slew
before it inserts hold buffers and does not check their loads again once
routed. ``drc`` passed (0 violations in 54 of 270 windows, 40,220 stock
markers), as did ``lvs``, ``routing``, ``clocks`` (clock slew 49.4 ps at TT),
``ir`` (1.70%, 11.9 mV), ``power`` (57.8 mW), ``gatesim`` and ``mutants``
(29 of 30, 19 of 20 in control logic). The RTL proof fails as in runs 09,
12 and 13 and stays listed as a fault of the sign-off command.

The table compares this run with run 13.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 13
     - Run 14
   * - Setup WNS at SS (ps)
     - +48.5
     - +46.2
   * - Hold WNS at FF (ps)
     - -2.5 (7 endpoints)
     - +4.0
   * - Hold buffers of the repair
     - 51
     - 252
   * - Pins over the slew limit at SS
     - 0
     - 2
   * - Clock slew at TT (ps)
     - 51.2
     - 49.4
   * - Clock skew at SS / FF (ps)
     - 90.9 / 62.6
     - 90.3 / 62.6
   * - Clock insertion at SS (ps)
     - 387.1
     - 387.5
   * - Placed cells
     - 64,661
     - 64,862
   * - Standard-cell area (um2)
     - 10,562
     - 10,583
   * - Repair stage (minutes)
     - 76
     - 33 (third attempt)

5. Project Checks and Views
===========================

``make checks`` passed the scan stitch, scan shift (8 chains, 13,143
flip-flops) and four-state checks (428 checks, no control output X after
reset). The layout check passed utilization (57.6%), the SLVT share (226 of
64,862 cells, 0.3%) and the reserved M7 tracks (no shape on any of the 931
tracks, in the layout and in the abstract), and failed on clock skew alone::

  FAIL clk at slow: 12982 registers, insertion 387.5 ps (limit 500), skew 90.3 ps (limit 62.5)
  FAIL clk at fast: 12982 registers, insertion 239.7 ps (limit 500), skew 62.6 ps (limit 62.5)

Both read-backs of the views ran. The netlist read-back matched sign-off's
setup and hold to 0.001 ps in func at both corners and setup in shift.
In shift it now counts the 10,203 registers behind the clock gates that
OpenSTA leaves without a rising clock with the kit's clock gate model and
``SE`` at 1, and misses on them and on hold (4.2 ps at SS against 14.1 ps,
1.8 ps at FF against 4.0 ps). The Liberty read-back, with the reset ports'
arcs from the ideal-clock model and the reset bounds applied at the macro's
pins, agrees on the reset groups' setup (-2.1 ps and -0.2 ps at SS, against
112 ps and 273 ps in run 13) and still misses 14 of 16 figures at SS and 8
at FF, from the derates, the single output arcs and the ideal input
transitions that the timing models cannot carry (Hillstar-MXU Integration
Notes, section 1.3). Both stay listed as misses.

6. Open Items
=============

- Slew at SS on 2 pins behind one repair hold buffer (382.4 ps against
  320 ps). The repair stage needs a slew round on the routed and repaired
  database, or a slew check of its hold buffers' loads, before the next
  release. No attempt has been made yet.
- Clock skew, 90.3 ps at SS after three attempts on the tree (run 13).
- The RTL proof of the final netlist, listed as a fault of the sign-off
  command.
- The cause of DRT-1231 on untouched scan pins in the repair's route is not
  known. The stage works around it by rebuilding the wires near a listed
  pin, in a new session.
- The view read-backs, as listed in ``signoff/pending``.
