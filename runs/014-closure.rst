014 Closure: hold buffers, overflow, clock margins and SRAM leads
================================================================

Run 011 passed the sign-off command but left margins that a chip team would
refuse: 18,522 hold buffers at global route, 14,693 of them on scan inputs;
60 tracks of global-route overflow going into detailed routing; hold at FF
met by 0.1 ps; insertion and skew at SS within 0.8 and 1.6 ps of their
targets; and SRAM leads outside their window. This run records the flow
changes that followed, each judged at the tree or at global route and then
routed. The experiments ran on copies of the build folder of commit 6412f20
(the baseline, the layout of run 011 built again), with the scripts of the
commits that followed, at 8 threads (4 or 6 for runs stopped at global
route). They are named here by letter:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Change on the run before
     - Reached
   * - a
     - the ECO stage on the baseline
     - final, sign-off `slack`, `clocks`, `electrical`
   * - b
     - scan chains ordered on the tree (on the baseline)
     - global route
   * - c
     - line buffers centred in the band; one driver for the SRAM input
       leaves
     - detailed routing, 2 violations; its ECO was stopped
   * - d
     - line buffer 1 over bank 1
     - global route
   * - e
     - line buffer 0 5.2 um from the notch; `clk` pin moved
     - global route
   * - f
     - the update buffer's clock gates hung at the mean arrival
     - global route; dropped
   * - g
     - line buffer 0 10.8 um from the notch (without f)
     - final, sign-off `slack`, `clocks`, `electrical`
   * - h
     - pixel pins 3.84 um from the notch corner; each SRAM input leaf tuned
       alone; the ECO sizes each SRAM's clock buffer
     - final, sign-off `slack`, `clocks`, `electrical`
   * - i
     - logic kept out of the bank channels' mouths, 8 um above the band's
       edge
     - global route
   * - j
     - the mouths kept clear 8 um on both sides of the edge; the ECO sizes
       the input leaves too, in two passes
     - final, clock report, sign-off `slack`, `clocks`, `electrical`, `ir`
   * - k
     - as j, with resized leaves kept under a clock slew of 52 ps at SS
     - final, clock report, sign-off `slack`, `clocks`, `electrical`
   * - l
     - as j with the mouths kept clear 12 um each way
     - global route; dropped
   * - m
     - as k with SRAM input leaves of 16 registers in place of 24
     - final, clock report; dropped

Figures at the tree and at global route are the flow's own estimates; the
routed figures come from the clock report on the sign-off command's
extracted parasitics. Run k is the layout that the release run (run 016)
built again from a clean checkout of commit b24dca8.

Hold buffers on scan inputs
---------------------------

The chains were stitched after global placement by location and joined flops
of different clock gates and leaves at almost every step. The clock report
now sorts each hold buffer by the first pin that it serves:

::

   baseline  stage grt  hold buffers 18522: 14693 scan, 48 SRAM, 3781 functional
             functional by unit: u_update_buffer 834, u_pixel_input 247, g_lane[0] 232, ...

A step after the tree (`flow/scan_order.tcl`) now orders each chain again,
keeping its flops: flops of one leaf follow each other, and the next leaf is
the nearest one, counted 50 um further when it is clocked later at FF than
the current leaf. Chains 0 to 6 keep 2,627 or 2,628 flops and chain 7 its
1,111, and each chain grew from about 4 mm to 7.5 to 13 mm of steps. About
500 of 2,200 leaf changes still step to a later leaf. At global route run e
had 2,243 hold buffers on scan inputs where the baseline had 14,693 (run b,
with the chains alone changed, had 7,432 hold buffers in all, against 18,522).

The functional hold buffers sit mostly on D pins of registers that take
another register's output with little logic between, in the update buffer's
delay stages and the lanes' stages, each under its own clock gate. Hanging
the update buffer's clock gates at the mean arrival (run f) raised them from
4,686 to 7,074, because their registers' neighbours on the free tree are not
at the mean, and the change was dropped. The moved clock pin and the SRAM
input leaves of the later runs raised them from 3,781 to between 4,500 and
5,400; that class is not cured.

Global-route overflow
---------------------

.. image:: images/congestion_baseline.png
   :width: 60%

The baseline overflowed by 60 tracks on 57 edges (crosses above), 28 edges
of them at x = 187 to 189 um, y = 84 to 88 um on M2 and M4: line buffer 1
stood over the mouth of the channel between banks 0 and 1, whose 1,100 pin
nets had only the 3.8 um slot under it to leave by. The fixes, in order:

.. list-table::
   :header-rows: 1
   :widths: 10 46 16 28

   * - Run
     - Change
     - Overflow, tracks and edges
     - Where
   * - baseline
     - as run 011
     - 60, 57
     - bank 1's corner under line buffer 1
   * - b
     - scan chains on the tree
     - 57, 55
     - same, and the notch corner
   * - c
     - line buffers centred in the band (9.2 um each side)
     - 40, 34
     - same
   * - d
     - line buffer 1 over bank 1, the channels' mouths open
     - 13, 9
     - notch corner (x = 103 to 107 um, y = 92 to 93 um)
   * - e
     - line buffer 0 5.2 um from the notch, `clk` pin moved
     - 12, 8
     - notch corner
   * - g
     - line buffer 0 10.8 um from the notch
     - 3, 3
     - notch corner, channel mouth
   * - h
     - pixel pins 3.84 um from the notch corner
     - 2, 2
     - band over channel 0/1's mouth (x = 168 and 183 um)
   * - i
     - logic kept out of the mouths, 8 um above the band's edge
     - 2, 2
     - inside channel 0/1, 2 um under the band, on M3
   * - j
     - the mouths kept clear 8 um on both sides of the edge
     - 1, 1
     - band at x = 180.7 um, y = 97.5 um
   * - l
     - as j with 12 um
     - 2, 2
     - band over channel 0/1's mouth

One track of overflow stays at run j, and detailed routing ends with no
violation there. The rule of no overflow before detailed routing is not met
by that track; each of the last four changes moved the remaining one or two
tracks rather than removing them. Every routed run from g on ended detailed
routing with no violation. Run c left 2 and its ECO did not converge, so it
was stopped.

.. image:: images/congestion_final.png
   :width: 60%

The picture above shows run j's global route, with its one marked edge over
the mouth of the channel between banks 0 and 1.

Clock tree margins
------------------

The baseline tree had 10 to 12 levels: a BUFx24 root, five or six BUFx12f
levels of trunk, then either leaves or a clock gate with a BUFx24 and one or
two BUFx8 levels under it. Its latest register, at 347.6 ps at SS, sat behind
one of the update buffer's clock gates, whose clock pin was reached at
200 ps. The `clk` pin stood at x = 69 um on the north edge, 393 um by wire
from the farthest register. It now stands at the top of the channel between
banks 4 and 5 (x = 179 um), 307 um from the farthest, and the mean register
arrival at SS fell from 326 to 304 ps at the tree (run e). Larger sink
clusters (50 sinks, 70 um) gave 1,122 leaves in place of 1,396 and no
shorter latency, and were not kept. The specification now asks the flow for
5% under each target (332 ps and 76 ps).

SRAM clock leads
----------------

The banks share 291 input registers and the line buffers 238 or 239, 208 of
them behind eight clock gates of the lanes. In the baseline they hung on 24
or 25 leaves of the general tree and spread by 23 to 30 ps. Three attempts:

1. One driver for 13 leaves of the banks' registers, tuned to the mean
   arrival, and a tuned buffer for each of the eight clock gates (run g):
   the banks' registers still spread by 29.7 ps after routing, because the
   wires from the one driver to its leaves differ.
2. Each leaf tuned on its own to the mean arrival, and the ECO stage sizing
   each SRAM's own clock buffer for a lead of 30 ps on the extracted tree
   (run h): the routed mean leads came to 27.5 to 34.1 ps, but the banks'
   registers still spread by 24 ps.
3. The ECO stage also sizes each of those leaves for its group's mean arrival
   on the extracted tree, sets each SRAM's lead on the middle of its
   registers' range, takes out a feeder where no size is enough, and sizes
   again after routing (run j): the banks' registers spread by 12 ps, and
   every SRAM lies in the window. But leaves sized down to BUFx2 and BUFx3
   gave 8 registers a clock slew of 67 ps at TT, and the sign-off `clocks`
   check failed on its limit of 60 ps.
4. The same with the leaves' sizes kept under a slew of 52 ps at SS (run k):
   the clocks check passes, but the banks' registers spread by 16 ps, and
   banks 4 and 6 leave the window by 0.1 and 1.1 ps. Smaller leaves of 16
   registers (run m) spread them by 14.7 ps, but the ECO's estimate of the
   leads on its own extraction lay about 3 ps under the clock report's on
   the sign-off parasitics, and five banks left the window by up to 2.4 ps.

::

   run j  eco: g_bank[7].u_stat_bank.u_ram lead 15.8 ps, 25.0 ps with BUFx12f_ASAP7_75t_SL, feeder ... taken out
   run j  clock-report: PASS every target met
   run j  fail slew/func/TT: 67.088 ps (at most 60), u_pixel_input.beat_index[3]$_SDFF_PP0_/CLK; 8 of 19501 pins over
   run k  SS g_bank[4].u_stat_bank.u_ram: lead 19.9 to 35.9 ps, outside 20 to 40
   run k  SS g_bank[6].u_stat_bank.u_ram: lead 25.0 to 41.1 ps, outside 20 to 40

The project's clock report reads the SPEF of the hand-off views, which the
flow's extractor writes, and the figures above come from the sign-off
command's SPEF of the same layout. The two differ by up to 3 ps in these
leads: on the views' SPEF the release run's layout, which is run k built
again, has banks 0, 5 and 6 leaving the window by 2.5, 1.1 and 1.6 ps
(run 016). The item stays in `signoff/pending` with those figures. The cause
left is the spread of the banks' 291 registers, which sit across the band
and feed all eight banks, against a window of 20 ps, and an error of about
2 ps between the flow's extraction and sign-off's in the aim.

Figures
-------

.. list-table:: Routed figures
   :header-rows: 1
   :widths: 28 18 14 14 13 13

   * - Figure
     - Run 011
     - Run g
     - Run h
     - Run j
     - Run k
   * - Setup, SS
     - +117.6 ps
     - +94.4 ps (flow)
     - +114.6 ps
     - +107.6 ps
     - +107.6 ps
   * - Hold, FF
     - +0.1 ps
     - +11.0 ps (flow)
     - +8.4 ps
     - +9.8 ps
     - +11.4 ps
   * - Hold buffers, final
     - 18,522
     - 10,242
     - 7,650
     - 8,280
     - 8,270
   * - on scan inputs, SRAM inputs, functional
     - 14,693, 48, 3,781
     - 3,141, 65, 7,036
     - 2,679, 188, 4,783
     - 2,762, 139, 5,379
     - 2,773, 128, 5,369
   * - Insertion at SS, every sink
     - 270.8 to 349.2 ps
     - 258.0 to 327.5 ps
     - 253.2 to 308.1 ps
     - 254.6 to 323.2 ps
     - 251.2 to 323.2 ps
   * - Skew at SS, every sink
     - 78.4 ps
     - 69.5 ps
     - 54.8 ps
     - 68.6 ps
     - 72.0 ps
   * - SRAM leads at SS
     - -1.1 to 55.5 ps
     - 4.9 to 45.6 ps
     - 15.2 to 44.4 ps
     - 21.9 to 37.7 ps
     - 19.9 to 41.1 ps
   * - Global-route overflow
     - 60 tracks
     - 3 tracks
     - 2 tracks
     - 1 track
     - 1 track

Setup and hold without "(flow)" are the sign-off command's; run 011 is the
baseline's own sign-off. Run g failed the sign-off `clocks` check on one
register's clock slew in shift mode at TT, 60.86 ps against 60 ps
(`u_bank_scheduler.clear_done`), and run j on eight at 67.1 ps; runs h and k
passed `slack`, `electrical` and `clocks`. The sign-off `ir` check on run j,
with the feed generated for its floorplan (16 columns), read 0.572% on VDD
and 0.769% on VSS.
