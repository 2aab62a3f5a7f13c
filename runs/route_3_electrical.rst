Route run 3: slew repair from the clock tree
=============================================

Route run 3 restarted from the placed database of route run 2 (the clock
tree stage onwards) with three changes to the flow, made after reading the
global-route electrical report of route run 2 (237 slew violations). It
was judged at global route; it was not routed in detail. It ran on 6
threads at commit e46fa43's flow and again on 8 threads from the same
placement at commit a078bc0's, and both gave the same figures.

Causes found in route run 2
---------------------------

.. list-table::
   :header-rows: 1

   * - pins
     - worst slew (ps)
     - cause
   * - ``test_mode``, the 150 clock gates' SE pins, the reset bypass
     - 1,948
     - the functional constraints hold ``test_mode`` low by case analysis,
       and repair_design leaves a net under case analysis alone, so the
       port drove 153 pins over the whole core
   * - ``clk_core`` port, both tree roots
     - 214
     - the two roots stand about 95 um from the south-edge pin, and the
       port's driver (BUFx2) drove that wire and two BUFx12 inputs
   * - walker.membership.bank[1] clock pin
     - 167
     - the SRAM clock pin hung on a BUFx8 leaf that already drove ten
       registers
   * - scan enable leaves, about 200 SE pins
     - 171
     - within 11 ps of the limit after repair, then loaded further by setup
       moves and the incremental route

Changes
-------

- cts.tcl: a BUFx12 at the ``clk_core`` pin drives both roots; a leaf
  that takes an SRAM clock pin becomes a BUFx12.
- cts_repair.tcl and global_route.tcl: case analysis on ``test_mode`` is
  lifted while repair_design runs; repair_design runs with a 10% slew
  margin, and once more between setup and hold repair.

Figures
-------

Both at global route, with the same placement (route run 2's) and the
same script for the reports.

.. list-table::
   :header-rows: 1

   * - figure
     - route run 2
     - route run 3
   * - setup WNS at SS (ps)
     - -93.0
     - -95.3
   * - setup TNS (ns)
     - -11.2
     - -11.5
   * - hold WNS at FF (ps)
     - 1.4
     - 7.3
   * - slew violations (flow report)
     - 237
     - 2 (160.9 and 160.0 ps)
   * - overflow
     - 0
     - 0
   * - area (um2)
     - 13,340
     - 13,338
   * - hold buffers at the tree repair
     - not recorded
     - 1,667

Setup barely moved. Of the 227 failing endpoints of route run 2, 141
paths start at a FIFO head register and carry 9.5 of the 11.2 ns TNS: the
head reload waits on the merge decision in I1. Another 46 start at
``scan_en`` (at worst -9.6 ps), whose functional budget the flow keeps so
that the shift paths get hold repair.
