==========================================
Run 17: Timing Models Matched to the Block
==========================================

1. Purpose
==========

The Liberty read-back of run 15 found the single model of each corner
more optimistic than the block on 14 of 16 port-group figures at SS and 8 at
FF: up to 31 ps on inputs, 169.8 ps on ``irq`` hold and up to 11 ps on
output setup (Hillstar-MXU Integration Notes, section 1.3). In the same run
the shift-mode netlist read-back left the 10,203 registers behind the clock
gates unclocked. This run builds and tries the fix of both on the build of
commit 038667a from a clean clone with an empty build folder.

2. Causes
=========

``write_timing_model`` leaves out every timing derate, keeps one
clock-to-output arc for each output, taken from the late path, and times
ports that switch in 0 ps. None of the three can be set in the command. For
``irq`` the late path starts at the core reset synchronizer and the early
one at ``u_regs/irq_reg``, so one arc cannot serve both checks. OpenSTA
keeps only the first of two timing groups with the same pins and type, so an
early arc cannot stand beside the late one in one file, while
``read_liberty -max`` and ``-min`` take two libraries for one cell.

The kit's ICG cells give their falling ``CLK`` to ``GCLK`` arc the
condition ``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 it is true, and
OpenSTA disables the unconditional rising arc beside it.

3. Fix
======

``flow/scripts/views_model.py`` writes a late and an early model for each
corner from the raw model. It times the model in a wrapper under the
stand-alone functional constraints, compares each port with the block's own
slack under the same constraints, written for each port by the session of
the stand-alone constraints, and moves the port's arcs by the difference:
setup and recovery arcs by the setup difference, hold and removal arcs by
the hold difference, and clock-to-output arcs by the setup difference in the
late model and the hold difference in the early one. The wrapper's global
derates scale the clock-to-output arcs too, so the step repeats until no
port differs by more than 0.01 ps. ``scripts/read_views_liberty.tcl`` now
compares every port, not each group's worst, with the netlist's slack of the
same constraints, within 1 ps, and ``make views-check`` runs it once more on
a late model in which the setup arc of the input with the least setup
slack is made 20 ps optimistic (``scripts/model_fault.py``), and fails
unless that read-back fails on that port.

``flow/scripts/clock_gate_libs.py`` writes run-time copies of the kit's
sequential libraries in which the ICG cells' falling arc has no condition
(10 arcs in each file). The sessions of the stand-alone constraints and the
netlist read-back read these copies.

4. Trial on the Clock Tree Database
===================================

The whole chain of ``make views views-check`` was run with 3 threads on a
copy of this build's ``4_cts.odb`` as ``final.odb``, with a copy of the flow
folder whose ``views.tcl`` writes the SPEF of ``estimate_parasitics
-placement`` in place of the extraction, and with a ``report.json`` that
holds the netlist's own figures. The generator converged in 5 rounds at
both corners::

    round 1: largest difference 169.723 ps at irq
    round 2: largest difference 8.486 ps at irq
    round 3: largest difference 0.425 ps at irq
    round 4: largest difference 0.021 ps at instr_ready
    round 5: largest difference 0.002 ps at ring_in_data[38]

The offsets at SS lie between 15.2 and 36.7 ps for the setup of the AXI
inputs, and 178.7 ps for the hold of ``irq``. Both Liberty read-backs
passed, with no port more than 0.002 ps from the netlist. The fault model
failed as it must::

    misses:
      axi_wready                   axi_inputs         setup          10.8         30.8    20.000  MISS
    FAIL: 1 figures differ by more than 1 ps
    views-check-liberty-fault: the read-back failed on axi_wready made 20 ps optimistic, as it must

With the kit's libraries the shift read-back counted 10,203 registers
reached by one clock edge and read hold as 20.460 ps at SS. With the copies
it counts none, and reads 10.979 ps at SS and 4.730 ps at FF, the
functional figures, as sign-off reads the shift mode of runs 14 and 15. The
functional read-back gave the same figures with both sets of libraries.

5. Machine
==========

The build ran with 12 threads on a machine of the same kind as run 15's,
and took 2.5 to 3.4 times as long a stage, listed below in seconds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Run 15
     - Run 17
   * - Global placement
     - 379
     - 1,212
   * - Detailed placement and repair
     - 82
     - 275
   * - Clock tree
     - 284
     - 847
   * - Global routing and repair
     - 510
     - 1,296

Global routing and its repair left no overflow, with +39.7 ps of setup at
SS and +5.0 ps of hold at FF in the stage's report.

6. Not Checked
==============

The trial of section 4 ran on placement estimates, not on an extracted
layout, and against the netlist's own figures, not against sign-off. No
release was built with the new models.
