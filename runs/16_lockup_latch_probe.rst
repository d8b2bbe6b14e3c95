===================================
Run 16: RTL Proof Without the Latch
===================================

1. Purpose
==========

Sign-off's ``rtl`` check fails from the scan stitch on (run 09), while the
stitch changes no functional connection. The only state element that the
stitch adds is the lockup latch ``scan_lockup_ring`` between the ring_clk
flip-flops of chain 7 and the clk flip-flops that follow them, and it has no
partner in the RTL. This run tests whether the latch is the cause, as the
fourth attempt on the check. Had the check passed without the latch, the
chain plan would have been changed so that no chain crosses from ring_clk to
clk.

2. Method
=========

The database is ``stitch.odb`` of the build of commit 038667a from a clean
clone with an empty build folder, the first stage with chains. Three scratch
copies were timed by the check alone, each with a copy of
``signoff/hillstar_mxu.toml`` whose ``odb`` names the copy, run as
``signoff run COPY --only rtl -j 1 --out DIR`` with sign-off 1.6d:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Copy
     - Change to ``stitch.odb``
   * - A
     - none, as the reference
   * - B
     - the latch bypassed: the scan input that it drove
       (``u_cache/u_read_adapter1/gen_capture[7].word_q[2]_reg/SI``) moved
       to the latch's data net ``u_ring/_0090_``; the latch left in place
       with no load
   * - C
     - as B, with the latch and its output net removed

The copies were made by an OpenROAD Python script of 26 lines outside the
flow, which disconnects each load of ``scan_lockup_ring_q``, connects it to
the net of the latch's ``D`` pin and, for C, destroys the latch and the net.
It printed::

    data net u_ring/_0090_ moved ['u_cache/u_read_adapter1/gen_capture\[7\].word_q\[2\]_reg/SI']
    latch and its output net removed

3. Results
==========

The check failed in the same way on all three copies. Copy C gave::

    FAIL  rtl          4 of 6 items passed, 276 s
        fail registers: 547 of 13217 registers' next states differ from the RTL:
        u_cache.u_read_adapter1.high_q[268], u_cache.u_read_adapter1.low_q[108],
        u_cache.u_read_adapter1.low_q[12], u_cache.u_write_scatter.gen_bus[8].slot_q[28],
        u_dispatch.stage_a[11] and 542 more
        fail macros: 2 of 600 macro inputs differ from the RTL:
        u_cache.u_bank6.u_sram/wd_in[48], u_cache.u_bank3.u_sram/we_in
        note: compared only with scan_en = 0, test_mode = 0
        note: 3 registers of the RTL have no partner: u_cache.u_write_scatter.valid_q1[2],
        u_cache.u_write_scatter.valid_q1[1], u_cache.u_write_scatter.valid_q1[3]
        note: 14 registers of the final netlist have no partner:
        u_cache.u_read_adapter1.owner_q4[0]_reg, u_dispatch.issue_instr[59]_reg,
        u_lanes.g_lane[0].u_fma.valid_pipe[0]_reg, ... and 9 more

The counts are listed below for each copy.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Copy
     - Outcome
     - Registers differing
     - Macro inputs differing
     - Netlist registers unpaired
     - Time (s)
   * - A
     - fail
     - 547
     - 2
     - 15 (latch included)
     - 332
   * - B
     - fail
     - 547
     - 2
     - 14
     - 271
   * - C
     - fail
     - 547
     - 2
     - 14
     - 276

The point lists of B and C are identical. Against A they differ in five
lines: the latch is gone from the unpaired list, three registers changed
from differing to unmatched (``u_dispatch.stage_dram_end[24]`` and two
``normal_exponent`` bits of lane 0), and ``u_dispatch.stage_valid`` is
undecided in B and C.

4. Diagnosis
============

With the latch bypassed or removed, the same 14 duplicated registers stay
without a partner and the same 547 registers differ, so the latch is not
the cause. The chain plan was therefore left as it is, with the ring
flip-flops at the head of chain 7 behind the lockup latch. The row for
``rtl`` in ``signoff/pending`` stays as a fault of the sign-off command and
names this run as its fourth attempt.

5. Not Checked
==============

The probe was run on ``stitch.odb`` only, not on the final database, whose
check differs in 398 registers (run 15) against 547 here. The copies are
scratch files outside the flow and were not placed or routed. No chain
plan without the latch was built.
