007 Static drop below the chip's via stacks
===========================================

Run 006 read 2.68% on VDD and 2.79% on VSS (18.7 and 19.5 mV of 0.7 V at TT,
74.7 mW with the SRAMs' 3 mW and 1 mW added) against the block's 1.25% share.
The drop was analysed with OpenROAD's `analyze_power_grid` on the same
database, per-instance power and feed boxes as the sign-off check, which it
reproduced to the 0.1 mV.

Cause
-----

Each group of layers was made ideal in turn (VSS, 19.5 mV):

.. list-table::
   :header-rows: 1

   * - Ideal
     - Drop left
   * - M1 and M2 rails, V1
     - 17.1 mV
   * - M2 to M5 stacks
     - 18.6 mV
   * - M5 straps
     - 6.8 mV
   * - M6 straps and V5 cuts
     - 9.8 mV
   * - Fed at every M6 pin
     - 7.1 mV

The feed on every second M6 strap pair (21.6 um) sends the current of the
unfed rows, and much of the SRAM current, through the 0.12 um M5 straps and
their two-cut V5 vias: one feed at (175.5, 130.1) carried 1.64 mA, 0.90 mA of
it down one two-cut V5 via. VDD and VSS were also fed on the same M6 pair,
0.384 um apart, where the chip's M8 straps of the two nets would overlap.

Trials
------

Grids were built by the flow's floorplan step and spliced into the routed
layout of run 006, same placement and power:

.. list-table::
   :header-rows: 1
   :widths: 50 25 12 12

   * - Grid
     - Feed
     - VDD mV
     - VSS mV
   * - M6 0.288 um, VDD and VSS pairs alternating every 5.4 um
     - every strap, stacks 12 um
     - 8.25
     - 11.1
   * - same grid
     - every second strap
     - 11.4
     - 18.0
   * - M5 0.216, M6 0.544, SRAM M5 0.312, V5 at 78 x 80 nm (21 cuts a crossing)
     - every strap, stacks 12 um
     - 4.76
     - 7.16
   * - same grid
     - every strap, stacks 8 um
     - 4.42
     - 5.64

The last grid with that feed, taken through the whole flow, passed the
sign-off check (`signoff --only ir` on a scratch configuration) but left 45
tracks of global-route overflow in the 2.7 um corridor between bank 1 and
line buffer 1: signals cross the SRAMs only on M5 and M6, and wider straps
there push them into the corridor, which the baseline already ran at 27 of
28 tracks.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Grid, whole flow
     - VDD
     - VSS
     - Overflow
     - Setup / hold at global route
   * - Committed grid (run 006)
     - 2.68%
     - 2.79%
     - 0
     - +23.5 / +7.2 ps
   * - M5 0.216, M6 0.544, SRAM M5 0.312, V5 arrays
     - 0.905%
     - 1.128%
     - 45
     -
   * - M5 0.216, M6 0.416, SRAM M5 0.12, V5 arrays
     - 0.77%
     - 1.156%
     - 1 (M2)
     - +33.7 / +6.8 ps
   * - same, first M5 strap 48 nm further east
     - not run
     - not run
     - 1 (M4)
     - +20.2 / +7.0 ps

The third grid also left six router markers between two west halo pins and
the first M5 strap, which the shift in the fourth removed. Its feed puts an
M8 strap of the chip over every block M6 strap, VSS at y = 0.513 + 10.8k um
and VDD at 5.913 + 10.8k um, so the chip's straps alternate every 5.4 um,
with via stacks at most 8 um apart: 732 feed points a net, against 118 now.
Its VSS margin is 0.09% (0.66 mV), at the top of the channel between banks
0 and 1, where the channel's M5 straps end under line buffer 1.

Status
------

The new grid is not in the committed flow. It has one track of overflow left,
the sign-off `drc` check has not seen its V5 arrays, its last variant has not
had the `ir` check, and no whole sign-off run has been made on it. The
committed grid stays that of run 006, and the drop stays open in
`signoff/pending`. The next step is the fourth grid with its feed, a wider
corridor above bank 1 to clear the last track, and a whole sign-off run;
the integration notes then change to the denser strap and stack pitch.
