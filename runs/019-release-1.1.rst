019 Release 1.1: clean-checkout sign-off of commit 2993c70
==========================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit
2993c70, beside the project's locked copy, from 18:40 to 19:54 on 8
threads: synthesis to GDS with the timing ECO in 11 minutes, the whole
sign-off run in both modes in 30 minutes, then every check of the project's
own with its bad input, on the same final database. The sign-off command's
release bars (`signoff run signoff/lambarene_ecp.toml --release -j 6`) ran
on the same build beside the project checks. The run wrote the sign-off
figures to `runs/signoff.csv`. It ended with `signoff: command exit 0, project checks exit 0`.

The layout is the one that run 018 tried with the ECO aiming at 27 ps: the
ECO stage printed the same lines and the clock report the same leads.

Sign-off command
----------------

::

   PASS  lock, placement, size, design, structure, grid, crossings, lvs,
         electrical, parasitics, corners, slack, equiv, macros, coverage,
         bench, exceptions, constrained, clocks, sdc, power, routing, rtl,
         gatesim, ir, drc, mutants, goals
   SIGNOFF PASS lambarene_ecp: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

`lock` compared the bench, its cases and the limits with the locked copy.
`record` wrote the figures rather than comparing them. Notes of the run that
bound what was judged:

::

   drc     the deck ran on 149 of the die's 744 windows; --seed draws others
   drc     92318 markers lie in 13 rules that stock blocks break too, and are not judged
   rtl     not a full proof: 31 of 52550 compare points rest on 20000 random cycles
           (g_lane[0].u_correction_lane.threshold_5[0], ... and 28 more)
   mutants all: 93.3% by the design's own bench alone, which is what binds at a release
   ir      the power of fakeram7_256x256, fakeram7_64x256 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates

The 31 compare points are covered by the project's `equivalence-final`,
which proves the routed netlist equal to the RTL at every output.

Release bars
------------

`signoff run signoff/lambarene_ecp.toml --release -j 6` on the same build,
from 19:34 to 20:14, beside the project checks:

::

   PASS  lock, placement, size, design, structure, grid, lvs, crossings,
         macros, equiv, coverage, bench, power, routing, electrical,
         parasitics, slack, corners, rtl, exceptions, constrained, clocks,
         sdc, gatesim, ir, drc, mutants, goals, record
   SIGNOFF PASS lambarene_ecp: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

`record` compared the run's 18 figures with those just written to
`runs/signoff.csv` and found all within 2%. At a release the mutant check
counts the locked runs alone, 93.3% of all and 85% of control, with the two
packer mutants that `event_burst` catches among the survivors. The release
bars judge the command's own checks; the project's row in `signoff/pending`
(starting utilization) is outside them and stays open, so the block is
released but not signed off.

Timing excerpts
---------------

The five worst setup paths at SS and hold paths at FF of each mode, from the
sign-off run's `setup.rpt` and `hold.rpt` (slack in ps, start point to end
point):

.. list-table:: Functional mode, setup at SS
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start point
     - End point
   * - +106.5
     - `g_update[3].u_stat_update.variance_2[0]`
     - `g_update[3].u_stat_update.variance_step[9]`
   * - +108.6
     - `u_event_resolver.columns[61]`
     - `u_event_resolver.event_word[99]`
   * - +109.4
     - `g_update[3].u_stat_update.variance_2[0]`
     - `g_update[3].u_stat_update.variance_step[8]`
   * - +109.6
     - `g_update[3].u_stat_update.variance_2[0]`
     - `g_update[3].u_stat_update.variance_step[7]`
   * - +112.1
     - `g_update[3].u_stat_update.variance_2[0]`
     - `g_update[3].u_stat_update.variance_step[6]`

.. list-table:: Functional mode, hold at FF
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start point
     - End point
   * - +7.9
     - `u_overlap_store.g_row[0].g_word[1].g_other.statistics[185]`
     - `u_overlap_store.g_row[0].g_word[11].g_other.statistics[185]` (scan input)
   * - +8.7
     - `u_event_packer.g_entry[6].stored[4]`
     - `u_event_packer.g_entry[14].stored[6]`
   * - +8.9
     - `u_event_packer.g_entry[1].stored_partial[4]`
     - `u_event_packer.g_entry[0].stored_partial[5]`
   * - +9.0
     - `u_bank_scheduler.pending_data[189]`
     - `g_bank[7].u_stat_bank.u_ram`
   * - +9.1
     - `u_apb_regfile.g_gain[16].gain[4]`
     - `u_apb_regfile.g_gain[18].gain[3]`

.. list-table:: Scan shift, setup at SS
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start point
     - End point
   * - +391.8
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[0]`
   * - +392.5
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[4]`
   * - +399.9
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[2]`
   * - +402.0
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[3]`
   * - +421.5
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[1]`

Scan shift has the same five worst hold paths at FF as the functional mode,
with the same slacks, because both modes clock the same tree and the hold
check does not depend on the period.

The worst shift setup paths are the crossing of the frame count from the APB
shadow register to the core, which the constraints bound at 1.0 ns in both
modes. The worst functional setup path runs from the variance register of
update lane 3 through the subtraction 16 x R^2 - V, which synthesis built as
a ripple of six full adders, and on through the shifter by k into
`variance_step`. The next thing to try there is a carry-lookahead form of
that subtraction, or faster threshold cells on its six adders. The path has
106.5 ps to spare, so neither was needed.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - `equivalence-final`
     - EQUIVALENT, with `scan_en` held low, from reset
   * - `check-floorplan-final`
     - every target met but the starting utilization, 56.8% against 53%,
       which is listed as open; SLVT 6.9% of 57,817 cells; 59.1% routed
   * - `reset-xcheck`
     - PASS, 4 runs
   * - `scan-shift`
     - PASS, 8 chains in the order of `scan_chains_cts.txt`, 2,465 shifts
   * - `clock-report`
     - PASS; insertion 259.3 to 321.3 ps and skew 62.0 ps at SS over every
       `clk` sink, SRAM pins included; SRAM leads 20.3 to 38.1 ps; 5,542 hold
       buffers (2,305 scan, 135 SRAM, 3,102 functional)
   * - `liberty-boundary`
     - PASS, worst 0.9 ps (SS), 0.6 ps (TT), 0.5 ps (FF) over 1,144 times on
       312 ports
   * - `pair-timing`
     - PASS at SS and FF in both modes; worst setup +484.2 ps (scan, SS),
       worst hold +85.5 ps (halo, FF)
   * - `handoff-check`
     - PASS (budgets, edges, LEF, ports, SDC); port slacks of the hand-off
       constraints within 0.05 ps of the sign-off constraints

Each check's bad input was refused (`*-bad` targets), and the run ended:

::

   signoff: command exit 0, project checks exit 0

Release 1.0 rebuilt
-------------------

`make final NUM_CORES=4` on a fresh clone of commit b24dca8, from 18:47 to
19:04, rebuilt release 1.0 from synthesis to GDS. Its ECO stage printed the
figures of run 016:

::

   eco: repaired setup 101.9 ps, hold 12.4 ps
   eco: 8270 hold buffers

The sign-off command and the project checks were not run on that rebuild.

Not run
-------

The hand-off views were built by `make signoff` on the way to the boundary
checks. The extra bench run `event_burst` ran in sign-off's `bench` check on
the RTL only, not in `gatesim` on the netlists. The two-copy bench is not
part of this run; CI runs it on the RTL (`bash tb/run.sh pair`).
