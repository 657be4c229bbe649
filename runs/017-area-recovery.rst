017 Area recovery toward 53% starting utilization
=================================================

Release 1.0 starts at 59.6% of the L against the specification's 53%
(run 012). At 53% the L holds at most 6,914 um2 of standard cells with scan
flops. This run redid the area table by unit, studied a schedule that keeps
the overlap statistics in spare line-buffer words, removed state that the
design held twice, set the event FIFO depth by area and made one attempt at
the functional hold buffers. The outline and the locked bench did not change.
Areas come from the project's synthesis script, utilizations from the
floorplan check on the placed layout, both at 4 threads.

Area by unit
------------

The synthesis script was run with the hierarchy kept, on the RTL of release
1.0 (commit 04a0b68) and on the RTL of this run. Areas are without scan flops.
The kept hierarchy adds 58 um2 (1.0) and 167 um2 (1.1) to the flat netlist.

.. list-table:: Area and flops by unit, hierarchical synthesis
   :header-rows: 1
   :widths: 36 16 12 16 12

   * - Unit
     - 1.0 um2
     - flops
     - 1.1 um2
     - flops
   * - `overlap_store`
     - 2,613.1
     - 6,529
     - 2,619.3
     - 6,529
   * - `overlap_update` with 4 `overlap_lane`
     - 512.7
     - 921
     - 512.2
     - 921
   * - `event_packer`
     - 1,702.7
     - 2,614
     - 806.7
     - 1,447
   * - `correction_lane` (4)
     - 1,062.8
     - 2,092
     - 765.1
     - 1,100
   * - `update_buffer`
     - 602.0
     - 1,603
     - 347.8
     - 835
   * - `bank_scheduler`
     - 553.7
     - 741
     - 558.3
     - 741
   * - `apb_regfile`
     - 524.6
     - 1,109
     - 537.5
     - 1,109
   * - `core_config`
     - 516.5
     - 1,096
     - 513.1
     - 1,096
   * - `stat_update` (4)
     - 489.0
     - 916
     - 490.0
     - 916
   * - `event_resolver`
     - 459.5
     - 525
     - 460.2
     - 525
   * - `stage_control`
     - 158.8
     - 454
     - 158.6
     - 454
   * - `line_scheduler`
     - 132.4
     - 209
     - 132.0
     - 209
   * - `window_builder`, `halo_port`, `pixel_input`, `count_stream`, resets
     - 258.8
     - 692
     - 258.6
     - 692
   * - Standard cells, hierarchy kept
     - 9,589.1
     - 19,501
     - 8,162.1
     - 16,574
   * - Standard cells, flat
     - 9,531.3
     -
     - 7,995.6
     -

Overlap statistics in spare line-buffer words
----------------------------------------------

The specification now works out this schedule (Overlap statistics in the
spare words). The top set is updated while frame row 1 passes the
line-buffer stage, with copies that alternate between the macros, and the
bottom set uses the odd cycles of frame row 129. For complete frames back to
back it fits, once words 13 to 15 of the top set are held for a row. Four
cases break it, three of them after frame errors: an error inside frame row 2 splits the top set
between the macros; an error in frame row 1 or in an even frame row of 4 or
more leaves it in the next frame's A; an odd gap before frame row 0 puts
words 0 to 2 on busy cycles; and a frame that starts on the error position
of the frame before reads words 0 to 3 while that frame's last row is
written into the set's macro. Covering them takes about 1,550 flops for the
top set and 1,240 for the bottom set, against 6,144 flops of statistics.

The slots that the top set would take in each word, by the frame row at the
line-buffer stage (A holds the frame's even rows and B its odd rows; g is the
number of idle cycles before frame row 0):

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Access
     - Cycle at the line-buffer stage
     - Macro
   * - Correction read, words 4 to 15
     - odd beat 2w - 7 of frame row 0
     - B, because A is written
   * - Correction read, words 0 to 3
     - beat 25 + 2w + g of the row before, or one cycle early
     - B
   * - Frame row 0 word for the update
     - either beat of frame row 1
     - A
   * - Old statistics
     - even beat of frame row 1
     - B, its only free slot there
   * - New statistics, words 0 to 12
     - beat 2w + 6 of frame row 1, or the odd beat after it
     - A
   * - New statistics, words 13 to 15
     - odd beats of frame row 3
     - A

The specification has the free slots of every frame row and idle cycle
(Line-buffer access slots) and the bottom set's schedule.

The estimated net is about 1,550 um2 at the floorplan, which would take
release 1.1 from 56.8% to about 54.2%. Reaching 53% needs the staging to
stay under about 1,000 flops. The schedule was not built, and the figures
are estimates.

A review of the first draft of this schedule worked cases through it and
found seven faults in the study, which the specification now carries: the
late words 13 to 15 (576 flops), the case of the next frame's A, a read one
cycle early that covers the odd gaps, the bottom set's staging (1,240 flops,
not 1,800), the late bottom write-backs against the next frame's top reads,
the 4-to-1 read multiplexers of words 0 to 3, and a wrong reference. None of
them changes the conclusion.

State held twice
----------------

Each unit over 400 um2 was read for flops that hold state already held
elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Unit
     - Flops held twice
     - Outcome
   * - `correction_lane`
     - Each lane's copy of its 32 gains and tau (1,056 flops), beside the
       working registers
     - Removed. The lanes select from the working registers at stage 2.
   * - `update_buffer`
     - Three 256-bit registers that delay the update read's word while the
       bank still holds it (768 flops)
     - Removed. The update read moves to stage 7 and its word arrives at
       stage 9 without delay registers.
   * - `event_packer`
     - The output register copies the head entry until it is read (64 data
       flops and a 70-bit read multiplexer)
     - Removed. The head word leaves its entry for the output register,
       which counts as a place, so the FIFO keeps its depth.
   * - `overlap_store`
     - Two 192-bit read registers hold words that cannot change before their
       write-back
     - Not merged. The 16-to-1 multiplexers would then end at distant
       registers, and a top-set word written after a frame error could be read
       one cycle later than today. Synthesis saved 142.9 um2.
   * - `stat_update`, `overlap_update`, `stage_control`, `event_resolver`,
       `apb_regfile`
     - Old counts held in both update units (96), k held by every update lane
       (56), two stage-control shift registers one index apart (20),
       22 `event_resolver` flops that are always 0, and 19 `prdata` bits
       that are constant or equal
     - Not tried. Each saves under 40 um2. The synthesis script keeps every
       register so that sign-off's `rtl` check can follow them.
   * - `apb_regfile`, `core_config`
     - The shadow set equals the working set after a commit
     - Kept. The two sets are the commit interface of the specification.
   * - `bank_scheduler`, `event_resolver`
     - None
     -

The lanes' change keeps the frame boundary, because the working set loads at
the edge that brings the first beat of a frame into stage 2. A variant that
selects one cycle early fails 7 of the 13 bench runs (`halo`, `array_end`,
`backpressure`, `dump`, `overlap_rows`, `pair`, `resets`), for example:

::

   BENCH FAIL test=halo cycle 5225: halo check 523 on halo_w_out expected 0018 received 2018

The netlist of the lanes' change was also compared with the RTL of release
1.0 by the sequential equivalence checker, with a budget of 2,400 s. It gave
no answer. It spent its search budget after 1,804 s without a relation
between the registers, and found no trace in which a port differed (Tools,
section Log excerpts).

The change is therefore not proved equal to release 1.0. Every bench run
passes on it, each netlist of this release is proved equal to its own RTL,
and the bench's port trace was not compared with release 1.0. The update
read at stage 7 and the packer's output register were traced at the ports
against release 1.0 in the twelve single-copy runs, with no difference, by a trace and a bank-pin monitor written for this record and not kept in the project, and
were put through a review of their own (design review R24).

Event FIFO depth
----------------

Each depth was synthesized and taken to the floorplan on the RTL with the
lanes' change alone. No depth reaches 53%, so the depth is 16, the smallest
that the requirements accept.

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 20 18

   * - Depth
     - Synthesized area with SRAMs
     - Registers
     - Standard cells at the floorplan
     - Starting utilization
   * - 31
     - 34,192.8 um2
     - 18,509
     - 10,498 um2
     - 58.9%
   * - 24
     - 33,834.8 um2
     - 17,998
     - 10,102 um2
     - 58.2%
   * - 20
     - 33,646.0 um2
     - 17,706
     - 9,892 um2
     - 57.9%
   * - 16
     - 33,418.7 um2
     - 17,414
     - 9,644 um2
     - 57.5%

The bench's `backpressure` run passes at both depths. Its summary gives
1,461 event words dropped at 16 words against 1,431 at 31:

::

   SUMMARY test=backpressure: 26136 cycles, 6 frames, 712 of 2174 event words (1461 dropped, 1 trailers lost), ...

Hold buffers
------------

Most functional hold buffers sit between registers of consecutive pipeline
stages under different clock gates. On the release 1.0 placement, at the
clock-tree stage, capture and launch arrivals of these pairs differ by only
+2.8 ps on average (-9.2 to +14.5 ps). The cause is the unshared clock path:
the tree builder hangs each gate at the depth that its own subtree needs, so
gates of consecutive stages 1 to 30 um apart part 69 to 101 ps from the
root, and each side carries about 128 ps of its own path. The 5% derates turn
that into about 12.8 ps of hold pessimism per path.

The attempt grouped the clock gates joined by paths with hold slack under
the margin, within 30 um of each other, on one buffer each, tuned to the
mean arrival. It found 27 pairs in 12 groups. Measured after the tree, at 4
threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without
     - With the groups
   * - Hold buffers (scan, SRAM, functional)
     - 4,350 (1,660, 82, 2,608)
     - 3,958 (1,629, 85, 2,244)
   * - Worst hold slack at FF
     - +6.82 ps
     - +6.86 ps
   * - Setup WNS at SS
     - +53.30 ps
     - +49.37 ps
   * - Register insertion at SS
     - 303.1 to 345.1 ps
     - 299.2 to 349.2 ps
   * - Skew at SS, registers and with SRAMs
     - 42.0 and 58.7 ps
     - 50.0 and 64.0 ps
   * - SRAM leads at SS
     - 9.2 to 43.0 ps, 2 outside 20 to 40 ps
     - 18.3 to 44.7 ps, 4 outside

Inside the groups the register hold buffers fell from 806 to 172, which
confirms the cause. Elsewhere they rose from 1,118 to 1,523, between grouped
gates and neighbours that were left out, such as two update-buffer gates that
had shared a leaf. The groups also took 4 ps of insertion, 8 ps of register
skew and two more SRAM leads out of their window, with insertion 0.8 ps under
its limit at this stage. The attempt was not kept. A second attempt would
have to treat gates that already share a leaf, and near-critical pairs, as
joined too.

Surviving mutants
-----------------

On the new RTL the sign-off mutant check left five survivors: two in the
packer's new logic (a level bit inverted in the room count, and the third
event of a cycle not loaded into entry 0) and the three of release 1.0. The
locked runs cannot change, so the model now writes one more case,
`event_burst`, which sign-off runs as an extra bench. It fills all 16 places
with `evt_tready` low, writes three-event cycles at every FIFO position and
decides two events a cycle for up to 12 cycles. It catches both packer
mutants:

::

   BENCH FAIL test=event_burst cycle 17302: event word 299 expected 03c5008c012a00003 received 180000007000e0003
   BENCH FAIL test=event_burst cycle 6736: event word 60 expected 03bfe0be013900001 received 02f7807800fc00001

Mutants rise from 93.3% to 96.7% of all and from 85% to 90% of control. The
release bars count the locked runs alone. The other three were read in the
mutated netlist, and none of them reaches a port: `write_pending` stuck at 1
rewrites a bank word with its own data whenever no read uses the bank; line
buffer 1's enable stuck on adds reads whose data nothing takes; and the lost
reset of a status hold counter lets it count down during reset, which no
status event can follow within its 6 cycles. This reading was not proved.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - This run
   * - Synthesized area with SRAMs, flat
     - 34,581.2 um2
     - 33,045.5 um2
   * - Cells and registers after synthesis
     - 55,306 and 19,501
     - 44,902 and 16,574
   * - Standard cells at the floorplan, scan flops included
     - 10,958 um2
     - 9,209 um2
   * - Starting utilization inside the L
     - 59.6%
     - 56.8%

The target is still missed, by 2,295 um2 of standard cells. The overlap
statistics and their lanes take about 3,100 um2, and no schedule found keeps
them in the line buffers for less than about 1,000 flops of staging.

Not run
-------

The overlap schedule was worked on paper only. The small items of the table
above were not synthesized. The hold attempt was measured at the clock tree
only, not routed.
