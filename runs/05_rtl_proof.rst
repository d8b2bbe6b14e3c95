==========================================
Run 05: Synthesis for the RTL Proof
==========================================

1. Purpose
==========

Sign-off's ``rtl`` check failed on the clock-tree database of run 04. This
run finds where the failure comes from and changes synthesis so that the
check passes. The RTL is unchanged (commit 3daa481).

2. Failure
==========

The check was run alone (``--only rtl``) on two databases of the frozen
netlist. Its item ``registers`` read as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Database
     - Result
     - Registers
   * - Clock tree (run 04)
     - fail, 556 s
     - 1,392 of 12,604 next states not shown equal; 66 RTL and 56 netlist
       registers without a partner
   * - Floorplan, before scan
     - fail, 456 s
     - 1,388 of 12,606 not shown equal; 70 RTL and 45 netlist registers
       without a partner

Since the synthesized netlist fails alone, the back end plays no part. The
registers without a partner seed the rest: every register whose next state
reads one of them cannot be proved either. Among them were
``u_dispatch.stage_b[4]`` to ``[7]`` and ``[12]`` to ``[15]``, merged with
equal bits of ``stage_a``, ``u_divider.divisor_mantissa[23]`` and
``u_lanes.last_k``, replaced by constants, and the one-hot recoded states of
``u_divider.quotient_special`` and ``u_divider.state``.

3. Trials
=========

Each trial below changed a copy of ``flow/scripts/synth.tcl``, built the
floorplan database from its netlist and ran the check alone with one thread.
The steps of ``synth -run :fine`` were written out in every trial from t1 on.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Trial
     - Change
     - Result
   * - t0
     - ``synth -nofsm``
     - fail, 1,357 registers, 68 and 39 without a partner
   * - t1
     - ``-keepdc`` on every ``opt``, no ``fsm``
     - fail, 4 registers, 9 and 11 without a partner, all in
       ``u_dma.u_store``, where ``memory_dff`` copied
       ``length_read_pointer`` into the read port of ``length_entry``
   * - t2
     - t1 with ``fsm``
     - fail, 40 registers, through the recoded ``quotient_special``
   * - t3
     - t1 with ``memory -nordff``
     - pass, full proof, 88 s; 108 constant bits of ``partial_row`` kept
   * - t4
     - t3 with ``opt_dff`` on every register
     - fail, 1,120 registers: enabled and gated constant registers
       (``line_last``, ``last_k``, ``divisor_mantissa[23]``) lose their partner
   * - t5
     - t3 with ``opt_dff`` on ungated ``$dff`` cells
     - fail, 28 registers: ``last_k`` sits behind a clock gate
   * - t6
     - t3 with ``opt_dff`` on ``$dff`` cells clocked by ``clk``
     - pass, full proof, 102 s
   * - t7
     - t6 with one ``opt_merge``
     - pass, 475 s, 9 compare points rest on 64 random runs
   * - t8
     - t6 with plain ``opt`` after ``dfflibmap``
     - netlist identical to t6
   * - t9
     - t8 with ``opt_merge`` after ``techmap``
     - pass, 485 s, the same 9 points on random runs

4. Result
=========

Trial t8 became ``flow/scripts/synth.tcl``. Merging of equal registers stays
off, because with it part of the proof rests on random runs. The table
compares the synthesized netlists (``synth_stat.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Flip-flops
     - Area (um2)
   * - Frozen netlist, runs 03 and 04
     - 53,692
     - 12,558
     - 13,187.2
   * - Trial t8
     - 53,680
     - 12,590
     - 13,195.3

On the floorplan database of t8, ``equiv`` passes. ``structure`` fails there
on the scan ports only, as it does on any database before scan insertion.
The timing of the new netlist was not known when this record was written.
Run 06 takes it through the flow.
