009 Second review: bench cases, fixes and the first layout on them
==================================================================

A second reading of the plan against the requirements gave five cases (R14
to R18 in the design review). Each was first written as a bench case and run
on the RTL of commit b1e1e94, then fixed. The layout of the fixed RTL was
taken through the flow and through every sign-off check except the bench,
coverage, mutants, DRC and LVS (`signoff run --only ...` at commit dd90e0f,
with the grid of run 006).

Cases on the old RTL
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Case
     - Bench case
     - Result on commit b1e1e94
   * - R14
     - `overlap_rows`, a residual of 30 beside an overlap pixel 40 codes
       above the offset of own row 127
     - fails: the events (own row 127, column 11) and (own row 0, column 21)
       are lost, and the first differing event has cluster sum 365 for 333
   * - R15
     - 0, 1 and 2 idle cycles after frame rows 127 and 128 and between
       frames (now part of `array_end`)
     - passes: the RTL had no copy of own row 127's statistics
   * - R16
     - `pair`: one copy reset alone, then committed in learn mode beside a
       normal copy, then both learning
     - fails: reset and the wait for the first commit sent the reserved
       code, but a learn frame sent real residuals (the west copy lost its
       column-127 event), and a learning copy flagged its frame and kept its
       edge statistics
   * - R17
     - `dump_error`, maps cut by errors in frame rows 2, 60 and 128
     - the RTL matched the old model, but 9 pixels were counted twice, the
       first at count beat 3781 (pixel (58, 81))
   * - R18
     - `reset_commit`, a frame start in each `clk` cycle after `presetn`
     - fails at offsets 7 to 10: the frame loads the reset values (N = 1)

After the fixes every bench run, the pair bench and 32 model tests pass. The
top bench has twelve runs, the limit of the sign-off bench, so `dump_n1` and
`dump_n2` became `dump`, and `reset_core` and `reset_apb` became `resets`.
The sign-off `bench`, `coverage` and `mutants` checks passed at commit
98ee80f, before the overlap statistics were merged. On the overlap change
alone, before the merge, they gave 98.9% of lines and 98.0% of branches, 30
of 30 mutants and 18 of 20 in control logic. On the merged RTL they are left
to the whole sign-off run.

First layout
------------

The overlap statistics (6,144 flops and four update lanes) took synthesis from
38,888 to 55,306 cells and 31,356 to 34,581 um2 with the SRAMs. The
floorplan now starts at 59.6% of the L instead of 53%, because the outline
stayed frozen; that miss is listed in `signoff/pending`.

Two faults showed in the flow and were fixed before the layout below:

- The flow timed `scan_en` into 19,500 scan-enable pins with 500 ps of the
  1 ns core period, which left 8,900 of them 53 ps short, and the
  pclk-referenced delay also timed the core registers. scan_en only changes
  in shift, which sign-off times at 10 ns, so the flow gives its tree the
  whole core period, and each clock's delay times only its own registers.
- The router left 51 spacing faults between the pixel pins on the notch
  edges and the notch obstruction (`Metal Spacing`, 0.054 um against the
  0.072 um that the kit asks beside a wide shape). The obstruction now
  stops 0.096 um short of the edges; detailed routing then ended with no
  violation.

Hold repair inserted 14,803 buffers at the clock tree, against 6,918 in run
005. Of these, 8,192 sit on scan inputs (QN to SI of the next flop), where
the stitch order joins flops of different clock gates.

.. list-table:: Sign-off figures of the layout (commit dd90e0f, old grid)
   :header-rows: 1

   * - Figure
     - Run 008
     - This run
   * - Setup, func SS
     - +37.9 ps
     - +21.8 ps
   * - Setup, shift SS
     - +507.8 ps
     - +404.6 ps
   * - Hold, FF
     - +4.6 ps
     - +1.0 ps
   * - Clock latency, skew
     - 264 ps, 27 ps
     - 268 ps, 53 ps
   * - Cells placed
     - 53,430
     - 86,852
   * - Power at TT
     - 74.7 mW
     - 77.8 mW
   * - Static drop VDD, VSS
     - 2.68%, 2.79%
     - 2.26%, 2.67%

Passed: lock, size, placement, structure, design, grid, crossings, equiv,
electrical, parasitics, slack, corners, macros, rtl, routing, gatesim (24 of
24), exceptions, constrained, clocks, sdc and power. Open: ir. The goals
check had no bench figure, because the bench was left out of this run. DRC,
LVS and antennas were not run on this layout.
