016 Release 1.0: clean-checkout sign-off of commit b24dca8
==========================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit
b24dca8, from 13:17 to 14:37 on 8 threads: synthesis to GDS with the timing ECO after detailed routing, the
whole sign-off run in both modes, then every check of the project's own with
its bad input, on the same final database. `make signoff` builds the hand-off
views on the way, since the boundary checks read them, and the views'
folder is what `make handoff` delivers. The sign-off command's release bars
(`signoff run signoff/lambarene_ecp.toml --release`) then ran on the same
build. The run wrote the sign-off figures to `runs/signoff.csv`. It ended
with `signoff: command exit 0, project checks exit 2`: the sign-off command
passed, and of the project's checks only the clock report failed, on the
SRAM leads that `signoff/pending` lists. `make handoff` afterwards found every
view built.

The layout is that of run k of the closure record (run 014), built again:
the ECO stage printed the same lines, and sign-off read the same setup and
hold slack.

Sign-off command
----------------

::

   PASS  size, placement, structure, grid, design, bench, crossings, coverage,
         equiv, lvs, parasitics, electrical, slack, corners, rtl, macros,
         power, exceptions, constrained, clocks, sdc, routing, gatesim, ir,
         drc, mutants, goals
   SIGNOFF PASS lambarene_ecp: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record

`lock` is not applicable because a clean clone has no locked copy beside it
to compare with; `record` wrote the figures rather than comparing them.

Release bars
------------

`signoff run signoff/lambarene_ecp.toml --release -j 6` on the same build,
from 13:59 to 14:44, beside the project checks:

::

   PASS  placement, size, structure, design, grid, lvs, crossings, bench,
         parasitics, electrical, slack, corners, equiv, coverage, rtl, macros,
         power, routing, exceptions, clocks, constrained, sdc, ir, gatesim,
         drc, mutants, goals, record
   SIGNOFF PASS lambarene_ecp: 28 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults

`record` compared the run's figures with those just written to
`runs/signoff.csv` and found all 18 within 2%. The release bars judge the
command's own checks; the project's rows in `signoff/pending` (SRAM clock
lead, starting utilization) are outside them and stay open, so the block is
released but not signed off.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - `equivalence-final`
     - EQUIVALENT, with `scan_en` held low
   * - `check-floorplan-final`
     - every target met but the starting utilization, 59.6% against 53%,
       which is listed as open; SLVT 5.5% of 71,268 cells; 62.4% routed
   * - `reset-xcheck`
     - PASS, 4 runs
   * - `scan-shift`
     - PASS, 8 chains in the order of `scan_chains_cts.txt`, 2,884 shifts
   * - `clock-report`
     - FAIL on the SRAM leads of banks 0, 5 and 6 (28.0 to 42.5, 26.5 to
       41.1 and 27.1 to 41.6 ps at SS), listed as open; insertion 249.6 to
       325.6 ps and skew 76.0 ps at SS over every sink
   * - `liberty-boundary`
     - PASS, worst 0.8 ps (SS), 0.5 ps (TT), 0.3 ps (FF)
   * - `pair-timing`
     - PASS at SS and FF, both modes; worst setup +469.8 ps (halo, SS),
       worst hold +101.7 ps (halo east to west, FF)
   * - `handoff-check`
     - PASS: ports, edges, abstract, SDC reads and budgets; port slacks of the
       hand-off SDC within 0.04 ps of the sign-off constraints (626 in the
       functional mode, 474 in scan shift, at SS and FF)
   * - each check's bad input
     - refused: reset, scan shift, clock report, Liberty boundary, pair timing
       and hand-off check, each on its bad input

The clock report reads the SPEF that the views' session extracts. On the
sign-off command's own parasitics the same layout had banks 4 and 6 outside
the window by 0.1 and 1.1 ps (run k of run 014); the two extractions differ by
up to 3 ps in these leads.

The scan-shift and the two-copy check read the same final database as the
sign-off command; the Liberty boundary check and the pair timing read the
views and SPEF written from it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 011
     - This run
   * - Setup, func SS
     - +117.6 ps
     - +107.6 ps
   * - Setup, shift SS
     - +391.2 ps
     - +390.1 ps
   * - Hold, FF (both modes)
     - +0.1 ps
     - +11.4 ps
   * - Clock latency and skew over registers (sign-off)
     - 308 ps, 52 ps
     - 283 ps, 58 ps
   * - Insertion and skew at SS over every sink (clock report)
     - 349.2 ps, 78.4 ps
     - 325.6 ps, 76.0 ps
   * - Clock slew at a register, TT
     - not recorded
     - 53.4 ps
   * - Hold buffers (scan, SRAM, functional)
     - 18,522 (14,693, 48, 3,781)
     - 8,270 (2,773, 128, 5,369)
   * - Global-route overflow
     - 60 tracks on 57 edges
     - 1 track on 1 edge
   * - Static drop VDD, VSS
     - 0.682%, 0.716%
     - 0.572%, 0.769%
   * - Chip feed
     - 1,464 stacks on 64 columns, 448 M7 tracks
     - 617 stacks on 16 columns, 112 M7 tracks
   * - Power at TT, workload
     - 77.5 mW
     - 78.7 mW
   * - Cells synthesized, placed
     - 55,296, 82,681
     - 55,296, 71,385
   * - Wire length
     - not recorded
     - 982,855 um
   * - Coverage, lines and branches
     - 98.97%, 98.48%
     - 98.97%, 98.48%
   * - Mutants, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - DRC, LVS
     - 0, passed
     - 0, passed

Not run
-------

Antennas (not applicable on this kit). The GDS of the hand-off folder is the
flow's own, which sign-off's DRC and LVS read; the hand-off check does not
read it again. The two SRAM views are typical only, so every figure that
rests on an SRAM path, and the power and drop, are estimates.
