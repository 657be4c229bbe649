LAMBARENE-ECP interface
=======================

LAMBARENE-ECP (`lambarene_ecp`) is one hard macro that corrects four pixels
of a 128 x 128 sector every cycle of `clk`, finds electron events and keeps
per-pixel statistics. This page gives what you see at its ports and in its
registers. The processing itself is in the specification.

Cycles are counted in rising edges of `clk`. "Edge E" is the rising edge at
which the block captures a beat on `pix_*`. "E+n" is the n-th rising edge
after it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - `clk`
     - in
     -
     - Core clock, 1.0 GHz.
   * - `rst_n`
     - in
     -
     - Core reset, active low, asynchronous at the pin, synchronized inside.
   * - `pclk`
     - in
     -
     - APB clock, 200 MHz, asynchronous to `clk`.
   * - `presetn`
     - in
     -
     - APB reset, active low, asynchronous at the pin, synchronized inside.
   * - `scan_en`
     - in
     -
     - Scan shift enable. Low in functional operation.
   * - `scan_in[7:0]`, `scan_out[7:0]`
     - in, out
     -
     - Scan chains 0 to 7. Chains 0 to 6 hold `clk` flops, chain 7 holds `pclk` flops.
   * - `pix_tvalid`
     - in
     - `clk`
     - A beat is on `pix_tdata`. There is no ready: the block takes every beat.
   * - `pix_tdata[47:0]`
     - in
     - `clk`
     - Four 12-bit codes. Bits [12i+11:12i] hold column 4b+i of beat b.
   * - `pix_tuser`
     - in
     - `clk`
     - First beat of a frame.
   * - `pix_tlast`
     - in
     - `clk`
     - Last beat of a row.
   * - `evt_tvalid`, `evt_tready`
     - out, in
     - `clk`
     - Event stream handshake (AXI4-Stream).
   * - `evt_tdata[63:0]`
     - out
     - `clk`
     - Event or trailer word.
   * - `evt_tlast`
     - out
     - `clk`
     - Set on a trailer word only.
   * - `cnt_tvalid`
     - out
     - `clk`
     - Count beat valid. There is no ready.
   * - `cnt_tdata[31:0]`
     - out
     - `clk`
     - Four 8-bit counts.
   * - `cnt_tlast`
     - out
     - `clk`
     - Last beat of a count map.
   * - `halo_w_in[13:0]`, `halo_e_in[13:0]`
     - in
     - `clk`
     - The west and east neighbours' edge pixels, one value per row.
   * - `halo_w_out[13:0]`, `halo_e_out[13:0]`
     - out
     - `clk`
     - Own column 0 (west) and column 127 (east), one value per row.
   * - `psel`, `penable`, `pwrite`, `paddr[11:0]`, `pwdata[31:0]`, `pstrb[3:0]`
     - in
     - `pclk`
     - APB4 request.
   * - `prdata[31:0]`, `pready`, `pslverr`
     - out
     - `pclk`
     - APB4 response.

Every output is driven straight from a register. Every `clk` input except
`evt_tready` goes straight into a register.

Pixel input
-----------

A frame is 130 rows of 32 beats, 4,160 beats in all. Frame row 0 and frame
row 129 are the overlap rows. Frame rows 1 to 128 are the sector's own rows
0 to 127. The 32 beats of a row are on consecutive cycles. Rows and frames
may be separated by any number of idle cycles, including none. `pix_tuser`
is set on beat 0 of frame row 0, and `pix_tlast` on beat 31 of every row.

A frame error ends the frame early. The block detects these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Error position
   * - `pix_tvalid` low after beat b of a row, with b < 31
     - The missing beat b+1. The error cycle is the idle cycle.
   * - `pix_tlast` set on a beat other than beat 31
     - That beat, which is not used.
   * - `pix_tlast` clear on beat 31
     - That beat, which is not used.
   * - `pix_tuser` on a beat while a frame is incomplete
     - The next expected beat of the incomplete frame. The marked beat starts a new frame.
   * - A beat after a frame ended, without `pix_tuser`
     - None. The beat is ignored and STATUS.FRAME_ERROR is set.

Beats after an error position are ignored until the next `pix_tuser`. A beat
with `pix_tuser` always starts a new frame, and is checked as beat 0 of row 0
of that frame.

Halo ports
----------

Each halo value holds a residual in bits [12:0] (two's complement) and a
candidate flag in bit 13. Values change once per row.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - Value for frame row j
     - Timing
   * - `halo_w_out`
     - Own column 0 of row j
     - Updated at E+8, where E captures beat 0 of row j. Held until the next update.
   * - `halo_e_out`
     - Own column 127 of row j
     - Updated at E+8, where E captures beat 31 of row j.
   * - `halo_w_in`
     - West neighbour's column 127 of row j
     - Captured at E+9, where E captures beat 31 of row j.
   * - `halo_e_in`
     - East neighbour's column 0 of row j
     - Captured at E+9, where E captures beat 0 of row j.

Abutted copies receive every beat at the same edge, so `halo_e_out` of one
copy feeds `halo_w_in` of its east neighbour with one register-to-register
cycle across the abutment. The chip ties the outer halo inputs of the end
copies of each row to zero, which reads as a quiet column of residual 0.

The value 0x1000 (residual -4096, flag 0) is reserved, and no pixel can
produce it. A receiver takes any value whose residual field is -4096 as the
reserved code. Both halo outputs hold the reserved code:

- while the core is in reset, clearing its banks or not yet configured;
- from E+8 after a frame error, where E is the error cycle's edge, until a
  value of the next frame replaces each output;
- in every row of a frame that the core processes in learn mode, at the
  update times of the table above. The reserved code therefore replaces the
  previous value at row 0 of the learn frame and stays until row 0 of the next
  normal frame replaces it.

A frame processed in learn mode takes a received reserved code as residual 0
without a candidate, still updates its edge pixels and does not flag the
frame.

Event stream
------------

Events leave in the order in which the specification says they are decided.
After the events of a frame comes one trailer word, with `evt_tlast` set.

.. list-table:: Event word (`evt_tdata[63] = 0`)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:56
     - Own row of the event, 0 to 127
   * - 55:49
     - Column of the event, 0 to 127
   * - 48:36
     - Residual of the event pixel (13 bits, two's complement, always positive)
   * - 35:20
     - Cluster sum (16 bits)
   * - 19:16
     - 0
   * - 15:0
     - Frame number

.. list-table:: Trailer word (`evt_tdata[63] = 1`, `evt_tlast = 1`)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - 1
   * - 62
     - Frame error: the frame ended early
   * - 61
     - Halo error: a window of the frame used the reserved code (never set in learn mode)
   * - 60
     - The frame ran in learn mode
   * - 59
     - The frame was a dump pass
   * - 58:48
     - Resume position of a count map that this frame left open at an error
       (16 x own row + word, the first word not written back), otherwise 0
   * - 47:32
     - Events dropped in this frame
   * - 31:16
     - Events written into the FIFO in this frame
   * - 15:0
     - Frame number

The frame number counts the frames processed since `rst_n`, from 0, and wraps
at 16 bits. The trailer enters the FIFO within 64 cycles after the frame's
last beat or error cycle.

The FIFO holds `EVENT_FIFO_DEPTH` words (16 to 31, set to the value in the
specification). Up to three events can be decided in one cycle, and they are
offered to the FIFO in their stated order. Free places are counted at the
start of the cycle, less those taken by earlier words of the same cycle. A
read in the same cycle does not make room. An event is written only while at
least two places are free, so that one place is always left for the trailer.
Otherwise it is dropped, counted in the trailer and STATUS.EVENT_DROPPED is
set. A trailer that finds no free place is lost and STATUS.TRAILER_LOST is
set. `evt_tvalid` never falls and `evt_tdata` never changes while
`evt_tvalid` is high and `evt_tready` is low.

Count stream
------------

A dump pass sends each statistics word of own rows 0 to 127 when it writes the
word back, as two beats on consecutive cycles. Word w of a row holds columns
8w to 8w+7. In beat h of the word (h = 0 first), `cnt_tdata[8i+7:8i]` is the
count of column 8w+4h+i. A count map is 4,096 beats, and `cnt_tlast` is set
on its last beat only. The two beats of a word leave within 20 cycles after
the edge that captures the beat completing the last window of the word
(specification, Decision order), or after the error cycle in a frame that
ends at an error.

The words leave row by row, in write-back order: words 1 to 15 of a row, then
its word 0. In a map that no error interrupts, beats 32r+2w-2 and 32r+2w-1
hold word w of own row r for w = 1 to 15, and beats 32r+30 and 32r+31 hold
its word 0.

A frame error can interrupt a map. Its beats already sent stay valid, and the
next processed frame sends the rest of the map with no beat repeated. Each
row still fills 32 consecutive beats of the map, and only the place of a
word 0 can change. When the trailer of an interrupted frame gives the resume
position 16R+W with W > 0, word 0 of own row R left at the error, right after
word W-1, so the beats of that row hold words 1 to W-1, word 0, and words W
to 15. A later trailer of the same map with a resume position in the same row
does not move that word 0 again. With W = 0 the row keeps its order. For
example, a gap after beat 15 of frame row 60 gives the resume position 936
(own row 58, word 8): the interrupted frame sends rows 0 to 57 and then words
1 to 7 and word 0 of row 58, and the next frame sends words 8 to 15 of row 58
and rows 59 to 127, with `cnt_tlast` on the last beat of row 127.

Registers
---------

The APB4 slave has no wait states: `pready` is high while the slave is out of
reset. It is low from the second `pclk` edge at which `presetn` is low until
the shadow registers leave their reset, and is high again from the fifth
`pclk` edge at which `presetn` is high. `paddr[1:0]` is ignored. A byte lane is written only where its `pstrb` bit is set. Reads
of write-only bits and of reserved bits return 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C450001
     - Block identifier
   * - 0x004
     - CONTROL
     - RW, shadow
     - 0
     - [0] LEARN: learn mode
   * - 0x008
     - TAU
     - RW, shadow
     - 0x10
     - [7:0] tau, unsigned 4.4
   * - 0x00C
     - SHIFT
     - RW, shadow
     - 4
     - [3:0] k, 3 to 8
   * - 0x010
     - FRAMES
     - RW, shadow
     - 1
     - [7:0] N, frames in a count batch, 1 to 255
   * - 0x014
     - COMMIT
     - RW
     - 0
     - [0] write 1 to commit the shadow set; reads 1 while the commit is pending
   * - 0x018
     - STATUS
     - RO, W1C
     - 0
     - [0] CORE_READY, [1] CONFIGURED, [2] COMMIT_PENDING (live);
       [8] FRAME_ERROR, [9] HALO_ERROR, [10] EVENT_DROPPED, [11] TRAILER_LOST (sticky, write 1 to clear)
   * - 0x024
     - HOLD (revisions B and C)
     - RW, shadow
     - 0
     - [0] HOLD: keep every offset and variance
   * - 0x200 + 4c
     - GAIN[c]
     - RW, shadow
     - 0x80
     - [7:0] gain of column c (c = 0 to 127), unsigned 1.7

CORE_READY is high once the core is out of reset and has cleared its banks.
CONFIGURED is high once the first commit after `rst_n` has been applied, and
rises within 5 `pclk` cycles after the frame start that applies it.

A transfer ends with `pslverr` and has no effect in these cases:

- an address that is not in the map (0x024 included, in revision A), or a
  write to ID;
- a write of k outside 3 to 8, or of N = 0 (with `pstrb[0]` set);
- a write to a shadow register while a commit is pending;
- a write of 1 to COMMIT while a commit is pending or while CORE_READY is low.

Revisions
~~~~~~~~~

Three revisions of the block have been released. Everything on this page
holds for all of them, except the HOLD register at 0x024.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Revision
     - Releases
     - HOLD at 0x024
   * - A
     - 1.0 to 1.2, and the base of 1.3
     - None. Every access ends with `pslverr`.
   * - B
     - 1.3, a metal-only ECO on the base
     - Present, made of spare cells.
   * - C
     - 1.4
     - Present, an ordinary register of the APB register file.

Revisions B and C have the same function, so software sees no difference
between them. ID reads 0x4C450001 in every revision. To tell revision A from
B and C, read 0x024: revision A ends the read with `pslverr`, and B and C
return HOLD without it. CONTROL keeps LEARN alone in every revision. The
specification, section Revisions, says how each revision was built.

HOLD is a shadow register like LEARN. It takes effect at the frame start that
applies its commit and stays with that frame to its trailer, even when frames
arrive back to back. A frame processed with HOLD leaves every offset and
variance as it read them, those of the overlap rows included, whatever LEARN
holds. Its events, counts, halo values, trailer and STATUS bits are exactly
those that it would give without HOLD, and no trailer bit shows HOLD. Only the
residuals of later frames show that the statistics were kept. To image at high
dose, learn on dark frames with HOLD clear, then commit HOLD with the imaging
settings.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Commit against frame start
     - A commit is applied at the first frame-start beat that the core captures
       at least 4 `clk` edges after the `pclk` edge that completes the COMMIT
       write. A frame start captured within 2 `clk` edges of it never takes
       the commit. In between, either frame may take it. The frame that takes
       it runs with the whole new set. COMMIT_PENDING falls within 5 `pclk`
       cycles after that frame start.
   * - Shadow write against a pending commit
     - The write ends with `pslverr` and has no effect.
   * - Gain read during a commit
     - Reads return the shadow values at any time, pending or not.
   * - Three events in one cycle against a nearly full FIFO
     - The events are taken in their stated order while two places are free,
       and the rest of that cycle's events are dropped.
   * - Trailer against a full FIFO
     - The trailer is lost and STATUS.TRAILER_LOST is set.
   * - Status event against a W1C write of the same bit
     - The bit ends set. An event is never lost by a clear.
   * - `rst_n` alone
     - The core returns to its reset state: FIFO emptied, streams idle, working
       settings at their reset values, frame number and batch count at 0, no
       count map open. It then clears every bank word and the overlap
       statistics (about 256 cycles), ignores the input until the first commit
       has been applied, and drives the reserved halo code.
       The APB side cancels a pending commit once it sees CORE_READY fall, and
       ends each COMMIT write with `pslverr` until CORE_READY is high again.
       Shadow registers keep their values. Sticky STATUS bits keep their
       values, and a status event less than 4 `pclk` plus 4 `clk` cycles
       before the reset may be lost.
   * - `presetn` alone
     - The APB side returns to its reset state: shadow registers at their reset
       values, sticky status cleared, no commit pending. The commit request
       clears at the second `pclk` edge at which `presetn` is low, and the
       shadow registers take their reset values two `pclk` edges later.
       `pready` is low until the shadow reset ends, so an access in the first
       cycle after `presetn` rises waits and then completes normally. The core
       keeps its working settings and goes on processing.
   * - `presetn` while a commit is pending
     - The commit is either applied with the whole set written before the
       reset, at a frame start captured no later than 6 `clk` edges after the
       second `pclk` edge at which `presetn` is low, or cancelled. A later frame
       start never takes it. The frame runs with the old working set or with
       the whole pending set, never with reset values or a mixture.
   * - Pixel beat in the first cycle after `rst_n` rises
     - Ignored, as is every beat until the first commit has been applied.
