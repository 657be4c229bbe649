011 Clean-checkout sign-off: the command passes, the clock report does not
=========================================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit
b3e9c75: synthesis to GDS, the whole sign-off run in both modes, then every
check of the project's own with its bad input. It took about 67 minutes and wrote
`runs/signoff.csv`.

::

   PASS  size, placement, structure, design, grid, crossings, bench, lvs,
         equiv, coverage, electrical, parasitics, slack, corners, macros,
         rtl, routing, power, exceptions, clocks, constrained, sdc, gatesim,
         ir, mutants, drc, goals
   SIGNOFF PASS lambarene_ecp: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record
   signoff: command exit 0, project checks exit 2

Two faults of the run before it (the same command at commit 13f3022) were
fixed first. The `clocks` check failed on clock slew, 112.7 ps at 27 halo
port registers of the east edge against 60 ps, because global placement had
pulled those registers up to 180 um from their pins towards the window logic,
and their one leaf buffer drove 38 fF of wire. A step after global placement
now moves each halo port register next to its pin. The abstract refused a VDD
strap that started 0.024 um inside the notch, because the notch obstruction
had been set back 0.096 um from the edges; at 0.072 um the straps end on the
edge, and the pixel pins still clear it by the kit's 0.072 um.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run 008
     - This run
   * - Setup, func SS
     - +37.9 ps
     - +117.6 ps
   * - Setup, shift SS
     - +507.8 ps
     - +391.2 ps
   * - Hold, FF
     - +4.6 ps
     - +0.1 ps
   * - Clock latency, skew (sign-off)
     - 264 ps, 27 ps
     - 308 ps, 52 ps
   * - Static drop VDD, VSS
     - 2.68%, 2.79%
     - 0.682%, 0.716%
   * - Power at TT
     - 74.7 mW
     - 77.5 mW
   * - Cells synthesized, placed
     - 38,105, 53,430
     - 55,296, 82,681
   * - Utilization inside the L, routed
     - 55.5%
     - 63.8%
   * - Coverage, lines and branches
     - 99.3%, 98.5%
     - 98.97%, 98.48%
   * - Mutants, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - Global-route overflow
     - 0
     - 60 tracks on 57 edges, 0 after detailed routing

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - `equivalence-final`
     - EQUIVALENT, with `scan_en` held low
   * - `check-floorplan-final`
     - every target met but the starting utilization, 59.6% against 53%,
       which is listed as open; SLVT 5.1% of 82,564 cells
   * - `reset-xcheck`
     - PASS, 4 runs
   * - `scan-shift`
     - PASS, 8 chains
   * - `clock-report`
     - insertion 270.8 to 349.2 ps and skew 78.4 ps at SS over every sink;
       FAIL on SRAM leads, -1.1 to 55.5 ps at SS
   * - `liberty-boundary`
     - PASS, worst 0.8 ps (SS), 0.4 ps (TT), 0.3 ps (FF)
   * - `pair-timing`
     - PASS at SS and FF, both modes; worst setup +409.4 ps (halo, SS),
       worst hold +72.2 ps (scan, FF)
   * - each check's bad input
     - refused

SRAM leads
----------

The registers that feed one SRAM spread by 23 to 30 ps at SS, more than the
20 ps window, so no aim of the SRAM's own clock could place all of them in
it. The tree aims the mean lead at 30 ps from a placement estimate corrected
by one trial global route, and the routed means came out from 11.0 to
40.3 ps. Run 008 had a spread of 12.5 ps; the 6,144 flops of the overlap
statistics lengthened the tree (skew from 27 to 52 ps at the registers). The
fix would be a leaf of its own for each SRAM's input registers, as the halo
ports have; it has not been tried. The item stays in `signoff/pending`.

Surviving mutants
-----------------

The mutants check passes its bars with three survivors, the same three as
in the CI run of commit dd90e0f. Each mutation was applied by hand to a copy of the RTL and
every bench run passed on it; probes in a copy of the bench then showed why
none can reach a port:

- `bank_scheduler.sv:87`, `write_pending` held at 1: the write register
  repeats its last write, which stores the word that the bank already holds,
  because only this register writes after the clearing sweep and the reset
  that starts the sweep also clears it.
- `line_scheduler.sv:48`, line buffer 1 enabled without a window read: an
  output of the line buffer is used only in the cycle after a window read,
  which sets it, so the extra reads reach no used value.
- `event_packer.sv:358`, the reset of `hold[2]` lost: that counter only
  delays the EVENT_DROPPED toggle, and it counts down to zero within 6
  cycles after the reset, long before a frame can drop an event.

Not run: antennas (not applicable on this kit), and the top overlap set's
free-order write-back after a frame error, which no bench run meets.
