024 Release 1.2: clean-checkout sign-off of commit cf7dbd7
==========================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit
cf7dbd7, beside the project's locked copy, from 22:38 to 23:50 on 8 threads:
synthesis to GDS with the timing ECO in 11 minutes, the whole sign-off run
in both modes in 32 minutes, then every check of the project's own with its
bad input, on the same final database. The sign-off command's release bars
(`signoff run signoff/lambarene_ecp.toml --release -j 5`) ran on the same
build beside the project checks. The run wrote the sign-off figures to
`runs/signoff.csv`, and ended with `signoff: command exit 0, project checks
exit 0`.

The final database is bit for bit the one that run 021 routed with the new
scan order at 4 threads, and its ECO stage printed the same lines:

::

   eco: repaired setup 96.9 ps, hold 6.5 ps
   eco: 4116 hold buffers

Sign-off command
----------------

::

   PASS  lock, size, placement, design, structure, grid, crossings, lvs,
         equiv, electrical, parasitics, corners, coverage, slack, bench,
         rtl, macros, power, routing, exceptions, constrained, clocks, sdc,
         gatesim, ir, drc, mutants, goals
   SIGNOFF PASS lambarene_ecp: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

`lock` compared the bench, its cases and the limits with the locked copy.
`record` wrote the figures rather than comparing them. Notes of the run that
bound what was judged:

::

   drc     the deck ran on 149 of the die's 744 windows; --seed draws others
   drc     92254 markers lie in 13 rules that stock blocks break too, and are not judged
   rtl     not a full proof: 31 of 52550 compare points rest on 20000 random cycles
           (g_lane[0].u_correction_lane.threshold_5[0], ... and 28 more)
   mutants all: 93.3% by the design's own bench alone, which is what binds at a release
   ir      the power of fakeram7_256x256, fakeram7_64x256 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates

The 31 compare points are covered by the project's `equivalence-final`,
which proves the routed netlist equal to the RTL at every output. The three
surviving mutants are those of release 1.1 (run 023).

Release bars
------------

`signoff run signoff/lambarene_ecp.toml --release -j 5` on the same build,
from 23:28 to 00:10, beside the project checks:

::

   PASS  lock, placement, size, structure, design, grid, crossings, lvs,
         equiv, electrical, parasitics, slack, corners, coverage, rtl,
         bench, macros, exceptions, constrained, clocks, sdc, routing,
         power, gatesim, ir, mutants, drc, goals, record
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
   * - +103.0
     - `g_update[1].u_stat_update.k_2[3]`
     - `g_update[1].u_stat_update.offset_new[0]`
   * - +106.2
     - `g_update[1].u_stat_update.k_2[3]`
     - `g_update[1].u_stat_update.offset_new[9]`
   * - +106.4
     - `g_update[1].u_stat_update.k_2[3]`
     - `g_update[1].u_stat_update.offset_new[1]`
   * - +106.4
     - `g_update[1].u_stat_update.k_2[3]`
     - `g_update[1].u_stat_update.offset_new[3]`
   * - +106.4
     - `g_update[1].u_stat_update.k_2[3]`
     - `g_update[1].u_stat_update.offset_new[5]`

.. list-table:: Functional mode, hold at FF
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start point
     - End point
   * - +5.7
     - `g_update[0].u_stat_update.code_1[2]`
     - `g_update[0].u_stat_update.code_1[5]` (scan input)
   * - +8.2
     - `u_overlap_store.g_row[1].g_word[5].g_other.statistics[13]`
     - `u_overlap_store.g_row[1].g_word[5].g_other.statistics[32]` (scan input)
   * - +8.5
     - `u_overlap_store.g_row[1].g_word[2].g_other.statistics[39]`
     - `u_overlap_store.g_row[1].g_word[2].g_other.statistics[125]` (scan input)
   * - +8.7
     - `u_line_scheduler.middle_upper[16]`
     - `u_line_scheduler.middle_upper[15]` (scan input)
   * - +8.8
     - `u_overlap_store.g_row[1].g_word[8].g_other.statistics[165]`
     - `u_overlap_store.g_row[1].g_word[8].g_other.statistics[95]` (scan input)

.. list-table:: Scan shift, setup at SS
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start point
     - End point
   * - +396.6
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[0]`
   * - +397.2
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[4]`
   * - +404.7
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[2]`
   * - +406.8
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[3]`
   * - +426.3
     - `u_apb_regfile.shadow_frames[2]`
     - `u_core_config.batch[1]`

Scan shift has the same five worst hold paths at FF as the functional mode,
with the same slacks, because both modes clock the same tree and the hold
check does not depend on the period.

All five worst hold paths are scan steps now, since the new order puts more
steps between neighbouring leaves (run 021). The worst one steps between two
leaves of one clock gate's subtree whose capture leaf drives 14 flops and
arrives 3.5 ps later; hold repair left it at +6.5 ps by the ECO's own
extraction, 0.8 ps above the sign-off figure. The next step there is a
larger hold margin in the ECO, such as 7 ps, to cover that difference. The worst
functional setup path runs from the k register of update lane 1 through the
shifter by k into `offset_new`, and has 103.0 ps to spare. The worst shift
setup paths are the crossing of the frame count from the APB shadow register
to the core, which the constraints bound at 1.0 ns in both modes.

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
       which is listed as open; SLVT 6.4% of 56,437 cells; 58.9% routed
   * - `reset-xcheck`
     - PASS, 4 runs
   * - `scan-shift`
     - PASS, 8 chains in the order of `scan_chains_cts.txt`, 2,465 shifts
   * - `clock-report`
     - PASS; insertion 257.5 to 324.0 ps and skew 66.5 ps at SS over every
       `clk` sink, SRAM pins included; SRAM leads 21.0 to 36.9 ps; 4,116 hold
       buffers (828 scan, 146 SRAM, 3,142 functional)
   * - `liberty-boundary`
     - PASS, worst 0.7 ps (SS), 0.4 ps (TT), 0.4 ps (FF) over 1,144 times on
       312 ports, for the functional and the scan shift models alike
   * - `pair-timing`
     - PASS at SS and FF in both modes; worst setup +479.5 ps (scan, SS),
       worst hold +99.5 ps (halo, FF)
   * - `handoff-check`
     - PASS (budgets, edges, LEF, ports, SDC) with all six models; port
       slacks of the hand-off constraints within 0.05 ps of the sign-off
       constraints

Each check's bad input was refused (`*-bad` targets).

Earlier releases rebuilt
------------------------

`make final NUM_CORES=3` on fresh clones, beside this run:

- commit 2993c70 (release 1.1), 23:14 to 23:27: the final database is bit
  for bit that of run 019, and the ECO printed `eco: repaired setup 101.1 ps,
  hold 9.0 ps` and `eco: 5542 hold buffers`;
- commit b24dca8 (release 1.0), 23:28 to 23:44: the ECO printed `eco:
  repaired setup 101.9 ps, hold 12.4 ps` and `eco: 8270 hold buffers`, the
  figures of run 016.

The sign-off command and the project checks were not run on those rebuilds.

DRC draws on this layout
------------------------

The release run drew 149 of the 744 windows with the default seed. Further
draws ran on this build after it, each with its own output folder
(`signoff run ... --only drc --seed N --out ...`), beside other work:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Violations
     - Markers in the stock rules (not judged)
     - Time
   * - 1
     - pass
     - 0
     - 91,002
     - 1,092 s at 5 cores
   * - 2
     - pass
     - 0
     - 91,018
     - 1,109 s at 5 cores
   * - 3
     - pass
     - 0
     - 95,893
     - 2,283 s at 3 cores
   * - 4
     - pass
     - 0
     - 94,161
     - 2,151 s at 3 cores
   * - 5
     - pass
     - 0
     - 92,868
     - 1,575 s at 4 cores
   * - 6
     - pass
     - 0
     - 94,032
     - 1,611 s at 4 cores

Each also found the GDS equal to the database in wires, vias, pins and
cells, and each drew 149 of the 744 windows. As in run 022, the reports do
not name the windows, so how many distinct ones the seven draws covered is
not known. The six draws of run 022 ran on the layout of release 1.1.

Not run
-------

The extra bench run `event_burst` ran in sign-off's `bench` check on the RTL
only, not in `gatesim` on the netlists. The two-copy bench is not part of
this run; CI runs it on the RTL (`bash tb/run.sh pair`). `make scan-steps`
and the `prove-*` targets are not part of `make signoff`; their figures are
those of runs 021 and 023.
