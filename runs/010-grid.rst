010 Power grid fed on every M6 strap, with M3 straps
====================================================

Run 007 left the static drop at 2.68% on VDD and 2.79% on VSS, and a
candidate grid that passed the drop check but left one track of global-route
overflow and had not met the DRC check. This record takes the candidate to a
routed layout that passes `ir`, `drc`, `grid` and `routing`. The trials ran on
the RTL of commit b1e1e94; the grid was committed as 13f3022.

Cause
-----

The candidate's M5 straps of 0.216 um at offset 0.348 um moved 194 of the
218 north and notch M5 pins, because the pins are placed around the straps,
and a pair of 0.216 um straps, the next width that the M5 width table allows
above 0.12 um, does not fit between two pins. With the pin-safe 0.12 um M5
(trial A below) the drop read 1.49% and 1.41%. Both hot spots were clock and
feeder buffers beside a macro edge. Rows stop 2.16 um from a macro, and the
macro grid's halo of 2.0 um removes the strap pair that falls there, so the
cells along bank 0's east edge reached a VSS strap only through 5.3 um of
18 nm rail, and those along line buffer 0's east edge through 4.6 um. Along
one rail the drop fell from 9.9 mV at the cell to 6.1 mV at the strap.

The overflow sat at (186.96, 84.4 to 85.5) on M4, 28 of 28 tracks, on 28
nets, most of them read data of banks 0 and 1 (for example
`g_bank[1]` `rd_out[37]`). Line buffer 1 covers the north end of the channel
between those banks, so their buses leave east through the 2.7 um corridor
under it.

Fix
---

- M6 straps of 0.416 um, VSS at y = 0.513 + 10.8k um and VDD at
  5.913 + 10.8k um, each fed by the chip's M8 through stacks at most 8 um
  apart (732 feed points a net); V5 arrays at a 78 x 80 nm pitch.
- M3 pairs of 0.09 um halfway between the M5 pairs, stacked two cuts high
  onto every M6 strap that they cross.
- Line buffers 3.78 um above the south bank row, so the corridor is 3.8 um.
- A line-buffer grid with a 0.5 um halo below, so the channel straps under
  line buffer 1 reach the VSS strap at y = 86.913 um.

The drop analysis was reproduced in OpenROAD's `analyze_power_grid` with the
sign-off power and feed points (10.4 and 9.86 mV, as sign-off read them on
trial A), and the M3 straps were judged there:

.. list-table::
   :header-rows: 1

   * - Grid on trial A's placement
     - VDD
     - VSS
   * - Trial A grid
     - 10.4 mV
     - 9.86 mV
   * - with M3 pairs of 0.09 um
     - 4.80 mV
     - 5.74 mV
   * - with M3 pairs of 0.162 um
     - 4.05 mV
     - 5.30 mV

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 12 16 16

   * - Layout
     - VDD
     - VSS
     - Overflow
     - Global route setup / hold
     - Routed setup / hold (flow)
   * - Grid of run 006
     - 2.68%
     - 2.79%
     - 0
     - +23.5 / +7.2 ps
     - +37.9 / +4.6 ps (sign-off)
   * - Candidate of run 007
     - 0.77%
     - 1.156%
     - 1 (M4)
     - +20.2 / +7.0 ps
     - not routed
   * - A: 0.12 um M5, line buffers lifted, line-buffer halo
     - 1.49%
     - 1.41%
     - 0
     - +32.1 / +6.9 ps
     - +35.0 / +5.8 ps
   * - B: A with M3, five-cut stacks
     - not run
     - not run
     - 1 (M4)
     - +26.3 / +6.9 ps
     - +30.9 / -2.5 ps
   * - C: A with M3, two-cut stacks
     - 0.778%
     - 0.726%
     - 0
     - +20.9 / +6.8 ps
     - +30.9 / +1.7 ps

On layout C the sign-off checks `ir`, `drc` (0 violations over the 149 of
744 windows that it samples), `grid` and `routing` passed, and so did
`make check-floorplan`. Slack, power, LVS, antennas and the project's other
checks were not run on it; the whole run on the fixed RTL (run 011) covers
them. The grid asks more of the chip than the plan did: an M8 strap over
every block M6 strap, every 5.4 um, instead of one every 25 um.
