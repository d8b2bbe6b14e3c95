==========================================
Hillstar-MXU Runs
==========================================

1. Run Table
============

Each run that decided something is listed below, failed ones included. Slack
is at the slow corner (SS, 0.63 V, 100 C) with the specification's
uncertainty and 5% derates, hold at the fast corner, in ps. Overflow is the
global router's total; DRC is the detailed router's violation count. Area is
standard-cell area without the banks, in um2. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 10 10 10 10

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - synthesis, lane count
     - -
     - -
     - -
     - -
     - -
     - 7,796
   * - 02
     - clock tree (trial netlist)
     - -77.0
     - -367.7
     - 7.4
     - -
     - -
     - 10,433
   * - 03
     - clock tree (frozen netlist)
     - 8.6
     - 0.0
     - 4.8
     - -
     - -
     - 9,715
