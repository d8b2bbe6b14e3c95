==========================================
Hillstar-MXU Specification
==========================================

1. Design
=========

Hillstar-MXU is an FP32 matrix coprocessor for a flight-control SoC, hardened
as one flat ASAP7 macro with the top module ``hillstar_mxu``. It runs at
800 MHz on ``clk`` and takes configuration on a register ring at 50 MHz on
``ring_clk``, asynchronous to the core. Its centre is a matrix cache of eight
``fakeram_256x64`` banks (4,096 FP32 elements) addressed as a 2D space. Around
the cache sit a bank arbiter with two read ports and one write port, FMA lanes
that compute a 4 x 4 result tile one column per cycle, an iterative divider, a
copy and transpose engine, a DMA engine on an AXI4 manager port with 128-bit
data, and a 16-entry queue of 64-bit instructions whose dispatcher holds any
instruction that touches a region still in flight. The window-to-bank mapping,
the access patterns, the ping-pong regions and the overlap check follow
*A Universal FPGA-based Floating-point Matrix Processor for Mobile Systems*,
sections IV.A and V.B, with a 4 x 4 window in place of its 8 x 8 one.

What the ports and registers show is specified in the interface
specification. This document gives the architecture, the pipelines, the
internal unit interfaces, the floorplan and the clocking.

1.1 Units
---------

The units, their modules and their estimated sizes before the first synthesis
are listed below. The module hierarchy is kept through synthesis so that
placement can group the units.

.. list-table::
   :header-rows: 1
   :widths: 22 24 40 14

   * - Unit
     - Module
     - Function
     - Cells
   * - Instruction queue
     - ``mxu_queue``
     - 16 x 64-bit FIFO behind ``instr_*``
     - 2,000
   * - Dispatcher
     - ``mxu_dispatch``
     - decode, legality and hazard check, in-order issue
     - 1,500
   * - DMA
     - ``mxu_dma``
     - AXI4 load (AR/R) and store (AW/W/B) engines
     - 3,000
   * - Lanes
     - ``mxu_fma_lane`` x LANES
     - FP32 fused multiply-add
     - 26,000
   * - Lane sequencer
     - ``mxu_lane_ctrl``
     - matrix product and elementwise add, subtract, multiply
     - 2,500
   * - Divider
     - ``mxu_divider``
     - iterative FP32 divide, one element at a time
     - 1,500
   * - Copy engine
     - ``mxu_copy``
     - copy, transpose, fill, identity
     - 2,500
   * - Bank arbiter
     - ``mxu_arbiter``
     - grants RP0, RP1 and WP per bank
     - 800
   * - Address translator
     - ``mxu_xlate``
     - window and order to bank mask and address
     - 300
   * - Read adapters
     - ``mxu_read_adapter`` x 2
     - bank capture registers and slot permutation
     - 6,000
   * - Write scatter
     - ``mxu_write_scatter``
     - write stages, slot scatter, column merge, bank write registers
     - 3,000
   * - Banks
     - ``mxu_bank`` x 8
     - ``fakeram_256x64`` wrapper with test gating
     - 200
   * - Ring node and status
     - ``mxu_ring_node``, ``mxu_core_regs``
     - registers, crossings, interrupt
     - 1,500
   * - Clock gates, reset, synchronizers
     - ``mxu_clock_gate``, ``mxu_reset_sync``, ``mxu_sync_bit``
     - wrappers
     - 200

The number of lanes is set by the define ``MXU_LANES`` (default 2), read into
``mxu_pkg::LANES``. It may be 4 or 2. A 4-row tile does not divide evenly over
three lanes, so 3 is not supported. Placed cells are projected as synthesized
cells x 1.15 + 3,000 (hold buffers at the bank inputs), and LANES is the value
whose projection is nearest 50,000.

2. Clocks, resets and modes
===========================

2.1 Clocks and modes
--------------------

The two modes are given below. Their names are used in the constraints and in
the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Conditions
   * - func
     - 1.25 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1, ``scan_en`` timed as an input with 4,000 ps

2.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
domain has a two-stage synchronizer ``mxu_reset_sync`` built from non-scan
flip-flops with asynchronous reset: assertion is asynchronous and release is
synchronous. Its output follows the pin in ``test_mode``. Every other
flip-flop resets synchronously from that output. Every handshake output
(``instr_ready``, each AXI ``*valid`` and ``*ready``, ``ring_out_valid``) and
``irq`` is ANDed with the synchronized reset, so it falls with the reset pin
and not two edges later. A third synchronizer, an ``mxu_sync_bit`` in
``mxu_core_regs``, brings ``ring_rst_n`` into the core domain, so that the
core ignores the ring while the ring is in reset. It synchronizes the
assertion as well as the release, because the counters, error flags and
``irq`` keep running through a ring reset and must see it only at ``clk``
edges. The core therefore takes a ring reset two or three ``clk`` edges after
the pin falls.

2.3 Crossings
-------------

The crossings between the two domains are listed below. Each multi-bit value
is held stable by its sender while the toggle that qualifies it is
synchronized.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Crossing
     - Direction
     - Scheme
   * - Register write
     - ring to core
     - The node stores index and data in a holding register and flips a
       toggle. The core synchronizes the toggle in ``mxu_sync_bit`` and takes
       the held value on each change, within 4 core cycles. No acknowledge is
       waited for, so a write can follow in every ring cycle.
   * - Status snapshot
     - core to ring
     - The core loads a 32-bit holding register and flips a request toggle
       whenever the previous snapshot has been acknowledged. The ring
       synchronizes the toggle, copies the held value into STATUS and returns
       the toggle as acknowledge.
   * - Ring reset
     - ring to core
     - ``mxu_sync_bit`` in the core domain, for both edges.

Each side restarts cleanly when either domain is reset. The core's
synchronizer of the write toggle and its copy of the last toggle keep running
through both resets: while the core sees either reset it applies no write and
its copy follows the synchronized toggle, so a toggle change made before or
during a reset is never applied after it, whatever the order in which the
core takes the toggle and the reset.

``ring_rst_n`` falls, and a neighbour's ``ring_in_valid`` can fall with that
neighbour's reset, at any time against ``ring_clk``, so at one edge each
register that reads either of them may take the new value or the old one.
Of the write registers only the toggle reads them. The held index and data
load every flit that addresses IRQ_ACK or ERROR_CLEAR of this node, valid or
not, so whenever the toggle flips they hold the flit of that edge; between
flips they change only at ``ring_clk`` edges, after the core has taken the
last write. The reset clears index, data and toggle together from a register
that samples it, one edge after the first edge that can see it; at that first
edge the clear is off whatever the timing of the fall. A toggle change that
the reset makes therefore carries index 0, which the core ignores, and a
write sampled at the edge where the reset or a neighbour's valid falls is
either applied in full or not at all. The ring's status acknowledge toggle
also clears with the reset. If the core sees that change first, it at most
starts a new snapshot, which the node ignores while in reset.

3. Matrix cache
===============

3.1 Mapping
-----------

The cache holds a 64 x 64 element space (x and y from 0 to 63) in eight banks
of 256 x 64 bits. A window of 4 x 4 elements is stored at one address in all
banks. Element (x, y) is found as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - address
     - (y / 4) * 16 + x / 4
   * - slot
     - (y % 4) * 4 + x % 4
   * - bank
     - slot / 2
   * - half
     - x % 2 (bits 31:0 when 0, bits 63:32 when 1)

3.2 Access orders
-----------------

Every access uses one address and each bank at most once. The orders and the
slots they carry are given below. Slot s of a 512-bit access bus is bits
32s+31:32s; a row or column access uses slots 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - Order
     - Code
     - Slot s holds element (relative to the window)
     - Banks
   * - window
     - 0
     - x = s % 4, y = s / 4
     - all eight
   * - transposed
     - 1
     - x = s / 4, y = s % 4
     - all eight
   * - row ``line``
     - 2
     - x = s, y = line
     - 2 line, 2 line + 1
   * - column ``line``
     - 3
     - x = line, y = s
     - line / 2 + 0, 2, 4, 6 (half line % 2)

Because a bank has no write mask, a column write is a read-modify-write. The
bank reads the word one edge before the write, and the write scatter merges
the new half with the other half straight from the bank output (section
3.3). A later column write to the same word therefore always sees the earlier
one.

The write port maps window, row and column orders. A write with the
transposed code is written in window order, slot s to x = s % 4, y = s / 4.
No requester writes in that order, because the copy engine transposes on its
read.

3.3 Read and write pipelines
----------------------------

A request is registered in its unit at edge 0, and its operand is registered
in the unit at edge 5. The stages are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Stage
     - Placed at
   * - 0 to 1
     - arbitration and translation into bank address registers
     - arbiter, beside the banks
   * - 1 to 2
     - address, ``ce_in`` and ``we_in`` to the SRAM pins
     - bank edge
   * - 2 to 3
     - SRAM read into the read adapter's bank capture registers
     - bank edge
   * - 3 to 4
     - slot permutation into adapter output registers
     - ring between banks and lanes
   * - 4 to 5
     - transport into the unit's operand registers
     - centre

The write port has two register stages at the bank side, added after the
RTL freeze because of the routed timing of run 07. There the path from a
requester's write request register through the write grant, the requester
select and the slot scatter into the bank write registers missed setup by
110.9 ps at SS on 246 endpoints. The requirements fix the read latency and
the accumulate loop but not the write latency. A write granted in cycle 0
passes the stages below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Stage
     - Placed at
   * - 1
     - stage 1: the requester-selected 512-bit bus, order, slot mask, bank
       mask, address and column flag are registered, with the scatter control
       kept once per pair of banks
     - write scatter and arbiter
   * - 2
     - stage 2: slot scatter into the word registers of each bank; for a
       column write the bank registers are loaded for its read (``ce`` = 1,
       ``we`` = 0)
     - beside each bank
   * - 3
     - bank registers loaded for the write (``ce`` = 1, ``we`` = 1); a column
       write reads the word
     - bank edge
   * - 4
     - SRAM write; the write half of a column write is merged with the other
       half from the bank's read at edge 3
     - bank

The stage 1 data registers load whenever a write request is raised, so
their clock gates are enabled from request registers and not from the
grant. A write reaches the SRAM an even number of edges after its grant, so
the copy engine's writes, granted in odd cycles, never meet its reads,
granted in even cycles and at the SRAM two edges later. With three edges
every copy write would meet the next read.

The word registers hold from edge 2 to edge 4, and a bank's address
registers serve one access per edge. The arbiter therefore holds a request
in cycle 1 or 2 that would meet the write granted in cycle 0, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Request
     - Held when it
     - Because
   * - write, cycle 1
     - shares a bank with the write
     - the word registers are still in use
   * - read, cycle 1
     - shares a bank with a column write
     - it would meet the column write's read at edge 3
   * - read, cycle 1
     - shares a bank and the address with the write
     - it would read the word at edge 3, before the write
   * - read, cycle 2
     - shares a bank with the write
     - it would meet the write at edge 4

A read in cycle 1 on another address, or on banks that the write does not
touch, goes ahead. A read granted in cycle 3 or later reaches the SRAM at edge
5 or later. Every read granted after a write's grant therefore returns the
written data, and writes to one word reach the SRAM in the order of their
grants. A unit may count a write as done at its grant, and the release rule
of section 5.2 is unchanged.

Only writes in consecutive cycles on shared banks lose a cycle. The copy
engine writes every second cycle, and the lanes and the divider work for
several cycles between their window writes. A LOAD writes the beats of a
burst to one row or column line of successive windows, which share their
banks, so a LOAD writes at most one beat every two cycles.

A core reset clears the stage valid bits and the banks' ``ce`` and ``we``
registers. A write granted in cycle 0 is lost, and its banks keep their old
words, when the reset is seen at edge 3 or earlier. Seen at edge 4 or later,
the write has been made. A column write is never left half merged.

3.4 Arbitration
---------------

The requesters of each port are listed below with their requester numbers.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Requesters
   * - RP0
     - 0 lanes (operand A, C tile), 1 divider (dividend), 2 copy engine,
       3 DMA store
   * - RP1
     - 0 lanes (operand B), 1 divider (divisor)
   * - WP
     - 0 lanes, 1 divider, 2 copy engine, 3 DMA load

Within a port the requesters are served round-robin. Between ports, a request
is granted only when none of its banks is held by the write pipeline
(section 3.3) and no other port is granted one of them in that cycle. On a
conflict the port whose request has waited longer wins, and ties go to WP,
then RP0, then RP1. A port's age is cleared when it is granted, so each other
port can win against a waiting port at most once.

The write port also gives way to a read port that has waited longer and
shares a bank with it while that read port is held or loses to the other
read port. Without this rule a write granted beside a waiting read holds it
again two cycles later, and writes to alternating banks can hold a read port
indefinitely.

The longest waits of a port are given below. They were found by an
exhaustive search over the requests, the ages and the write pipeline of the
arbiter (``make model``). A port's choice is the requester that round robin
picks. It changes during a wait only when a requester nearer the pointer
raises a request, at most three times on WP and RP0 and once on RP1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Longest wait, same choice (cycles)
     - Longest wait, choice changed (cycles)
   * - WP
     - 4
     - 4
   * - RP0
     - 6
     - 12
   * - RP1
     - 6
     - 8

Within a port a requester waits at most (N x (port limit + 1) - 1) cycles,
with N requesters and the port limit of the last column.

4. Execution units
==================

4.1 FMA lane
------------

Each lane computes round(a * b + c) with one rounding (section 6). The product
is formed over two register stages. The addend is chosen in the third cycle,
and four register stages later the result is registered, so the accumulate
loop, from addend to result, is exactly four cycles and the total latency is
six. An operation presented four cycles after another, with its addend
select at 0, accumulates onto that operation's result, so a lane keeps four
accumulators in flight without a register file.

4.2 Matrix product
------------------

C = A x B (MATMUL) or C = C + A x B (MATMAC) runs in 4 x 4 result tiles, in
row-major tile order. Lane i owns row i of the tile. In each cycle lane i
multiplies A(i, k) by B(k, j), with B(k, j) shared by all lanes, so the tile
advances one result column per cycle and each accumulator is revisited every
four cycles. A k step needs one column of A on RP0 (column order) and one row
of B on RP1 (row order). Operands are prefetched at least two k steps ahead.
The first k step of a tile takes +0.0 (MATMUL) or the C tile, read in window
order on RP0 (MATMAC), as the addend, so consecutive tiles run without a
bubble. A finished tile is collected in a 16-slot result buffer and written as
one window.

A 32 x 32 by 32 x 32 product is 64 tiles of 32 k steps of four cycles, 8,192
issue cycles at four lanes, which leaves 908 cycles of the 9,100-cycle target
for start, drain and write stalls. With two lanes each lane owns two rows and
eight accumulators, a tile column takes two cycles, and the sequencer feeds
each result back as the addend eight cycles later (the lane's own loop serves
only four accumulators). The target is then 18,200 cycles.

4.3 Elementwise add, subtract and multiply
------------------------------------------

ADD, SUB and MUL read one window of each source (A on RP0, B on RP1, window
order) and write one window. Both reads use all eight banks, so they are
granted in different cycles, and a window takes 9 cycles at two lanes and 7
at four, measured as the copy rate of section 12, from 64- and 16-window
instructions. Add is
a * 1.0 + b, subtract a * 1.0 + (-b), and multiply a * b + (-0.0), so the
signs of zero are those of IEEE add and multiply. The lanes never stall: the
sequencer issues a window only when space in the result buffers is
guaranteed.

4.4 Divider
-----------

DIV reads one window of each source (RP0 and RP1, window order), divides one
element at a time with a radix-2 or radix-4 recurrence that gives the correctly
rounded quotient, and writes the window before reading the next one.

4.5 Copy engine
---------------

COPY reads windows in window order and writes them in window order;
TRANSPOSE reads in transposed order and writes to the transposed window
position. Reads are requested on even cycles and writes on odd cycles. A
window read at edge 2n is registered at edge 2n + 5, requested for writing
in the same cycle and written into the SRAM at edge 2n + 9, so three windows
are in the engine and one window moves every two cycles.
The engine keeps a 3-window buffer and a credit: a read is requested only when
a buffer entry is free, so a denied write stalls new reads and loses nothing.
FILL and IDENTITY write one window every two cycles with no reads, measured
as the copy rate of section 12, from 64- and 16-window instructions.

4.6 DMA
-------

The DMA moves rows of four (row-major DRAM) or columns of four (column-major
DRAM), one 128-bit beat each, in INCR bursts of up to 16 beats that do not
cross a 4 KB boundary. A load writes each beat through WP in row or column
order, in arrival order. A store reads through RP0 and sends the beats in
burst order; the W beats of a burst follow its AW handshake. Each direction
keeps up to four bursts outstanding. ``axi_bready`` is high whenever the core
is out of reset; ``axi_rready`` is high while the load's beat buffer has room.
After an error response the unit issues no new address, accepts every
remaining R beat and discards its data (load), sends every W beat of each
accepted AW and collects every B (store), and then completes with an error
status.

5. Queue and dispatcher
=======================

5.1 Issue rule
--------------

The dispatcher issues the queue head in order to one of five units: DMA load,
DMA store, lanes, divider and copy engine. Each unit has at most one
instruction in flight. The head is held while:

* its unit is busy, or
* any of its regions overlaps a region of an instruction in flight, unless
  both regions are only read, or
* it is a LOAD whose DRAM range overlaps that of a STORE in flight, or a STORE
  whose DRAM range overlaps that of a LOAD in flight, because AXI4 does not
  order reads against writes.

An illegal instruction and a NOP are not held by hazards: they complete when
they reach the head and the dispatcher is free. Legality is defined in the
interface specification, section 3.5.

5.2 Release
-----------

A unit releases a region after its last access to it, with a one-cycle pulse
registered no earlier than the edge after the grant of that access. A store
releases its cache source after its last cache read, and its DRAM range and
its completion follow its last B response. A load releases its DRAM range
after its last R beat, and its destination and completion after its last
cache write. A completion clears the whole table row of its unit.

5.3 Pipeline
------------

The dispatcher has two stages. Stage 1 takes the head from the queue and
decodes it into its regions and its DRAM range (the range end is built from
carry-save rows and a carry-select adder), registered when the head changes.
Stage 2 checks legality (opcode, grid bounds, self-overlap), compares the
decoded head against the in-flight table (one row per unit with valid bits for A, B, D and
the DRAM range) and issues. The table row is written at the issue edge, so
the compare in the next cycle sees it without a bypass; release and completion
pulses clear table bits at the next edge. The hazard rule and this pipeline
are model-checked (section 5.4).

5.4 Protocol models
-------------------

The protocol models and their results are described in the protocol models
section of this specification (``make model``).

.. include:: protocol_models.rst

6. Arithmetic
=============

Arithmetic is IEEE binary32, identical in the lanes, the divider and the
reference model.

* Every operation rounds once, to nearest even.
* A subnormal input is replaced by zero of the same sign.
* Rounding is to 24 significant bits with an unbounded exponent. A rounded
  magnitude below 2^-126 gives zero with the sign of the exact result. A
  rounded magnitude of 2^128 or more gives infinity of that sign.
* Every NaN result is 0x7FC00000. NaN inputs, inf x 0, inf - inf, 0 / 0 and
  inf / inf give NaN.
* x / 0 for finite nonzero x is infinity with the exclusive-or of the signs.
* Exact zero sums follow IEEE round to nearest: x + (-x) = +0 and
  (-0) + (-0) = -0.

Note that the flush rule is applied after rounding. The product of 0x20000800
and 0x1FFFF000 is exactly (1 - 2^-24) x 2^-126, which has 24 significant bits
and lies below 2^-126, so it gives 0x00000000. A model that rounds to the
subnormal grid first meets a tie there and returns 0x00800000.

7. Ring node and status
=======================

``mxu_ring_node`` lives in the ring domain. It registers each flit, answers
requests to its node number from its own registers, and forwards all other
flits. IRQ_ACK and SCRATCH are ring registers; IRQ_ACK and ERROR_CLEAR writes
are also sent to the core through the register-write crossing. STATUS is the
latest snapshot received from the core. ``mxu_core_regs`` lives in the core
domain: it counts flagged completions and issued instructions, keeps the
error flags and the core copy of the acknowledge count, drives ``irq``, and
sends the status snapshot. The counts and error flags are two register stages
after their events (one in the dispatcher and one here), and ``busy`` and
the queue occupancy are registered once more before the snapshot, so that
every field of one snapshot describes the same ``clk`` cycle.

8. Test
=======

All flip-flops except those of the reset synchronizers are scanned, in eight
chains ``scan_in[i]`` to ``scan_out[i]`` balanced within 1%. The ring-domain
flip-flops start chain 7, followed by a lockup latch and core flip-flops. No
chain ends on the first stage of a synchronizer. Every register group with a
common enable is clocked through ``mxu_clock_gate``, whose test enable is
``scan_en | test_mode``. In ``test_mode`` the banks' ``ce_in`` is held low.
Scan is inserted by the flow after floorplan. The RTL declares the scan ports
and ties ``scan_out`` low.

9. Floorplan
============

9.1 Outline and utilization
---------------------------

Starting utilization is the standard-cell area at the start of placement
(after scan substitution, before the clock tree and repair) over the core area
less the banks and their 2 um keep-out halos. The core area is that cell area
divided by 0.47, plus the banks and their halos, with width to height 1.2. The
die width is a multiple of 0.192 um, so that the reserved M7 tracks fall at
the same places in every copy of the macro.

The outline was frozen with the RTL at commit 3daa481. The die is
178.752 x 149.310 um (931 x 0.192 um wide, 1.197:1) with the core inset by
1.08 um, and holds 931 reserved M7 tracks. It gives the frozen netlist a
starting utilization of 46.9% (run 03), and the floorplan keeps it for later
netlists. A change to the RTL after freeze needs a cause shown by a report, a
review or a failing test. Synthesis changed after the freeze without an RTL
change: it keeps equal and constant flip-flops apart and does not recode
state machines, so that every register has its RTL partner in the
equivalence proof. That netlist starts at 47.0% (run 06).

9.2 Placement
-------------

The banks form a U around the centre, open to the south. Three banks stand
upright on the west edge and three on the east edge, with their pin edges
facing inward. Two banks stand upright along the north edge between the
columns, side by side, with their pin edges facing a vertical channel that
holds their registers. No bank is rotated by 90 degrees, because fins and
gates of a FinFET process run in one direction across the die, so only R0, MX,
MY and R180 are allowed. If the outline is too low for three banks a side with
their halos, the columns hold two banks each and the north row four.

Address and write registers are placed beside each bank's pin edge, and the
lanes occupy the centre. Each read adapter, its capture registers included,
is held in a placement region in the pocket between a bank column and the
north banks: adapter 1 in the north-west pocket and adapter 0 in the
north-east one. Spread over both sides of a north bank, an adapter's own
nets crossed the bank on M6 and global routing overflowed there (run 06).
The divider and the copy engine sit between the lanes and the north banks. The south band, between the bank
columns, holds the DMA, the queue, the dispatcher and their pins. The ring
node sits at the south-west corner of the centre, with its input pins on the
west edge and its output pins on the east edge.

9.3 Routing and power
---------------------

Signals use M2 to M7. M7 tracks lie at x = 0.016 + 0.064 i um from the die's
left edge, and every track with i divisible by 3 is reserved for the SoC
fabric. No shape of the block lies on a reserved track. The power grid has M1
and M2 rails, M5 and M6 straps and M8 and M9 straps, whose M9 straps are the
block's supply pins. Straps cross the banks' M4 supply stripes. Connections
from M6 to M8 pass through M7 only on unreserved tracks. Cells are LVT, and
timing repair may use SLVT for at most 32% of cells (section 10.4).

10. Budgets
===========

10.1 Timing
-----------

The timing budget at the slow corner (SS, 0.63 V, 100 C) is the period less
35 ps of setup uncertainty and a 5% derate, about 1.15 ns of path. The SRAM
read stage has about 0.85 ns left after the macro's derated clock-to-output,
which has to cover the wire and buffers from a bank to the capture registers
in its adapter's region. On the write port the grant and the requester
select end at the stage 1 registers, and the scatter from stage 1 to the
word registers beside the banks has a cycle of its own. The banks' inputs
need about 50 ps of hold at every corner, so their clock pins hang on the
register tree, and room is left beside the pin edges for hold buffers.

Placement and global-route estimates read better than extraction by 30 ps on
average and up to 65 ps on the worst paths after their wire capacitance was
fitted to extraction (run 08). Repair at global routing therefore works to a
setup margin of 40 ps, and repair on the routed database to the extracted
slack. Slew and capacitance are repaired once more on the final global
routes, after the timing repair's buffers and resized drivers. The nets that
the repair on the routed database creates or rebuilds are routed after it,
so a second round repairs slew and capacitance on their extracted wires
(run 15), and a third setup and hold. The global route of each round plans
with every track of the routed layout, because the loaded wires already use
the reserve that the first global route keeps for the detailed router.
Counted twice, that reserve made the round plan rebuilt nets up to 2.5
times their span (run 22).

10.2 Clock tree
---------------

Skew counts twice, against setup on one path and against hold on another,
and the 5% derate applies to the part of the tree that two registers do not
share, so the tree is budgeted as below. Skew is the spread of the late
arrival of ``clk`` over all register clock pins, the banks aside, as
``flow/scripts/clock_report.tcl`` reports it after each back-end stage.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Insertion, at most
     - Skew, at most
     - Clock slew, at most
   * - ``clk``
     - SS
     - 400 ps
     - 62.5 ps (5% of the period)
     - 
   * - ``clk``
     - FF
     - 250 ps
     - 62.5 ps
     - 
   * - ``clk``, ``ring_clk``
     - TT
     - 
     - 
     - 60 ps
   * - ``ring_clk``
     - SS
     - 150 ps
     - 20 ps
     - 

The tree builder estimates its wires at 1.4 times the average resistance
and capacitance per micron of routed clock nets, because the routed upper
nets of the tree come out 1.3 to 1.6 times as long as estimated, and a tree
balanced on shorter wires has late long branches (run 22).

Every clock gate drives one leaf of the tree. The flow copies a gate that
has more than 24 flip-flops behind it, one copy for each group of up to 24
flip-flops, placed at the group's centre, and the tree builder balances the
levels of gated and free branches. A register that the tree builder leaves
on an upper-level net, one buffer short of the common depth, gets the
missing buffers after the tree is built.

Each bank has a leaf buffer of its own beside its clock pin, driven by a
branch buffer beside the driver of the net that feeds the register leaf
driver nearest the pin. A bank is therefore clocked at the depth of the
registers, and the wire to the pin lies on the bank's own branch. Hold at
the banks' inputs is repaired against their arrival. Hung directly on a
register leaf, a bank pin up to 40 um from the leaf made that leaf the
latest of the tree and broke the clock slew limit on its registers
(run 12). Hung on the leaf's feed net, a bank up to 90 um away delayed the
other leaves of that net by up to 40 ps (run 23).

The tree builder places its delay buffers on its own delay model, so the
built tree is balanced once more on the timing of the placement at SS. A
delay buffer is removed when its registers are later than the mean
register arrival by more than half its delay and none of them would
become the earliest. A tree buffer or clock gate whose registers are
earlier than the mean by more than half a buffer delay gets one more
buffer at its input, unless one of them would become the latest. Up to
four rounds run, each on the timing of the last, and a branch nested in
one changed in a round waits for the next. On run 23's placement the
balance and the bank branches took the skew after the tree from 70.5 ps
to 42.1 ps at SS and from 50.5 ps to 30.1 ps at FF, and at global routing
from 78.3 ps to 51.5 ps at SS and from 48.9 ps to 37.5 ps at FF.

The routes then move branches against each other by more than the
estimate allows: in run 25 the registers of one quadrant came 25 ps later
against the rest at global routing than on the placement's estimates, and
skew rose from 36.9 ps after the tree to 67.5 ps at SS. A stage between
the tree and global routing (``flow/scripts/route_balance.tcl``) therefore
routes the design globally and runs the same balance again on the global
routes. It then sizes the tree buffers from the top down, each towards the
mean arrival: for a branch of 16 registers or more, the size from BUFx10 to
BUFx24 is kept that brings the mean of its registers closest to the overall
mean. The repair of the global routing stage goes on from that database
and its global routes and reroutes only the nets that it changes. Routed
again from the start, the tree's upper nets took other paths, and on run
25's tree the skew before repair rose from 37.6 ps to 54.9 ps at SS.

10.3 Power
----------

Power is estimated at 40 mW, of which 24 mW are the banks at 3 mW each. The 2%
IR budget (14 mV at 0.7 V) leaves room for a strap pitch of about 20 um on M8
and M9.

10.4 900 MHz grade
------------------

The 900 MHz grade (level ``hillstar_mxu_900``) is built from the same RTL,
outline, pins, banks, power grid and reserved M7 tracks as the 800 MHz
block, and its abstract is the same. Only the core clock period differs. It
is the one variable ``core_period`` of a grade file, 1,250 ps in
``flow/constraints/grade_800.sdc`` and 1,111 ps in
``flow/constraints/grade_900.sdc``, which both modes' constraints, the
synthesis target and the layout check read. The budgets that change with
the period are given below. The port budgets keep their times, because the
fabric's wire does not shorten with the core clock, so a port path has
less of the cycle inside the block.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Budget at SS
     - 800 MHz
     - 900 MHz
   * - Core period
     - 1,250 ps
     - 1,111 ps
   * - Register to register path, after 35 ps of uncertainty and the 5% derate
     - about 1,157 ps
     - about 1,025 ps
   * - Inside the block on an AXI4 or instruction port path (560 ps outside)
     - 690 ps
     - 551 ps
   * - Crossings and reset release (one core period)
     - 1,250 ps
     - 1,111 ps
   * - Clock skew (5% of the period)
     - 62.5 ps
     - 55.6 ps
   * - Bank power in the IR and power checks
     - 3 mW each
     - 3.375 mW each

The insertion limits of section 10.2 stay. Synthesis gives the same netlist
at both periods, so the grade differs from the 800 MHz block in placement,
the tree, repair buffers and threshold voltages only.

Cells are LVT. The flip-flops, clock gates, clock buffers and hold buffers
are always LVT. SLVT is taken only by setup repair (at the clock tree, at
global routing and on the routed database), which changes only cells on
paths that miss their target, so SLVT lands where the failing paths are.
The layout check fails a build whose SLVT share exceeds 16% of the cells,
half the allowance of 32%, so a build that needs more is stopped and its
paths are read before any further use of the allowance. An SLVT cell leaks
about 6.4 times as much as its LVT twin at SS (``BUFx2``: 71.3 against
11.1 nW), so a thousand such swaps add about 0.06 mW of leakage at SS and
about a seventh of that at TT, the power check's corner, which is small
against the power and IR budgets. At global routing the grade took 482 SLVT cells
(0.74%), against 218 (0.34%) at 800 MHz (run 18).

The IR budget is the one the grade stands closest to. The banks count
3.375 mW each at 900 MHz against 3 mW at 800 MHz, and the drop is worst at
bank 6. The power and IR checks of sign-off, run alone on the routed layout
of release 1.2 with the grade's period and bank power, gave 64.8 mW and a
static drop of 1.91% on ``VDD`` against the 2% limit (run 20, section 11),
against 57.8 mW and 1.70% at 800 MHz. The grade's own layout is judged by
its own sign-off.

11. Unit interfaces
===================

11.1 Dispatch
-------------

The dispatcher drives every unit with the signals below. ``issue_instr`` is
the raw 64-bit instruction, which each unit decodes with the field positions
of ``mxu_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Meaning
   * - ``issue_valid``
     - in
     - One-cycle pulse: the unit starts ``issue_instr``
   * - ``issue_instr[63:0]``
     - in
     - Instruction, valid with the pulse
   * - ``release_src``
     - out
     - Pulse: sources A and B released
   * - ``release_dst``
     - out
     - Pulse: destination released
   * - ``release_dram``
     - out
     - Pulse: DRAM range released (DMA only)
   * - ``done``
     - out
     - Pulse: the instruction is complete; releases everything it holds
   * - ``done_status[1:0]``
     - out
     - ``mxu_pkg::STATUS_*``, valid with ``done``

A unit may pulse ``done`` in the same cycle as any release, and need not pulse
a release before ``done``. It never pulses ``done`` twice for one issue, and
it never receives ``issue_valid`` between issue and ``done``.

11.2 Cache ports
----------------

A read requester drives the signals below, registered in the unit.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Meaning
   * - ``rd_req``
     - out
     - Request valid
   * - ``rd_order[1:0]``
     - out
     - ``mxu_pkg::ORDER_*``
   * - ``rd_wx[3:0]``, ``rd_wy[3:0]``
     - out
     - Window column and row
   * - ``rd_line[1:0]``
     - out
     - Row (row order) or column (column order) within the window
   * - ``rd_gnt``
     - in
     - Combinational grant in the same cycle; the request is taken at the
       edge that ends a cycle with ``rd_req`` and ``rd_gnt`` high
   * - ``rd_valid``
     - in
     - High in cycle g + 4 for a request granted in cycle g
   * - ``rd_data[511:0]``
     - in
     - The access's slots, valid with ``rd_valid``; shared by all
       requesters of the port

A write requester drives ``wr_req``, ``wr_order``, ``wr_wx``, ``wr_wy``,
``wr_line`` and ``wr_data[511:0]`` (the slots in the order of ``wr_order``)
and receives ``wr_gnt``, with the same rules. ``ORDER_TRANSPOSED`` is written
as ``ORDER_WINDOW``. A write granted in cycle 0 reaches the SRAM at edge 4
(section 3.3), and every read granted in a later cycle returns its data. A
requester may hold a request for any number of cycles and may change it only
after it is granted.

11.3 Banks
----------

The arbiter drives each bank's ``ce``, ``we`` and ``addr`` from registers,
loaded one edge after a read grant and three edges after a write grant (two
for the read of a column write). The write scatter drives ``wd`` from the
bank's word registers, loaded two edges after the grant through one clock
gate per 32-bit half. For the write half of a column write ``wd`` is the
merge of the new half with the other half taken from the bank's ``rd``.
``mxu_bank`` holds ``ce_in`` low in ``test_mode``. Each read adapter captures
the ``rd`` of the banks its port read, two cycles after the grant, through a
gated clock.

12. Verification
================

The reference model is Python and bit-exact. It executes the instruction set
on a model of the cache and of DRAM and writes the testbench's vectors into
tests/cases/. The self-checking testbench drives ``instr_*``, the ring and an
AXI memory model with random stalls, and compares every word that the block
writes to DRAM, and every cache window read back through STORE, with the
model. It prints ``FIGURE matmul_cycles``, ``FIGURE lanes`` (read from
CAPABILITY), ``FIGURE copy_long_cycles`` (a 64-window copy) and
``FIGURE copy_short_cycles`` (a 16-window copy), each counted from the cycle
in which the instruction is accepted to the rise of ``irq``. The
specification's goals are ``matmul_cycles * lanes / 4`` at most 9,100 and
``(copy_long_cycles - copy_short_cycles) / 48`` at most 2.0 cycles.

Sign-off runs mutants on the RTL with this testbench. Its mutants check on the
RTL with the ring node's write crossing of section 2.3 (sign-off 1.6d,
``signoff run signoff/hillstar_mxu.toml --only lock,design,bench,coverage,mutants -j 6``,
default build of 2 lanes) caught 28 of the 30 drawn mutants and 18 of the 20
drawn in control logic. Four mutants survive. Two were shown to change no
output of the block, so no testbench case can catch them. Each was reproduced
as an edit of an RTL copy and checked in three ways. The third acts only in
``test_mode``, which the testbench holds low. The fourth shows only when
``ring_rst_n`` falls inside the setup window of a ``ring_clk`` edge, which a
zero-delay simulation of the block does not produce and the ring unit bench
does.

The miter proof (``make equivalence``) builds a miter of the RTL and the
mutant, models every clock gate and latch, starts every register at zero,
holds ``test_enable`` low and runs abc pdr. Where it does not finish, the
shadow proof is used instead. It models the mutated register beside the
original in one RTL copy, driven by the same controls, and asserts that the
mutant reads the original's value in every cycle in which the value is used.
A proof counts only when it is complete, and each flow was seen to find a
planted difference.

The lockstep run (``make unit-lockstep``) runs the twelve testbench runs, and
23 more core reset runs with seeds 2 to 24, with a copy of the block beside the
design that carries both mutants and takes the same inputs. Every output of the
two is compared at each falling edge of ``clk`` and of ``ring_clk``. The lane
sequencer and the copy engine time their read returns with their own
counters, and at every edge the run checks that they load ``rd_data`` exactly
in the cycles of their ``rd_valid``. The divider and the DMA store load
``rd_data`` under ``rd_valid`` itself. An early ``valid`` planted in the copy's
read adapter is found by the output compare, and an early B return planted in
its lane sequencer by the capture check. The run takes about 45 s with three
threads and is part of ``make unit``.

The results are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Result
   * - ``mxu_lane_ctrl`` ``step_k[0]`` inverted
     - Equivalent, proven by the shadow proof at 2 and at 4 lanes
       (``make unit-equivalence``, at most 3 s each). The inverted bit also
       feeds the hold path of ``step_k``, so the stored bit flips in every cycle
       that does not load the counter. A step has exactly ``PHASES`` - 1
       such cycles, which is odd for 2 and for 4 lanes, so at the end of
       every step of an open tile the mutant reads the right value. A cycle
       of ``issue_valid`` in mid-step adds a flip but closes the tile, and
       the next tile loads zero. The proof covers resets, instructions, hold
       steps and grants in any cycle. It fails as expected when the copy
       has its hold flip removed, or has one cycle fewer per step. That
       ``step_k`` is read only through ``k_next`` and the ``last_k``
       compare, both used only when a step of an open tile ends, was taken
       from the RTL and is not part of the proof. The miter proof of the
       whole sequencer was still undecided after 30 minutes, and abc dprove
       and scorr with pdr on its model were undecided after 10 minutes. The
       lockstep run found no output difference at either lane count.
   * - ``mxu_core_regs`` ``test_mode`` stuck at 0 in ``ring_active_n``
     - Not equivalent. In ``test_mode`` the core registers would then take
       the ring reset through the synchronizer instead of from the pin. The
       testbench runs in the functional mode only. The ring unit bench
       (``make unit-ring``) drives ``test_mode`` high and checks that both
       edges of ``ring_rst_n`` reach ``ring_active_n`` at once, and fails on
       this mutant planted in an RTL copy.
   * - ``mxu_ring_node`` ``write_clear_n`` inverted
     - Not equivalent. The write registers would then clear only at the
       first edge of a ring reset, from the reset itself, so a fall inside
       that edge's setup window could split the toggle from the index and
       data, and the toggle would not clear at the later edges. In a
       zero-delay simulation every register takes a fall at the same edge,
       so the testbench, whose ring resets fall between edges, sees no
       difference. The ring unit bench (``make unit-ring``) splits that edge
       and fails on this mutant planted in an RTL copy (its replay test
       finds the last write applied again).
   * - ``mxu_read_adapter`` ``owner_q3[0]`` stuck at 1 in ``low_enable``
     - Equivalent at the block outputs. The miter proof
       (``make unit-equivalence``, 54 s) shows that ``valid`` is the same in
       every cycle, and that while it is high ``data`` is the same in slots
       0 to 3, and in all 16 slots for window and transposed accesses.
       Outside ``valid`` the mutant differs. A core reset seen at the edge
       that would set ``owner_q3`` leaves the cut-off access in the capture
       and mode registers, and the mutant loads it onto ``data``, where it
       stays until the next access. No unit loads ``rd_data`` outside its
       ``rd_valid``, so the difference reaches no output. In the lockstep
       run the core reset cut off an access in 18 of 24 core reset runs at
       2 lanes and in 12 of 24 at 4 lanes. ``rd_data`` then differed outside
       ``rd_valid`` for about 434 cycles, and no output differed. With the
       mutant left out of the copy, ``rd_data`` did not differ. The capture
       check is a simulation check and is not proven. The copy carries the
       mutant in both read adapters, and sign-off drew it in the RP0
       adapter.
