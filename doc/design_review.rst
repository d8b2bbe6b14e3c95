==========================================
Hillstar-MXU Design Review
==========================================

1. Method
=========

The plan was reviewed before design work, against the requirements and the
plan alone. Each finding is a concrete case worked through the plan (area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself),
and only faults that a failing case shows were kept. Entries 11 to 14 come
from a second review of the plan as it stood after the first. No requirement
was eased by any fix.

2. Findings
===========

The findings, their fixes and the test or run that covers each are listed
below. Bench runs are named by their plusargs (``test=NAME``); a finding
whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three lanes miss the scaled product target: one lane owns two of the
       four tile rows, so a k step takes 8 cycles, 16,384 cycles for the
       32 x 32 x 32 product, 12,288 after scaling.
     - serious
     - LANES is 4 or 2. At two lanes each lane owns two rows and eight
       accumulators (target 18,200 cycles).
     - Bench ``test=workload`` at two lanes (16,404 cycles against 18,200) and
       the four-lane extra bench; lane count set by run 01.
   * - 2
     - A LOAD overtakes a STORE to the same DRAM range: the load's AR leaves
       about five cycles before the store's first W beat, and AXI4 does not
       order reads against writes.
     - serious
     - DRAM ranges join the dispatcher's overlap check. A load waits for an
       overlapping store's last B, a store for an overlapping load's last R.
     - Bench ``test=dma_order`` (store then load and load then store of one
       range, with W and B delayed against R); unit bench of the
       dispatcher.
   * - 3
     - An instruction whose destination overlaps its own source corrupts
       data: an in-place 16 x 16 transpose writes window (1,0) into (0,1)
       before (0,1) is read.
     - serious
     - Self-overlap is legal only for equal regions on units that read each
       window before writing it; any other completes as illegal.
     - Bench ``test=overlap``: in-place ADD and COPY match the model; in-place
       TRANSPOSE, shifted COPY and overlapping MATMUL complete as illegal
       and leave the cache unchanged.
   * - 4
     - Handshake outputs stay live after reset is asserted: with a plain
       two-stage synchronizer ``instr_ready`` and the AXI valids clear only
       at the third edge.
     - serious
     - Reset synchronizers assert asynchronously; every handshake output is
       ANDed with the synchronized reset.
     - Bench ``test=core_reset`` and ``test=ring_reset`` (no handshake while
       in reset, access in the first cycle after); four-state simulation not
       run yet.
   * - 5
     - An AXI error ends a DMA instruction with bursts outstanding; the next
       load reuses the ID and receives the old beats, and accepted AWs never
       get their W beats.
     - serious
     - After an error the unit issues no new address, drains every R, sends
       every W of each accepted AW and collects every B, then completes with
       an error status.
     - Bench ``test=axi_error`` (SLVERR and DECERR on a read and a write burst
       with four bursts outstanding, then a clean transfer); unit bench of
       the DMA.
   * - 6
     - The copy engine's write two cycles after its read contradicts the
       five-cycle read and two-cycle write pipelines; a denied write has
       nowhere to put the next windows.
     - moderate
     - Reads on even cycles, writes on odd cycles, a 3-window buffer and a
       credit that stops reads while the buffer is full.
     - Bench ``test=workload`` copy figures (2.0 cycles a window) and
       ``test=orders`` (copy while a DMA load contends for WP).
   * - 7
     - Column writes are required, but a bank has no write mask.
     - moderate
     - Column writes by read-modify-write, holding four banks and the write
       port for two cycles.
     - Bench ``test=orders`` (column-major LOAD and STORE, back-to-back column
       writes to x and x + 1 of one window); unit bench of the cache.
   * - 8
     - The cell budget left no room for bank hold buffers or for growth from
       scan, clock tree and repair, so LANES would be chosen on a low count.
     - moderate
     - Placed cells are projected as synthesized x 1.15 + 3,000; the bank
       clock pins hang on the register tree.
     - Run 01 (first synthesis and the lane decision); placed counts in the
       run table.
   * - 9
     - The outline ignored the banks' halos, and three 42 um banks a side
       left 3 um at the south ends of the columns.
     - moderate
     - Utilization excludes banks and halos; the south band lies between the
       bank columns; a two-two-four arrangement if the height is short.
     - Floorplan check in CI (``scripts/check_floorplan.py``) on the placed
       database.
   * - 10
     - Turned north banks have their M4 supply stripes parallel to the M5
       straps, so the planned grid does not reach them.
     - moderate
     - Superseded by entry 13: the north banks stand upright, so the M5
       straps cross their stripes as over the other banks.
     - Sign-off ``grid`` and ``macros`` checks, both passed in run 07, and
       the flow's supply-connection check.
   * - 11
     - Clearing a single interrupt pending bit can erase a completion that
       software has not seen: I2 completes after software read the status
       for I1, and the clear drops ``irq`` for both.
     - serious
     - The core counts flagged completions and shows the count in STATUS;
       software acknowledges the count it read, and ``irq`` is high while
       the counts differ.
     - Bench ``test=irq_ring`` (I2 completes after the STATUS read; ``irq``
       stays high until I2 is acknowledged); unit bench of the ring.
   * - 12
     - Back-to-back ring accesses are lost: a write at ring edge 0 and an
       interrupt clear at edge 1 find the toggle handshake still busy, and
       the ring has no back-pressure.
     - serious
     - No acknowledge is waited for. The node holds each write for one ring
       cycle and the core takes it on the synchronized toggle within 4 core
       cycles. Reads are answered from ring-domain copies.
     - Bench ``test=irq_ring`` (writes in consecutive ring cycles all take
       effect); unit bench of the ring with drifting clocks.
   * - 13
     - North banks turned by 90 degrees cannot be built in a FinFET process,
       whose fins and gates run one way across the die; the abstract SRAM
       hides the fault until a real one is used.
     - serious
     - All banks stand upright; the north pair faces a vertical channel. The
       floorplan check rejects R90 and R270.
     - Floorplan check in CI, which rejects R90 and R270.
   * - 14
     - Flushing of results just below 2^-126 has two readings: 0x20000800 x
       0x1FFFF000 gives 0x00800000 when rounded to the subnormal grid first
       and 0x00000000 when rounded to 24 bits first.
     - moderate
     - One rule for lanes, divider and model: round to 24 bits with an
       unbounded exponent, then flush below 2^-126.
     - Bench ``test=arith``, the model's self-test and the FMA unit bench all
       include this operand pair.
