============================================
Run 08: Routing Estimates Against Extraction
============================================

1. Purpose
==========

Global routing of run 07 estimated +10.6 ps setup at SS, and sign-off
measured -110.9 ps on the extracted layout of the same netlist. This run
measures where the 121 ps come from and derives estimate settings that track
extraction.

2. Method
=========

``flow/scripts/estimate_gap.tcl`` sources ``backend_setup.tcl`` and calls
``tree_built``, so both sides use the flow's libraries, corners, constraints
and parasitic settings. It runs in two steps with 4 threads. The routed step
reads ``build/flow/5_route.odb`` with sign-off's extraction of the final
layout (``build/signoff/full2/parasitics/SS.spef`` at slow and ``FF.spef`` at
fast), takes the 20 worst setup paths and the 100 worst endpoints, decodes
the routed wire of every net for its length by layer and its vias, reads the
guides of ``build/backend/route.guide`` and fits the extracted resistance and
capacitance per layer. The estimate step reads ``build/flow/5_1_grt.odb``,
runs ``estimate_parasitics -global_routing`` on its stored routes, times the
same paths through the same pins and the same endpoints, and repeats the
endpoints on ``estimate_parasitics -placement``. The commands were::

    export THREADS=4 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_DIR=flow \
           FLOW_BUILD=build/flow BACKEND_BUILD=build/gap GAP_DIR=build/gap \
           FUNC_SDC=flow/constraints/func.sdc
    GAP_STEP=routed STAGE_INPUT=build/flow/5_route.odb \
      GAP_SPEF_SLOW=build/signoff/full2/parasitics/SS.spef \
      GAP_SPEF_FAST=build/signoff/full2/parasitics/FF.spef \
      GAP_GUIDES=build/backend/route.guide \
      openroad -exit -no_init -threads 4 flow/scripts/estimate_gap.tcl
    GAP_STEP=estimate GAP_RC=flow STAGE_INPUT=build/flow/5_1_grt.odb \
      openroad -exit -no_init -threads 4 flow/scripts/estimate_gap.tcl
    GAP_STEP=estimate GAP_RC=proposed STAGE_INPUT=build/flow/5_1_grt.odb \
      openroad -exit -no_init -threads 4 flow/scripts/estimate_gap.tcl

The routed and flow steps were run through a one-line wrapper that sources
the script and prints the Tcl error trace. Each step takes 2 to 4 minutes.
The two databases hold the same cells with the same masters (``Cells only
here: 0, only routed: 0, other master: 0``). The routed session reproduces sign-off's
worst setup slack, ``worst slack max -110.88``. Eight tie-cell outputs
(``_11__1/L`` to ``_18__8/L``) have no extracted parasitics, and none is on
a compared path.

Given a SPEF that does not exist, the script stops before reading the
database and exits with 1 (path shortened)::

    Error: estimate_gap.tcl, 43 estimate_gap: slow SPEF .../build/gap/missing/SS.spef is missing or empty

3. Where the Gap Comes From
===========================

All 20 paths start at ``u_copy/wr_req_reg`` and end at write registers of
``u_cache/u_write_scatter``. The slack difference of each path splits exactly
into the launch clock, the capture clock, the setup time and the data path.
The means over the 20 paths are given below, from ``gap_flow.rpt``, in ps.
A positive entry makes extracted slack worse.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Mean
     - Range
   * - Data path delay
     - 117.2
     - 96.5 to 143.9
   * - Setup time (slew at D)
     - 4.1
     - 1.1 to 8.8
   * - Launch clock arrival
     - 2.3
     - 2.3
   * - Capture clock arrival
     - -3.8
     - -7.3 to -0.2
   * - Total gap
     - 119.7
     - 98.4 to 144.0

The clock tree is therefore not the cause. The capture clock arrived 26 to
70 ps before the launch clock on the estimates and 28 to 68 ps before it
after routing. The data path carries the gap, and 604 of the 630 ps of stage
differences (each net counted once) fall on the 57 path nets of more than
10 fF. These nets are 49 to 212 um long and run from the arbiter and the
select buffers to the write registers beside the banks.

The path nets, summed over all 92, compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Estimate
     - Extracted
     - Ratio
   * - Capacitance (fF)
     - 1,176.9
     - 1,502.9
     - 1.28
   * - Resistance (kohm)
     - 202.4
     - 211.2
     - 1.04
   * - Length (um), global route and routed
     - 7,237
     - 6,810
     - 0.94

The router took no detours. Routed length is 6% below the global route,
whose length equals the guide length on every path net, and only one short
net came out longer (by 0.7 um). Per unit length, extraction gives
0.221 fF/um on these nets against 0.163 fF/um estimated, so capacitance is
the cause. On the nets of more than 10 fF the slew at the loads rises from
72 to 303 ps estimated to 92 to 413 ps extracted, and the slower inputs add
delay to the next stage as well.

4. Per-Layer Resistance and Capacitance
=======================================

The extracted values per layer come from a least-squares fit over the
30,274 routed signal nets longer than 2 um (``routed_layers.tsv``). Net
resistance is fitted to the routed length per layer and the via count per
cut layer, and net capacitance (ground and coupling) to the length per layer.
A separate least-squares check of the same table, over nets longer than
20, 50 and 100 um, moved the capacitance of every layer by at most
0.025 fF/um. The estimate is the platform's table with the
flow's clock setting.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - R estimate (ohm/um)
     - R extracted (ohm/um)
     - C estimate (fF/um)
     - C extracted (fF/um)
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.203
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.177
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.226
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.201
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.221
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.166
   * - Signal wire
     - 32.3
     - 22.5
     - 0.173
     - 0.202
   * - Clock wire
     - 19.3 (M5)
     - 25.7
     - 0.172
     - 0.194

Extraction gives 10 to 26% more capacitance than the estimate on every
layer. Resistance is right on M5 to
M7 and overestimated on M2 to M4. The fitted via resistances are 17.6 to
17.7 ohm on V1 to V3, 12.2 ohm on V4 and V5 and 8.6 ohm on V6, within
0.5 ohm of the platform values, which are also the cut resistances that
sign-off extracts with. The signal and clock wire rows are the fit averaged
by routed length. The 1,298 fitted clock nets lie 60% on M2 and M3 (19,600
of 32,550 um), so their average is well above the M5 value the flow takes.

5. Proposed Estimate Settings
=============================

The proposal takes the fitted layer values and the length-weighted wire
values, and keeps the platform's via values::

    set_layer_rc -layer M2 -resistance 2.97e-02 -capacitance 2.03e-01
    set_layer_rc -layer M3 -resistance 3.13e-02 -capacitance 1.77e-01
    set_layer_rc -layer M4 -resistance 1.80e-02 -capacitance 2.26e-01
    set_layer_rc -layer M5 -resistance 1.90e-02 -capacitance 2.01e-01
    set_layer_rc -layer M6 -resistance 1.19e-02 -capacitance 2.21e-01
    set_layer_rc -layer M7 -resistance 1.25e-02 -capacitance 1.66e-01
    set_wire_rc -signal    -resistance 2.25e-02 -capacitance 2.02e-01
    set_wire_rc -clock     -resistance 2.57e-02 -capacitance 1.94e-01

They are applied after the flow's setup in the estimate step of
``estimate_gap.tcl`` (``GAP_RC=proposed``). ``backend_setup.tcl`` is
unchanged. The 100 worst routed endpoints compare with their estimates as
follows, extracted minus estimated slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Global-route estimate
     - Flow settings
     - Proposed settings
     - Target
   * - Worst estimated slack of the 100
     - +10.8
     - -65.0
     - -110.9 (extracted)
   * - Mean difference
     - -97.6
     - -30.3
     -
   * - Worst difference
     - -132.3
     - -64.5
     -
   * - Within 15 ps
     - 0 of 100
     - 15 of 100
     - 100 of 100

The proposal cuts the mean gap by two thirds but misses the 15 ps target.
On the 20 paths the data path is still 45.6 ps short on average, and the
clock now arrives 10.7 ps (launch) and 12.9 ps (capture) later than
extracted. Extraction still gives the path nets 8.5% more capacitance than the
estimate. They carry 0.221 fF/um against 0.207 fF/um for all signal nets
over 30 um, with about the same share of coupling (65% against 64%), so a
design-wide fit falls short on them. Extraction also gives them 19.5% more
resistance than the lower M2 to M4 values estimate, and the worst single
stage (``_0580_``, 190 um, 7.0 kohm extracted against 4.7 kohm estimated)
kept a 43.7 ps difference.

Until the estimates are closer, global routing must carry a setup margin of
65 ps with the proposed settings, or 132 ps with the present ones, to cover
the worst 100 endpoints of this layout. The margin is measured on one
layout and one region of it.

6. What Was Not Checked
=======================

- Only the slow corner was compared. The fast SPEF was read but no fast
  path was examined.
- Both sides used the flow's setup, not sign-off's. The worst slack agrees
  (-110.88 ps), but sign-off's own endpoint slacks were not compared one by
  one.
- The proposal with the platform's resistance on M2 to M4 and the fitted
  capacitance was not run, although the path-net resistance suggests it
  would track better. Neither setting was tried in repair, and the effect
  on placement estimates was measured only. Extracted minus placement slack
  on the 100 endpoints was -195.9 ps on average with the flow's settings
  and -155.8 ps with the proposal.
- The length thresholds of section 4, the 30 um comparison and the coupling
  shares of section 5 were computed from the script's tables by a short
  numpy check that is not part of the repository.
- The fits report no residuals. Pin-access and via capacitance is folded
  into the layer values, as the capacitance fit has no other term.
- The SPEF reader takes the total of each ``*D_NET`` and the sum of its
  resistors, and skips lines of other sections without counting them.
- Only a missing SPEF was tried as a bad input. Missing routed tables and a
  wrong step name stop the script by the same checks but were not run.
