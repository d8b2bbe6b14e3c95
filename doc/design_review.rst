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
from a second review of the plan as it stood after the first. Entry 15 is the
review of the write port's register stages, which were added after the RTL
freeze. Its cases were worked from the requirements and the specification
alone and were each run on a bench (section 3). No requirement was eased by
any fix.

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
   * - 15
     - Routed timing of run 07 missed setup by 110.9 ps at SS on 246
       endpoints, on the path from a requester's write request register
       through the write grant, the requester select and the slot scatter
       into the bank write registers. The RTL was frozen, so the write port
       was pipelined after the freeze.
     - serious
     - Two register stages at the bank side. A write granted in cycle 0
       reaches the SRAM at edge 4, and the arbiter holds a request in cycle 1
       or 2 that would meet it (specification, sections 3.3 and 3.4).
     - Cases 15a to 15i in section 3, all passed; the documentation fault
       15i is corrected. Run 11 took the new RTL to global routing with
       +42.3 ps of setup at SS on estimates that carry a 40 ps margin, with
       the worst path no longer on the write port. It has not been routed
       in detail, so the setup miss is not yet shown closed.

3. Write pipeline cases
=======================

The cases worked through the write pipeline for entry 15 are listed below.
The cache write bench (``tests/unit/cache/tb_mxu_cache_write.sv``) runs in
``make unit``. Its results are from seed 1 and from seeds 2 to 5 with
``+stream_cycles=20000``, all of which passed with the same figures. In every
case the bench also checks each bank access against the edge that the
specification gives it after the grant cycle (read at edge 2, read of a
column write at edge 3, write at edge 4), together with the word written, and
it checks that every denied request is held or has lost to a winner on one of
its banks. The 22 planted defects of the cache unit bench were run against
it (``make -C tests/unit/cache write-mutants``). It rejected 21, and the
arbiter's tie order (``tie_to_rp1``) survived until the case ``read_tie``
(two read ports raised together on shared banks) was added, which rejects
it. The full list was not run again after that addition.

.. list-table::
   :header-rows: 1
   :widths: 5 43 22 30

   * - Case
     - Failing case sought
     - Run
     - Result
   * - 15a
     - A read requested 0 to 4 cycles after the grant of a window, row,
       column or transposed-code write misses the written data. Reads on RP0
       and RP1, at the same address on shared and on other banks, and at
       another address on shared banks.
     - Cache write bench, ``read_after_write`` (160 runs)
     - Passed. Every read returned the written data and was granted in the
       first cycle that the hold table of the specification (section 3.3)
       allows.
   * - 15b
     - A dependent instruction reads a window before the last write of the
       earlier instruction reaches the SRAM.
     - Not run at the top level
     - Argued from the specification, sections 5.2 and 5.3, and not run. A
       release pulse comes no earlier than cycle 1 and clears the table at
       edge 2, so a dependent unit requests in cycle 3 at the earliest,
       which case 15a covers.
   * - 15c
     - A column write loses its kept half. Two column writes to one word
       back to back from one requester and from two, a row write across a
       column write, a column write after a window or row write, column lines
       0, 2, 1 and 3 of one word in four consecutive cycles, and a window
       write two cycles after a column write.
     - Cache write bench, ``column_merge`` (48 runs)
     - Passed. A second write to the same banks was granted two cycles after
       the first and the four-line chain in consecutive cycles. Every word
       read back and every bank word matched.
   * - 15d
     - Two write requesters raised together write the banks out of grant
       order. Same banks and address, same banks at another address, other
       banks, and a window with a row over part of it.
     - Cache write bench, ``two_writers`` (24 runs)
     - Passed. Grants were two cycles apart on shared banks and one apart
       otherwise, and the banks held the data of the later grant.
   * - 15e
     - The copy engine, with reads in even cycles and writes in odd ones,
       moves a window in more than two cycles.
     - Top-level bench, ``test=workload`` (``make bench``)
     - Passed. ``copy_long_cycles`` 139 and ``copy_short_cycles`` 43 give
       2.0 cycles a window, as before the change. The product took 8,212
       cycles at four lanes and 16,404 at two.
   * - 15f
     - A core reset asserted in the cycle of a write grant or 1 to 4 cycles
       after it (seen at edges 1 to 5), for one or three cycles, leaves a
       half-made write, accesses a bank during the reset, or spoils the first
       access after it. Window, row, column and transposed-code writes, then
       a read and a write on other banks in the first cycle after the reset.
     - Cache write bench, ``reset_in_write`` (40 runs)
     - Passed. A reset asserted up to two cycles after the grant lost the
       write and left every bank word unchanged, and one asserted three or
       four cycles after it left the write made. No bank was accessed after
       the first reset edge. At that edge 52 accesses took place, each from
       bank registers loaded before the reset. Both first accesses were
       granted at once and returned or wrote the right data.
   * - 15g
     - A stream of writes starves a read port, also while the other read port
       wins. One window reader on RP0 against rows on rotating bank pairs and
       against column writes on alternating bank halves, RP0 held while RP1
       wins, RP1 alone, and 40 random mixes of streams.
     - Cache write bench, ``write_streams``
     - Passed. The longest waits were 6 cycles on RP0, 6 on RP1 and 4 on WP,
       within the specification's limits (section 3.4).
   * - 15h
     - A write with the transposed order code is written transposed.
     - Cache write bench, ``transposed_write`` (8 runs)
     - Passed. It was written in window order.
   * - 15i
     - The specification says in section 11.2 that a write reaches the SRAM
       four edges after the edge that takes it, which is edge 5 for a grant
       in cycle 0. Its sections 3.3 and 11.3 give edge 4.
     - Cache write bench, every case
     - Documentation fault, corrected: section 11.2 now gives edge 4 for a
       grant in cycle 0, as the RTL does and sections 3.3 and 11.3 state.

The stages cost LOAD bandwidth. The beats of a burst go to one row or column
line of successive windows, which share their banks, so a LOAD now writes at
most one beat every two cycles where a row beat could be written in every
cycle before (specification, section 3.3). The requirements give no DMA
rate, so this is recorded and not counted as a fault. It was not measured.

