===============================
Run 09: RTL Proof at Each Stage
===============================

1. Purpose
==========

Sign-off's ``rtl`` check passed on the synthesized netlist of run 05 as a
full proof, and failed on the final netlist of run 07: two registers'
next states differed (``rp0_valid``, ``u_regs.write_data``) and 15 netlist
registers had no partner. This run repeats the check on each stage's
database of run 07 to find the step that breaks it.

2. Method
=========

For each stage, a copy of ``signoff/hillstar_mxu.toml`` with ``odb`` set to
that stage's database in ``build/flow`` was run with
``signoff run COPY --only rtl -j 2``. Everything else in the configuration,
the ``[[inserted]]`` entry that holds ``scan_en`` and ``test_mode`` at 0
among it, was unchanged.

3. Results
==========

The table lists the outcome at each stage in the order of the flow.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Database
     - Outcome
     - Detail
   * - ``floorplan.odb``
     - pass
     - 6 of 6 items, 97 s
   * - ``scan.odb`` (scan flip-flops)
     - pass
     - 6 of 6 items, 79 s
   * - ``global_place.odb``
     - pass
     - 6 of 6 items, 94 s
   * - ``stitch.odb`` (chains stitched)
     - fail
     - 41 registers differ, 15 without partner
   * - ``trees.odb``
     - fail
     - as ``stitch.odb``
   * - ``place.odb``
     - fail
     - 2 registers differ, 15 without partner
   * - ``4_cts.odb``, ``5_1_grt.odb``
     - fail
     - as ``place.odb``

The first failing step is the scan stitch. The registers without a partner
are the same at every failing stage::

    note: 15 registers of the final netlist have no partner: scan_lockup_ring,
    u_cache.u_read_adapter1.owner_q4[0]_reg, u_dispatch.issue_instr[59]_reg,
    u_lanes.g_lane[0].u_fma.valid_pipe[0]_reg, ... (12 valid_pipe registers
    of lanes 0 and 1)

The registers that differ change from run to run (41 word registers of the
write scatter at the stitch, ``rp0_valid`` and ``u_regs.write_data`` later).
The check decides them by random runs, and a register without a partner
starts from a random state there, so these differences follow from the
missing partners.

4. Diagnosis
============

The stitch changes no functional connection.
``scripts/check_scan_stitch.py`` compares the two databases pin by pin: the
driver of every input pin other than ``SI`` (143,140 pins), the driver of
every output port other than ``scan_out``, and the cell list. Between
``global_place.odb`` and ``stitch.odb`` it finds no difference, and one added
cell, the lockup latch. With ``SE`` at 0, every scan flip-flop therefore has
the same next state before and after the stitch, and the check passes on the
database before it.

The registers without a partner are duplicates that synthesis keeps apart:
the valid pipelines of lanes 0 and 1 carry the same value, and so do
``owner_q4[0]`` and ``issue_instr[59]`` with other registers of their units.
The check pairs such registers with one register of the design's Verilog
(merged registers), and it does so before the stitch but not after it. A
copy of ``stitch.odb`` with the ``SI`` pins of those 14 registers
disconnected (``build/probe/stitch_probe.odb``) failed in the same way, with
the same 15 registers unpaired and 43 registers differing, so their own
scan inputs are not the cause. What in the stitched netlist stops the
pairing was not found.

Since the stitch provably leaves every functional connection alone, and the
check passes on the database before it, the failure is taken as a fault of
the sign-off command, and the row for ``rtl`` in ``signoff/pending`` is
marked as such.

Two checks of the sign-off command itself cover the same ground on run 07:
``equiv`` passes on the final netlist against the synthesized netlist, and
``rtl`` passes on the synthesized netlist as a full proof (run 05).

5. The Stitch Check
===================

``scripts/check_scan_stitch.py`` runs in ``make checks``. It was seen to fail
on a copy of ``stitch.odb`` in which the ``D`` pin of
``u_dispatch/issue_instr[59]_reg`` was moved to the net of its neighbour::

    u_dispatch/issue_instr\[59\]_reg/D: driver (('u_dispatch/_4317_', 'Y'),)
    became (('u_dispatch/_4316_', 'Y'),)
    143140 input pins compared, 1 cells added, 0 removed, 1 differences
    check_scan_stitch: FAIL

with exit status 1.

6. Not Checked
==============

The stitch was not repeated with another chain order, and no netlist
without the duplicated registers was tried. The probe database named above
is a scratch copy outside the flow. The ``rtl`` check was not run
on ``5_route.odb``, whose netlist equals that of ``5_1_grt.odb``.
