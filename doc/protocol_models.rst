5.4.1 Design
~~~~~~~~~~~~

Two Murphi models check the dispatcher's hazard rule ahead of its RTL. Both
are kept in ``model/``. ``messages.m`` describes the messages between the
queue, the dispatcher, the five units, the cache and the AXI slave, and an
unexpected message in any state is an error. ``dispatch_pipeline.m``
describes the dispatcher cycle by cycle, with the queue, the stage 1 decode
register, the in-flight table, the registered release and completion pulses
and the bank pipeline.

``make model`` translates each model with Rumur, compiles the verifier with
``cc -O2 -mcx16 -pthread`` and explores every reachable state on four
threads. A model fails on a violated property, on a cover that is never
reached or on a run longer than 300 s. ``make model-mutants`` applies each
mutation of section 5.4.6 to a copy of its model in ``build/model/mutants``
and fails unless every mutant fails with its expected message. Neither target
is part of CI.

``make model`` also runs ``arbiter_wait.c``, a breadth-first search over the
requests, ages and write pipeline of the cache arbiter that finds each port's
longest wait (section 3.4). It fails when a wait differs from the
specification or reaches 15 cycles, or after 1,200 s.

Data are modelled as version numbers. Every instruction writes its own
sequence number, so the value of a window or DRAM word names its last writer.
At issue, which is in program order, the expected value of every read of the
instruction is taken from a program-order image of the cache and the DRAM,
and the image is then updated with the instruction's own writes.

5.4.2 Properties
~~~~~~~~~~~~~~~~

Both models check the properties in the following table. A place is a cache
window or a DRAM word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - No place is owed a write by one instruction and any access by another.
       An access is owed from issue until it is made. A bank read is owed
       until it reaches the SRAM, a bank write until its grant, and a W beat
       until the slave writes it.
   * - Data
     - Every cache read and every R beat returns the version of the last
       earlier write in program order.
   * - Order
     - No write replaces the version of a later instruction, and the drained
       state equals the program-order image. An instruction completes only
       after every earlier instruction that writes a place it reads or
       writes. Completion order is not required for other pairs (section
       5.4.7).
   * - Deadlock
     - The queue drains from every reachable state (section 5.4.8, item 10).
   * - Protocol
     - A release of a claim that is not held, a completion with a source
       still held, a pulse or note for an idle table row, an issue to a busy
       unit, an access outside the claims held in the table, an R beat or B
       with no burst outstanding and an issue out of program order are
       errors.

Each model also carries cover properties for the interleavings of interest,
and a cover that is never reached fails the run.

5.4.3 Message model
~~~~~~~~~~~~~~~~~~~

5.4.3.1 Operation
^^^^^^^^^^^^^^^^^

The host writes instructions into the queue. The dispatcher issues the head
when it is allowed, and the unit then reads its sources, writes its
destination and sends notes back to the dispatcher in order: a release of its
sources after its last source read, a release of its DRAM range (DMA load,
after its last R beat) and a completion. The dispatcher takes the notes one at
a time, at any later point, and clears the table row at completion. Notes of
different units are taken in any order.

The units behave as follows. The lanes and the divider read A and B window
by window and write each D window once its operands are read. MATMAC
reads and writes D, and stands for MATMUL too. The copy engine reads A in order
and writes D in order, and a transpose writes the windows of A onto D in
reverse order. A DMA load waits for its R beats and writes each D window
after its beat, and a DMA store reads each A window and sends it as a W beat.
The AXI slave returns R beats in order, takes W beats in order from a
two-beat W channel and returns B after the last W is written. Reads and
writes advance independently, so the slave reorders them freely between the
two directions.

5.4.3.2 Sizes
^^^^^^^^^^^^^

The run uses the sizes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Cache grid
     - one row of three windows
   * - Regions
     - one or two windows, A, B and D of one size
   * - DRAM
     - two words, one word per window of a DMA range
   * - Queue
     - 2 entries
   * - Instruction stream
     - 3 instructions, each chosen from 97 forms
   * - Units
     - all five, one instruction each
   * - AXI
     - one burst per DMA instruction, W channel of 2 beats

The instruction forms are listed in the following table. Opcodes that share
a unit and an access pattern are represented by one of them. A row of three
windows is the smallest grid in which a copy can be shifted onto part of its
own source.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Opcode
     - Forms
     - Regions
   * - NOP, reserved opcode
     - 1 each
     - none
   * - LOAD, STORE
     - 8 each
     - every one-window and two-window region with every DRAM range that fits
   * - ADD (for ADD, SUB, MUL)
     - 35
     - every A, B and D of one window, and of two windows
   * - MATMAC (for MATMAC, MATMUL)
     - 9
     - one window, B equal to A
   * - DIV
     - 9
     - one window, B equal to A
   * - COPY
     - 13
     - every A and D of one window, and of two windows
   * - TRANSPOSE
     - 7
     - one window in place, and every A and D of two windows
   * - FILL (for FILL, IDENTITY)
     - 6
     - every D of one and of two windows, one of them past the grid

5.4.3.3 Left out
^^^^^^^^^^^^^^^^

The message model leaves out the following, mainly to keep the run under five
minutes.

* Rectangles. The grid is one row, so the overlap test is checked in x only.
* Regions of more than two windows, queues deeper than 2 entries and streams
  longer than 3 instructions.
* Two-window MATMAC and DIV, and MATMAC or DIV with B different from A. B
  is exercised on ADD, which uses the same table bits and release note.
* One-window transposes outside their own source, because they behave exactly
  as one-window copies.
* More than one burst per DMA instruction, AXI error responses and the drain
  that follows them.
* Interrupt flags. Every instruction carries one, and the model counts
  completions.
* Timing. Section 4 covers it.

5.4.4 Pipeline model
~~~~~~~~~~~~~~~~~~~~

5.4.4.1 Operation
^^^^^^^^^^^^^^^^^

Every rule firing is one clock edge. At each edge the host may assert
``instr_valid``, which is taken when the queue had room in the cycle before.
The bank arbiter grants at most one unit, because every window access uses
all eight banks, and the AXI read side and write side may each take one step.

Stage 1 registers the decode of the head. It loads the entry behind the head
at the edge where the head issues, and a head written into an empty queue one
edge after it is written. Stage 2 compares the decode register with the
in-flight table and issues at the next edge, where it writes the table row,
starts the unit and pops the queue. NOP completes at issue. A unit raises its
pulses in the cycle of its grant, R beat or B, the pulses are registered at
the end of that cycle, and the registered pulses clear the table at the next
edge. The compare sees a row from the cycle after its issue edge, and no other
bypass is modelled.

The following table gives the timing of a release followed by a dependent
issue. Cycle g is the cycle of the releasing unit's last bank grant.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - cycle g
     - last grant of the releasing unit, pulse raised
   * - g + 1
     - pulse registered, access in the bank address registers
   * - g + 2
     - table bit cleared, access reaches the SRAM
   * - g + 3
     - earliest issue of the waiting instruction, row written
   * - cycle g + 3
     - earliest grant of the new instruction
   * - g + 5
     - its access reaches the SRAM

A bank read reaches the SRAM two edges after its grant (``READ_LATENCY``)
and a bank write four edges after it (``WRITE_LATENCY``). The arbiter holds a
write in the cycle after a write, a read two cycles after a write, and a read
of the same window in the cycle after a write (section 3.3). At most one
access may reach the banks at an edge. A unit writes its destination only
after its own reads have reached the SRAM, and a store sends its W beat only
after its read has.

A write still in the bank pipeline is owed by nobody. The table row of its
instruction may already be cleared, and a dependent instruction may issue
before the write reaches the SRAM. The holds then order the accesses, and the
data and order properties check them where each access reaches the SRAM.

5.4.4.2 Sizes
^^^^^^^^^^^^^

The run uses the sizes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Cache grid
     - two windows, every region one window
   * - DRAM
     - two words
   * - Queue
     - 2 entries
   * - Instruction stream
     - 4 instructions, each chosen from 23 forms
   * - Units
     - DMA load, DMA store, lanes (ADD with A and B), copy engine (COPY and
       FILL)
   * - Bank access
     - 2 edges from grant to SRAM for reads, 4 for writes, one grant per
       cycle

5.4.4.3 Left out
^^^^^^^^^^^^^^^^

The pipeline model leaves out the divider, MATMAC, TRANSPOSE and illegal
instructions, regions of more than one window and every unit's internal
latency beyond the rules of section 5.4.4.1. Because the compare's only
timing is that of the table, these are left to the message model. Column
writes are not modelled. Their read reaches the SRAM three edges after the
grant, between a read and a write, and the unit bench of the cache checks
it.

5.4.5 Results
~~~~~~~~~~~~~

The following table gives the results of ``make model`` with Rumur
2025.02.02 on four threads. Times are wall-clock seconds of the verifier run
and vary with the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 14 22

   * - Model
     - States
     - Time (s)
     - State size
     - Result
   * - ``messages.m``
     - 6,922,697
     - 113
     - 60 bytes
     - no error, 11 covers hit
   * - ``dispatch_pipeline.m``
     - 1,841,961
     - 164
     - 43 bytes
     - no error, 10 covers hit

In the same run the arbiter search reached 419,294 states with every port's
choice unchanged and 5,631,228 with changes allowed, in 767 s on one thread,
and found the waits given in section 3.4.

The covers show that the models reach the interleavings listed in the
following table (hit counts from the same run).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cover
     - States
   * - Load held back by a store on its DRAM range (messages)
     - 139,064
   * - Store held back by a load on its DRAM range (messages)
     - 30,716
   * - Store on a load's DRAM range while the load writes the cache (messages)
     - 38,486
   * - Store source rewritten while its W beats are outstanding (messages)
     - 222,942
   * - Operand rewritten while its reader is still writing (messages)
     - 219,317
   * - In-place operation on two windows (messages)
     - 428,162
   * - Three instructions in flight (messages)
     - 1,177,540
   * - NOP at the head with an earlier instruction in flight (messages)
     - 51,569
   * - Shifted self-overlapping copy at the head (messages)
     - 103,296
   * - Region past the grid at the head (messages)
     - 51,648
   * - Host held back by a full queue (messages)
     - 97
   * - Head held back by the row written at the last edge (pipeline)
     - 191,202
   * - Release and issue at one edge (pipeline)
     - 83,828
   * - Load held back by a store on its DRAM word (pipeline)
     - 68,904
   * - Store held back by a load on its DRAM word (pipeline)
     - 24,124
   * - In-place ADD in flight (pipeline)
     - 598,794
   * - Three instructions in flight (pipeline)
     - 364,744
   * - NOP at the head with an instruction in flight (pipeline)
     - 59,654
   * - Host held back by a full queue (pipeline)
     - 2,622
   * - Write held by the write of the cycle before (pipeline)
     - 142,428
   * - Read held by a write (pipeline)
     - 23,432

5.4.6 Mutations and probes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutation in the following table is one edit to a model. All were run by
``make model-mutants`` and all fail as required. The first trace of each run
is described in the last column. The verifiers run on four threads, so the
trace reported for a mutant can differ from run to run, and the column gives
the traces seen. Every trace other than the two deadlocks and those of the
last two rows is written as a testbench case in
``tests/cases/hazard_cases.txt``. The last two rows concern the arbiter,
whose unit bench has a mutant of its own for each.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Mutation
     - Model
     - Counterexample
   * - No DRAM range compare between load and store
     - messages
     - A LOAD and a STORE of one DRAM word are in flight together, in either
       order (ownership). Run by hand with the ownership check also removed,
       the load's R beat returns the word before the store's W beat reaches
       it.
   * - Store releases its DRAM range at its last W beat
     - messages
     - The slave writes the W beat after the range is released. Run by hand
       with the ownership checks also removed, a LOAD of the same word issues
       and its R beat returns the old data.
   * - Shifted self-overlapping copy accepted
     - messages
     - COPY of windows 0 to 1 onto windows 1 to 2. The engine writes window 1
       from window 0 before it reads window 1, and the read returns the
       copy's own data.
   * - Store never sends its completion
     - messages
     - Deadlock. This shows that the deadlock check can fail.
   * - Completion order required for write-after-read pairs
     - messages
     - A STORE reads a window and releases it, and a FILL of that window
       issues and completes before the store's B. This is the behaviour described in
       section 5.4.7, item 4, not a defect.
   * - Compare misses the row written at the last edge
     - pipeline
     - Two conflicting instructions issue at consecutive edges, a LOAD into
       window 0 and a STORE of window 0 (ownership).
   * - Issue checks the unit instead of its table row
     - pipeline
     - Two instructions for one unit (two ADDs, or two LOADs). The first
       completes, the unit is idle while its registered completion is
       pending, and the second issues at the edge where that completion
       clears the row.
   * - Stage 1 keeps the issued head
     - pipeline
     - The same instruction issues twice.
   * - Store never receives B
     - pipeline
     - Deadlock, as for the message model.
   * - Read two cycles after a write not held
     - pipeline
     - A read and a write reach the banks at one edge.
   * - Write port does not give way to an older read port
     - arbiter search
     - A read port waits 15 cycles or more, held in every cycle by writes
       granted beside it.

The pipeline model was also run by hand, with Rumur 2025.02.02 on four
threads, with the edits in the following table. These runs measure the
margins of the timing in section 5.4.4.1 and are expected to pass. The runs
without the ownership property use a stream of 3 instructions to bound their
time. They were made on the model before the write stages, with one latency
for reads and writes, and have not been repeated.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Edit to ``dispatch_pipeline.m``
     - Result
   * - ``LATENCY`` 3
     - no error, 2,288,181 states, 186 s
   * - Registered pulses removed, so the table is cleared at the edge after
       the pulse
     - no error, 1,205,919 states, 103 s
   * - Ownership property removed, ``LATENCY`` 4, 5, 6 and 7, stream of 3
     - no error in each, 316,997 to 894,135 states

5.4.7 Findings
~~~~~~~~~~~~~~

The models show the following, which the specification must state.

1. A load and a store whose DRAM ranges overlap must never be in flight
   together. A load waits for the store's last B, and a store waits for the
   load's last R beat.
2. A store releases its DRAM range at its B. Released at its last W beat, the
   range lets a load read the old data.
3. A copy whose destination overlaps its own source without being equal to
   it is rejected. Accepted, it reads a window that it has already written.
4. Completion order is kept only where the earlier instruction writes a
   place that the later one reads or writes. Sources are released after
   their last read, and a load's DRAM range after its last R beat, so an
   instruction that overwrites what an earlier one only read can complete
   first. Software must not take a completion as proof that an earlier
   reader has finished.
5. NOP and illegal instructions complete at issue, while earlier
   instructions may still be in flight. A NOP with its interrupt flag set is
   therefore not a fence.
6. Loads are not compared with loads, nor stores with stores, on their DRAM
   ranges. This is safe only because each DMA direction holds one
   instruction and a store completes after its last B.
7. A store's read data must be held in the store until its W beat is sent,
   and a load's R data in the load until its cache write, because the cache
   source and the DRAM range are released before those accesses.
8. The compare must take unit busy from the table row, not from the unit.
   The unit is idle one edge before its registered completion clears the
   row, and an issue at that edge would be lost.
9. Stage 1 must be reloaded or marked empty at every issue edge, or the
   issued instruction issues again.
10. The compare needs no bypass. A row is written at the issue edge and is
    seen by the compare in the next cycle, so the dispatcher can issue one
    instruction per cycle.
11. With registered pulses and a two-edge bank latency, the releasing unit's
    last read reaches the SRAM one edge before the earliest dependent issue,
    and the first dependent access reaches the SRAM three edges after that
    last read. A write reaches the SRAM four edges after its grant, later
    than the dependent issue. The data stay correct because the arbiter's
    holds make every access reach the SRAM after each write granted before
    it.

5.4.8 Decisions
~~~~~~~~~~~~~~~

The following decisions were made in writing the models. Items 1 to 5 are
rules of the design and belong in the specification. The others describe the
models.

1. Legality is checked by stage 2 on the decoded head. An illegal
   instruction completes at issue without waiting for its unit or for any
   region.
2. A one-window transpose in place is rejected, although it reads its window
   before writing it, because the self-overlap rule is kept per opcode.
3. A compute unit completes when it releases its destination. A store
   releases its DRAM range and completes on one pulse at its B.
4. A unit raises its release pulse in the cycle of its last grant, the
   earliest time that the release rule allows. A later pulse only delays
   issue.
5. At the edge where the head issues, stage 1 loads the decode of the entry
   behind it, so the next compare runs in the following cycle. A head
   written into an empty queue is decoded one edge after it is written.
6. The lanes read A and B of one window in one step and release both together.
7. An instruction is chosen when it becomes the head, not when it is
   written. The dispatcher reads only the head, so the two cannot be told
   apart, and the choice made late keeps entries behind the head out of the
   state.
8. A DMA burst is one AR and its R beats (or one AW and its W beats), and the
   AR is sent at issue. A one-row grid stands for the window grid, and a DRAM
   word for one window of data.
9. Ownership is checked at issue in the message model, because owed accesses
   are created only there, and in every state in the pipeline model.
10. In the message model every rule advances the run, so a state with no
    enabled rule is a deadlock (Rumur option ``--deadlock-detection stuck``).
    In the pipeline model any edge may stall in place and every other edge
    advances the run, so a state whose every edge leaves it unchanged is a
    deadlock (``stuttering``). Each model has a rule that is enabled only in
    the drained state, so that state is not reported.
11. Rumur's liveness check was tried for the drain property and was too slow
    at these sizes. It is replaced by the deadlock checks of item 10, which
    are equivalent because neither model has a cycle that changes state
    without progress.
