================================================
Run 12: Full Flow and Sign-off of the Write Port
================================================

1. Purpose
==========

Run 11 took the RTL with the two-stage write port to global routing with no
overflow and +39.5 ps of setup slack at SS. This run builds the same RTL with
the same flow from a clean checkout of commit ddb6095, with ``make signoff``
and 12 threads (the count now set in ``flow/settings``), through detailed
routing, the repair stage on the routed database, the views, the project's
own checks and the full sign-off.

2. Placement to Detailed Routing
================================

Placement, the clock tree and global routing repeat run 11's figures
exactly (``5_1_grt_slack.txt``), so the thread count did not change them.
The stage times were as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Wall time (s)
   * - Synthesis
     - 31
   * - Global placement
     - 332
   * - Detailed placement and repair
     - 75
   * - Clock tree
     - 254
   * - Global routing and repair
     - 528
   * - Detailed routing
     - 3,917
   * - Finishing (fill, GDS)
     - 177

Global routing left no overflow. Detailed routing ended with no violation
after 13 passes (``[INFO DRT-0199] Number of violations = 0.``). The M2
spacing marker that run 07 left at bank 4 did not come back.

3. Repair on the Routed Database
================================

The repair stage read the router's parasitics and found the routed layout
at +50.6 ps of setup at SS and -3.0 ps of hold at FF. It inserted 182
buffers for 168 slew violations and 221 hold buffers (hold +5.0 ps on its
estimates), then stopped in detailed routing after 2 minutes::

  [ERROR DRT-1231] Pin u_copy/g_buffer\[1\].value\[202\]_reg/SE does not have access point

The flip-flop was not touched by the repair. A second attempt kept every new
and resized cell one site from its neighbours during legalization, and
stopped on the same pin, so an abutting new cell is not the cause. The stage
now rebuilds the wires of every net within 1 um of such a pin and routes
again, at most four times (``ECO_ROUTE_RETRIES``). In the third attempt
the router stopped on the same pin, the stage rebuilt the wires of 55 nets
within 1 um of it, and the second detailed route passed pin access and was
still converging when this record was written (54 violations after pass 13, from 487 after pass 7). That routed and repaired
database has not been finished or signed off, so the sign-off below ran on
the routed database without the repair (``make signoff
ROUTED_ODB=build/flow/5_route.odb``).

4. Sign-off
===========

Sign-off 1.6d gave SIGNOFF FAIL with 22 checks passed. The failed and open
checks are listed below with the tool's own lines. After the pending rows
were brought up to date, a second sign-off run of the same layout with
``--record`` gave SIGNOFF OPEN with 24 checks passed and rtl, slack and
clocks open, and wrote ``runs/signoff.csv``.

::

  FAIL  slack        hold/func/FF: -0.003002 ns (at least 0), u_cache/u_arbiter/bank_we[6]_reg/QN
                     to u_cache/u_bank6/u_sram/we_in; 7 of 27639 endpoints miss, by 0.005687 ns in all
  OPEN  clocks       slew/func/TT: 91.52 ps (at most 60), u_copy/head[1]_reg/CLK; 8 of 13150 pins over
  OPEN  rtl          registers: 398 of 13217 registers' next states differ from the RTL
  FAIL  routing, electrical, slack
                     nothing fails under the pending rows for setup, slew, capacitance and
                     routing rules: remove the row
  FAIL  record       figures of run 07 in runs/signoff.csv

Setup is met in both modes at every corner (+50.6 ps at SS), with no slew,
capacitance or routing violation, so those four pending rows were removed
and the record was rewritten from a sign-off run of this layout with
``--record``. ``drc`` passed (0 violations in 54 of 270 windows, 40,932
stock markers), as did ``lvs``, ``ir`` (1.70%, 11.9 mV), ``power`` (57.8 mW)
and ``gatesim``.

The table compares this run with run 07, the last full sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 07
     - Run 12
   * - Setup WNS at SS (ps)
     - -110.9
     - +50.6
   * - Hold WNS at FF (ps)
     - -5.2
     - -3.0 (7 endpoints)
   * - Pins over the slew limit at SS
     - 1,096
     - 0
   * - Clock pins over 60 ps at TT
     - 113 (125 ps)
     - 8 (91.5 ps)
   * - Clock skew at SS / FF (ps)
     - 148.5 / 101.3
     - 91.4 / 54.8
   * - Clock insertion at SS (ps)
     - 439.8
     - 366.4
   * - Routing violations
     - 1
     - 0
   * - Standard-cell area (um2)
     - 9,728
     - 10,568

5. Project Checks and Views
===========================

``make checks`` passed the scan stitch, scan shift (8 chains, 13,143
flip-flops) and four-state checks and failed the layout check on clock skew
alone (91.4 ps at slow against 62.5 ps). The netlist read-back of the views
matched sign-off's setup and hold within 2 ps in func at both corners and
missed in shift at SS on hold (7.1 ps against sign-off's 11.2 ps), the
difference already listed for the ICG models. The Liberty read-back did not
run because make stopped at that miss.

6. Open Items
=============

- Hold at FF, -3.0 ps on bank 6's write enable, waits for the repair stage.
- Clock slew on 8 pins and the skew at SS need a further change of the tree.
- The RTL proof fails from the scan stitch on, as in run 09, and stays
  listed as a fault of the sign-off command.
