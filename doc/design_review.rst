Design review
=============

The plan was reviewed before design work, against the requirements alone,
and its changes were reviewed again in the same way once the RTL had made them
(R11 to R13). Each finding below shows a case that fails under the first plan, and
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
     - Bench run `reset_core` (`rst_n` alone in mid-frame, a beat and a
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
     - The block's share is 1.25%. The chip's M8 straps lie over block M6
       straps at most 25 um apart, with via stacks at most 25 um apart along
       them.
     - Sign-off `ir` with sources only at the via stacks (run 006: 2.68% on
       VDD and 2.79% on VSS with feeds on every second M6 strap pair, not yet
       met; open in `signoff/pending`).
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
       modes: worst hold +81.8 ps (scan, FF).
   * - R9
     - medium
     - SRAMs need 50 ps of hold. Clocked up to 80 ps after the registers that
       drive them, each of about 2,600 inputs needs about five hold buffers.
     - SRAM clock pins sit 20 to 40 ps ahead of their driving registers,
       inside the 80 ps skew window; their inputs have over 500 ps of setup
       to spare.
     - `make clock-report` (SRAM leads at each corner, hold buffers per
       stage: 6,918 after the tree, 9,234 in all, almost all on scan-in
       paths). The leads lie from 8.1 to 51.8 ps over single registers, so
       the 20 to 40 ps window is not yet met everywhere (open).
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
     - Not covered by the bench (listed as open in the README).
