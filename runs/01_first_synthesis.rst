==========================================
Run 01: First Synthesis and Lane Count
==========================================

1. Purpose
==========

The first synthesis of the complete RTL sets the number of lanes. The rule of
the specification projects placed cells as synthesized cells x 1.15 + 3,000
and takes the lane count (4 or 2) whose projection is nearest 50,000.

2. Run
======

Both builds used ``flow/scripts/synth.tcl`` at the same RTL, with the only
difference in ``MXU_LANES``: hierarchy kept, LVT cells at SS, parallel-prefix
adders, a delay-driven ABC script, and ``mxu_clock_gate`` mapped to the ICG
cell. The cell counts per module, from ``build/flow/synth_modules.rpt``, are
listed below; areas exclude the banks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Module
     - Plan
     - LANES = 4
     - LANES = 2
     - Area um2 (2)
   * - ``mxu_fma_lane`` (all)
     - 26,000
     - 24,780
     - 12,388
     - 1,552.7
   * - ``mxu_lane_ctrl``
     - 2,500
     - 9,528
     - 9,821
     - 1,337.4
   * - ``mxu_copy``
     - 2,500
     - 5,884
     - 5,884
     - 825.9
   * - ``mxu_read_adapter`` (2)
     - 6,000
     - 5,548
     - 5,548
     - 959.2
   * - ``mxu_divider``
     - 1,500
     - 4,522
     - 4,496
     - 636.7
   * - ``mxu_write_scatter``
     - 3,000
     - 4,438
     - 4,438
     - 576.0
   * - ``mxu_dispatch``
     - 1,500
     - 3,449
     - 3,419
     - 429.5
   * - ``mxu_dma_load``, ``mxu_dma_store``
     - 3,000
     - 5,132
     - 5,132
     - 748.7
   * - ``mxu_queue``
     - 2,000
     - 1,891
     - 1,891
     - 405.6
   * - arbiter, translators, ring, registers, wrappers
     - 2,800
     - 2,794
     - 2,793
     - 322.4
   * - Total
     - 43,000
     - 67,966
     - 55,810
     - 7,796.1

3. Decision
===========

The projections are 67,966 x 1.15 + 3,000 = 81,161 placed cells at four lanes
and 55,810 x 1.15 + 3,000 = 67,182 at two. Two lanes is nearer 50,000, so
``MXU_LANES`` defaults to 2 in ``mxu_pkg``. The product target scales to
18,200 cycles, and the bench run ``test=workload`` measured 16,404 cycles
(8,202 scaled to four lanes). A four-lane build stays in the sign-off
configuration as an extra bench.

Both counts are well above the plan. The corrected estimate at two lanes is
about 67,000 placed cells. The increase comes from registers that the plan did
not count: 12,559 flip-flops in total, of which the lane sequencer's operand
and result buffers, the copy engine's three-window buffer (1,536 bits), the
divider's two window registers (1,024 bits) and the store buffer of the DMA
are the largest. No function was cut or added to change the count.

4. Not covered
==============

Area and cells are from synthesis only. Placement, scan, clock tree and
repair growth are measured in later runs.
