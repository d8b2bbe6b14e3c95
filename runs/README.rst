==========================================
Hillstar-MXU Runs
==========================================

1. Run Table
============

Each run that decided something is listed below, failed ones included. Slack
is the last figure the run reached (run 04: global routing), at the slow corner (SS, 0.63 V, 100 C) with the specification's
uncertainty and 5% derates, hold at the fast corner, in ps. Overflow is the
global router's total; DRC is the detailed router's violation count. Area is
standard-cell area without the banks, in um2. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 10 10 10 10

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - synthesis, lane count
     - -
     - -
     - -
     - -
     - -
     - 7,796
   * - 02
     - clock tree (trial netlist)
     - -77.0
     - -367.7
     - 7.4
     - -
     - -
     - 10,433
   * - 03
     - clock tree (frozen netlist)
     - 8.6
     - 0.0
     - 4.8
     - -
     - -
     - 9,715
   * - 04
     - detailed routing, pass 7 (frozen netlist)
     - 7.6
     - 0.0
     - 2.5
     - 1,104
     - 498
     - 9,897
   * - 05
     - synthesis for the RTL proof
     - -
     - -
     - -
     - -
     - -
     - -
   * - 06 C
     - global routing, run 05 netlist
     - 6.8
     - 0.0
     - -4.6
     - 785
     - -
     - 9,892
   * - 06 D
     - global routing, adapter pockets
     - 10.6
     - 0.0
     - 5.0
     - 643
     - -
     - 9,813
   * - 07
     - detailed routing and full sign-off
     - -110.9
     - -11,170.8
     - -5.2
     - -
     - 1
     - 9,813
   * - 08
     - estimates against extraction (run 07 layout)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 09
     - RTL proof at each stage (run 07 databases)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 10
     - detailed routing, extracted (run 05 netlist, new flow)
     - -5.7
     - -12.1
     - -3.5
     - 0
     - 0
     - 10,158
   * - 11
     - global routing (write port stages)
     - 39.5
     - 0.0
     - 4.6
     - 0
     - -
     - 10,653
   * - 12
     - sign-off of the routed layout (write port stages)
     - 50.6
     - 0.0
     - -3.0
     - 0
     - 0
     - 10,568
   * - 13
     - sign-off of the repaired layout
     - 48.5
     - 0.0
     - -2.5
     - 0
     - 0
     - 10,562
   * - 14
     - sign-off of the repaired layout, release 1.0
     - 46.2
     - 0.0
     - 4.0
     - 0
     - 0
     - 10,583
   * - 15
     - sign-off of the repaired layout, release 1.1
     - 46.2
     - 0.0
     - 3.9
     - 0
     - 0
     - 10,582
   * - 16
     - RTL proof of the stitch database without the lockup latch
     - -
     - -
     - -
     - -
     - -
     - -
   * - 17
     - global routing (038667a), timing models on the clock tree database
     - 39.7
     - 0.0
     - 5.0
     - 0
     - -
     - -
   * - 18
     - global routing, 900 MHz grade at 1,111 ps (be82821)
     - 36.5
     - 0.0
     - 3.6
     - 0
     - -
     - 10,683
   * - 19
     - detailed routing, stopped in pass 43 (release run of 2c89e8f)
     - 39.7
     - 0.0
     - 5.0
     - 0
     - 1
     - 10,639
   * - 20
     - sign-off, SIGNOFF OPEN with the RTL proof open; release 1.2
       (release run of b064d1f, resumed across two session stops)
     - 54.7
     - 0.0
     - 2.9
     - 0
     - 0
     - 10,659
   * - 21
     - repair on the routed database, 900 MHz grade (release run of
       b064d1f, after run 20), ended with the lost build folder; routed
       database before the repair
     - 24.6
     - 0.0
     - -15.9
     - 0
     - 0
     - -
   * - 22
     - sign-off, SIGNOFF OPEN with the RTL proof and slew open; release 1.3 (release run of 0c1b3ea,
       third repair round and after at 1731ef1 and 6bcf162)
     - 71.2
     - 0.0
     - 4.8
     - 0
     - 0
     - 10,594
   * - 23
     - repair on the routed database, second round (release run of
       2ddd5bd), ended with the working session; first round's database
     - 76.6
     - 0.0
     - 2.3
     - 0
     - 0
     - 10,779
   * - 24
     - global routing (release run of ffd42c9), stopped at the start of
       detailed routing
     - 37.7
     - 0.0
     - 1.7
     - 0
     - -
     - 10,759
   * - 25
     - detailed routing, pass 3 (release run of 610a4ed), stopped for the
       clock tree balance on global routes
     - 39.7
     - 0.0
     - -10.3
     - 0
     - 17,048
     - 10,760
   * - 26
     - clock tree (release run of db977fe), stopped for commit 512454d
     - 7.7
     - 0.0
     - 5.0
     - -
     - -
     - 10,621
   * - 27
     - global routing (release run of 512454d), detailed routing started
       and stopped with the working session
     - 35.0
     - 0.0
     - 4.9
     - 0
     - -
     - 10,898

2. Run Records
==============

Each record below gives the tool's own lines, the diagnosis, the fix that
followed and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Record
     - Decided
   * - 01
     - ``01_first_synthesis.rst``
     - Two lanes, from the first synthesis at both lane counts
   * - 02
     - ``02_trial_placement.rst``
     - Copy engine ring buffer, test_mode repair, hold with delay cells
   * - 03
     - ``03_frozen_netlist.rst``
     - RTL and outline freeze, banks on their leaf nets
   * - 04
     - ``04_first_full_pass.rst``
     - Global routing settings; detailed routing and sign-off of the frozen
       netlist
   * - 05
     - ``05_rtl_proof.rst``
     - Synthesis keeps every register apart for the RTL proof
   * - 06
     - ``06_adapter_pockets.rst``
     - Read adapters in the pockets beside the north banks
   * - 07
     - ``07_routing_pockets.rst``
     - Detailed routing of run 06, variant D, and the first full sign-off
   * - 08
     - ``08_estimate_gap.rst``
     - Wire capacitance fitted to extraction, 40 ps setup margin at global
       routing
   * - 09
     - ``09_rtl_proof_by_stage.rst``
     - RTL proof fails from the scan stitch on, which changes no function;
       listed as a fault of the sign-off command
   * - 10
     - ``10_clock_gates_and_estimates.rst``
     - Split clock gates, fitted estimates and upper-layer capacity: no
       overflow, no routing violation, -5.7 ps extracted
   * - 11
     - ``11_write_port_stages.rst``
     - The write port's stages reach global routing with margin; gates
       split by span as well as count
   * - 12
     - ``12_release_candidate.rst``
     - Full flow and sign-off of the write port: setup, slew and routing
       met; hold, clock slew and skew open; the routed-database repair
       stops on pin access
   * - 13
     - ``13_release.rst``
     - Banks on leaf buffers of their own; repair stage without pre-route
       margins; release candidate
   * - 14
     - ``14_release.rst``
     - Release 1.0: repair at a 5 ps hold margin, each repair route in a
       session of its own; hold met, slew open on 2 pins
   * - 15
     - ``15_release.rst``
     - Release 1.1: a second repair round for slew on the routed wires;
       one clean run, every check but the RTL proof passes
   * - 16
     - ``16_lockup_latch_probe.rst``
     - RTL proof with the lockup latch bypassed or removed fails in the same
       way; chain plan kept, fourth attempt on the pending row
   * - 17
     - ``17_timing_models.rst``
     - Late and early Liberty models matched port by port, a port-by-port
       read-back with a fault model, clock gate copies for the shift
       read-back; tried on placement estimates
   * - 18
     - ``18_grade_900_first_attempt.rst``
     - 900 MHz grade: the flow aimed at 1,111 ps with the same settings
       meets setup at global routing (+36.5 ps, no overflow); detailed
       routing next
   * - 19
     - ``19_release_route_stall.rst``
     - The release run of 2c89e8f repeats run 17's build and stalls in the
       router's pass 43 on one violation; the router stops after 40 passes
       and the repair stage routes the nets of remaining violations again
   * - 20
     - ``20_release_run_b064d1f.rst``
     - Release 1.2, the release run of b064d1f, resumed across two
       session stops: SIGNOFF OPEN with 27 passed and the RTL proof open,
       both view read-backs pass, the models within 0.002 ps of the block;
       clock skew 70.8 ps at SS; one M3 spacing violation beside a VSS via
       pad survives the router and the first repair round and is cleared by
       the second; a cell move for such violations is added, not yet routed
   * - 21
     - ``21_grade_900_release_run.rst``
     - The 900 MHz grade's release run of b064d1f: the router reaches 0
       violations in pass 29 and the routed database meets setup at
       1,111 ps by +24.6 ps at SS; the run ended in its first repair round
       when the build folder was lost with the machine
   * - 22
     - ``22_release_run_0c1b3ea.rst``
     - Release 1.3, the release run of 0c1b3ea with the STATUS, ring reset
       and ``scan_en`` mends: the first repair round leaves hold at FF
       missed on bank 7 because it reroutes the clock net into the bank's
       clock buffer; clock nets beside changed cells keep their wires and
       a third round repairs hold; sign-off misses slew on 57 pins after
       the rounds' reroutes
   * - 23
     - ``23_release_run_2ddd5bd.rst``
     - The release run of 2ddd5bd with the ring write mend and the repair
       rounds planned on every track: no slew violation at global routing,
       on the routed database or after the first repair round; the tree's skew traced to the tree
       builder's delay buffers and the banks' branches, and the balance of
       ffd42c9 tried on the run's placement
   * - 24
     - ``24_release_run_ffd42c9.rst``
     - The release run of ffd42c9 repeats the trial of the balanced tree
       on run 23's placement exactly: skew 51.5 ps at SS and 37.5 ps at FF
       at global routing; stopped before detailed routing
   * - 25
     - ``25_release_run_610a4ed.rst``
     - The release run of 610a4ed with the ring write crossing mend and its
       split edge test; global routing moved one quadrant of the tree 25 ps
       against the rest (67.5 ps of skew at SS), and four trials on its
       tree led to the balance on the global routes (37.6 ps at SS and
       35.1 ps at FF after that stage's repair); stopped in detailed routing
   * - 27
     - ``27_release_run_512454d.rst``
     - The release run of 512454d with every mend since release 1.3 and the
       clock tree balanced again on the global routes: skew 37.6 ps at SS
       and 35.1 ps at FF at the end of global routing, as in the trial on
       run 25's tree; goes on from detailed routing
