==========================================
Hillstar-MXU Interface Specification
==========================================

Hillstar-MXU is seen by the system through four interfaces: an instruction
port from the CPU cluster, an AXI4 manager port to DRAM, a completion
interrupt, and a node on the daisy-chained configuration ring. This document
specifies what is visible at each port and register, and the outcome wherever
two requests can meet on one address or resource. It is the reference for the
testbench and for the reference model.

1. Ports
========

All ports of the top level ``hillstar_mxu`` are listed below. Directions are
seen from the block.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode (reset bypass, SRAM disable)
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs
   * - ``instr_valid``
     - in
     - 1
     - clk
     - Instruction valid
   * - ``instr_ready``
     - out
     - 1
     - clk
     - Instruction ready
   * - ``instr_data``
     - in
     - 64
     - clk
     - Instruction word (section 3)
   * - ``irq``
     - out
     - 1
     - clk
     - Completion interrupt, level, active high
   * - ``axi_awaddr``
     - out
     - 40
     - clk
     - Write address
   * - ``axi_awlen``
     - out
     - 8
     - clk
     - Write burst length minus one
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - clk
     - Write address handshake
   * - ``axi_wdata``
     - out
     - 128
     - clk
     - Write data
   * - ``axi_wlast``
     - out
     - 1
     - clk
     - Last beat of a write burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - clk
     - Write data handshake
   * - ``axi_bresp``
     - in
     - 2
     - clk
     - Write response
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - clk
     - Write response handshake
   * - ``axi_araddr``
     - out
     - 40
     - clk
     - Read address
   * - ``axi_arlen``
     - out
     - 8
     - clk
     - Read burst length minus one
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - clk
     - Read address handshake
   * - ``axi_rdata``
     - in
     - 128
     - clk
     - Read data
   * - ``axi_rresp``
     - in
     - 2
     - clk
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - clk
     - Last beat of a read burst
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - clk
     - Read data handshake
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Incoming flit valid
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - Incoming flit (section 5)
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Outgoing flit valid
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - Outgoing flit

The AXI4 signals that are not present take their AXI4 defaults at the
interconnect: ID 0, ``AxSIZE`` of 16 bytes, ``AxBURST`` INCR, all write strobes
set, normal non-secure data access. ``axi_awaddr[39:36]``, ``axi_araddr[39:36]``,
the low four address bits and ``axi_awlen[7:4]``, ``axi_arlen[7:4]`` are always
zero, because the block addresses the lowest 64 GB in 16-byte beats and bursts
never exceed 16 beats.

2. Instruction port
===================

An instruction is transferred on a rising edge of ``clk`` where ``instr_valid``
and ``instr_ready`` are both high. ``instr_ready`` is high while the
16-entry queue has room and the core domain is out of reset. The
dispatcher's decode stage holds one more instruction, so up to 17 are
accepted while the head is held. ``instr_data``
must be stable while ``instr_valid`` is high and ``instr_ready`` is low, as in
AXI4-Stream. Instructions are executed as section 4 describes, and each one
completes exactly once.

3. Instruction format
=====================

3.1 Opcodes
-----------

The opcode is held in bits 63:60 of every instruction. Bit 59 is the interrupt
flag: when it is set, the completion of the instruction increments the
completion count of section 6.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Operation
   * - 0x0
     - NOP
     - No operation; completes when it is issued
   * - 0x1
     - LOAD
     - DRAM to cache region D
   * - 0x2
     - STORE
     - Cache region A to DRAM
   * - 0x3
     - MATMUL
     - C = A x B
   * - 0x4
     - MATMAC
     - C = C + A x B
   * - 0x5
     - ADD
     - D = A + B, element by element
   * - 0x6
     - SUB
     - D = A - B, element by element
   * - 0x7
     - MUL
     - D = A * B, element by element
   * - 0x8
     - DIV
     - D = A / B, element by element
   * - 0x9
     - COPY
     - D = A
   * - 0xA
     - TRANSPOSE
     - D = transpose of A
   * - 0xB
     - FILL
     - Every element of D = the 32-bit value of the instruction
   * - 0xC
     - IDENTITY
     - D(i, j) = 1.0 where i = j, else +0.0, relative to the origin of D
   * - 0xD to 0xF
     -
     - Illegal

3.2 Cache addressing
--------------------

The cache holds a matrix space of 64 x 64 FP32 elements, with x the column
and y the row, both from 0 to 63. The space is divided into 16 x 16 windows of
4 x 4 elements. Regions are rectangles of whole windows, named by the window
coordinates of their top-left window (0 to 15 each) and their width and height
in windows (1 to 16, encoded minus one).

3.3 Compute and copy instructions
---------------------------------

Every instruction other than LOAD and STORE uses the following layout. Bits
not used by an opcode are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - opcode
     - Section 3.1
   * - 59
     - irq
     - Interrupt flag
   * - 58:56
     -
     - Ignored
   * - 55:52
     - W
     - Width of D in windows, minus one
   * - 51:48
     - H
     - Height of D in windows, minus one
   * - 47:44
     - K
     - MATMUL and MATMAC: depth in windows, minus one
   * - 43:40
     - D.x
     - Destination window column
   * - 39:36
     - D.y
     - Destination window row
   * - 35:32
     - A.x
     - Source A window column
   * - 31:28
     - A.y
     - Source A window row
   * - 27:24
     - B.x
     - Source B window column
   * - 23:20
     - B.y
     - Source B window row
   * - 31:0
     - value
     - FILL only: the fill value (overlaps the source fields)

The regions of each opcode follow from these fields as shown below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Opcode
     - Source A
     - Source B
     - Destination D
   * - MATMUL, MATMAC
     - (A.x, A.y), K+1 wide, H+1 high
     - (B.x, B.y), W+1 wide, K+1 high
     - (D.x, D.y), W+1 wide, H+1 high
   * - ADD, SUB, MUL, DIV
     - (A.x, A.y), W+1 by H+1
     - (B.x, B.y), W+1 by H+1
     - (D.x, D.y), W+1 by H+1
   * - COPY
     - (A.x, A.y), W+1 by H+1
     -
     - (D.x, D.y), W+1 by H+1
   * - TRANSPOSE
     - (A.x, A.y), H+1 wide, W+1 high
     -
     - (D.x, D.y), W+1 by H+1
   * - FILL, IDENTITY
     -
     -
     - (D.x, D.y), W+1 by H+1

MATMAC reads D as well as writing it. TRANSPOSE writes element (x, y) of D,
relative to its origin, with element (y, x) of A. A product element is
accumulated in order of increasing k, each step rounded once:
c = round(a(i, k) x b(k, j) + c), starting from +0.0 (MATMUL) or the old
element of D (MATMAC).

3.4 DMA instructions
--------------------

LOAD and STORE use the following layout.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - opcode
     - 0x1 LOAD, 0x2 STORE
   * - 59
     - irq
     - Interrupt flag
   * - 58
     - column
     - 0: row-major DRAM matrix; 1: column-major
   * - 57:48
     - pitch
     - Distance between DRAM rows (row-major) or columns (column-major), in
       16-byte units
   * - 47:44
     - x
     - Cache region window column
   * - 43:40
     - y
     - Cache region window row
   * - 39:36
     - W
     - Region width in windows, minus one
   * - 35:32
     - H
     - Region height in windows, minus one
   * - 31:0
     - address
     - DRAM byte address bits 35:4 of element (0, 0)

With A the byte address, P the pitch in bytes and the region 4(W+1) elements
wide and 4(H+1) high, element (i, j) of the region (column i, row j) lies at
A + j P + 4 i (row-major) or A + i P + 4 j (column-major), little-endian. A
row-major transfer moves each row of four elements as one 128-bit beat, with
the element of lowest x in bits 31:0. A column-major transfer moves each column
of four as one beat, with the element of lowest y in bits 31:0.

Each DRAM row (row-major) or column (column-major) of the region is one burst,
split where it would cross a 4 KB boundary. Bursts are issued in order of
increasing row or column, with at most four outstanding in each direction. The
DRAM range of an instruction is the bytes from A up to, but not including,
A + (4(H+1) - 1) P + 16 (W+1) (row-major) or A + (4(W+1) - 1) P + 16 (H+1)
(column-major). The DRAM range must end at or below 2^36, and a range that
runs past it is forbidden. The pitch may be smaller than a row; a STORE then
writes the overlapping bytes in burst order, so the later burst stays.

3.5 Illegal instructions
------------------------

An instruction completes at once, with status ILLEGAL and no cache or DRAM
access, when any of the following holds:

* the opcode is 0xD, 0xE or 0xF;
* a region it uses runs past window 15 in x or y;
* its destination overlaps one of its sources and the instruction is not
  ADD, SUB, MUL, DIV or COPY with that source equal to the destination.

An in-place ADD, SUB, MUL, DIV or COPY (source equal to destination) is legal
and gives the same result as with separate regions. A TRANSPOSE, MATMUL or
MATMAC whose destination overlaps a source, and a COPY between different
overlapping regions, are illegal.

4. Execution and ordering
=========================

Instructions leave the queue in order. The dispatcher issues the head to its
unit: DMA load (LOAD), DMA store (STORE), lanes (MATMUL, MATMAC, ADD, SUB,
MUL), divider (DIV) and copy engine (COPY, TRANSPOSE, FILL, IDENTITY). Each
unit executes one instruction at a time, and different units run at the same
time. Completions are therefore in program order within a unit and in any
order between units.

The outcomes where two requests meet on one address or resource are given in
the table below. "Earlier" and "later" refer to the order in which the
instructions were accepted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A later instruction reads or writes a cache window that an earlier one
       writes
     - The later one waits until the earlier one has released that region.
       Results are those of program order.
   * - Two instructions only read the same window
     - No ordering; they may run at the same time.
   * - LOAD from a DRAM range that an earlier STORE writes
     - The LOAD waits for the last write response of the STORE and reads the
       stored data.
   * - STORE to a DRAM range that an earlier LOAD reads
     - The STORE waits for the last read beat of the LOAD, which reads the old
       data.
   * - Two LOADs of overlapping DRAM ranges
     - No ordering.
   * - Two STOREs of overlapping DRAM ranges
     - Program order; the later one is issued after the earlier one completes.
   * - A unit's own source equal to its destination (in-place ADD, SUB, MUL,
       DIV, COPY)
     - Each window is read before it is written; the result is as with
       separate regions.
   * - Any other self-overlap
     - Illegal, section 3.5.
   * - A later instruction writes a region that an earlier one only reads
     - The later one waits for the release of that source, which comes at
       the earlier one's last read, so the later one can complete first. A
       completion is no proof that an earlier reader has finished.
   * - NOP with the interrupt flag
     - Completes when it is issued; it is not a fence for earlier
       instructions.
   * - Completions of two units in one cycle
     - Both are counted.
   * - IRQ_ACK write and a flagged completion in the same cycle
     - The completion is counted; ``irq`` stays high because the counts differ.
   * - ERROR_CLEAR and a new error of the same kind in the same cycle
     - The error flag stays set.
   * - An instruction and a ring write at the same time
     - Unordered. A ring write takes effect in the core, ``irq`` included,
       within 16 core cycles after the node sends its acknowledge. A ring
       write made while ``rst_n`` is low has no effect in the core, and one
       acknowledged less than 16 core cycles before either reset begins may
       have none.
   * - DRAM accessed by other managers
     - Not ordered against the block.

A failed LOAD (read response SLVERR or DECERR on any beat) leaves its
destination region undefined and completes with status LOAD_ERROR. A failed
STORE completes with status STORE_ERROR. In both cases the unit issues no new
address after the error, accepts every remaining read beat, sends every write
beat of each accepted write address and collects every write response before
it completes, so the next DMA instruction starts from a clean AXI state. Any
non-zero response (EXOKAY included) counts as an error.

5. Configuration ring
=====================

5.1 Flits
---------

The ring carries 48-bit flits with a valid bit and no back-pressure. The node
registers every incoming flit once and sends it on in the next ``ring_clk``
cycle. A request addressed to this node is replaced by its response; every
other flit, responses included, is forwarded unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - command
     - 0 read request, 1 write request, 2 read response, 3 write acknowledge
   * - 45:40
     - node
     - Node number; this node answers to the parameter ``RING_NODE`` (1)
   * - 39:32
     - index
     - Register index
   * - 31:0
     - data
     - Write data, or read data in a read response

A read request is answered with a read response that carries the register
value. A write request is performed and answered with a write acknowledge that
carries the written data. A response keeps the node and index fields of its
request. A flit may arrive in every ``ring_clk`` cycle, and
every access takes effect, including back-to-back writes.

5.2 Registers
-------------

The registers of the node are listed below. Reads of other indices return 0;
writes to them and to read-only registers are acknowledged and ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Index
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4D585531
   * - 0x01
     - CAPABILITY
     - RO
     - Bits 3:0 number of lanes (LANES), bits 11:4 queue entries (16),
       bits 31:12 read 0
   * - 0x02
     - STATUS
     - RO
     - Snapshot of the core status, section 5.3
   * - 0x03
     - IRQ_ACK
     - RW
     - Bits 7:0 the completion count that software has seen, bits 31:8
       read 0
   * - 0x04
     - ERROR_CLEAR
     - WO
     - Writing 1 to bit 20, 21 or 22 clears that error flag of STATUS
       (section 5.3); reads 0
   * - 0x05
     - SCRATCH
     - RW
     - 32 bits with no effect, for ring tests

5.3 Status
----------

STATUS is a snapshot that the core sends to the ring domain continuously.
All fields of one snapshot describe the same ``clk`` cycle. A read reflects
every event that happened at least 200 ns before the read request reached
the node.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - completions
     - Count of completed instructions with the interrupt flag, modulo 256
   * - 12:8
     - queue
     - Instructions in the queue, 0 to 16, not counting the one in the
       dispatcher's decode stage
   * - 17:13
     - busy
     - Units with an instruction in flight: bit 13 load, 14 store, 15 lanes,
       16 divider, 17 copy
   * - 19:18
     -
     - 0
   * - 20
     - illegal
     - An instruction completed with status ILLEGAL
   * - 21
     - load_error
     - A LOAD completed with status LOAD_ERROR
   * - 22
     - store_error
     - A STORE completed with status STORE_ERROR
   * - 23
     -
     - 0
   * - 31:24
     - issued
     - Count of instructions issued to a unit or completed at once (NOP and
       illegal ones), modulo 256, not counting the one in the dispatcher's
       decode stage

An error flag records that one or more instructions of its kind have failed
since the flag was last cleared, but not which ones or how many. A clear also
removes errors of that kind that completed after the STATUS that software
read, so software must treat as failed every instruction of that kind that
completed before its clear, or clear a flag only while no such instruction is
in flight.

6. Interrupt
============

The core counts completions of instructions whose interrupt flag is set
(STATUS bits 7:0), and keeps the value last written to IRQ_ACK. ``irq`` is high
while the two counts differ. Software reads STATUS, handles the completions up
to the count it read, and writes that count to IRQ_ACK. A completion that
happens after the read keeps ``irq`` high, so no completion is lost.
``irq`` rises in the cycle after the completion is counted. Software must
acknowledge before 256 flagged completions are outstanding.

Completions of one unit are in program order and those of different units
are not (section 4), so a count does not tell which flagged instruction has
finished. Software that waits for particular results flags the instructions
of one unit only, such as the STOREs that write those results out.

7. Resets
=========

The two reset pins act independently.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - ``rst_n`` low
     - From the falling edge, ``instr_ready``, every AXI ``*valid`` and
       ``*ready`` output and ``irq`` are low. The queue is emptied, every unit
       stops, outstanding AXI transactions are abandoned (the interconnect is
       reset with the core domain), the completion and acknowledge counts and
       the error flags and the issued count are cleared. Cache windows that
       no instruction was writing keep their contents; windows being written
       are undefined. The ring registers are not changed, and ring accesses
       keep working. From 200 ns after the fall, STATUS reads 0 until an
       instruction is accepted. ``instr_ready`` rises after the second rising
       edge of ``clk`` after ``rst_n`` rises, so the first instruction can be
       transferred at the third. A low pulse of any width, even one that
       spans no rising edge of ``clk``, resets the core in full.
   * - ``ring_rst_n`` low
     - From the falling edge, ``ring_out_valid`` is low and incoming flits are
       dropped. IRQ_ACK (its ring copy), SCRATCH and the STATUS snapshot return
       to 0. The core keeps running. It sees the ring reset at the second or
       third rising edge of ``clk`` after the fall and ignores the ring from
       then until the reset ends, so a ring write that it applies at that
       time ends with the old or the new value. Its own copy of the
       acknowledge count is not changed by the reset. The first
       flit that the node accepts is the one sampled at the third rising edge
       of ``ring_clk`` after ``ring_rst_n`` rises. ``ring_rst_n`` must stay
       low across at least one rising edge of ``ring_clk``, and after that
       edge ``ring_clk`` may stop while ``ring_rst_n`` is low. STATUS reads 0
       until the first snapshot after the reset arrives, within 200 ns.

In ``test_mode`` both internal resets follow their pins directly, so that scan
controls them.

8. Test ports
=============

``scan_en`` and ``test_mode`` must be low in functional operation. With
``test_mode`` high the SRAM banks are disabled and every clock gate is open.
With ``scan_en`` high the eight chains shift from ``scan_in[i]`` to
``scan_out[i]``; the chains and their lengths are given in the integration
notes.
