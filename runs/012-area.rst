012 Area against the starting utilization
=========================================

The overlap statistics of design review R14 came after the outline froze.
They took synthesis from 31,356 to 34,581 um2 with the SRAMs (run 009), and
the floorplan of commit 6412f20 starts at 59.6% of the L against the
specification's 53%. The outline stays. At 53% the L holds at most 6,914 um2
of standard cells with scan flops, 4,044 um2 less than that floorplan. This
run measured where the area sits and made three attempts to recover it. Every
figure below comes from the project's synthesis script, and every
utilization from the floorplan stage (`make floorplan`), counted as the
floorplan check counts it.

Area by unit
------------

The script was run once more with the hierarchy kept, so that each unit has
its own area. That netlist is 58 um2 larger than the flat one (34,639
against 34,581 um2). The specification plans no area per unit, only the
totals (about 50,000 cells, and 6,966 um2 of standard cells with scan flops
at the freeze, run 001), so the table compares with the RTL before the
overlap statistics (commit d078354). Areas are without scan flops.

.. list-table:: Area and flops by unit, hierarchical synthesis
   :header-rows: 1
   :widths: 22 13 10 13 10 13 10

   * - Unit
     - d078354 um2
     - flops
     - 6412f20 um2
     - flops
     - trial um2
     - flops
   * - `overlap_store`
     -
     -
     - 2,613.1
     - 6,529
     - 2,624.8
     - 6,529
   * - `overlap_update` with 4 `overlap_lane`
     -
     -
     - 512.7
     - 921
     - 513.8
     - 921
   * - `event_packer` (31 words)
     - 1,675.9
     - 2,614
     - 1,702.7
     - 2,614
     - 1,680.5
     - 2,614
   * - `correction_lane` (4)
     - 1,055.5
     - 2,092
     - 1,062.8
     - 2,092
     - 774.7
     - 1,100
   * - `update_buffer`
     - 601.7
     - 1,603
     - 602.0
     - 1,603
     - 602.0
     - 1,603
   * - `bank_scheduler`
     - 546.4
     - 741
     - 553.7
     - 741
     - 553.8
     - 741
   * - `apb_regfile`
     - 537.2
     - 1,109
     - 524.6
     - 1,109
     - 532.3
     - 1,109
   * - `core_config`
     - 512.9
     - 1,096
     - 516.5
     - 1,096
     - 514.4
     - 1,096
   * - `stat_update` (4)
     - 483.8
     - 916
     - 489.0
     - 916
     - 487.5
     - 916
   * - `event_resolver`
     - 449.6
     - 512
     - 459.5
     - 525
     - 461.0
     - 525
   * - `stage_control`
     - 158.7
     - 454
     - 158.8
     - 454
     - 158.6
     - 454
   * - `line_scheduler`
     - 103.0
     - 161
     - 132.4
     - 209
     - 131.5
     - 209
   * - `window_builder`, `halo_port`, `pixel_input`, `count_stream`, resets
     - 258.8
     - 692
     - 258.8
     - 692
     - 258.9
     - 692
   * - Standard cells in all
     - 6,385.7
     - 11,990
     - 9,589.1
     - 19,501
     - 9,296.3
     - 18,509
   * - SRAMs (8 banks, 2 line buffers)
     - 25,049.9
     -
     - 25,049.9
     -
     - 25,049.9
     -

The overlap statistics add 3,203 um2, 2,613 um2 of it in `overlap_store`:
6,144 flops of statistics (1,792 um2), two 192-bit read registers and three
16-to-1 read multiplexers of 192 bits. A unit whose RTL did not change moves
by up to 25 um2 between runs (`event_packer`, `apb_regfile`). The SRAM row
uses the Liberty areas, and the floorplan counts the LEF footprints,
25,456 um2.

Attempt 1: overlap sets in spare line-buffer words
--------------------------------------------------

The specification now has a table of the line-buffer slots for every row and
gap case (specification, Line-buffer access slots), worked from the RTL and
checked against a log of both macros' enables in the twelve bench runs:
every cycle matched it. Frame row 2 leaves 16 free slots, all in one macro,
for the top set's 16 update reads and 16 write-backs, and the next row may
follow with no idle cycle. Moving the reads into row 1 or the write-backs
into row 3 would hold 16 words of 192 bits, as many flops as the set itself.
No schedule fits, so nothing was changed and the utilization stays where the
other attempts leave it. Had both sets fitted with no staging at all, the
floorplan would lose about 3,100 um2 (5.1 points).

Attempt 2: changes that keep the function exact
-----------------------------------------------

Each correction lane kept its own copy of its 32 gains and of tau, loaded
when the frame-start token reached stage 2, beside the working registers in
`core_config`. A trial change had the lanes read the working registers one
stage earlier, while the beat is in stage 2, and register the gain and tau
once. This keeps the frame boundary exact: the working registers change at
the edge that brings the first beat of the new frame into stage 2. It
removes 1,056 flops and adds 64, and saves 388.4 um2 in synthesis and 461 um2
at the floorplan. Synthesis went from 55,306 cells, 19,501 of them
registers, and 34,581.2 um2 to 51,292 cells, 18,509 registers and
34,192.8 um2 (Tools, section Log excerpts).

The bench passes (13 of 13 runs), and the new netlist is proved equal to its
own RTL (`make equivalence`). The equivalence checker was also run on the new
netlist against the RTL reference of commit 6412f20, twice, and gave no
answer either time. It spent its budget, 2,145 s, without finding a relation
between the registers, and found no trace in which a port differed (Tools,
section Log excerpts).

No port showed a difference, but the change is not proved equal to the old
RTL. It was not merged: it leaves the target missed by 5.9 points, and it
would reach the layout only after the closure runs, with placement, timing,
coverage and mutants not yet run on it. The RTL stays as it was frozen.

A first form of the change loaded the working gains and tau one cycle late
instead. It saved
432.6 um2 and passed the bench, and a variant that loads them one cycle early
fails the `halo` run, so the bench does see the frame boundary. The checker
found that first form different from commit 6412f20 at a line-buffer data
pin, with the two clocks free, after 17 minutes. The case was not traced, and
the form was dropped for the one above.

Other candidates were synthesized as trials on the first form and not kept:

.. list-table::
   :header-rows: 1
   :widths: 32 14 16 38

   * - Trial
     - Saving um2
     - Bench
     - Why not kept
   * - Second read of the middle row on the odd beat, in the slot that the
       table leaves free, in place of its 104-bit upper-half register
     - 39.4
     - 13 of 13
     - adds a line-buffer read to every word of frame rows 2 to 129
   * - One read multiplexer for both reads of the top set
     - 139.6
     - 13 of 13
     - a frame that starts within the update reads of a frame that ended in
       frame row 2 reads the wrong word; the bench does not cover that case
   * - Own-row lanes that also update the overlap rows (the overlap lanes
       removed, as a bound)
     - 474.8
     - 1 of 13
     - the own-row lanes take a pixel in every cycle of frame rows 2 to 129,
       the same cycles as the overlap lanes, so they have no cycle to spare

Synthesis already drops registers whose outputs nothing reads (for example
the count bits of the correction register), and no kept register was found
with an unread output. Duplicated decode of the row number in each pipeline
stage was not tried: each stage compares its own 8-bit row register, and a
decoded flag per stage would cost a flop where the compare costs two or three
gates.

Attempt 3: the smallest event FIFO
----------------------------------

The requirements accept an event FIFO of 16 to 31 words once trial synthesis
gives the area. Run 001 chose 31 to come near the planned 50,000 cells, which
the netlist now passes. Depth 16 on top of the trial change of attempt 2
saves 774.1 um2 and 1,095 flops and reaches 57.5% at the floorplan. On
commit 6412f20 alone it saves 803.6 um2, and depth 24 saves 425.1 um2. The
bench passes at depth 16 (13 of 13), because its cases are built to hold at every depth from 16. The outcome
under back-pressure changes: the `backpressure` run drops 1,404 events where
depth 31 drops 1,389. The depth is the specification's to set, so it is left
at 31.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 6412f20
     - Attempt 2 (trial, not merged)
     - Attempt 2 and FIFO of 16
   * - Synthesized area with SRAMs
     - 34,581.2 um2
     - 34,192.8 um2
     - 33,418.7 um2
   * - Cells, registers
     - 55,306, 19,501
     - 51,292, 18,509
     - 47,149, 17,414
   * - Standard cells at the floorplan, scan flops included
     - 10,958 um2
     - 10,498 um2
     - 9,644 um2
   * - Starting utilization inside the L
     - 59.6%
     - 58.9%
     - 57.5%

53% is not reachable without moving the overlap statistics out of registers.
The best figure, 57.5% with the smallest FIFO, still holds about 2,730 um2
more standard cells than 53% allows, less than the 3,100 um2 of the overlap
registers. The line buffers cannot take the top set, and a macro of its own
would add its own footprint.

Not run
-------

Only the floorplan stage was run on the trial RTL. Placement, the clock
tree, routing, sign-off timing and power were not, and the slack figures
above are estimates of synthesis. Coverage and mutants were not run again.
The bench has no run with 5 idle cycles before frame row 0 or 129, so the
last conflict case of the slot table was worked out but not seen.
