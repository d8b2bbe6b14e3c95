==========================================
Hillstar-MXU Integration Notes
==========================================

Hillstar-MXU is delivered as one flat ASAP7 hard macro with the top cell
``hillstar_mxu``. It holds eight ``fakeram_256x64`` banks and 13,155 scan
flip-flops (run 22), runs on ``clk`` at 800 MHz and on ``ring_clk`` at
50 MHz, and meets the SoC at an instruction port, an AXI4 manager port, an
interrupt, the configuration ring and eight scan chains. The function of
each port is specified in the Hillstar-MXU Interface Specification.

1. Macro outline and views
==========================

1.1 Outline
-----------

The outline is 178.752 um wide and 149.310 um high (1.197:1), with the origin
at the lower-left corner. The standard-cell rows are inset by 1.08 um on each
side, which leaves a core of 176.580 x 147.150 um. The width is
931 x 0.192 um, as section 4 requires.

The outline was frozen with the RTL at commit 3daa481, and the floorplan
stage no longer recomputes it from the netlist. It was derived from the cell
area of that netlist with scan flip-flops (8,618.7 um2) as the Hillstar-MXU
Specification, section 9.1, describes, and gives a starting utilization of
46.9% (run 03, ``build/flow/floorplan.rpt``). A SoC floorplan can plan with
this size. Run 22, the build of release 1.3, routed the same outline and
floorplan, and the views of section 1.2 come from that layout.
The block is not signed off yet (section 8).

The banks are placed as listed below (run 03, ``build/flow/place.odb``). The
routed layouts of runs 13 and 15 (``build/flow/final.odb``) hold them at the
same positions and orientations, and the layout check of ``make checks``
found them there in run 22. Each position is the lower-left corner of the
bank's 16.720 x 42.000 um abstract.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 17 17

   * - Instance
     - Edge
     - Orientation
     - x (um)
     - y (um)
   * - ``u_cache/u_bank0/u_sram``
     - west
     - MY
     - 1.080
     - 106.224
   * - ``u_cache/u_bank1/u_sram``
     - west
     - MY
     - 1.080
     - 60.192
   * - ``u_cache/u_bank2/u_sram``
     - west
     - MY
     - 1.080
     - 14.208
   * - ``u_cache/u_bank3/u_sram``
     - north
     - MY
     - 64.638
     - 106.224
   * - ``u_cache/u_bank4/u_sram``
     - north
     - R0
     - 97.416
     - 106.224
   * - ``u_cache/u_bank5/u_sram``
     - east
     - R0
     - 160.920
     - 106.224
   * - ``u_cache/u_bank6/u_sram``
     - east
     - R0
     - 160.920
     - 60.192
   * - ``u_cache/u_bank7/u_sram``
     - east
     - R0
     - 160.920
     - 14.208

1.2 Views
---------

The hand-off views are written by ``make views`` from the routed layout after
the repair on the routed database (``build/flow/final.odb``) into the
directory ``build/views``. They are built files that are not kept in the
repository. The views of release 1.3 come from run 22, whose sign-off meets
setup and hold at every corner (section 8). The rules are in
``flow/views.mk``, which the top-level Makefile includes. The views are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 12 30

   * - View
     - File in ``build/views``
     - Corner
     - Written by
   * - Layout (GDS)
     - ``hillstar_mxu.gds``, a copy of ``build/flow/final.gds``
     - all
     - ``make finish``
   * - Abstract (LEF)
     - ``hillstar_mxu.lef``
     - all
     - ``flow/scripts/views.tcl``
   * - Timing model, late
     - ``hillstar_mxu_slow_late.lib``, ``hillstar_mxu_fast_late.lib``
     - SS, FF
     - ``flow/scripts/views.tcl``, ``flow/scripts/views_model.py``
   * - Timing model, early
     - ``hillstar_mxu_slow_early.lib``, ``hillstar_mxu_fast_early.lib``
     - SS, FF
     - ``flow/scripts/views.tcl``, ``flow/scripts/views_model.py``
   * - Netlist
     - ``hillstar_mxu.v``
     - all
     - ``flow/scripts/views.tcl``
   * - Parasitics (SPEF)
     - ``hillstar_mxu.spef``
     - SS and FF
     - ``flow/scripts/views.tcl``
   * - Functional constraints
     - ``func_slow.sdc``, ``func_fast.sdc``
     - SS, FF
     - ``flow/scripts/views_sdc.tcl``
   * - Shift constraints
     - ``shift_slow.sdc``, ``shift_fast.sdc``
     - SS, FF
     - ``flow/scripts/views_sdc.tcl``

The SS corner is 0.63 V and 100 C, the FF corner 0.77 V and 0 C. The
netlist leaves out taps and fillers. The final database and DEF stay in
``build/flow``.

Each corner has a late model for setup and an early model for hold. An SoC
reads both (in OpenSTA, ``read_liberty -max`` for the late and
``read_liberty -min`` for the early model; other tools take them as a
maximum and a minimum library). Neither model alone is safe for both checks,
and the header of each says so.

Both models start from one raw model of the corner, which
``write_timing_model`` writes in a session that loads only that corner,
because with both corners loaded the fast model would take the slow
clock-to-output. The session extracts the routed layout with the kit's
rules, reads the result back and times the functional mode, with
``scan_en`` and ``test_mode`` at 0, no driving cell on the inputs and
propagated clocks, so the clock insertion delay lies inside the arcs. The
raw model leaves out the timing derates, keeps one clock-to-output arc for
each output, taken from the late path, and counts from ports that switch in
0 ps. ``flow/scripts/views_model.py`` therefore moves the arcs of each port
by an offset. It times the model in a wrapper under the stand-alone
functional constraints of the corner and compares each port's setup and
hold slack with the block's own slack under the same constraints, which the
session of the stand-alone constraints writes for every port. The setup and
recovery arcs of an input move by its setup difference and its hold and
removal arcs by its hold difference. The clock-to-output arcs of an output
move by its setup difference in the late model and by its hold difference in
the early model. The global derates of the constraints also scale the
clock-to-output arcs in the wrapper, so the generator repeats the step until
no port differs by more than 0.01 ps. Transition tables, pin capacitances
and the clock tree arcs stay as ``write_timing_model`` wrote them, and the
header of each model lists the offsets by port group. The offsets hold at
the drivers and loads of the constraints (``BUFx4_ASAP7_75t_L`` on every
input, 10 fF on every output). At other transitions and loads the tables
carry the dependence that ``write_timing_model`` measured.

In run 22 the generator met that bound in five rounds at each corner, and
the largest remaining difference was 0.002 ps
(``build/backend/logs/views_model_slow.log`` and ``views_model_fast.log``). The offsets it
applied reach 31.4 ps on the setup arcs of the AXI inputs and 186.2 ps on
the hold arc of ``irq`` at SS, as the header of
``hillstar_mxu_slow_late.lib`` and ``hillstar_mxu_slow_early.lib`` lists.

Release 1.1 was handed over with one model for each corner, written by
``write_timing_model`` alone (run 15). Its differences from the block are
listed in section 1.3, and an SoC that uses it must reduce its port slack by
them.

The kit's extraction rules (``rcx_patterns.rules``) hold a single RC corner,
one density model. Sign-off extracts the layout once with the same rules and
times SS, FF and TT on that one result. One SPEF therefore serves both
corners. It is the extraction of the SS session. In run 07 its values
equalled those of the sign-off extraction, from which it differed only in the
hierarchy divider of its names. That comparison has not been repeated for a
later run.

The bank has a typical view only (0.7 V, 25 C), which is read at both
corners with a derate of 10%. Every figure that rests on it is an estimate.
In the functional mode no arc of the models passes a bank, as traced from the
bank pins to the ports when the models are written, so the banks enter the
models only as loads with the pin capacitance of that view. The header of
each Liberty file says so. In the netlist and SPEF, paths through a bank are
estimates in the same way.

The constraints of section 5 count the port budgets from the mean clock
arrival through a procedure of the sign-off tool, which an integrator does not
have. The hand-off SDC files stand alone instead, one for each mode and
corner. For each of them a session reads the released database with the
hand-off SPEF and the repository's constraints of that mode, as sign-off
does, and takes the register that the procedure chooses as nearest the mean.
The late and early clock arrival at that register, derates included, then
replace the reference pin. The late arrival is added to each max input delay
and subtracted from each max output delay, and the early arrival likewise
for the min delays. Each file names the register and the two arrivals in its
comments, and says that it is generated and from what. The arrivals of
run 22, taken from those comments, are listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 10 52 14 14

   * - Mode
     - Corner
     - Register (clock pin)
     - Late
     - Early
   * - func, shift
     - SS
     - ``u_divider/divisor_mantissa[10]_reg``
     - 351.495
     - 306.769
   * - func, shift
     - FF
     - ``u_lanes/g_lane[0].u_fma/partial_row[0][86]_reg``
     - 211.049
     - 186.268
   * - both
     - SS
     - ``u_ring/status[27]_reg`` (``ring_clk``)
     - 88.230
     - 74.365
   * - both
     - FF
     - ``u_ring/write_data[4]_reg`` (``ring_clk``)
     - 51.906
     - 44.335

The rows without a clock name are those of ``clk``. The mean arrival of
``clk`` that the sessions measured, 329.132 ps at SS and 198.660 ps at FF in
both modes, equals that of sign-off's clock checks in run 22 (329.1 ps and
198.7 ps), so both modes name the same registers. The sessions read the
clock gates without the condition of their falling arc (section 1.3), which
keeps the 10,203 registers behind the gates in the mean in the shift mode.
In run 15, before that change, the shift files took the mean over the free
registers only and named other registers, whose early arrivals lay 15.4 ps
(SS) and 10.1 ps (FF) below those of the functional files. The hold slack
of every core port in the shift mode moved by that amount, in opposite
directions for inputs and outputs. The views of releases 1.2 and 1.3 do
not have that difference.

The SDC files propagate the clocks and set the derates. Sign-off also times
recovery, removal and clock gating checks, which the read-back of
section 1.3 enables in OpenSTA by the variables
``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``.

1.3 Reading the views back
--------------------------

Two scripts read the views back in fresh OpenSTA sessions, and
``make views-check`` runs both after ``make views``. Each fails when a
figure differs from its reference by more than its tolerance.

``scripts/read_views_netlist.tcl`` reads the kit's libraries of one corner,
the netlist, the stand-alone SDC of one mode and the SPEF. It compares the
worst setup and hold slack with the sign-off figures in
``$(SIGNOFF_OUT)/report.json`` within 2 ps. It also compares the worst setup
and hold slack of each port group of the SDC with those that the same
constraints give with the reference pins, in the session that wrote the SDC,
within the same tolerance. The results for run 22 are listed below, in ps,
against its full sign-off (``make views-check``, ``build/signoff/full``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 20 18

   * - Mode
     - Corner
     - Check
     - Sign-off
     - Read back
     - Result
   * - func
     - SS
     - setup, hold
     - 71.230, 19.770
     - 71.230, 19.770
     - pass
   * - func
     - FF
     - setup, hold
     - 352.113, 4.843
     - 352.113, 4.843
     - pass
   * - shift
     - SS
     - setup, hold
     - 767.388, 19.770
     - 767.388, 19.770
     - pass
   * - shift
     - FF
     - setup, hold
     - 998.299, 4.843
     - 998.299, 4.843
     - pass

Every port group agrees with the reference pins within 0.001 ps in both
modes and corners. The script also counts the registers that a clock
reaches on one edge only, as a miss, because their checks would otherwise
drop out of the worst slack unseen. In runs 20 and 22 it counted none. In run 15 it
read the kit's sequential libraries, and in the shift mode these were the
10,203 registers behind the clock gates (section 1.2), so the shift
read-back of release 1.1 missed at both corners (hold 4.2 ps at SS against
sign-off's 14.1 ps, 1.8 ps at FF against 3.9 ps).

The kit's ICG cells give their falling ``CLK`` to ``GCLK`` arc the
condition ``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 it is true, and
OpenSTA then disables the rising arc, which has no condition. An integrator
who times the shift mode in OpenSTA must read the sequential libraries with
that ``when`` (and its ``sdf_cond``) removed from the ICG cells, which
changes no arc of the function. ``flow/scripts/clock_gate_libs.py`` writes
such copies at run time, 10 arcs a file, and since run 17 the sessions of
the stand-alone constraints and the netlist read-back read them. In the
trial of run 17 (placement estimates, ``runs/17_timing_models.rst``) and in
runs 20 and 22 on the release layouts the shift read-back then counted no register
reached by one edge, and its hold equalled the functional hold at both
corners, as sign-off reads it. The functional figures did not change.

``scripts/read_views_liberty.tcl`` instantiates the macro in a wrapper with
the same ports, reads the late model with ``-max`` and the early model with
``-min``, reads the functional SDC of the corner and compares the setup and
hold slack of every port with the netlist's of the same constraints. The
tolerance is 1 ps. The generator leaves no port more than 0.01 ps from the
block, the Liberty tables keep five decimals, and the session that writes
the SDC and the netlist read-back agree on every port group within
0.001 ps (runs 15 and 20), so a difference of 1 ps means a fault and not rounding.
Constraints that name cells inside the block find nothing in the wrapper
and are left out (the disabled reset arcs and the bank derates). The reset
bounds (``set_max_delay 1250 -ignore_clock_latency`` from ``rst_n`` and
``ring_rst_n``) are applied at the macro's pins of those ports instead,
which covers the same paths because those ports reach only the reset
synchronizers with ``test_mode`` at 0. A setup arc of a timing model
credits the capture clock's latency, which the bound ignores, so the view
writer takes the raw arcs of these two ports from a second model written
with ideal clocks. An SoC must bound both ports in the same way at the
macro's pins, since without the bound their arcs are pessimistic by about
the latency. The global derates of the SDC apply to the models' delay arcs
in the wrapper, and the offsets include them, so an SoC that applies its
own derates to the macro counts them twice, which is pessimistic.

``make views-check`` then reads a late model of SS in which the setup arc
of the input with the least setup slack is made 20 ps optimistic
(``scripts/model_fault.py``), and fails unless the read-back fails on that
port. In run 22, on the release layout, both models passed at SS and FF
with no port more than 0.003 ps from the netlist, and the faulty model
failed on ``axi_rresp[0]`` (``axi_wready`` in run 20). The largest
differences of run 22, model less block with positive optimistic, were
0.003 ps at SS on the setup of ``ring_in_data[31]``, pessimistic, and
0.002 ps at FF on the hold of ``instr_ready``, in
``build/views/check/liberty_slow.txt`` and ``liberty_fast.txt``. The
tolerance of 1 ps stands against them as stated above.

Release 1.1 was handed over with one model of ``write_timing_model`` for
each corner. Its read-back in run 15 compared each port group's worst slack
with the netlist's within 5 ps and failed at SS on 14 of the 16 figures
and at FF on 8 of them, by the same amounts as in run 14: up to 31 ps more
slack in the model on inputs, 169.8 ps on ``irq`` hold at SS and up to
11 ps on output setup.
The causes are those that the late and early models correct (section 1.2).
``write_timing_model`` leaves out every timing derate: a model written with
derates of 2.0 and 0.5 came out identical to one written with 1.05 and
0.95 (trial sessions on run 13's data). At ``irq`` the late path starts at
the core reset synchronizer (``u_core_reset/stage2_reg``, 693 ps at SS) and
the early one at ``u_regs/irq_reg`` (431 ps), which gives the large hold
difference, and at the other outputs the early clock latency of the
launching register lies about 8.5 ps below the late one. Every port, ``clk``
included, switched in 0 ps, and the first clock buffer was 6.6 ps faster
than in the block. An SoC that uses the models of release 1.1 must take
port timing from the netlist and SPEF, or reduce the models' slack by the
differences above.

2. Pins by edge
===============

All 555 signal pins lie on the south, west and east edges, and the north edge
has none. Pins on the south edge are on M5, those on the west and east edges
on M4. Each pin is a rectangle 0.024 um wide that reaches 0.500 um into the
die from its edge, and all of them are locked. The positions below are pin
centres, measured from the die's left edge on the south edge and from its
bottom edge on the west and east edges. They were read from run 03
(``build/flow/place.odb``) and are the same in its clock-tree database
(``build/flow/4_cts.odb``) and in the routed layout of run 13
(``build/flow/final.odb``). Bus bits ascend from west to east and from south
to north. South pins use only the M5 tracks clear of the M5 straps, so their
spacing is not uniform. West and east pins stand on every fourth M4 track,
0.192 um apart.

2.1 South edge
--------------

The south edge carries all ports other than those of the ring, between the
bank columns, in the order listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 10 28

   * - Interface
     - Port
     - Dir
     - Layer
     - x (um)
   * - Scan inputs
     - ``scan_in[0:7]``
     - in
     - M5
     - 23.676 to 25.356
   * - Instruction port
     - ``instr_data[0:63]``
     - in
     - M5
     - 26.556 to 42.924
   * -
     - ``instr_ready``
     - out
     - M5
     - 43.164
   * -
     - ``instr_valid``
     - in
     - M5
     - 43.404
   * - Interrupt
     - ``irq``
     - out
     - M5
     - 44.988
   * - AXI read address
     - ``axi_araddr[0:39]``
     - out
     - M5
     - 46.188 to 56.364
   * -
     - ``axi_arlen[0:7]``
     - out
     - M5
     - 56.604 to 58.284
   * -
     - ``axi_arready``
     - in
     - M5
     - 58.524
   * -
     - ``axi_arvalid``
     - out
     - M5
     - 58.764
   * - AXI read data
     - ``axi_rdata[0:127]``
     - in
     - M5
     - 59.964 to 95.772
   * -
     - ``axi_rlast``
     - in
     - M5
     - 96.012
   * -
     - ``axi_rready``
     - out
     - M5
     - 96.252
   * -
     - ``axi_rresp[0:1]``
     - in
     - M5
     - 96.492 to 96.732
   * -
     - ``axi_rvalid``
     - in
     - M5
     - 96.972
   * - Clock, reset and test
     - ``clk``
     - in
     - M5
     - 98.172
   * -
     - ``rst_n``
     - in
     - M5
     - 98.988
   * -
     - ``scan_en``
     - in
     - M5
     - 99.228
   * -
     - ``test_mode``
     - in
     - M5
     - 99.468
   * - AXI write address
     - ``axi_awaddr[0:39]``
     - out
     - M5
     - 100.668 to 112.380
   * -
     - ``axi_awlen[0:7]``
     - out
     - M5
     - 112.620 to 114.300
   * -
     - ``axi_awready``
     - in
     - M5
     - 114.540
   * -
     - ``axi_awvalid``
     - out
     - M5
     - 115.212
   * - AXI write data
     - ``axi_wdata[0:127]``
     - out
     - M5
     - 116.412 to 149.340
   * -
     - ``axi_wlast``
     - out
     - M5
     - 149.580
   * -
     - ``axi_wready``
     - in
     - M5
     - 149.820
   * -
     - ``axi_wvalid``
     - out
     - M5
     - 150.060
   * - AXI write response
     - ``axi_bready``
     - out
     - M5
     - 151.260
   * -
     - ``axi_bresp[0:1]``
     - in
     - M5
     - 151.500 to 151.740
   * -
     - ``axi_bvalid``
     - in
     - M5
     - 151.980
   * - Scan outputs
     - ``scan_out[0:7]``
     - out
     - M5
     - 153.564 to 155.244

2.2 West edge
-------------

The west edge carries the ring inputs, at its south end beside the ring node,
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 10 28

   * - Interface
     - Port
     - Dir
     - Layer
     - y (um)
   * - Configuration ring
     - ``ring_clk``
     - in
     - M4
     - 1.116
   * -
     - ``ring_in_data[0:47]``
     - in
     - M4
     - 1.308 to 10.332
   * -
     - ``ring_in_valid``
     - in
     - M4
     - 10.524
   * -
     - ``ring_rst_n``
     - in
     - M4
     - 10.716

2.3 East edge
-------------

The east edge carries the ring outputs, also at its south end, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 10 28

   * - Interface
     - Port
     - Dir
     - Layer
     - y (um)
   * - Configuration ring
     - ``ring_out_data[0:47]``
     - out
     - M4
     - 1.116 to 10.140
   * -
     - ``ring_out_valid``
     - out
     - M4
     - 10.332

3. Supplies
===========

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the M9
straps of the block's grid, which run north to south from y = 1.071 um to
y = 148.239 um. The straps, as read from run 03 (``build/flow/place.odb``), are
listed below. The routed layout of run 13 (``build/flow/final.odb``) has the
same M9 straps and pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 16 26 24

   * - Net
     - Layer
     - Straps
     - Width (um)
     - First centre, x (um)
     - Pitch (um)
   * - ``VDD``
     - M9
     - 9
     - 1.600
     - 15.160
     - 20.160
   * - ``VSS``
     - M9
     - 9
     - 1.600
     - 5.080
     - 20.160

``VSS`` and ``VDD`` straps alternate at 10.080 um. Beneath them, M8 straps
of the same width and pitch run east to west, and the grid continues through
M7 straps on unreserved tracks, M6 and M5 straps, and the M1 and M2 rails. The
M5 straps cross the banks' M4 supply stripes. The finish stage adds plain
fillers only, so the block contains no decoupling cells.

The static IR drop budget of the block is 2% of 0.7 V, or 14 mV, from its M9
straps to the cell rails with every bank active (Hillstar-MXU Specification,
section 10). The strap pitch was chosen for this budget. In a hierarchy the
drops add, so the drop of the SoC grid from the chip supply to these straps
comes on top of the block's 14 mV. The SoC grid must therefore be planned to
leave 14 mV of the chip's total budget to the block. The power of the block
is estimated at 40 mW, of which 24 mW are the banks at 3 mW each from the
abstract bank model. The sign-off of run 22 gives 58.0 mW at TT on the
workload run of the top-level bench, 42.6 mW of it in the banks, and a static
drop of 1.71% (12.0 mV) on ``VDD`` and 1.48% (10.3 mV) on ``VSS`` with the
supply on the M9 pins. Both power figures are estimates,
because the bank power comes from the abstract model.

4. Routing over the block
=========================

Signals inside the block use M2 to M7, and the clock tree uses M4 to M7. M8
and M9 carry only the block's grid. The banks obstruct M1 to M4 over their
outlines.

M7 runs north to south. Its tracks lie at x = 0.016 + 0.064 i um from the
die's left edge, and every track with i divisible by 3, at x = 0.016 +
0.192 k um, is reserved for the SoC fabric. The floorplan places an M7
obstruction over the full die height on each of the 931 reserved tracks. The
block's M7 grid straps, one track wide, stand only on tracks 3k + 1 and
3k + 2 at a pitch of 5.376 um, so the connections from M6 to M8 stay off the
reserved tracks. M2 to M6 and the unreserved M7 tracks belong to the block,
and the SoC can cross it only north to south on the reserved tracks.

Because the die width is a multiple of 0.192 um, the reserved tracks fall at
the same offsets in each copy of the macro. A copy placed R0 or MX lines up
with the fabric when its left edge lies 0.016 um west of a reserved fabric
track. A copy mirrored about the vertical axis (MY or R180) has its reserved
tracks at x = 0.176 + 0.192 k um from its left edge.

The abstract covers each occupied layer other than M7 with one obstruction
over the whole outline. On M7 the views step replaces that obstruction with
strips over the full height between the reserved tracks, 931 of them for the
frozen outline. Each strip ends 0.048 um (half the M7 width plus its
spacing) from the centre of the reserved track beside it, so every reserved
track stays open to a SoC router while every other M7 track is obstructed.
The layout checks fail on an abstract that has an M7 shape closer than that
to a reserved track centre or leaves an unreserved M7 track open. On the
abstract written from the routed layout of run 13, all 931 reserved tracks
are open and the 1,862 others are obstructed, and so they are on the
abstract of run 22 (layout check of ``make checks``), whose routed layout
has none of its 12,965 M7 shapes on a reserved track.

5. Clocks and resets
====================

5.1 Clocks
----------

The two modes of the constraints are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
     - Constraints
   * - func
     - 1.25 ns (800 MHz)
     - 20 ns (50 MHz)
     - 0
     - 0
     - ``func.sdc``
   * - shift
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - timed
     - 1
     - ``shift.sdc``

In the functional mode ``clk`` and ``ring_clk`` are asynchronous. In both
modes the clocks have a setup uncertainty of 35 ps and a hold uncertainty of
8 ps. On-chip variation is a derate of 5% on cells and nets and of 10% on
the bank, whose timing view is typical only. Data crossing between the clocks
passes through synchronizers, and its paths are bounded at 1.25 ns (one core
period) without a hold check. The paths from ``rst_n`` and ``ring_rst_n`` to
the asynchronous pins of the reset synchronizers have the same bound.

5.2 Port budgets
----------------

The input and output delays are given against the clock edge at the register
whose arrival lies nearest the mean clock arrival in the block at each
corner. Before the clock tree is built they refer to the ideal edge at the
clock pin. A max input delay is the time the SoC may take from that edge to
the pin. A max output delay is the time the SoC needs from the pin to its
capture edge. All min delays are 0 ps. The budgets of the functional mode are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input max (ps)
     - Output max (ps)
   * - ``axi_awready``, ``axi_wready``, ``axi_bresp``, ``axi_bvalid``,
       ``axi_arready``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``,
       ``axi_rvalid``, ``instr_valid``, ``instr_data``
     - ``clk``
     - 560
     -
   * - ``axi_awaddr``, ``axi_awlen``, ``axi_awvalid``, ``axi_wdata``,
       ``axi_wlast``, ``axi_wvalid``, ``axi_bready``, ``axi_araddr``,
       ``axi_arlen``, ``axi_arvalid``, ``axi_rready``, ``instr_ready``
     - ``clk``
     -
     - 560
   * - ``irq``
     - ``clk``
     -
     - 500
   * - ``rst_n``, ``scan_in[0:6]``
     - ``clk``
     - 560
     -
   * - ``scan_out[0:7]``
     - ``clk``
     -
     - 560
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 8,000
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 8,000
   * - ``ring_rst_n``, ``test_mode``, ``scan_in[7]``
     - ``ring_clk``
     - 560
     -

Inputs are timed behind a ``BUFx4_ASAP7_75t_L`` driver and outputs into a
load of 10 fF. In the shift mode each port has 4,000 ps in each direction,
against ``ring_clk`` for ``ring_rst_n``, ``scan_in[7]`` and the ring ports and
against ``clk`` for all others. ``scan_en`` is held at 0 in the functional
mode, where the 560 ps input delay that the functional constraints give it has
no effect. The shift mode times it with its 4,000 ps against the 10 ns shift
period, so its change between the last shift cycle and capture must reach
the SE pin of every scan flip-flop, in both clock domains, within the
remaining 6 ns. The clock gates' SE pins are held at 1 by ``test_mode`` in
that mode. The implementation flow times it with the same budget and
period. In run 22 the scan enable check of ``make views-check`` timed all
13,155 SE pins on the hand-off netlist, with the latest arrival at
4,666.5 ps at SS, setup met by 5,392.9 ps at SS and hold by 33.8 ps at FF.
The hold of the 165 flip-flops on ``ring_clk`` is not checked, as for
every path between the two clocks. The registers and clock arrivals to which
the budgets refer on the routed layout of run 22 are given in section 1.2.

5.3 Resets
----------

The two reset pins are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Pin
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - Asynchronous. ``instr_ready``, the AXI ``*valid`` and ``*ready``
       outputs and ``irq`` are low from the falling edge.
     - Through a two-stage synchronizer. ``instr_ready`` rises after the
       second rising edge of ``clk``, and the first instruction can be
       transferred at the third.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Asynchronous. ``ring_out_valid`` is low and incoming flits are
       dropped from the falling edge. The pin must stay low across at least
       one rising edge of ``ring_clk``.
     - Through a two-stage synchronizer. The first flit accepted is the one
       sampled at the third rising edge of ``ring_clk``.

The resets act independently, and each domain keeps working while the other
is in reset. A core reset abandons outstanding AXI transactions, so the
interconnect must be reset together with ``rst_n``. ``ring_out_valid``
falls asynchronously with ``ring_rst_n`` and the downstream ring node samples
that fall on its own clock, so the ring nodes next to the block must likewise
be reset together with ``ring_rst_n``. In ``test_mode`` both
internal resets follow their pins directly. The full behaviour is specified
in the Hillstar-MXU Interface Specification, section 7, and the synchronizers
in the Hillstar-MXU Specification, section 2.2.

6. AXI4 port notes
==================

The block is an AXI4 manager with 40-bit addresses and 128-bit data, clocked
by ``clk``. The AXI4 signals that it does not have must take the values
below at the interconnect.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Value
   * - ``AWID``, ``ARID``, ``BID``, ``RID``
     - 0
   * - ``AWSIZE``, ``ARSIZE``
     - 16 bytes (0b100)
   * - ``AWBURST``, ``ARBURST``
     - INCR (0b01)
   * - ``WSTRB``
     - All 16 bits set
   * - ``AWPROT``, ``ARPROT``
     - Normal, non-secure, data (0b010)
   * - Other optional signals (``AxLOCK``, ``AxCACHE``, ``AxQOS``,
       ``AxREGION``)
     - AXI4 default values

The upper address bits ``axi_awaddr[39:36]`` and ``axi_araddr[39:36]``, the
low four address bits and ``axi_awlen[7:4]`` and ``axi_arlen[7:4]`` are
always zero. The interconnect must meet the following conditions:

* It must accept an AW without waiting for W data. The block sends the W
  beats of a burst only after the AW handshake of that burst, so a
  subordinate that holds ``axi_awready`` low until ``WVALID`` deadlocks the
  store.
* All transactions use ID 0, so responses return in issue order in each
  direction.
* At most four bursts are outstanding in each direction. A burst is INCR, at
  most 16 beats of 16 bytes, and does not cross a 4 KB boundary.
* The block addresses the lowest 64 GB of the address space, so the DRAM
  that it reaches must be mapped there.
* ``axi_bready`` is high whenever the core domain is out of reset.
  ``axi_rready`` is low while the load's beat buffer is full.
* Any non-zero response, EXOKAY included, is taken as an error.

The block orders its loads and stores where their DRAM ranges overlap, but
it is not ordered against other managers.

7. Scan and test
================

All flip-flops except the four of the reset synchronizers are scan
flip-flops, 13,155 in all (run 22). They form eight chains from
``scan_in[i]`` to ``scan_out[i]``, whose lengths in run 22, as the scan
shift check of ``make checks`` traced them, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 16 48

   * - Chain
     - Length
     - Inverting
     - ``scan_in`` clock
     - Contents
   * - 0 to 2
     - 1,645 each
     - yes
     - ``clk``
     - core flip-flops
   * - 3 to 6
     - 1,644 each
     - no
     - ``clk``
     - core flip-flops
   * - 7
     - 1,644
     - no
     - ``ring_clk``
     - 165 ring flip-flops, lockup latch, 1,479 core flip-flops

Chain 7 starts with the 165 ring-domain flip-flops, clocked by ``ring_clk``.
They are followed by the lockup latch ``scan_lockup_ring``, which is
transparent while ``ring_clk`` is low, and then by core flip-flops. Each scan
flip-flop passes its scan input to its QN output inverted, so a chain of odd
length returns the complement of the shifted pattern at ``scan_out``. The
chains are stitched by placed location after global placement, so their
order changes with each placement run and must be taken from the netlist of
the hand-off views. A full load takes 1,645 shift cycles.

The test controls are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Operation
     - ``scan_en``
     - ``test_mode``
     - Conditions
   * - Functional
     - 0
     - 0
     - Both pins must stay low.
   * - Shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` at 10 ns (100 MHz), with rising edges
       together as the shift constraints define them.
   * - Capture
     - 0
     - 1
     - Not timed as a mode of its own. The shift mode times the change of
       ``scan_en`` into capture and back (section 5.2).

With ``test_mode`` high the internal resets follow their pins, the banks'
``ce_in`` is held low and the clock gates are open. The shift constraints
assume that the tester holds ``rst_n`` and ``ring_rst_n`` inactive throughout
the shift. The banks are not in the chains and are not tested through them.

8. Status of these notes
========================

Run 22 is the release run of version 1.3, one ``make signoff`` of commit
0c1b3ea in a clean clone with 12 threads, continued from its third repair
round at commit 1731ef1 and for the views, the sign-off and the read-backs
at commit 6bcf162. It builds the RTL of release 1.2 with three mends: every
field of a STATUS snapshot from one ``clk`` cycle, the ring reset brought
into the core registers through a synchronizer on both edges, and
``scan_en`` timed in the shift mode. The block has 13,155 scan flip-flops.
The outline, floorplan, pins and supplies are those of run 07, and no pin,
supply or port budget changed; ``scan_en`` has no functional budget
(section 5.2). The repair on the routed database adds 214 hold buffers
and 16 slew buffers in three rounds. The pins, banks, supply straps and
obstructions of run 22's database were not compared with odb against an
earlier layout; its layout check found the banks at their positions and no
signal port off its edge, the abstract's M7 strips as section 4 describes,
and sign-off's grid and macro checks passed. The source of each group of
figures is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figures
     - Source
     - Standing
   * - Outline, core, reserved track count
     - ``build/flow/floorplan.rpt`` of run 03
     - Frozen with the RTL at commit 3daa481.
   * - Bank positions and orientations, pin layers and positions, supply
       straps, M7 obstructions on the reserved tracks
     - Run 03, ``place.odb``, and run 13, ``final.odb`` with and without the
       repair, read with odb; run 15, ``final.odb``, compared with run 13's;
       run 22, the layout check of ``make checks``
     - Runs 13 and 15 have the values of run 03; run 22's layout check
       passes on them.
   * - Flip-flop count, scan chain lengths, lockup latch position
     - Run 13, ``scan_chains.rpt`` and the chains traced in ``final.v``;
       run 22, the scan shift check of ``make checks`` on the hand-off
       netlist (8 chains, 13,155 flip-flops, lengths as in section 7)
     - From the routed layout.
   * - M7 obstruction strips of the abstract
     - ``hillstar_mxu.lef`` of run 13, read against the rule of section 4;
       run 22's abstract, the layout check of ``make checks``
     - From the routed layout.
   * - Views, corners, clock arrivals of the stand-alone constraints,
       model offsets
     - Run 22, ``make views`` on the release layout (section 1.2)
     - From the routed and repaired layout.
   * - Read-back slack
     - Run 22, ``make views-check`` against ``build/signoff/full``
       (section 1.3); run 15 for release 1.1
     - Run 22 passes in both modes at both corners; run 15 missed the
       shift hold and the Liberty check.
   * - Clock periods, uncertainty, derates, port budgets, drivers and loads
     - ``flow/constraints/grade_800.sdc`` (the core period),
       ``flow/constraints/func.sdc`` and ``flow/constraints/shift.sdc`` as
       they stand
     - Constraints.
   * - Power and static IR drop
     - Sign-off of run 22: 58.0 mW on the workload run at TT, 1.71%
       (12.0 mV) static drop on ``VDD``
     - Bank power is taken from the abstract model and is an estimate.
   * - Timing through the banks
     - Typical-only bank view with a 10% derate
     - Estimate.

The block is not signed off. The sign-off of run 22 (``build/signoff/full``)
gave SIGNOFF OPEN with 26 checks passed and two open, both listed in
``signoff/pending``: the RTL proof of the final netlist, as a fault of the
sign-off command, and slew on 57 pins (worst 931 ps at SS against 320 ps)
after the repair rounds' routes. Setup and hold are met in both modes at
every corner (+71.2 ps of setup at SS, +4.8 ps of hold at FF), and
capacitance, clock slew (33.4 ps at TT), routing, DRC, LVS, power and IR
pass. The project's clock skew check (101.6 ps at SS and 67.8 ps at FF
against 62.5 ps) fails and stands in ``signoff/pending``. The view
read-backs of section 1.3 and the scan enable check of section 5.2 pass.

A 900 MHz grade of the block, ``hillstar_mxu_900``, is built from the same
RTL, outline, pins, banks and supplies at a core period of 1,111 ps, with
the port budgets of section 5.2 unchanged (Hillstar-MXU Specification,
section 10.4). It has no layout of the current RTL and none of its views
has been built, so nothing in these notes describes it.
