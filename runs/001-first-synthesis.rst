001 First synthesis and the event FIFO depth
============================================

The full RTL (eight banks, two line buffers, four lanes, the whole gain table)
was synthesized at the SS corner with every register kept and every flop of a
type that has a scan twin. With the planned FIFO depth of 24 the netlist had
36,128 cells, 10,960 of them registers.

The requirements accept a depth from 16 to 31 and ask for the value that
comes nearest the planned 50,000 cells. Each FIFO word costs about 280 cells,
so even 31 words stay under the plan. `EVENT_FIFO_DEPTH` was therefore set to
31, which gave 38,115 cells, 11,429 of them registers, and 31,182.5 um2, with
the clock missed by 9 ps by the synthesis estimate of the layout (Tools,
section Log excerpts).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Standard-cell area with scan flops
   * - 24
     - 36,128
     - 10,960
     - 6,605 um2
   * - 31
     - 38,115
     - 11,429
     - 6,966 um2

The 9 ps that synthesis reports is on the `rst_n` pin into its reset
synchronizer, which has only a maximum-delay bound; layout timing does not
show it. The outline was derived from the depth-31 netlist:

::

   DIE_AREA 304.128 x 233.280 um, notch 106.272 x 92.880 um
   (6,966 um2 cells + 25,456 um2 SRAM footprints) / 0.53 = 61,176 um2

The planned 10,000 um2 of standard cells was an overestimate, so the L is
smaller than the first plan's 318 x 245 um.
