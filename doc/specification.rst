LAMBARENE-ECP specification
===========================

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor. One copy owns a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. The chip arrays sixteen
copies, four by four, abutted east to west. Every cycle of the 1.0 GHz core
clock the block corrects four pixels, finds electron events in 3 x 3 windows,
updates each pixel's offset, variance and event count, and streams events and
count maps out of its north edge.

Ports, registers and word layouts are in the interface guide. This page says
what the block computes from them, how it is built and where it sits.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Quantity
     - Format
     - Raw value
   * - code
     - unsigned 12.0
     - C, 0 to 4095
   * - offset
     - unsigned 10.4
     - O, 0 to 16383 (value O/16)
   * - variance
     - unsigned 6.4
     - V, 0 to 1023 (value V/16)
   * - count
     - unsigned 8.0
     - 0 to 255
   * - gain
     - unsigned 1.7
     - G, 0 to 255 (value G/128), one per column
   * - tau
     - unsigned 4.4
     - T, 0 to 255 (value T/16)
   * - k
     - integer
     - 3 to 8
   * - residual
     - signed 13.0
     - R, -4095 to 4095 (-4096 is the reserved halo code)

Below, `>>>` is an arithmetic right shift (it rounds toward minus infinity),
and sat(x, lo, hi) clamps x to [lo, hi].

Normal operation
----------------

Frames and rows
~~~~~~~~~~~~~~~

A frame is 130 rows of 32 beats. Frame rows 1 to 128 are the sector's own rows
0 to 127 (own row r is frame row r+1). Frame row 0 and frame row 129 are the
overlap rows. They belong to the sectors above and below, and are read so that
the windows of own rows 0 and 127 are complete. Overlap rows are corrected and
flagged like any row, and their edge pixels go out on the halo ports, but they
never raise an event and have no counts. Their offsets and variances are kept
apart from those of the own rows (see Overlap statistics).

Correction
~~~~~~~~~~

A pixel of frame rows 1 to 128 (frame row j, column c) is corrected with the
statistics of own row j-1 and column c. A pixel of frame row 0 is corrected
with the top overlap statistics of column c, and one of frame row 129 with the
bottom overlap statistics. Every pixel takes them as they stood when the frame
started.

::

   d = 16*C - O                       (signed, -16383 to 65520)
   P = d * G                          (signed)
   q = P >>> 11,  f = P - q*2048      (0 <= f < 2048)
   R' = q + 1        if f > 1024
        q + (q & 1)  if f = 1024      (ties to even)
        q            otherwise
   R = sat(R', -4096, 4095)

The pixel is a candidate when R > 0 and 256*R*R > T*V. With T = 0 every
positive residual is a candidate.

Windows and events
~~~~~~~~~~~~~~~~~~

The window of own pixel (r, c) holds frame rows r to r+2 and columns c-1 to
c+1. Column -1 is the west halo (the west neighbour's column 127 of the same
frame row) and column 128 the east halo (the east neighbour's column 0). A halo
value that holds the reserved code counts as residual 0 without a candidate,
and marks the window as a halo-error window.

Pixels in a window are ordered by address: frame row first, then column, from
-1 to 128. Pixel p is an event when it is a candidate and, for every other
pixel q of its window, R(q) < R(p), or R(q) = R(p) and q has the higher
address. Ties therefore go to the lower address. All nine pixels take part in
the comparison, candidates or not.

The cluster sum of an event is the sum of R over the candidates of its window,
saturated to 65535. A window is quiet when it holds no candidate.

In learn mode no event is made and every window counts as quiet.

Decision order
~~~~~~~~~~~~~~

Each window is decided when its last input has arrived. The completing beat of
window (r, c) is in frame row r+2: beat (c+1) div 4 for columns 1 to 126, and
beat 31 for columns 127 and 0. Column 0 needs the west neighbour's column 127
of frame row r+2, which arrives after that row ends, so it is decided last in
its row. Events leave in decision order:

- own rows in ascending order;
- in a row, columns 1 to 127 in ascending order, then column 0.

At most two events fit into four adjacent columns. Column 0 is decided one
cycle after the windows that beat 31 completes, so at most three events are
decided in one cycle.

Statistics update
~~~~~~~~~~~~~~~~~

Each decided window updates its centre pixel. A pass is a normal pass or a
dump pass (see Count maps).

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Window
     - Offset and variance
     - Count
   * - event
     - unchanged
     - normal pass: min(count+1, 255); dump pass: 1
   * - quiet
     - updated as below
     - normal pass: unchanged; dump pass: 0
   * - neither
     - unchanged
     - normal pass: unchanged; dump pass: 0

::

   O' = sat(O + ((16*C - O) >>> k), 0, 16383)
   V' = sat(V + ((16*R*R - V) >>> k), 0, 1023)

C and R are the pixel's code and residual in this frame. A halo-error window
(column 0 or 127, with the reserved code in any of its three halo values)
keeps its offset and variance, and updates its count as in the table. In learn
mode there are no halo-error windows (see Halo errors).

Overlap statistics
~~~~~~~~~~~~~~~~~~

The block keeps an offset and a variance for each of the 128 pixels of frame
row 0 (the top overlap set) and of frame row 129 (the bottom overlap set). They
are separate from the banks, have no counts and are cleared to 0 with the
banks after `rst_n`.

An overlap pixel in column c is decided together with the window of own row 0
(top) or own row 127 (bottom) in column c, so it has the same completing beat
and the same frame-error rule. Its partial window holds the two frame rows
that the sector reads on that side (frame rows 0 and 1 at the top, 128 and 129
at the bottom) and columns c-1 to c+1, halo columns included. Where the partial
window holds no candidate, and in learn mode, its offset and variance are
updated with the formulas above from its own code and residual. Outside
learn mode, where a halo value of the partial window holds the reserved code,
they are kept, as for an own edge pixel.

Count maps
~~~~~~~~~~

The core counts the frames whose events are in the counts (the batch count,
0 after `rst_n`). A frame is a dump pass when, at its start, the batch count is
at least N, or when a count map is still open (see Frame errors). A dump pass
sends the count map on the count stream and clears it. Each statistics word
leaves when its write-back is made, with the counts that its update read
returned, which are the counts as they stood when the frame started. The
write-back stores the counts of the table above, so the pass's own events
start the next batch. A count is therefore sent exactly when it is cleared.

A map holds the 2,048 words of own rows 0 to 127 in write-back order: row by
row, words 1 to 15 and then word 0, which waits for the window of column 0.
After a dump pass the batch count is 1, after a normal pass it grows by one
(up to 255). With N = 1 every frame but the first after `rst_n` is a dump pass.

Settings and commit
~~~~~~~~~~~~~~~~~~~

tau, k, N, learn and the 128 gains are written into shadow registers on `pclk`.
Setting COMMIT copies the whole set into the core's working registers at the
next frame start, as the interface guide states. A frame runs with one set
from its first beat to its trailer, even when frames arrive back to back and
the end of one frame overlaps the start of the next in the pipeline. Inside the
core a frame-start token travels with the first beat, and each stage takes the
new values when the token reaches it.

Statistics hold
~~~~~~~~~~~~~~~

At high dose, electrons that stay under the threshold fall into windows
without a candidate, and the quiet-window update would bias the offsets and
variances with them. The HOLD setting lets you learn on dark frames and then
keep the statistics while you image.

HOLD is a shadow setting like learn. It is committed with the rest of the set
and travels with the frame from the frame start that applies the commit. A
frame processed with HOLD writes every offset and variance back as it read
them, those of both overlap sets included, whatever learn holds. Its events,
cluster sums, counts, halo values, count stream, trailer and status are
exactly those of the same frame without HOLD, so only the residuals of later
frames show it. No trailer bit carries HOLD.
Revision A has no HOLD (see Revisions).

Trailer
~~~~~~~

After the last event of a frame the packer writes the trailer. It holds the
frame number, the events written and dropped, the frame's error, halo error,
learn and dump bits, and the resume position of a count map that a frame
error left open. Every frame that the core processes gets a trailer, an
aborted one too.

Special cases
-------------

Frame errors
~~~~~~~~~~~~

The interface guide lists the frame errors and their error positions. Beats up
to the error position are used as usual. Windows whose completing beat lies at
or after the error position are not decided: they raise no event and change no
statistics. The frame ends at the error, its trailer has the error bit set,
STATUS.FRAME_ERROR is set, and both halo outputs carry the reserved code until
the next frame replaces them.

A frame that ends at an error still writes back every word whose update read
it made, which is word w of own row r when beat 2w of frame row r+2 came
before the error position. Word 0 of the row in progress is written back at
the error with its decided columns. In a dump pass each of these words is sent
and cleared as usual, and the count of a pixel whose window was not decided
is sent and cleared with its word. The words written back are the first P
words of the map in row and word order, where P = 16r + w names the first
word not written back. An error on beat 31 of frame row 129 leaves no word
behind, so that map is complete.

Otherwise the map stays open at the resume position P, and the next frame
that the core processes resumes it, whatever the batch count. That frame sends
and clears the words of the map from P on, and counts the words below P as a
normal pass does, because they already hold the new batch. It adds one to the
batch count, since the interrupted pass started that batch. If it ends at an
error too, the map stays open at the larger of P and its own first word not
written back. A new map never starts while one is open. The trailer of the
interrupted frame has its error and dump bits set and gives P, and the
interface guide states where the words of a resumed map leave. No status bit
besides FRAME_ERROR marks an open map.

A frame start soon after a frame error can meet the old frame's last updates
of the top overlap set, which its frame row 0 reads. They are written a word
at a time, about 12 cycles after the word's last window is completed, and
column 0 only after the rest of the row. If the next frame starts within 48
cycles after an error in frame row 2 or 3, each word that its frame row 0
reads may come from before or after the old frame's update of that word: the
outcome is free, word by word. Column 0 counts as a word of its own here.
Only the correction read of frame row 0 can meet this, and only after a frame
error. The frame's own update of the top set starts from the words as the old
frame left them. The reference model gives the correction of such a frame row
0 either the words from before or those from after the update. The write-backs of own row 0 are
complete before the next frame's row 1 reads them. A frame that ends at an
error writes word 0 of its last own row back with its decided columns and
column 0 as it was read.

Halo errors
~~~~~~~~~~~

A window that uses the reserved code from a neighbour is still decided, with
the halo column as a quiet column of residual 0. Its offset and variance are
kept, the trailer's halo-error bit is set and STATUS.HALO_ERROR is set.

A copy sends the reserved code whenever its edge residuals cannot be trusted:
in reset, while it clears its banks, until its first commit has been applied,
after a frame error, and in every row of a frame that it processes in learn
mode. A learn frame's residuals rest on offsets that are still being learned,
and a neighbour would otherwise take them for candidates. The learn setting
travels with the frame, so all 130 rows of a learn frame go out as the
reserved code and the rows of the next normal frame carry pixels again.

A frame processed in learn mode takes a received reserved code as a quiet
pixel of residual 0 without flagging it. Its edge pixels update their offset
and variance as every learn window does, and neither the trailer's halo-error
bit nor STATUS.HALO_ERROR is set. When neighbouring copies learn together,
each receives the other's reserved code and both still learn their edges.

Reset and start-up
~~~~~~~~~~~~~~~~~~

Each reset pin is asynchronous at the pin and passes through its own two-flop
reset synchronizer. Every register is reset synchronously from there.

After `rst_n` the core clears every statistics word (offset, variance and
count to 0) and the overlap statistics in 256 cycles, sets CORE_READY, and
ignores the input until the first commit has been applied. A frame start that arrives before then is
ignored with its whole frame: no trailer, no frame number. The first frame
start after the commit takes the committed set and is frame 0.

`presetn` resets only the APB side. It clears the commit request at once and
resets the shadow registers two `pclk` cycles later, after the core has seen
the request fall, so that a commit that `presetn` meets is either applied with
the whole written set or cancelled. The interface guide gives the outcome of
each reset alone, and of requests that meet a reset.

Status events
~~~~~~~~~~~~~

Sticky status events cross from the core by toggle synchronizers. A bit is set
in STATUS within 4 `pclk` cycles plus 4 `clk` cycles after its cause: the
frame's trailer, written or lost, for FRAME_ERROR and HALO_ERROR, each dropped
event for EVENT_DROPPED, each lost trailer for TRAILER_LOST, and a beat outside
a frame for FRAME_ERROR.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - `pixel_input`
     - Registers the stream at the notch edge, counts beats, rows and frames, checks the marks.
   * - `stat_bank` (8)
     - Wrapper of `fakeram7_256x256`. Own row r lives in bank r mod 8, at word (r div 8)*16 + w, which holds columns 8w to 8w+7.
   * - `bank_scheduler`
     - One correction read per word as the row arrives, the update read and write-back of the previous row in its own bank. A read wins a collision, and the write waits one cycle in its register.
   * - `correction_lane` (4)
     - Difference, multiply, rounding, saturation, square and candidate test for column 4b+i.
   * - `line_buffer` (2)
     - Wrapper of `fakeram7_64x256`. Holds the previous two rows' residual, flag and code (208 of 256 bits a word) in four row slots used in turn, alternate rows in alternate macros.
   * - `window_builder`
     - The 3 x 3 windows from the current row, two line-buffer rows and the halo stores.
   * - `event_resolver`
     - Maximum test, cluster sum and quiet test.
   * - `stat_update` (4)
     - Offset, variance and count update, dump clearing.
   * - `overlap_store`
     - Registers of the top and bottom overlap sets, their correction and update reads and word writes.
   * - `overlap_update`, `overlap_lane` (4)
     - Offset and variance update of the overlap rows beside that of own rows 0 and 127.
   * - `halo_port`
     - Edge residual and flag out once per row, three-row stores of each neighbour's edge column in.
   * - `event_packer`
     - FIFO of `EVENT_FIFO_DEPTH` words, up to three writes a cycle and one read, and the trailer.
   * - `count_stream`
     - Two count beats for each word that a dump pass writes back, and the end of each map.
   * - `apb_regfile`, `core_config`
     - APB4 slave with shadow registers on `pclk`; the commit handshake and working registers on `clk`.
   * - `clock_gate`, `bit_sync`, `reset_sync`, `reset_delay`
     - Wrappers of the kit's clock-gating cell, of the synchronizers and of the shadow registers' delayed reset.

Statistics word
~~~~~~~~~~~~~~~

A 256-bit statistics word holds 8 pixels. Pixel p of the word (column 8w+p)
sits at bits [32p+31:32p]: offset in [13:0], variance in [23:14] and count in
[31:24].

Pipeline
~~~~~~~~

About ten stages separate the input register from the event FIFO: bank read,
bank data register, difference, two multiply and round stages, square and
compare (the residual register that feeds the halo), window register, event
test and cluster sum, and FIFO write. The halo output register follows the
residual register, so a halo value leaves 8 cycles after its beat, and the
neighbour's window register takes it 3 cycles after the residual register. The
update path adds a read, an update stage and a write register. Each bank sees
at most two accesses in any two beats: a correction read of its own row, or an
update read and a write-back of the row before.

Each correction lane selects the gain of its column and tau from the core's
working registers while the beat is in stage 2, and registers them once. The
working set changes at the edge that brings the first beat of a frame into
stage 2, so every beat reads the set of its own frame, and the lanes keep no
copy of it.

The update read of word w of own row r is made when beat 2w of frame row r+2
reaches stage 7, six cycles after that beat's correction read of own row r+1.
Its data reaches the update path at stage 9 together with the line buffer's
codes, and is held there until the window is decided. Nothing writes the word
in between, so it reads the same statistics as a read made with the
correction read would. Frame
rows 0 and 129 make no bank read. Row 129 itself is never written to the line
buffer. Word 0 of a row is written back one cycle after word 15, once column 0
has been decided, so a bank never gets two writes in one cycle.

At the macro pins the schedule comes down to three rules:

- A bank is read at most once in any two consecutive cycles.
- After the clearing sweep, a bank word is written only as the write-back of
  a read, so it is never written twice without a read of it in between.
- A line buffer is read only for a window read. Each even beat of frame rows
  2 to 129 that a frame uses makes one window read, in which each line buffer
  takes one read at edge E+9 (E captures the beat, as in the interface
  guide), one for the window's middle row and one for its top row.

The overlap statistics are held in registers, 2 rows of 16 words of 192 bits,
each word holding 8 pixels of offset and variance in the layout of the
statistics word without its count. They are not kept in spare line-buffer
words, because the registers that such a schedule needs to cover frame errors
would leave the floorplan above its target (see Overlap statistics in the
spare words). Each word
loads through a clock gate of its own, and column 0 of word 0 through another,
because it is decided after the rest of its row. The clearing sweep loads
zeros into every word.

An even beat of frame row 0 or 129 reads its word in the input stage, and the
registered word joins the bank select in front of the correction register in
place of a bank. The update read is made seven stages later, at the line-buffer
read, and feeds four overlap lanes that run beside the own-row update lanes.
The top set takes its code and residual from the window's top row, which the
line buffer carries with its code for this, and the bottom set from the
window's bottom row. The lanes write a word back when the own-row lanes finish
the same columns, and column 0 once its late window is decided.

The bottom set has one read multiplexer for both reads. Both come from even
beats of frame row 129, whose beats are consecutive, and the correction read
and the update read are seven beats apart, so they never fall in one cycle.
The top set has two, because the next frame's row 0 can start while the update
reads of a frame that ended at an error in frame row 2 are still in the
pipeline.

The window of column 0 waits for the west halo. The data that its window and
write-back need (the word's 208 bits and columns 0 and 1 of the three rows) is
held in registers as it passes, and is not read again from the line buffer,
whose slot the next frame may already be using.

In revisions B and C the resolver clears the quiet bit of every decision,
own and overlap, while its register `frame_hold` is set. The quiet bit only
selects the new offset and variance in the update lanes, and the count, event
and halo paths do not read it, so a cleared bit keeps both statistics and
changes nothing else. `frame_hold` takes the working HOLD in every cycle in which a
beat of frame row 0 or 1 is at the decide stage (stage 11), and holds
otherwise. Three flip-flops carry HOLD in all: the shadow register on `pclk`
(`shadow_hold` in `apb_regfile`), the working register (`work_hold` in
`core_config`), which loads with the rest of the set, and `frame_hold`.

The rule is exact because only beats of frame rows 2 to 129 make decisions and
beats pass the stages in order. A frame's row 0 beats reach stage 11 after the
previous frame's last beat, whose late column 0 is decided while that beat is
at stage 11, so the previous frame's last decision is registered at least one
cycle before `frame_hold` changes. The frame's first quiet bits are registered
when its frame row 2 beat 0 is in the window register at stage 10, at least 63
cycles after its frame row 0 beat 0 was at stage 11. The working HOLD is
loaded at the frame start and does not change before the next frame start. A
next frame start that cuts a frame in its rows 0 and 1 can give `frame_hold`
the next frame's value early, but such a frame makes no decision, and the next
frame's own rows 0 and 1 load it again. Carrying HOLD with the beat, as learn
travels, would need a flip-flop at each stage from 3 to 11 instead of one.

Line-buffer access slots
~~~~~~~~~~~~~~~~~~~~~~~~

Each line buffer is a single-port macro and takes one access a cycle. The
line-buffer stage lies seven stages after the input register. When an even
beat of frame rows 2 to 129 reaches it, the word of the row above and the
word of the row two above are read, one from each macro. In the next cycle,
while the odd beat of the same word is at that stage, the word of frame rows
0 to 128 is written. The 32 beats of a row are consecutive, so the table
below holds for every word, whatever the idle cycles between rows.

Below, macro A holds the even frame rows of the frame and macro B the odd
ones. A complete frame stores 129 rows (0 to 128), so the next frame's row 0
goes to the macro of row 127, and A and B change places at every frame
boundary. A frame that ends at an error stores fewer rows, and the next
frame's A is then set by the parity of that count.

.. list-table:: Line-buffer slots of one word, by the frame row at the line-buffer stage
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Frame row
     - Even beat, A
     - Even beat, B
     - Odd beat, A
     - Odd beat, B
     - Free slots
   * - 0
     - free
     - free
     - write row 0
     - free
     - 3
   * - 1
     - free
     - free
     - free
     - write row 1
     - 3
   * - 2
     - read row 0
     - read row 1
     - write row 2
     - free
     - 1, in B
   * - 3 to 126
     - read the even row
     - read the odd row
     - write if the row is even
     - write if the row is odd
     - 1, in the other macro
   * - 127
     - read row 126
     - read row 125
     - free
     - write row 127
     - 1, in A
   * - 128
     - read row 126
     - read row 127
     - write row 128
     - free
     - 1, in B
   * - 129
     - read row 128
     - read row 127
     - free
     - free
     - 2
   * - idle cycle
     - free
     - free
     -
     -
     - 2 a cycle

Overlap statistics in the spare words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Words 32 to 63 of each macro hold no row, so the spare words of both macros
could hold both overlap sets twice. Each set needs three accesses a word in
every frame: a correction read, the old statistics for the update, and a
write-back. The correction reads are fixed by their beats. A correction read
is made at the input stage, seven cycles before its beat reaches the
line-buffer stage. Words 4 to 15 therefore land on odd beat 2w - 7 of the
overlap row itself. With g idle cycles before the overlap row, words 0 to 3
land on beat 25 + 2w + g of the row before, or in the idle cycles when that
is 32 or more. A read can also be made one cycle early into a 192-bit
register, because the pin register shows each beat, a frame start included,
a cycle before the input stage. The other accesses can move, at the cost of
registers that hold a word.

The top set could be updated while frame row 1 passes the line-buffer stage,
because an overlap pixel's update depends only on frame rows 0 and 1 and the
halo columns. There, A is free in both cycles of a word and B in the even
one, and the own-row update lanes are idle, since the previous frame's last
write-backs end in frame row 0.

.. list-table:: Top set updated in frame row 1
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

The new word is written into A and read by the next frame from its B, and A
and B change places after every complete frame. Words 13 to 15 leave the
lanes in frame row 2, where A is busy in every cycle and B still holds the
old copy, which must stay until own row 0's windows are decided. They are
held until frame row 3 (576 flops). With that, the schedule holds for
complete frames back to back. It fails in four cases, three of them after
frame errors:

- The update of a column counts only once own row 0's window in that column
  is decided, in frame row 2. The new word is written before that, so each
  word needs a mark for its current copy (16 bits). A frame error inside frame
  row 2 splits the set between the macros. A gap after beat 11 of frame row 2,
  for example, leaves words 1 to 4 new in A, words 0 and 5 partly decided and
  words 6 to 15 old in B. The free order after an error lets the next frame
  read the old words in its frame row 0, but its update in frame row 1 needs
  the decided ones. Gathering them into one macro takes about 34 accesses,
  which the free slots of the next frame's row 0 hold only through a 192-bit
  register that carries each word from a read of A to a write of B.
- A frame that ends at an error in frame row 1, or in an even frame row of 4
  or more, leaves the set in the macro that the next frame's A takes, by the
  parity of the rows stored. The next frame's reads of words 4 to 15 then
  meet its own writes of frame row 0. Reads one cycle early, on the even
  beats, where both macros are free, cover this with the same register.
- After a complete frame with an odd g, words 0 to 2 land on even beats of
  frame row 129, where both macros make window reads. Reads one cycle early
  cover this too.
- A frame can start on the error position of the frame before, or 1 to 7
  cycles after a gap or mark error. Words 0 to 3 are then read during that
  frame's last beats, in any frame row of 2 or more. When that row is stored
  in the macro that holds the set, its odd beats are written and its even
  beats read, so neither cycle is free. A beat with `pix_tuser` on beat 20 of
  frame row 10, for example, puts words 0 to 3 on old beats 13 to 19.

Words 0 to 3 would therefore stay in registers, with a 4-to-1 read
multiplexer, and the top set needs about 1,550 flops of staging (768 for
words 0 to 3, 576 for words 13 to 15, the 192-bit register and the marks),
against the 3,072 flops of the set.

The bottom set meets 32 free slots in frame row 129, in the odd cycles of both
macros, for 12 correction reads, 16 update reads and the write-backs of words
1 to 12 (the others are written after the row). With alternating copies the
correction reads use B and the write-backs A. Words 1 to 12 are written back
on even beat 2w + 6, so each write-back moves to the odd beat after it, with
its upper half held for a cycle (96 flops). The update reads find no free
slot, because the odd beats of B carry the correction reads and those of A
the write-backs, so the update takes each word from its correction read,
seven stages earlier, through a buffer of four words (768 flops). The macro
has no write mask, so word 0 is held until its column 0 is decided (168
flops). Odd gaps before frame row 128 or 129 take the 192-bit early read. The
late write-backs of words 13 to 15 meet the next frame's top correction reads
when g is odd, and the held upper half lets them take the other beat. A frame
error in frame row 129 splits the set too, but the next frame reads it only in
its own frame row 129, and the free slots of its middle rows can gather it.
The bottom set needs about 1,240 flops of staging, against 3,072.

.. list-table:: Estimated effect of both sets in the spare words
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Flops
     - Synthesized area
   * - Statistics registers removed
     - -6,144
     - about -1,790 um2
   * - 16-to-1 read multiplexers and read registers removed
     - -384
     - about -700 um2
   * - Staging added, top and bottom sets
     - about +2,790
     - about +950 um2
   * - Read multiplexers of top words 0 to 3, write-data and read-data
       multiplexers at the macros
     -
     - about +250 um2
   * - Net
     - about -3,740
     - about -1,290 um2

These figures are estimates from the area per flop and per multiplexer bit of
the synthesized netlist, and no part of this schedule has been built. Scan
flops add about 0.07 um2 a flop at the floorplan, so the net is about
1,550 um2 there, 2.5 points of the L. With both sets moved, the floorplan of
release 1.1 would start near 54.2% instead of 56.8%, still above the 53%
target. Reaching 53% this way would need the staging of both sets to stay
under about 1,000 flops, against the 2,790 above. The overlap statistics
therefore stay in registers.

The slot table was checked against the RTL by logging both macros' enables in
the twelve runs of the top-level bench. They hold idle gaps of 0 to 4 cycles
and longer ones, of both parities, before frame rows 1, 2, 127, 128 and 129,
and gaps of 0, 1, 2 and over 40 cycles between complete frames. Every cycle
matched the table.

Event FIFO depth
~~~~~~~~~~~~~~~~

`EVENT_FIFO_DEPTH` is 16 words, the smallest depth that the requirements
accept. Release 1.0 had 31 words, chosen to bring the first synthesis near the
planned cell count. The floorplan misses its starting utilization, so the
depth is now set by area: 16 words take 854 um2 less than 31 at the
floorplan (run 017).

Throughput stays at four pixels a cycle at any depth. The FIFO takes up to
three events in a cycle and sends one word, and a row dense with events can
decide two events a cycle over many cycles. Such a row can drop events even
while `evt_tready` stays high, and a smaller FIFO rides out a shorter burst or
stall. In the bench's `backpressure` run, 1,461 event words are dropped at 16
words against 1,431 at 31, and one trailer is lost at both depths.

Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 40

   * - Clock
     - `func`, 1.0 GHz
     - `func`, 1.2 GHz grade
     - `shift`
     - Drives
   * - `clk`
     - 1.0 ns
     - 0.833 ns
     - 10.0 ns
     - Datapath, banks, line buffers, core side of every crossing
   * - `pclk`
     - 5.0 ns
     - 4.165 ns
     - 10.0 ns
     - APB slave, shadow registers, request side of the commit handshake

From release 1.4 one layout is signed off at two grades: at the 1.0 GHz of
this specification, and at a 1.2 GHz grade. At the grade a sector's frame
of 4,160 cycles takes 3.47 us, so the chip can read the sensor at up to
288,000 frames/s. The grade is signed off with `pclk` at 240 MHz, five core
periods, which is the rate at which the bench runs it. The APB budget and
scan shift are the same at both grades.

The clocks are asynchronous. Every crossing is a two-flop synchronizer, or
data held stable and qualified by one, and its delay is bounded by one core
period of the grade, 833 ps, which also meets the 1.0 GHz bound. The bound
holds in every mode, scan shift included. Clock gates cover register groups that load on an enable (gain words,
FIFO entries, gather registers and valid-gated stages), and take `scan_en` as
their test enable. From release 1.5 the working gain table, which loads only
in reset and at a commit, and the banks' write register, which loads on each
write request and in reset, have clock gates of their own too.

From release 1.5 each SRAM's clock also passes through a clock gate of its
own, placed by the macro, and then through the SRAM's own clock buffer to its
pin. The path of every SRAM clock is therefore `clk`, the gate, the buffer,
the pin. The gate's enable is a register of its own, loaded one cycle ahead
with the decode of the next cycle's accesses: the reset's clearing sweep,
every read, and every write, including one that waits a cycle in the write
register for a read of its bank. An SRAM thus sees a rising edge exactly on
the cycles on which its `ce_in` is high. By the bank plan in Structure, a
bank is accessed on about 19% of the workload's cycles and a line buffer on
about 70%. The enable is registered because the decode of `ce_in` is the
grade's longest path into the SRAMs, and the gate's clock arrives 85 to
120 ps ahead of the registers at SS, ahead of the SRAM's own buffer and its
lead. The RTL checks in every simulation, from the
first reset on, that each enable equals its SRAM's `ce_in` in every cycle.
The gates take `scan_en` as their test enable, so that shift is the same as
without them.

The clock tree keeps insertion at or below 350 ps and skew at or below 80 ps
over every sink, SRAM clock pins included. SRAM clock pins sit 20 to 40 ps
ahead of the registers that drive them at the SS corner, because the SRAMs
need 50 ps of hold and their inputs have over 500 ps of setup to spare. The
lead is made of buffer delay, which shrinks to about 0.57 of its SS value at
FF, so no lead can stay inside the window at both corners, and hold at FF is
left to the timing check. The port registers of each
edge hang on one leaf buffer near that edge, close to the mean arrival.
The flow takes each SRAM's clock gate off the clock net before the tree is
built, and afterwards hangs the gate's clock pin on the register tree through
feeders, so that the SRAM pin, measured through the gate and the buffer,
leads its registers. The registers that feed the SRAMs (the banks' shared address and write-data
registers, and each line buffer's own) have leaves of their own, each tuned
to the mean arrival, and a clock gate above some of them gets a tuned buffer
of its own, so that each SRAM's registers arrive within about 14 to 15 ps of each
other at SS. The banks' write register, behind a gate of its own from
release 1.5, keeps the subtree that the tree builder gives it under that
gate, whose buffer is tuned to the group's mean. After routing, the ECO stage sizes these leaves for their group's mean
and each SRAM's own clock buffer for a lead on the middle of its registers'
range, on extracted wires. It aims at 29.5 ps, because through the SRAM
clock gate the hand-off parasitics, on which the clock report judges the
window, put the leads 3.5 ps below to 2.4 ps above the ECO's own
extraction. A new size is judged on the wires before its net is routed
again, so the sizing repeats on the repaired wires until no size changes.

The flow holds the tree 5% under each target at SS, at most 332 ps of
insertion and 76 ps of skew. The figures are taken at the nominal supply and
with the edge that the constraints' driving cell gives at `clk`. Within the
2.5% static drop budget the buffers of the tree slow by about 3% at 0.63 V
(an alpha-power estimate, not a characterized figure), and a slower edge
from the chip's own tree adds to the root's delay, so a tree that just meets
the targets here could miss them in the chip. The release run of release
1.2 keeps 7% on insertion and 17% on skew.

Hold is repaired after detailed routing, on extracted wires at the SS and FF
corners, to 7 ps beyond the 8 ps uncertainty, and 8 ps more at the SRAM
clock pins. Flat timing of abutted copies and the chip's own clock arrivals
move a block's hold by a few picoseconds, and the 7 ps cover that without
buffers at the chip level.

Scan is full and muxed. Chains 0 to 6 hold the `clk` flops and chain 7 the
`pclk` flops, with no lockup latch. Chains 0 to 6 hold 2,209 flops each
(15,463 in all), and chain 7 holds the 1,111 `pclk` flops, so a shift takes
2,209 cycles. Each chain starts near the west edge
(`scan_in[j]`) and ends near the east edge (`scan_out[j]`), and none ends on a
synchronizer's first stage. The flops of a chain are ordered by the clock
tree once it is built: flops of one leaf follow each other, and a step to
another leaf goes where possible to one whose clock path parts from the
current leaf's at most two stages up, and that is clocked no later at the FF
corner. Where the paths part higher, the derates of each side's own clock
path need hold buffers on the step, even with no skew between the two
leaves. In `shift` both clocks run at 100 MHz from the tester.

In shift every SRAM takes every edge, because `scan_en` opens its clock gate,
and its `ce_in` and `we_in` are decoded from flops that are shifting. The
banks and line buffers are therefore written at random addresses during a
scan test, and only the clearing sweep of a core reset restores the banks.
Both resets must follow any scan test, and the settings must be written and
committed again, before frames are sent.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 GHz
     - 1.2 GHz grade
   * - Corners
     - SS 0.63 V 100 C for setup, FF for hold, 5% OCV early and late
     - the same
   * - Uncertainty
     - setup 30 ps on `clk`, 150 ps on `pclk`; hold 8 ps
     - the same
   * - Halo ports
     - input and output 500 ps of the cycle, minimum 0
     - 416.5 ps (50%)
   * - Scan ports in `func`, chain 7 on `pclk` included
     - 500 ps
     - 416.5 ps
   * - Pixel input
     - input 400 ps
     - 333.2 ps (40%)
   * - Events and counts
     - input and output 550 ps
     - 458.15 ps (55%)
   * - APB
     - input and output 2.0 ns
     - the same
   * - Crossings and resets
     - 1.0 ns in `func`, 833 ps in `shift`
     - 833 ps in every mode
   * - Scan ports in `shift`
     - 50% of the period
     - the same
   * - Clock tree
     - insertion at most 350 ps, skew at most 80 ps
     - the same
   * - Cells
     - SLVT at most 32%, LVT unrestricted
     - the same

The halo budget splits one cycle between two abutted copies: each copy spends
500 ps from its register to its pin or from its pin to its register. The
minimum delay of 0 on halo and scan ports makes each copy repair hold on its
own side of the abutment, since a neighbour's clock can arrive early.

Floorplan
---------

The outline is an L: a bounding box about 1.3:1 wide to tall, whose southwest
notch takes 35% of the width and 40% of the height. The notch holds the lane
receiver of the chip and carries no cells, rows, supply wires or signal wires.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - South edge of the east leg
     - Banks 0 to 3 in one row, pin sides paired across two channels
   * - North edge, east part
     - Banks 4 to 7 in one row, pin sides paired across two channels
   * - Band between the bank rows
     - Input register, correction lanes, bank scheduler, update units, window and resolver; line buffer 0 10.8 um east of the notch and line buffer 1 over bank 1, with the window between them
   * - Top band above the notch
     - APB slave, configuration and gain table, event packer and count stream, under their north pins
   * - West and east edges, above the notch
     - Halo and scan pins and their registers

Pins:

- Halo and scan pins sit on the west and east edges at identical offsets, so
  that abutted copies connect with no routing: `halo_e_out[i]` at the offset
  of `halo_w_in[i]`, `halo_w_out[i]` at that of `halo_e_in[i]`, and
  `scan_out[j]` at that of `scan_in[j]`. All of them lie in the part of the
  west edge above the notch.
- Pixel input pins sit on the notch's two inner edges.
- Events, counts, APB, clocks, resets and `scan_en` sit on the north edge,
  west of the north bank row, but for `clk`, which sits at the top of the
  channel between banks 4 and 5 (x = 179 um). From there the tree reaches
  the farthest register over 307 um of wire, against 393 um from the west
  end of the edge.

Macros keep R0 or MY, so that their M4 pins face their channel. Signals route
on M1 to M6, and M7 stays free for the chip's routes over the array.

Sizes
~~~~~

The SRAM footprints come from their LEF views: 33.25 x 84.0 um for each bank
and 33.25 x 46.8 um for each line buffer, 25,456 um2 in all. The first
synthesized netlist with scan flops has 6,966 um2 of standard cells, so 53%
starting utilization asks for (6,966 + 25,456) / 0.53 = 61,176 um2 inside the
L. The outline, frozen with the RTL, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Bounding box
     - 304.128 x 233.280 um (1.30:1)
   * - Southwest notch
     - 106.272 x 92.880 um (34.9% of the width, 39.8% of the height)
   * - Area inside the L
     - 61,076 um2

The overlap statistics (design review R14) came after the outline froze, and
the outline was kept, because the chip's array is planned on it. Release 1.0
started at 59.6% of the L. Release 1.1 removes state that was held twice (the
lanes' copies of the gains and tau, the update buffer's delay registers and
the packer's copy of its head word) and sets the event FIFO to 16 words.
Release 1.5's clock gates replace enable multiplexers. Release 1.6's
netlist with scan flops has 9,142 um2 of standard cells, so the floorplan
starts at (9,142 + 25,456) / 61,076 = 56.6% of the L instead of 53%. This
miss is listed as open.

Reaching 53% needs at most 6,914 um2 of standard cells, 2,228 um2 less. The
overlap statistics take about 3,100 um2 with scan flops (6,529 flops and
their read multiplexers in `overlap_store`, by a synthesis that keeps the
hierarchy), and their update lanes another 580 um2. Keeping them in spare
line-buffer words would save about 1,550 um2 at most (see Overlap statistics
in the spare words), so no schedule found reaches 53% while the overlap
statistics exist.

The sizes sit on the placement grid (0.054 um in x, one 0.270 um row in y).
Two bank rows of 84 um leave a band of 65 um between them for the datapath
and the line buffers. Four banks of 33.25 um with two channels of 16.4 um fit
the east leg's 198 um, and each channel holds the hold buffers of the two
SRAM pin edges that face it.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers carry spare cells, so that a logic fix after
tape-out needs new metal and vias only. Each spare group holds one gate of
each family below, a scan flop, a buffer and a delay cell for hold repair, and
two tie cells. A TIELO cell holds every spare input and the flop's D input at
0. The TIEHI cell is left free, so that a change can reach a constant 1 in
metal.

The families follow the synthesized control and datapath logic (`make
spare-mix`, which gives each gate the units of the first registers that it
feeds and leaves out the overlap store and the gain table, whose logic is
storage). Of its 23,054 gates, 31.2% are inverters, and the eleven families
below cover 89.1% with their usual drive. The full adder (6.0%) has no spare,
because an adder fix needs a chain of them that a metal change cannot place.
NAND2 and NOR2 are kept as the universal gates of any patch, and an AND-OR or
OR-AND gate can stand in for a smaller one with inputs left tied.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - In each group
     - Share of the logic
   * - INVx1
     - 2
     - 31.2%
   * - AO332x1, AO32x1, AO21x1
     - 1 each
     - 11.1%, 9.1%, 7.2%
   * - OA332x1, OAI22x1
     - 1 each
     - 6.5%, 5.5%
   * - OR2x2, AND2x2
     - 1 each
     - 4.2%, 2.7%
   * - NOR2x1, NAND2x1
     - 1 each
     - 1.5%, 1.2%
   * - BUFx2, HB1xp67
     - 1 each
     - drive and hold repair
   * - SDFHx1
     - 1
     - the design's scan flop
   * - TIELOx1, TIEHIx1
     - 1 each
     - ties

A `clk` group takes 1.69 um2. The flop of each group is clocked from `clk`, and a
group of four more flops on `pclk` sits at the middle of the APB register
file's flops. Every spare flop is on the clock tree and on a scan chain from
the start (`clk` spares on chains 0 to 6, the `pclk` group on chain 7), so a
change that uses one keeps both. The spare gates and their tie nets are
dont_touch, so that repair leaves them alone. The flops are left free,
because the clock tree builder stops at a dont_touch flop.

The groups are placed after global placement and before the clock tree by
`flow/spares.tcl`. It bins the placed cells by area on a 10 um grid, starts
40 centres on the heaviest bins, moves them to the weighted mean of their
bins, and then adds a group at the register farthest from any group until
every register lies within the reach. Each group is anchored on the placed
cell nearest its centre that lies outside the macros and the placement
blockages, so that no group falls into a channel or onto a macro, and
detailed placement legalizes it. Global placement leaves some cells over the
macros' halos, which detailed placement moves out; from release 1.4 those
cells are not taken as anchors, because a group anchored on one moved 12 um
and left a register out of reach (run 029).

The reach is 25 um. A spare at distance L adds two wires of length L to a
path, one to the spare and one back. With the platform's wire estimate (0.032
ohm and 0.173 fF per um) and an x1 driver, which adds 5.2 ps per fF at SS and
2.4 ps per fF at FF, each wire costs 0.90 ps per um at SS and 0.42 ps per um at
FF, plus 0.003 ps per um2 of its own RC. At 25 um the detour costs 49 ps at
SS. With about 30 ps for the spare gate, a one-gate change within reach fits
the base's worst setup slack of about 100 ps without moving a cell. At FF the
same detour through an HB1xp67 spare adds at least 14 + 24 = 38 ps, five
times the ECO's 7 ps hold margin, so one spare delay cell within reach mends
the hold miss of any spare flop step.

With 40 centres, 18 groups were added for reach, and 58 `clk` groups and the
`pclk` group hold 934 cells and 99.6 um2. That is 1.08% of the 9,209 um2 of
standard cells that the floorplan starts with, near the planned 1%. The
starting utilization is 56.8% without the spares and 56.9% with them, and the
routed utilization of the base is 59.1% in release 1.3.

Power
~~~~~

The grid has M1 and M2 rails under every row, M3, M5 and M6 straps over the
core, and M5 straps over each SRAM that join its M4 supply pins:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Straps
   * - M3, core
     - VDD and VSS pairs every 5.4 um, 0.09 um wide, from x = 3.0 um
   * - M5, core
     - VDD and VSS pairs every 5.4 um, 0.12 um wide, from x = 0.3 um
   * - M5, SRAMs
     - VDD and VSS pairs every 5.4 um, 0.12 um wide, from 2.0 um inside each macro
   * - M6
     - 0.416 um wide, VSS at y = 0.513 + 10.8k um and VDD at y = 5.913 + 10.8k um
   * - V3 to V5
     - Arrays that fill each M3 and M6 crossing and each M5 and M6 crossing,
       cuts at 78 x 80 nm pitch

The block pins are the M6 straps. The chip lays an M8 strap over every one of
them and lands it through via stacks on 16 columns common to every strap,
as the integration notes state. Each net then has an M6 strap every 10.8 um,
and the columns keep the stacks' M7 landings on 112 of the 4,752 M7 tracks
over a copy.

The core M5 straps keep the pitch, width and offset that the north and notch
pins are placed around. The next M5 width that the technology allows above
0.12 um is 0.216 um, and a pair of those does not fit between the pins, so
the M5 straps stay as they are. The M3 pairs stand halfway between the M5
pairs and are stacked onto every M6 strap that they cross. They matter most
beside the macros, where the macro grid's halo of 2.0 um removes the strap
pair that falls near the edge. Without M3 the cells along bank 0's east edge
would reach a VSS strap only through 5.3 um of 18 nm rail, and those along
line buffer 0's east edge through 4.6 um. With M3 no row end beside a macro
lies more than 2.6 um from a strap of either net.

The line buffers are centred in the band, 9.2 um from each bank row. Line
buffer 1 stands over bank 1, so that the channels between banks 0 and 1 and
between banks 4 and 5 open into the band beside it. Standing over a
channel's mouth, it left that channel's 1,100 pin nets only the gaps above
and below it, and global routing overflowed there. Line buffer 0 stands
10.8 um east of the notch, because the pixel nets of both notch edges turn
into the band at the notch's corner. Soft placement blockages keep the logic
8 um back from the band's edge at the mouth of every bank channel, where its
nets turn.

The static drop limit of 2.5% per rail is shared because the drops add: the
block takes 1.25% from the via stacks down, and the chip's grid above them
the other 1.25%. For the drop analysis each bank dissipates 3 mW and each
line buffer 1 mW, on top of what the SRAM's Liberty view states.

The sign-off power runs the workload on the routed netlist at the typical
corner, with the extracted wires and the activity of every pin. Earlier
editions of this page gave about 50 mW for the block, a figure that was never
set against a measured one. Release 1.6 measured (run 033), with release
1.5's figures (run 032) beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Power at TT, workload
     - 1.0 GHz, 1.6
     - 1.0 GHz, 1.5
     - Grade, 1.6
     - Grade, 1.5
   * - Block total (estimate)
     - 55.2 mW
     - 55.6 mW
     - 60.7 mW
     - 61.2 mW
   * - SRAMs (estimate): the views' energy on clocked edges, and 3 mW per
       bank and 1 mW per line buffer
     - 35.5 mW (9.5 and 26.0)
     - 35.5 mW (9.5 and 26.0)
     - 37.1 mW (11.1 and 26.0)
     - 37.1 mW (11.1 and 26.0)
   * - Standard cells: the total less the SRAMs
     - 19.7 mW
     - 20.1 mW
     - 23.6 mW
     - 24.1 mW
   * - of which clock network, sequential, combinational
     - 6.2, 7.3, 6.2 mW
     - 6.4, 7.3, 6.4 mW
     - 7.4, 8.7, 7.5 mW
     - 7.7, 8.7, 7.7 mW
   * - Internal, switching, leakage (cells and SRAM views)
     - 19.5, 8.1, 1.5 mW
     - 19.9, 8.2, 1.5 mW
     - 23.4, 9.7, 1.5 mW
     - 23.8, 9.9, 1.5 mW

The aims for the standard cells' share, which rests on no SRAM view, are
21.0 mW or less at 1.0 GHz and 25.0 mW or less at the grade, at TT on the
workload, and releases 1.5 and 1.6 meet both. The SRAM clock gates leave the SRAMs'
fixed 26.0 mW as it is and cut the views' own energy by the duty of their
accesses. Those SRAM figures and totals are estimates on the
abstract view, whose energy per edge a compiled SRAM with its enable low
does not draw, so the gates are judged by their cost to the standard cells
alone.

The SRAM figures are estimates: the kit's SRAM views are typical only, and
the 3 mW and 1 mW are this page's planning figures, which the total adds to
the views' own energy. So are the total and the static drop, which rest on
them. The standard cells' share is measured on the routed layout, glitches
aside.

Revisions
---------

The block has had three revisions. Revisions B and C have the same function,
and software tells them from revision A by `pslverr` at 0x024, as the
interface guide states.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Revision
     - Releases
     - HOLD (see Statistics hold)
   * - A
     - 1.0 to 1.2, and the base of 1.3
     - None. An access to 0x024 ends with `pslverr`.
   * - B
     - 1.3, as a metal-only ECO on the base
     - Made of spare cells of the 1.3 base, with new metal and vias only.
   * - C
     - 1.4
     - An ordinary register of the APB register file, synthesized and placed
       with the rest of the block. It is not a spare cell.

Release 1.3 (commit fdadd31) holds the ECO flow of revision B: its patches,
its sign-off configuration and its scripts. The main line no longer carries
that flow, because the RTL now holds the change. The spare cells of release
1.4 are there for the next metal-only change.

The function on this page is that of every revision, HOLD aside. The figures
of synthesis, layout and scan are those of revision A, from the base of
release 1.3, unless a section gives those of release 1.4 (revision C); the
README and run 029 give release 1.4's.
