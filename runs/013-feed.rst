013 Chip feed: fewer via stacks on M7
======================================

Run 011 signed off the drop with a via stack at most 8 um apart on every M6
strap, 732 feed points a net. The stacks were spread along each strap on its
own, so those of the straps above the notch and those of the east leg stood
in 64 different columns, and their M7 landings took 448 of the 4,752 M7
tracks of a copy. M7 is left to the chip's routes over the array. This run
looks for the sparsest feed that keeps the block's drop at most 1.0% on each
rail, and leaves the grid (`flow/pdn.tcl`) as it is.

Every figure below comes from `signoff run ... --only ir` on the routed
layout built from commit 6412f20, one run a pattern (22 to 32 minutes
each, most of it the workload simulation for the power). Each trial used a
scratch copy of `signoff/lambarene_ecp.toml` that included the pattern's
generated points in place of `signoff/lambarene_ecp.power.toml`. With the
old feed that layout reads 0.682% and 0.716%, as in run 011. The patterns
that feed every second strap from the lowest were written by a first
version of `flow/power_sources.py`, before it learned to feed the highest
strap of each run of equal extent.

Margin
------

The limit is 1.25% a rail. The feed is chosen for at most 1.0% (7.0 mV at
0.7 V), because the SRAM power in the analysis is the specification's
estimate, and because the worst points are clock and SRAM feeder buffers in
short rows beside macro edges, the cells that the pending SRAM-lead fix and
later ECOs will move or add.

Cause
-----

With the dense feed the drop is local. Half the cell pins see less than
0.22 mV, and the two worst points lie where the lower layers have a long way
to the nearest strap of their net:

- VDD, 4.77 mV, row at y = 95.85 um above the notch (x = 80 to 100 um). The
  VDD strap at y = 92.313 um starts at the notch's east edge, so west of
  x = 106.272 um these rows reach VDD only through the M5 and M3 straps up to
  y = 103.113 um. Along the row the drop falls from 4.77 mV at x = 89.7 um to
  2.65 mV at the east leg.
- VSS, 5.01 mV, the west end of a row in the corridor under line buffer 1
  (x = 173.7 um, y = 82.62 um), beside bank 0's halo. The cells reach the M3
  strap at x = 175.8 um through 2 um of rail (3.17 mV at the strap), and the
  M3 and M5 straps carry on to the M6 straps at y = 76.113 and 86.913 um.

Feeding only every second strap of a net, counted from the lowest, leaves
the other half to be fed through M5 and M3 from 10.8 um away. On open rows
that costs about 0.6 mV (median), but near the macros it costs up to 9.4 mV,
because the macro halos cut the core M5 and M3 straps, and the fed strap next
to a gap between macros can lie over a macro:

- VSS, 11.1 mV at (161.1, 145.8), between the line buffers and bank 4. The
  only VSS strap in that 14.7 um gap (y = 140.913 um) was left unfed, and its
  fed neighbours lie over line buffer 1 and bank 4. The current of the gap
  runs through the core M5 straps to where no macro stands, up to 0.3 mA in
  one 0.12 um strap, while the unfed strap itself took only 0.87 mA in all.
- VDD, 11.8 mV at the notch edge, because the strap at y = 103.113 um is
  unfed and the rows above the notch now reach VDD through 18 um of M5.

On every second strap, stacks 25 um apart instead of 8 add 0.75 mV
(median) and up to 3.4 mV. On every strap the stack pitch costs less: 0.25 mV
(median) and 1.9 mV at most, and the worst points stay the two of the dense
feed.

Feeding the highest strap of each run of equal extent (the straps at
y = 92.313 and 103.113 um for VDD, 86.913 and 97.713 um for VSS) and every
second strap counted from the lowest of each run brings the gap strap
y = 140.913 um back into the feed. At 16 um it reads 1.03% on both rails,
against 1.68% and 1.59% for every second strap from the lowest at 8 um. The
worst points then move to the next such places: VDD at
(185.0, 83.4), in the channel between banks 0 and 1 under line buffer 1, and
VSS at (153.5, 113.9), between the two line buffers.

::

   fail drop/VDD: 1.9663 % (at most 1.25), 13.8 mV at clkbuf_leaf_4__022240_ (89.748, 95.85)
   fail drop/VSS: 1.9457 % (at most 1.25), 13.6 mV at g_bank_4_u_stat_bank_u_ram_feeder_0 (161.082, 145.8)

   fail drop/VDD: 1.28 % (at most 1.25), 8.96 mV at _059670_ (185.004, 83.43)

   drop/VDD 1.028 % (at most 1.25), 7.2 mV at _059670_ (185.004, 83.43)
   drop/VSS 1.0269 % (at most 1.25), 7.19 mV at hold11057 (153.549, 113.94)

   drop/VDD 0.87129 % (at most 1.25), 6.1 mV at clkbuf_leaf_4__022240_ (89.748, 95.85)
   drop/VSS 0.92129 % (at most 1.25), 6.45 mV at g_bank_0_u_stat_bank_u_ram_buffer (173.664, 82.62)

Patterns
--------

M7 tracks count the tracks that a 0.288 um landing closes (the track it is
centred on and three on each side, as the integration notes derive), over
every column that holds a stack.

.. list-table::
   :header-rows: 1
   :widths: 40 10 9 11 10 10

   * - Feed
     - Stacks a net
     - Columns
     - M7 tracks
     - VDD
     - VSS
   * - Every strap, stacks at most 8 um apart, spread per strap (run 011)
     - 732
     - 64
     - 448
     - 0.682%
     - 0.716%
   * - Every second strap from the lowest, 8 um
     - 359
     - 39
     - 273
     - 1.683%
     - 1.591%
   * - Every second strap from the lowest, 25 um
     - 118
     - 13
     - 91
     - 1.966%
     - 1.946%
   * - Every second strap of each run and its highest, 16 um
     - 205
     - 20
     - 140
     - 1.028%
     - 1.027%
   * - Every second strap of each run and its highest, 25 um
     - 131
     - 13
     - 91
     - 1.280%
     - 1.240%
   * - Every strap, 25 um
     - 241
     - 13
     - 91
     - 0.871%
     - 0.921%

Both patterns of every second strap at 25 um meet the plan of review R7
(M8 straps and stacks at most 25 um apart), and both fail the limit, the
second on VDD alone. Every third and fourth strap were not run. Every second
strap already misses the 1.0% margin at 16 um, and a larger step leaves more
of the straps in the gaps between macros unfed.

Pick
----

The chip feeds every M6 strap, through stacks on 13 columns that every strap
shares: five across the part above the notch, 21.25 um apart, and eight
across the east leg, 24.7 um apart, each centred on an M7 track. That is 241
stacks a net (482 a copy) against 732, and 91 M7 tracks against 448. The drop
reads 0.871% on VDD and 0.921% on VSS, within the 1.0% margin. Feeding every
second strap would halve the chip's M8 straps over the block but take at
least as many M7 tracks. At 16 um it misses the margin, and at 25 um it
fails the limit on VDD (1.280%).

`flow/power_sources.py` now takes `--strap-step` and `--stack-pitch`, places
every stack on columns common to all straps and on the M7 track grid, and
prints the M7 tracks that the stacks take. `make power-sources` runs it with
`--strap-step 1 --stack-pitch 25`, and `signoff/lambarene_ecp.power.toml` was
regenerated from the floorplan DEF of the same build. The sign-off `ir`
check on the committed configuration then read the same figures as the
trial, `PASS ir 2 of 2 items passed`, 0.87129% and 0.92129%.

Not checked
-----------

- Staggered stacks were not tried. With every strap fed, the worst points are
  the same two as with the dense feed, and the stack pitch adds at most
  1.9 mV there.
- The resistance of the stacks, and the current that each stack carries, are
  not part of the block's analysis. They belong to the chip's 1.25%, and no
  current-density rule for V6 and V7 was checked.
- Only the `ir` check was run. The grid, routing and layout are those of the
  main build and did not change.
