003 First placement of the full design
======================================

The depth-31 netlist went through the floorplan, scan flop swap, global
placement, resizing and detailed placement (`make place`, 6 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps, SS, ideal clocks)
     - Notes
   * - Floorplan
     - +109
     - 11,429 scan flops swapped in, grid connected
   * - Global placement
     - -25 (timing-driven iterations)
     - overflow 0.10 at the end
   * - Detailed placement
     - +16.7
     - TNS 0

`make check-floorplan` on the placed DEF:

::

   check_floorplan: placed utilization 53.7% inside the L (7322 um2 cells)
   check_floorplan: PASS pin offsets: 0 east pins off the offset of their west partner
   check_floorplan: PASS scan flops: 11429 scan flops, 0 flops without scan
   check_floorplan: PASS SLVT share: 8.1% of 42015 cells
   check_floorplan: all targets met

The placed slack meets the goal of staying within 5% of the period (no worse
than -50 ps) with scan flops, clock gates, 5% OCV and the uncertainties, so no
RTL path was changed for timing. Clock tree, hold at FF and routing were not
run in this record.
