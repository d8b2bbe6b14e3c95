==================================================
Run 18: 900 MHz Grade, Flow Aimed at 1,111 ps
==================================================

1. Purpose
==========

The 900 MHz grade (``hillstar_mxu_900``) is the 800 MHz block with a core
clock period of 1,111 ps. This run is the first attempt on it: the flow of
commit be82821 with the grade's period file, from synthesis to global
routing, with every setting of the 800 MHz block and SLVT taken only by
timing repair, as the specification allows (section 9.3). It was built with
``make BUILD=build/900 GRADE=900 THREADS=3 build/900/flow/5_1_grt.odb`` in a
clean clone with an empty build folder, beside the release run of the
800 MHz block, and was judged at global routing.

2. Starting Point
=================

The 800 MHz block's global-route database (the release run of commit
2c89e8f, 12 threads) was timed at 1,111 ps by ``make unit-slack
GRADE=900`` with global-route estimates at SS. 157 endpoints failed, and
every group of them but one crosses units::

    from               to                 endpoints   worst_ps      tns_ps
    u_queue            u_dispatch                14      -99.3      -869.6
    u_dispatch         u_queue                   21      -98.9     -1066.8
    u_copy             u_dma                     37      -97.3     -2137.8
    u_divider          u_dma                      6      -89.7      -481.4
    u_dma              u_cache                   22      -64.4      -879.3
    u_dma              u_copy                    18      -60.8      -504.2
    u_copy             u_cache                    2      -42.8       -45.1
    (port)             u_dma                     17      -33.3      -139.7
    u_lanes            u_lanes                   20      -26.2      -410.3

The worst path runs from ``u_queue/read_select[8]_reg`` through the head
select of the queue and 21 cells of the dispatcher's DRAM range adder to
``u_dispatch/stage_dram_end[27]_reg``, with a data arrival of 1,470.6 ps,
almost every cell LVT. The groups into and out of ``u_dma`` and ``u_copy``
run from a requester's request register through the bank arbiter's grant to
another requester's state. From ``u_dispatch/stage_unit[0]_reg`` the issue
signal passes a chain of seven ``BUFx2`` cells before it reaches the queue's
count. The clock reaches the worst path's launch register 45 ps later than
its capture register (339.9 against 294.8 ps).

3. Change
=========

Only the period differs: ``flow/constraints/grade_900.sdc`` sets
``core_period`` to 1,111 ps, which the functional and shift constraints,
the synthesis target and the layout check take. Synthesis gave the same
netlist as at 1,250 ps (the same checksum of ``synth.v``), so the grade's
netlist is the 800 MHz block's, and the attempt rests on placement, the
tree and repair working toward the shorter period.

4. Results
==========

The slack at each stage is listed below, in ps, at SS for setup and FF for
hold (at placement, the worse of both corners), with placement estimates up
to the clock tree and global-route estimates after it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - 800 MHz setup
     - 900 MHz setup
     - 900 MHz TNS
     - 900 MHz hold
   * - Placement (ideal clocks)
     - -196.3
     - -328.9
     - -34,044.3
     - -12.1
   * - Clock tree, repaired
     - 13.2
     - 2.0
     - 0.0
     - 5.0
   * - Global routing, before repair
     - -22.2
     - -24.3
     - -314.9
     - -28.0
   * - Global routing, repaired
     - 39.7
     - 36.5
     - 0.0
     - 3.6

The global router ended with no overflow. At global routing, 21 endpoints
lie under 45 ps, none under 36.5 ps::

    from               to                 endpoints   worst_ps      tns_ps
    u_queue            u_dispatch                 6       36.5         0.0
    u_copy             u_dma                      2       38.9         0.0
    u_dispatch         u_queue                    2       39.9         0.0
    u_lanes            u_lanes                    2       40.1         0.0
    (port)             u_dma                      4       41.6         0.0
    u_dma              u_copy                     1       42.2         0.0
    u_dma              u_dma                      4       43.0         0.0

The worst path is the same range adder path, now with a data arrival of
1,334.0 ps, and 19 of its 27 cells are SLVT. The repair took SLVT on 482
cells, 0.74% of the 64,875 cells without taps, against 218 (0.34%) in the
800 MHz build at the same stage. The other figures at global routing are
compared below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at global routing
     - 800 MHz (release run of 2c89e8f)
     - 900 MHz (this run)
   * - Cells without taps
     - 64,565
     - 64,875
   * - Standard-cell area without the banks
     - 10,639 um2
     - 10,683 um2
   * - Design area with the banks, utilization
     - 16,257 um2, 63%
     - 16,301 um2, 63%
   * - SLVT cells
     - 218 (0.34%)
     - 482 (0.74%)
   * - ``clk`` skew at SS, registers
     - -
     - 78.6 ps, against 55.6 ps (5% of 1,111 ps)
   * - ``clk`` insertion at SS, latest register
     - -
     - 401.2 ps, against 400 ps
   * - Overflow
     - 0
     - 0

The stage times were 1,125 s for global placement, 211 s for detailed
placement, 1,267 s for the clock tree and 2,891 s for global routing with
its repair, with 3 threads.

5. Decision
===========

Setup is within 3.5 ps of the 40 ps margin that repair at global routing
works to (specification, section 10.1), hold is met and the router has no
overflow, so the grade goes on to detailed routing and the repair on the
routed database without a change of design. That build is the grade's
``make signoff-900`` at 12 threads. It was not started here, because the
release run of the 800 MHz block held the detailed router and the memory
for one detailed route.

6. Not Checked
==============

Nothing in this run was extracted, routed in detail or signed off. The run
used 3 threads, and a build at 12 threads may differ. The clock skew of the
tree at SS already exceeds 5% of the grade's period by 23 ps, and the
latest register arrival exceeds the specification's 400 ps insertion by
1.2 ps, so the project's layout check will fail on both unless the tree
changes. Both are the 800 MHz block's open skew item, against a tighter
budget.
