005 Scan chains, clock tree and routing
=======================================

The placed design was taken through scan stitching, the clock tree, global
and detailed routing and the GDS (`make final`, 8 threads, about 7 minutes
from the floorplan). Figures are from the flow's reports and, for R3, from
`signoff run --only slack,electrical,clocks,placement,routing,grid,macros`
at commit 3af7b01.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 6 12 12 16 10 24

   * - Run
     - Stage
     - WNS ps
     - TNS
     - Hold ps
     - Hold buffers
     - Overflow
     - DRC
     - Change
   * - C4
     - tree
     - repaired
     -
     -
     - 9,031
     -
     -
     - hold margin 12 ps; banks 5 to 7 clocked late
   * - C8
     - global route
     - +26.2
     - 0
     - +6.9
     - 8,423
     - 105 tracks on 81 edges (M5, M6)
     -
     - adjustment 0.25 on every layer
   * - G2
     - global route
     - +30.2
     - 0
     - +6.8
     - 8,407
     - 2 tracks on 2 edges
     -
     - M5 0.15, M6 0.10
   * - G4
     - global route
     - +24.9
     - 0
     - +6.9
     - 8,535
     - 0
     -
     - M5 0.10, M6 0
   * - R1
     - detailed route
     -
     -
     -
     - 8,535
     - 0
     - 85
     - first detailed route
   * - R2
     - detailed route
     - +28.8
     - 0
     - +6.9
     - 9,196
     - 0
     - 55
     - pins and macros moved clear of each other
   * - R3
     - final
     - +37.9
     - 0
     - +4.6
     - 9,234
     - 0
     - 0 at sign-off
     - line buffers lifted off bank 0

Causes and fixes
----------------

The first trees hung the SRAM clock pins on the nearest leaf, and banks 5 to 7
in the north row were clocked 30 to 100 ps late, which raised skew to 111 ps
and asked for 9,031 hold buffers. The SRAM pins are now taken off before the
tree and hung on it afterwards through buffer chains tuned to lead the
registers that drive them, as review finding R9 asks.

With an adjustment of 0.25 on every layer, all of global route's overflow sat
on M5 and M6 at the pin edge of the south banks near x = 188 um, where the
SRAM obstruction leaves only those layers. M6 needs no pin access here and
its straps are already blockages, so its adjustment went to 0 and M5's to
0.10, which removed the overflow.

Detailed routing found pixel pins under line buffer 0, banks back to back
with touching obstructions, north pins on the tracks of M5 strap ends, and
line buffer 0 standing on bank 0. Each was moved in the floorplan scripts.
The 51 markers left in the flow's own report are pixel pins against the
notch's routing obstruction, which the final DEF does not carry; sign-off's
router check reads 0.

The flow SDC first timed `scan_en` on `clk` only, and the tree repair stopped
at -46 ps on its path into the `pclk` clock gates. `scan_en` is now timed on
both clocks, and its `clk`-launched setup into `pclk` registers is set false
with its reason (it matters only in shift, where both clocks come from the
tester).

Not met here: the SRAM lead (20 to 40 ps) misses on bank 4 at SS (44.0 ps)
and on line buffer 1 and bank 0 at FF (15.6 and 19.8 ps). 9,234 hold buffers
remain, almost all on scan-in paths between flops on different leaves.
