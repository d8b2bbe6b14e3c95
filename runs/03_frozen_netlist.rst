==========================================
Run 03: Frozen Netlist Placed and Clocked
==========================================

1. Purpose
==========

This run places the netlist with the copy engine's ring buffer (commit
3daa481) and takes it through the clock tree with the back-end changes that
run 02 called for: electrical repair with the case analysis on
``test_mode`` lifted, LVT delay cells for hold repair and a 5 ps hold
margin. Its outline became the frozen one.

2. Floorplan and Placement
==========================

The floorplan and placement figures below come from
``build/flow/floorplan.rpt``, ``scan_chains.rpt`` and ``detail_place.log``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 02
     - Run 03
   * - Die (um)
     - 179.712 x 150.120
     - 178.752 x 149.310
   * - Cell area after scan substitution (um2)
     - 8,755.0
     - 8,618.7
   * - Starting utilization
     - 47.0%
     - 46.9%
   * - Reserved M7 tracks
     - 936
     - 931
   * - Scan chains
     - 1,569 to 1,570
     - 1,569 to 1,570
   * - Placed WNS before repair, ideal clocks (ps)
     - -199.6
     - -172.3
   * - Placed TNS before repair (ps)
     - -161,647
     - -7,144

3. Placement Congestion
=======================

A global routing estimate of the placed database
(``flow/scripts/congestion.tcl``, 25% adjustment on M2 to M7, 20 overflow
iterations, ``build/flow/congestion.log``) ended with the usage below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Layer
     - Usage
     - Max H / V
     - Overflow
   * - M2
     - 49.66%
     - 1 / 0
     - 11
   * - M3
     - 59.68%
     - 1 / 1
     - 3
   * - M4
     - 51.11%
     - 2 / 0
     - 29
   * - M5
     - 42.02%
     - 1 / 0
     - 1
   * - M6
     - 33.07%
     - 2 / 0
     - 54
   * - M7
     - 13.03%
     - 0 / 1
     - 1
   * - Total
     - 44.93%
     - 7 / 2
     - 99

The overflowing cells of ``build/flow/congestion.rpt`` lie at x = 111.7 to
115.1 um, y = 94.0 to 126.5 um, along the east edge of bank 4, and carry
bank read data (``u_cache/bank_rd``), read adapter and write scatter nets.
Global routing in run 04 therefore allows the remaining overflow and
leaves it to the detailed router.

4. Clock Tree and Repair
========================

The clock tree stage gave the slack below, in ps, from
``build/backend/reports/4_cts_tree_slack.txt`` and ``4_cts_slack.txt``. The
tree is propagated and parasitics are placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - Hold TNS (FF)
   * - After the tree
     - -218.8
     - -10,695.6
     - -99.7
     - -50,258.4
   * - After repair
     - 8.6
     - 0.0
     - 4.8
     - 0.0

The worst path after the tree ran from the copy engine's write request
through the arbiter's write-port select into the write scatter's word
registers, whose select fans out through chains of BUFx2 (slews of 200 to
280 ps). Setup repair met every endpoint with 299 resizes (233 of them to
SLVT) and 5 buffers. Hold repair inserted 4,083 cells for 4,129 endpoints,
against 13,289 buffers in run 02, and took the area from 14,913 to
15,333 um2 with the banks.

A first attempt clocked each bank from the net two levels above its leaf
net. Bank 5 then saw its clock at 410.9 ps in the fast corner, against
170.3 ps at its write registers, and missed hold by 242.5 ps. The banks went
back to their nearest leaf net (commit a4baa54).

5. Not Run
==========

The figures of this record rest on placement parasitics. Routing of this
database follows in run 04.
