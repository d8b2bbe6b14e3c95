============================================
Run 11: Write Port Stages to Global Routing
============================================

1. Purpose
==========

Run 07 missed setup by 110.9 ps at SS on 246 endpoints, all on the path from
a requester's write request through the arbiter's pick and grant and the
write scatter's select tree into the bank write registers beside all eight
banks. The write port was therefore given two register stages at the bank
side (Hillstar-MXU Specification, section 3.3). This run takes that RTL
(commit 0432c90) through synthesis, placement, the clock tree and global
routing with the flow of runs 08 and 10, in ``build/flow11`` and
``build/backend11`` with 8 threads.

2. Netlist
==========

Synthesis gave 53,947 cells (53,672 before the change) and 13,149
flip-flops (12,596 before): 512 stage-1 bus registers, the bank-pair
controls and the arbiter's write pipeline. Yosys merged the four copies of
the stage-1 valid bit into one. Clock gates rose from 103 to 127.

3. First Attempt
================

The first attempt split clock gates by count alone (at most 24 flip-flops a
copy). The table compares it with run 10, which used the same flow on the
old netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10 (old write port)
     - Run 11, first attempt
   * - Setup WNS after the tree and repair, SS (ps)
     - +10.4
     - +6.0
   * - Hold cells after the tree
     - 3,271
     - 2,990
   * - Clock skew after the tree, SS / FF (ps)
     - 76.5 / 50.9
     - 80.6 / 56.7
   * - Total overflow at global routing
     - 0
     - 0
   * - Setup WNS before repair at global routing, SS (ps)
     - -135.2
     - -45.0
   * - Setup WNS after repair at global routing, SS (ps)
     - +36.1
     - +42.3 (margin 40)
   * - Hold WNS after repair at global routing, FF (ps)
     - +4.9
     - +4.3
   * - Clock skew at global routing, SS / FF (ps)
     - 86.2 / 59.8
     - 172.5 / 129.2
   * - Design area with banks (um2)
     - 15,776
     - 16,033

Before repair at global routing the worst path is no longer the write path
but a read request of the copy engine into the DMA store's read line
(``u_copy/rd_order[0]_reg`` to ``u_dma/u_store/read_line[5]_reg``,
-45.0 ps), and repair met the 40 ps margin on every endpoint.

Clock skew, however, doubled at global routing. The latest register is a
stage-1 bus register::

    457.64 source latency u_cache/u_write_scatter/gen_bus[2].slot_q[28]_reg/CLK ^
   -297.65 target latency u_cache/u_write_scatter/gen_write[14].half_q[28]_reg/CLK ^

The copy of that slot's gate drove 16 flip-flops spread along 35 um
(x = 25.6 to 61.2 um at y = 39 um), and the tree builder hung two buffer
levels below the gate, so the branch had two levels more than the free
leaves. The databases of this attempt are kept in ``build/run11a``.

4. Second Attempt
=================

Clock gates are now copied until each copy drives at most 24 flip-flops
within 25 um of half perimeter (``CLOCK_GATE_SPAN_UM``), by halving the
longer side of each group. On this netlist that gives 762 gate copies
(largest span 12.4 um) against 497. The run restarted from the stitched
placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First attempt
     - Second attempt
   * - Setup WNS after the tree and repair, SS (ps)
     - +6.0
     - +10.5
   * - Hold cells after the tree
     - 2,990
     - 2,832
   * - Clock skew after the tree, SS / FF (ps)
     - 80.6 / 56.7
     - 80.5 / 55.3
   * - Total overflow at global routing
     - 0
     - 0
   * - Setup WNS after repair at global routing, SS (ps)
     - +42.3
     - +39.5 (margin 40)
   * - Hold WNS after repair at global routing, FF (ps)
     - +4.3
     - +4.6
   * - Clock skew at global routing, SS / FF (ps)
     - 172.5 / 129.2
     - 89.8 / 56.7
   * - Hold cells at global routing
     - 3,455
     - 3,211
   * - Design area with banks (um2)
     - 16,033
     - 16,271

The second attempt's global route (``build/flow11/5_1_grt.odb``) has no
overflow and meets the 40 ps margin within 0.5 ps, so it is the start for
detailed routing. Skew at SS still misses the specification's 62.5 ps.

5. Not Checked
==============

Detailed routing, extraction, the repair on the routed database and the
sign-off have not run on this netlist.
