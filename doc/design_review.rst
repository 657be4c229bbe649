Design review
=============

The plan was reviewed before design work, against the requirements alone,
and its changes were reviewed again in the same way once the RTL had made them
(R11 to R13). A second reading of the plan against the requirements gave R14
to R18, and the clock report of run 008 gave R19. The area changes of release
1.1 and the study of the overlap statistics in the line buffers were reviewed
in the same way, which gave R20 to R24. Each finding below shows a case that fails under the first plan, and
the fix that the specification now carries. The last column names the bench
run or flow run that shows the fix working. Where a run has not met the fix yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Frames back to back. Settings copied at the next frame's first beat
       also reach the last flags of frame row 129 and about 33 decisions and
       write-backs of own row 127, including the deferred column 0. On a dump
       pass the tail write-backs of bank 7 are cleared before the next frame
       reads them out.
     - Settings travel with a frame-start token. Gain and tau switch with the
       first beat; the resolver, update and packer stages switch with the new
       frame's first window.
     - Bench runs `config` (tau, k and learn changed between back-to-back
       frames) and `dump` (events in own row 127 at columns 0 to 7 and 92
       to 127).
   * - R2
     - high
     - N = 1 and a pixel with an event in every frame. The dump pass sends the
       count and writes 0, losing the frame's own event, so every later map is
       zero.
     - A dump pass writes back 1 for an event and 0 otherwise.
     - Bench run `dump` (N = 1 over four frames, then N = 2).
   * - R3
     - medium
     - Gains applied from the cycle that they are written. A full reload over
       APB outlasts the idle time between frames, so a frame is corrected with
       mixed gains at a cycle that no model can predict. tau, k, N and learn
       can be taken half-updated.
     - Shadow registers on `pclk` for every setting, and a commit bit that
       copies the whole set at the next frame start. A shadow write while a
       commit is pending ends with `pslverr`.
     - Bench run `config` (commits near the last and the first beat of a
       frame, shadow write while pending).
   * - R4
     - medium
     - After `rst_n` the core clears the banks and takes the next frame start
       before software has loaded gains, tau and learn. With offset and
       variance at zero every positive residual is a candidate, the FIFO
       overflows and nothing is learned.
     - The core ignores the input after the clearing sweep until the first
       commit has been applied.
     - Bench run `resets` (`rst_n` alone in mid-frame, a beat and a
       COMMIT write in the first cycle after it, then a commit).
   * - R5
     - low
     - Row slots chosen by row number (130 mod 4 = 2) put the next frame's
       row 0 into the slot of row 128, while own row 127's deferred column 0
       still needs row 128's first word and row 129's first two columns.
     - The slot pointer advances once per stored row. The deferred window and
       write-back take their data from registers loaded as the words pass.
     - Bench runs `dump` and `workload` (back-to-back frames with events
       and quiet windows at own row 127, column 0).
   * - R6
     - low
     - A one-cycle gap in one copy's input shifts its halo by a cycle, and the
       neighbour takes the wrong row's edge pixel for every column-0 window
       for the rest of the frame, unflagged.
     - A row's beats are consecutive. A gap, a wrong row length or a
       misplaced mark is a frame error: the copy flags the frame and sends the
       reserved halo code until the next frame start. A copy that receives it
       treats the column as quiet, keeps its edge statistics and flags its
       frame.
     - Two-copy bench `pair` (gap injected into one copy) and bench run
       `frame_error`.
   * - R7
     - high
     - The plan gave the block the whole 2.5% static drop below the chip's
       via stacks. The drops add, and a grid topped at M6, fed every 50 um,
       drops 3 to 4% by itself.
     - The block's share is 1.25%. The chip lays an M8 strap over every
       block M6 strap (VDD and VSS alternating every 5.4 um) with via stacks
       on 16 columns common to every strap, at most about 25 um apart, and
       the block adds M3 straps between its M5 pairs.
     - Sign-off `ir` with sources only at the via stacks (run 006: 2.68% and
       2.79% with feeds on every second M6 strap pair; run 010: 0.78% and
       0.73% on the grid now built; run 013: 0.87% and 0.92% with the
       sparser stacks; release run 016: 0.57% and 0.77% on its floorplan;
       release run 019: 0.75% and 0.85%).
   * - R8
     - high
     - Halo and scan ports with a single 0.5 ns delay let each copy assume
       that the neighbour's data changes late. Timed flat across two copies
       at FF, register to pin to register misses hold by 16 to 54 ps.
     - Halo and scan ports carry a minimum delay of 0, so each copy repairs
       hold at its own pins. The port registers of an edge share one leaf
       buffer near the mean arrival.
     - Constraints `func.sdc` (minimum 0 on halo and scan ports);
       `make pair-timing`, two routed copies timed flat at SS and FF in both
       modes: worst hold +85.5 ps (halo, FF) in release run 019.
   * - R9
     - medium
     - SRAMs need 50 ps of hold. Clocked up to 80 ps after the registers that
       drive them, each of about 2,600 inputs needs about five hold buffers.
     - SRAM clock pins sit 20 to 40 ps ahead of their driving registers,
       inside the 80 ps skew window; their inputs have over 500 ps of setup
       to spare.
     - `make clock-report` (SRAM leads at each corner, hold buffers per
       stage sorted by what they serve). In the release run of release 1.1
       (run 019) every SRAM lies inside the window over every input register,
       at 20.3 to 38.1 ps; 135 hold buffers sit on SRAM inputs, and hold at
       the SRAM pins is met at FF by 9.0 ps or more.
   * - R10
     - medium
     - Registering every bank and line-buffer bus at both ends costs about
       10,000 flops, and the outline used Liberty areas for the SRAMs. The L
       comes out 9% larger than planned.
     - One AND-OR select and one register per read port, one broadcast write
       register, registers beside a macro only where placement needs them.
       The outline uses the SRAMs' LEF footprints and the first synthesized
       netlist with scan flops.
     - First synthesis cell and area count, run 001.
   * - R11
     - high
     - Window register at E+10, with column 0 decided in the same cycle as the
       windows that beat 31 completes. Residual 100 at columns 0, 123, 125
       and 127 of one row, zero elsewhere, gives four events in one cycle,
       one more than the packer takes.
     - Column 0 is decided one cycle after the row's other windows, which the
       next row's first windows (columns 1 and 2, at most one event) never
       meet.
     - Bench run `array_end` (one row with events at columns 123, 125, 127
       and 0, checked word for word).
   * - R12
     - high
     - Word 15's write-back and the deferred word 0's write-back land in the
       same cycle in the same bank, in every row, on a single-port macro.
     - Word 0 is written one cycle after word 15. The next row reads other
       banks in that cycle.
     - Every multi-frame bench run: a lost word-0 write shows in the next
       frame's `halo_w_out` values, which are checked on every row.
   * - R13
     - medium
     - The first rule for a frame start soon after a frame error counted from
       each pixel's window, but write-backs land a word at a time, and word 0
       only after column 0. An error at frame row 2, beat 17, with the next
       frame starting at once, gives frame row 0 old words where the rule
       promised updated ones.
     - The specification states that the outcome is free word by word within
       48 cycles after an error in frame row 2 or 3, and that a frame ending
       at an error writes word 0 back with column 0 as it was read.
     - Bench run `overlap_rows`: 14 frame starts 0 to 40 cycles after errors
       in frame rows 2 and 3, each with one racing word of the top overlap
       set; the bench accepts either order, and the RTL gives the older word
       in 4 of them.
   * - R14
     - high
     - Frame rows 0 and 129 were corrected with the statistics of own rows 0
       and 127. Own row 127, columns 10 to 12, has offset 100 and variance 4,
       and the pixel below column 11 in the next sector has offset 140. With
       gain 1 and tau 9 that pixel reads residual 40 in every dark frame, a
       candidate, so the three pixels above it never update, and a residual
       of 30 beside it is never an event. A model written from the plan gave
       the same answer.
     - The block keeps an offset and a variance of their own for every pixel
       of both overlap rows, in registers, and updates them from the two frame
       rows of each overlap pixel's window that the sector reads. The line
       buffers' spare words were not used, because frame row 2 leaves 16
       free slots for the top set's 32 accesses (specification, Line-buffer
       access slots).
     - Bench run `overlap_rows`, which fails on the RTL without the fix (the
       residuals of 30 at own row 127, column 11, and own row 0, column 21,
       are lost).
   * - R15
     - medium
     - The plan took frame row 129's statistics from a copy of own row 127's
       in spare line-buffer words. With no idle cycle before row 129, word 15
       of the copy is read before it is written, and with one idle cycle the
       copy's reads meet window reads. The RTL had no such copy (one bank 7
       read served both), and the case passed on it.
     - No copy. Frame row 129 now reads the bottom overlap set, whose one
       read multiplexer never sees its correction and update reads in the
       same cycle.
     - Bench run `array_end`, which adds 0, 1 and 2 idle cycles after frame
       rows 127 and 128 and between frames, with events and quiet windows at
       own row 127, columns 120 to 127 and 0.
   * - R16
     - high
     - A copy that is reset alone and then committed in learn mode has
       offsets of 0, so a dark code of 100 goes out on its halo as residual
       100 with the candidate flag. Its west neighbour, in normal mode, loses
       a column-127 event of residual 80 to it, with no flag. Reset, clearing
       and the wait for the first commit already sent the reserved code, but
       learn mode did not. A learning copy that received the reserved code also
       flagged its frame and kept its edge statistics, so an array that learns
       together never learned its edge columns.
     - Every row of a learn frame goes out as the reserved code. In learn mode
       a received reserved code is a quiet zero column, the edge pixels update
       and no halo error is set.
     - Two-copy bench run `pair` (one copy reset alone in mid-traffic, its
       first commit in learn mode beside a normal copy, both copies learning).
   * - R17
     - medium
     - A dump pass sent a word's counts at its correction read and cleared
       them at the write-back a row later. A gap in frame row 60 left row
       58's words 8 to 15 sent and not cleared, so the next map sent them
       again (9 pixels counted twice in the bench), and rows 61 to 128 were
       neither sent nor cleared.
     - A word's counts leave from the update read at its write-back, so a
       count leaves exactly when it is cleared. An interrupted map resumes in
       the next processed frame at the position that the trailer gives, and
       `cnt_tlast` ends the whole map. Halo-error windows still clear their
       counts.
     - Bench run `dump_error`, which checks for every pixel that the counts
       sent add up to its events.
   * - R18
     - medium
     - `presetn` while a commit is pending cleared the request and the shadow
       registers on one `pclk` edge. The core still saw the request for a few
       `clk` cycles, and a frame start 7 to 10 `clk` cycles after the reset
       loaded reset values (N = 1, tau 1.0, gains 1.0) without a flag.
     - The shadow registers reset two `pclk` cycles after the request clears,
       and `pready` stays low until then. The commit is taken whole or
       cancelled.
     - Bench run `reset_commit`, a frame start in every `clk` cycle of the
       interval, accepting only the whole old or the whole pending set.
   * - R19
     - low
     - The plan puts each SRAM clock pin 20 to 40 ps ahead of its input
       registers without naming a corner. The lead is buffer delay, which at
       FF is 0.57 of its SS value, so a lead inside the window at SS leaves it
       at FF, and no lead stays inside at both. Run 008's tree, aimed at both
       corners, left 19 SRAM and corner pairs outside.
     - The window holds at SS, the corner of the timing targets. Hold at FF
       is judged by the sign-off timing check.
     - Project check `clock-report` on the routed layout. The registers
       that feed one SRAM spread by 23 to 30 ps in run 011 and by 16 ps in
       the release run, after they got leaves of their own and the ECO stage
       sized them on the routed tree, and by 14 ps in release 1.1, where the
       ECO aims 3 ps low for the hand-off parasitics and every SRAM lies
       inside the window (runs 018 and 019).
   * - R20
     - medium
     - The interface guide sets the event FIFO depth to the value in the
       specification, which gave none, and the `backpressure` outcome depends
       on it (1,461 event words dropped at 16 words, 1,431 at 31).
     - The specification gives 16 words and the area behind the choice, and
       says that a dense row can drop events with `evt_tready` high.
     - Bench run `backpressure` at 16 words (run 017).
   * - R21
     - low
     - The lanes select the gain and tau from the working registers at
       stage 2. A frame start that takes a commit, back to back with the frame
       before or on its error position, could give a beat of either frame the
       other frame's set if the working registers loaded on another edge.
     - None needed. The set loads on the edge that brings the first beat of
       the frame into stage 2, so the last beat of the old frame has read it
       already. A variant that reads one cycle early fails 7 of 13 bench runs.
     - Bench runs `config`, `reset_commit`, `halo` and the rest (run 017).
   * - R22
     - medium
     - The study of the overlap statistics in spare line-buffer words let the
       top set's update write words 13 to 15 in frame row 1, but they leave
       the lanes in frame row 2, where both slots of macro A are busy and B
       still holds the words that frame row 2 decides.
     - The study holds the three words until frame row 3 (576 flops). The
       schedule was not built.
     - None, the schedule exists on paper only (run 017).
   * - R23
     - medium
     - The same study missed a frame that ends at an error in frame row 1 or in
       an even frame row of 4 or more. The parity of the stored rows then puts
       the top set in the next frame's A, whose odd beats frame row 0 writes
       while words 4 to 15 are read.
     - The study reads those words one cycle early through its 192-bit
       register. The schedule was not built.
     - None, the schedule exists on paper only (run 017).
   * - R24
     - low
     - The update read at stage 7 and the packer's output register change when
       a bank is read and where the head word waits. A bank read twice in two
       cycles, a write-back that waits twice, or a head word that leaves early
       would break the bank rules or the FIFO rules of the interface guide.
     - None needed. Stage 7 holds the same frame row as stage 1 or an earlier
       one, so the two reads fall in different banks and no write-back waits.
       The head word counts as a place while it waits in the output register.
     - The twelve bench runs traced at the ports against release 1.0 with no
       difference, and a bank-pin monitor with no fault (run 017).

Revision B
----------

Revision B adds the statistics hold as an ECO on the frozen design. Its RTL
change is fixed register by register, because a metal-only ECO on spare cells
must reproduce it, and the plan for it was reviewed against the change request
in the same way. Its bench run is `hold`, which runs on the patched copy of
the sources together with the twelve runs, `event_burst` and `pair`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - HOLD as bit 1 of CONTROL. The locked `config` run writes all ones to
       CONTROL and expects 0x00000001 back, so it would read 0x00000003 and
       fail, and the frozen bench cases cannot change.
     - A shadow register of its own, HOLD at 0x024, which revision A answers
       with `pslverr`. CONTROL keeps LEARN alone.
     - Bench run `config` on revision B, unchanged, and bench run `hold`
       (CONTROL written with all ones leaves HOLD clear). Revision A fails
       `hold` at its first read of 0x024.
   * - E2
     - high
     - An ECO route on the routed base moves neighbouring nets and the clock
       trunks. A trunk that moves changes the insertion, the skew and the
       SRAM leads that sign-off of the base measured, and the frozen base
       layers allow none of it.
     - The touched nets are routed alone, with every other net held as a
       special net in a scratch session, and their wiring is spliced into the
       patched layout. The ECO compares every other net's wiring with the
       base's.
     - The ECO run's count of rerouted nets, the frozen check and the
       nets_rerouted goal of the ECO's sign-off, and the clock report on the
       ECO layout (run 026).
   * - E3
     - high
     - Spare flops on `clk` alone. HOLD needs a shadow register on `pclk`,
       and a `clk` flop there would put an unsynchronized crossing into the
       APB register file.
     - A group of four `pclk` scan flops at the middle of the APB register
       file's flops, on chain 7 and the `pclk` tree.
     - The floorplan check (spare groups, spare chains) on the base, and
       `shadow_hold` on a `pclk` spare in the ECO, with the crossings check
       of the ECO's sign-off (run 026).
   * - E4
     - medium
     - HOLD carried with the beat, as learn travels, takes a flip-flop at each
       stage from 3 to 11, nine beside the shadow and working registers. A
       resolver that reads the working register needs no flip-flop of its
       own, but a commit applied at a frame start back to back then holds
       the last windows of the frame before, and a variant built that way
       fails the `hold` run.
     - Three flip-flops: the shadow and working registers and `frame_hold`,
       which the resolver loads from the working HOLD while a beat of frame
       row 0 or 1 is at the decide stage (specification, Statistics hold).
     - Bench run `hold`: a COMMIT of HOLD that completes 10 cycles before a
       frame start back to back with the frame before, and HOLD cleared at
       the start of a frame that cuts a short held frame. Variants that load
       `frame_hold` at frame row 3 or read the working HOLD directly fail it.
   * - E5
     - medium
     - The drc check draws about a fifth of the windows, so most of the
       ECO's new metal can go undrawn and a short or a spacing fault in it can
       pass.
     - Six further draws of the check on the ECO's layout, each with its own
       seed and folder. Window coverage stays an estimate, because the
       reports name no window.
     - The DRC draws of run 026.

Release 1.4 adds a 1.2 GHz grade to the same layout and takes the statistics
hold into the RTL as revision C. Its plan was reviewed against the change
request in the same way, which gave G1 to G7. Three findings of a plan for
power recovery that was set aside, P1, P3 and P4, hold for this release too.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The shift mode bounds crossings and resets at 1,000 ps, one period of
       the 1.0 GHz clock. The grade bounds them at one core period in every
       mode, so the shift mode fails the grade's sign-off although the
       tester's clocks run at 100 MHz.
     - One shift mode for both grades, with every `set_max_delay` at 833 ps.
       That bound also meets the 1.0 GHz limit.
     - The `crossings` and `slack` checks of both sign-off configurations on
       one layout (run 029).
   * - G2
     - medium
     - Chain 7 runs on `pclk`. A budget taken as half of the `pclk` period
       (2.08 ns), or the 500 ps of the 1.0 GHz set, breaks the grade's
       416.5 ps limit on the scan ports in the functional mode.
     - `scan_in[7]` and `scan_out[7]` take 416.5 ps on `pclk`, as chains 0
       to 6 do on `clk`.
     - The hand-off check's port budgets at the grade and the `slack` check
       of the grade (run 029).
   * - G3
     - medium
     - The locked bench runs `pclk` at five core periods, 4.165 ns at the
       grade. Declared at 5.0 ns as in the 1.0 GHz set, `pclk` would run
       faster than the constraints say, and the power check runs no clock
       faster than that.
     - The grade's functional constraints declare `pclk` at 4.165 ns
       (240 MHz), inside the 5.0 ns limit. The specification says that the
       grade is signed off with `pclk` at 240 MHz.
     - The power check's log at the grade, whose workload runs at 0.833 ns
       (run 029).
   * - G4
     - high
     - A stage added for the grade in the resolver, the packer or the halo
       path moves event, count or halo cycles that the locked bench checks
       exactly. The halo outputs are updated at E+8 and the inputs captured
       at E+9.
     - No stage is added. Synthesis, placement and repair close the grade
       within the existing stages (run 028).
     - Bench runs `halo`, `workload` and `pair` on revision C, and the
       twelve runs with `hold` and `event_burst` in both sign-off
       configurations (run 029).
   * - G5
     - high
     - Synthesis mapped to 833 ps grows the scan netlist by 76 to 91 um2, and
       the starting utilization rises to 56.84 to 56.87%, above the 56.8%
       that the listed row keeps. The margin under the next rounding step
       was about 57 um2.
     - Synthesis maps to the 1.0 GHz constraints, and the layout's repair
       closes the grade after the floorplan with SLVT cells, which share the
       LVT footprints. Revision C then starts at 56.76% (9,209 um2 of
       cells), as release 1.3 did.
     - The floorplan check on the three syntheses of run 028 and on the
       release layout (run 029).
   * - G6
     - medium
     - Closing the grade swaps cells to SLVT and sizes them up. The faster
       cells shorten the short paths too, and hold misses at FF can follow
       where setup repair ran last.
     - Hold is repaired after setup in every repair step, with the margins
       of 1.3 (7 ps, and 8 ps more at the SRAM clock pins). The records give
       hold buffers by class against those of 1.3.
     - The `slack` check at FF in both configurations, and the hold buffers
       by class (run 029).
   * - G7
     - medium
     - The SRAM models take 10% more delay and check time each way. Timed at
       the grade, 1.3's placement missed by 64.9 ps from the row stage to
       bank 6's `ce_in`.
     - The layout closes to the grade's constraints, which keep the 10%
       derates, so placement and repair see the bank paths at 833 ps.
     - The path listings by unit before and after closure (runs 028 and
       029).
   * - P1
     - medium
     - The sign-off power total adds the specification's 3 mW per bank and
       1 mW per line buffer to the SRAM Liberty's own energy per clock edge,
       so its macro share holds two estimates of the same SRAMs. The
       specification's 50 mW for the block was never set against a measured
       figure.
     - The records give the command's breakdown at both grades, and the
       standard cells' share as the total less the macro power. The
       specification's Power section marks the figures that rest on the
       SRAM models as estimates.
     - The power breakdowns of run 029.
   * - P3
     - medium
     - Revision B's layout was proved only against the synthesis of its
       patched RTL. The proof of 1.4's layout against its RTL can be read as
       covering revision B, which is another layout.
     - The proof of 1.4 is stated for 1.4 alone. Revision B's gap stays open
       under release 1.3, and the rebuild of 1.3 tries the proof again with
       a larger budget.
     - `equivalence-final` on 1.4 and the rebuild of 1.3 (run 029).
   * - P4
     - medium
     - Part of revision B's ECO left on main keeps scripts that make no
       longer runs, beside RTL that already holds the change. Naming 1.4
       revision B would also hide that its layout is new.
     - The ECO leaves main as a whole, and release 1.3 (fdadd31) keeps it
       buildable. The specification and the interface guide name revisions
       A, B and C, and software tells A from B and C by `pslverr` at 0x024.
     - CI on 1.4, the rebuild of 1.3 and bench run `hold` on revision C
       (run 029). Run 028 shows `hold` failing on revision A's RTL.

Release 1.5 stops each SRAM's clock on the cycles on which it is not
accessed and gates two register groups that load rarely. Its plan was
reviewed against the change request in the same way, which gave Q1 to Q5.
The change itself was then worked through case by case on the RTL and the
flow before the release layout was routed, which gave S1 to S3 and T1 to
T2. The cases that showed no fault are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - high
     - The flow takes every SRAM clock pin off its net before the tree is
       built and hangs it on a buffer of its own. A gate in front of the pin
       is then left driving nothing, and the SRAM runs on every cycle again.
       Left on the pin, the wrapper's gate drives about 25 fF with about
       173 ps of slew, and balanced by the tree builder it puts the SRAM
       60 to 70 ps behind its registers.
     - The SRAM clock path is `clk`, the gate by the macro, the SRAM's own
       sized buffer, the pin. The flow takes the gate off the clock net,
       stops with an error if an SRAM pin is not driven by a gate of its own,
       and hangs the gate's clock pin so that the pin keeps its lead.
     - The trace of every SRAM clock pin to its gate in the routed netlist
       and the clock report's leads through the gate (run 032).
   * - Q2
     - medium
     - The gate's enable taken from the `ce_in` decode, the grade's worst
       path family (G7), would have too little time, because the gate's
       clock arrives ahead of the registers. An optional enable could reset
       low and lose the sweep's first write, or miss a write that waits.
     - The enable is a register loaded a cycle ahead, equal to `ce_in` in
       every cycle after the first reset. A check in each scheduler stops
       every simulation in which they differ.
     - Every bench run, and each check's failure on a broken enable
       (run 031). The enable paths' slack at the grade (run 032).
   * - Q3
     - medium
     - The power check credits the gates with about 19 mW of SRAM view
       energy, which no cost in the standard cells can outweigh, though a
       compiled SRAM saves far less.
     - The gates are judged on the standard cells alone, at most 0.5 mW more
       at either grade, and the SRAM view's energy is reported apart.
     - The standard cells' share and the hold buffers by class with and
       without the gates, on routed trial layouts (run 031).
   * - Q4
     - medium
     - About 26 um2 of counted cells were left under 56.8% of the L. Ten
       gates and enable registers and further gating could use it all.
     - The budget is 9,235 um2 at the floorplan. Each change gives its area,
       and gates that replace enable multiplexers are preferred.
     - The floorplan check of each trial and of the release (runs 031 and
       032).
   * - Q5
     - medium
     - The specification said nothing of the SRAMs in scan shift, where they
       take every edge and are written at random addresses.
     - The specification states it, the gates take `scan_en` as their test
       enable, and the integration notes ask for both resets and a new commit
       after any scan test.
     - The specification's Clocks and test section and the integration
       notes' Scan section.
   * - S1
     - high
     - With the gain table gated, global placement left
       `u_bank_scheduler.update_data[121]` over bank 2, 29.3 um from the
       nearest cell on which a spare group may be anchored. The spare step's
       reach loop then added the same anchor forever, and `make place` never
       ended.
     - A register over a macro or blockage with no anchor within reach is
       left to detailed placement, after which the floorplan check measures
       every register's reach.
     - `make place` and the floorplan check after routing (runs 031 and 032).
   * - S2
     - high
     - On a routed trial, the clock report read two SRAMs outside 20 to 40 ps
       at SS. The gate and buffer were tuned while they stood on the pin,
       inside the macro, and legalization then moved them, which the trial
       route's correction read as up to 26 ps of lost lead.
     - The gate and buffer are legalized before the feed is tuned. The ECO
       aims at the middle of the window and repeats its sizing on the new
       wires until no size changes. Ending the feed at the gate, also
       proposed, was tried and not kept (run 031).
     - The clock report on the release layout (run 032).
   * - S3
     - low
     - The specification said that the gate's clock arrives about 60 ps
       ahead of the registers. A routed trial measured 86 to 117 ps at SS
       and 54 to 74 ps at FF. The enable kept at least 336 ps of setup at
       0.833 ns and 87.8 ps of hold at FF.
     - The specification gives the measured range.
     - The gate timing of the trial (run 031).
   * - T1
     - high
     - The banks' write register holds 267 of the 305 registers that feed
       the banks. Behind its new gate it leaves the tuned leaves of at most
       24 flops, and keeps the tree builder's subtree, so the spread of the
       banks' registers is no longer held within the lead window.
     - Kept behind the gate. The gate's buffer is tuned to the group's mean,
       and the banks' 305 registers spread by 13.9 to 14.0 ps on the release
       layout, inside the window with every lead at 20.4 ps or more.
     - The clock report's lead ranges on the trials and the release (runs
       031 and 032).
   * - T2
     - medium
     - Hold from the update buffer's gated registers into the write register,
       now gated too and one multiplexer shorter.
     - Repaired after routing with the flow's margins. It cost about 1,070
       hold buffers on the trial, whose power is counted in the saving.
     - The hold buffers by class and the power check on the trials (run
       031).

No fault was found in these cases: scan shift and capture through the new
gates; hold on the new gate levels; each reset alone in mid-traffic with an
access in the first cycle after it, and the sweep's first and last write,
which writes zero from the gated write register; frame errors, HOLD, the
dump pass and the overlap rows; a write that waits a cycle, which the pins
cannot cause (the review made one in a unit bench of the scheduler that is
not part of the project, so no project run covers this case); a commit on the
first and last beat of a frame against the gain table's gate and its
qualified crossing; write requests in every cycle of a row; the ECO's feeder
removal with the gate in between; and the area at the floorplan (9,156 um2).
