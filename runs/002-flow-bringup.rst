002 Flow bring-up through placement
===================================

The floorplan, grid and placement scripts were brought up before the RTL was
complete, on a development netlist with the block's exact ports, the ten SRAMs
at their final instance names and about 5,600 flops of filler logic. That
netlist was never committed. These trials decided the following, and each fix
is in the committed flow.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Trial
     - What failed
     - Fix
   * - Sign-off early check
     - `sdc`: the SRAMs have one timing view, so a 5% derate was refused ("at
       least 10% each way"); a 0.90 early check derate was then refused as
       helping.
     - 10% cell derate on both fakeram cells, and 1.10 on their checks both
       ways.
   * - Grid
     - `PSM-0069` on VSS: the notch's routing obstruction cut the rail of the
       first row above the notch.
     - The obstruction stops 0.054 um short of the notch edges.
   * - Macro placement
     - `MPL-0106`: 10 um soft halos round the fixed macros filled the 16.4 um
       channels.
     - Macro halo of 2 um.
   * - Grid pins
     - `PSM-0025`: trimming the M5 supply pins removed whole block pins that
       held M6 shapes too.
     - Each supply pin is rebuilt with its M6 boxes only.
   * - Negative trials
     - A constraint on a missing port, an output without a delay, overlapping
       macros and an unconnected supply.
     - Each stops the flow with a non-zero exit before or at global placement.

The equivalence check first ended undecided (exit 2) because the reference
reads an array past its end in two places and no reset was named. The job now
names both resets and takes the RTL's x as don't-care; it then proved the
synthesized netlist equal. One of the two reads past an end (the FIFO room
test) was removed from the RTL afterwards.
