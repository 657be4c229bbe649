027 Release 1.3: the spare-cell base and revision B
===================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran on a clean clone of
commit b5c0bef, beside the locked copy, with an empty build folder. It built
the base from synthesis to GDS, then revision B's ECO on the base's final
database, and signed off both, each by the command and by every check of the
project's own. The clone took commit 20c1187 before its ECO checks began,
which changed only the check that compares revision B's abstract with the
base's (it had compared the obstructions too, run 026), and commit fdadd31
before the second try of those checks (below), which only gives them a make
target of their own. No design, flow or ECO script differs between b5c0bef
and fdadd31, and the release commit is fdadd31. The release bars of each
configuration ran on the same build after its sign-off, at 4 to 5 threads
beside the project checks.

The base's final DEF is identical to that of build exp26 (run 025), and
revision B's to the ECO run on exp26, where the further DRC draws ran.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Project checks
     - Release bars
   * - Base (`signoff/lambarene_ecp.toml`)
     - SIGNOFF PASS, 28 passed
     - all passed, every bad input refused
     - SIGNOFF PASS, 29 passed, `record` within 2%
   * - Revision B (`signoff/lambarene_ecp_eco1.toml`)
     - SIGNOFF PASS, 29 passed
     - all passed on the second try (below), every bad input refused
     - SIGNOFF PASS, 30 passed, `record` within 2%

::

   SIGNOFF PASS lambarene_ecp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: base command exit 0, project checks exit 0
   SIGNOFF PASS lambarene_ecp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks-eco1: against the base exit 0, on the layout exit 0
   SIGNOFF PASS lambarene_ecp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lambarene_ecp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first try of revision B's project checks ran out of disk: the machine's
disk filled while they wrote revision B's views, and five checks stopped on
`No space left on device`. Older builds were removed, the partial outputs of
revision B's checks deleted, and `make checks-eco1` ran them all again on
the same build, at commit fdadd31, which only gives those checks a target of
their own. That second try is the one above. Two of the six DRC draws below
stopped the same way and were drawn again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at SS, func / shift
     - +98.2 / +384.8 ps
     - +98.0 / +384.6 ps
   * - Hold at FF, func and shift
     - +11.6 ps
     - +11.4 ps
   * - Static drop, VDD / VSS
     - 0.737% / 0.682%
     - 0.737% / 0.682%
   * - Power at TT, workload
     - 77.3 mW
     - 77.3 mW
   * - DRC (149 of 744 windows), stock-rule markers
     - 0, 92,298
     - 0, 92,438
   * - Coverage, lines / branches (release bars, own bench alone)
     - 98.96% / 98.46%
     - 98.97% / 98.49% (98.56% / 97.89%)
   * - Mutants, all / control (release bars, locked bench)
     - 96.7% / 90.0% (93.3% / 85.0%)
     - 96.7% / 90.0% (93.3% / 85.0%)
   * - Registers, crossings
     - 16,574, 1,129
     - 16,577, 1,130
   * - Cells added, removed, resized, moved; nets rerouted
     - (start)
     - 0, 0, 0, 0; 120
   * - Clock insertion, skew at SS
     - 257.6 to 310.3 ps, 52.6 ps
     - 257.6 to 310.3 ps, 52.6 ps
   * - SRAM leads at SS
     - 21.1 to 35.8 ps
     - 21.1 to 35.8 ps
   * - Hold buffers (scan, SRAM, functional)
     - 4,576 (1,001, 192, 3,383)
     - the base's
   * - Liberty boundary, worst of SS / TT / FF
     - 0.8 / 0.6 / 0.5 ps
     - 0.8 / 0.6 / 0.5 ps
   * - Two copies flat, worst halo hold at FF
     - +91.5 ps
     - +91.4 ps
   * - Routed utilization, spares
     - 59.1%, 934 cells (99.6 um2)
     - 61 spares in use

Five worst paths
----------------

Setup at SS and hold at FF, from the sign-off timing reports of each mode
(slack, launch register, capture register).

.. list-table:: Base
   :header-rows: 1

   * - Mode and check
     - Slack
     - From
     - To
   * - func, setup SS
     - +98.2 ps
     - `u_event_resolver.columns[46]$_DFF_P_`
     - `u_event_resolver.event_word[99]$_DFF_P_`
   * - func, setup SS
     - +106.1 ps
     - `u_event_resolver.columns[76]$_DFF_P_`
     - `u_event_resolver.event_word[98]$_DFF_P_`
   * - func, setup SS
     - +107.4 ps
     - `g_lane[0].u_correction_lane.beat_tau[2]$_DFF_P_`
     - `g_lane[0].u_correction_lane.threshold_5[8]$_DFF_P_`
   * - func, setup SS
     - +109.1 ps
     - `g_lane[0].u_correction_lane.beat_tau[2]$_DFF_P_`
     - `g_lane[0].u_correction_lane.threshold_5[9]$_DFF_P_`
   * - func, setup SS
     - +109.4 ps
     - `g_lane[1].u_correction_lane.beat_tau[4]$_DFF_P_`
     - `g_lane[1].u_correction_lane.threshold_5[8]$_DFF_P_`
   * - shift, setup SS
     - +384.8 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[0]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +385.5 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[4]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +392.6 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[2]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +394.2 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[3]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +415.3 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[1]$_SDFFE_PP0P_`
   * - func, hold FF
     - +11.6 ps
     - `u_event_packer.g_entry[14].stored_partial[3]$_DFF_P_`
     - `u_event_packer.g_entry[14].stored_partial[4]$_DFF_P_`
   * - func, hold FF
     - +11.8 ps
     - `u_event_resolver.trailer_word[12]$_DFFE_PP_`
     - `u_event_resolver.frame_number[13]$_SDFFE_PP0P_`
   * - func, hold FF
     - +11.8 ps
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[74]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[169]$_SDFF_PP0_`
   * - func, hold FF
     - +11.9 ps
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[43]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[129]$_SDFF_PP0_`
   * - func, hold FF
     - +11.9 ps
     - `u_stage_control.stage_abort_resume[72]$_DFF_P_`
     - `u_stage_control.stage_abort_resume[91]$_DFF_P_`
   * - shift, hold FF
     - +11.6 ps
     - `u_event_packer.g_entry[14].stored_partial[3]$_DFF_P_`
     - `u_event_packer.g_entry[14].stored_partial[4]$_DFF_P_`
   * - shift, hold FF
     - +11.8 ps
     - `u_event_resolver.trailer_word[12]$_DFFE_PP_`
     - `u_event_resolver.frame_number[13]$_SDFFE_PP0P_`
   * - shift, hold FF
     - +11.8 ps
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[74]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[169]$_SDFF_PP0_`
   * - shift, hold FF
     - +11.9 ps
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[43]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[129]$_SDFF_PP0_`
   * - shift, hold FF
     - +11.9 ps
     - `u_stage_control.stage_abort_resume[72]$_DFF_P_`
     - `u_stage_control.stage_abort_resume[91]$_DFF_P_`

.. list-table:: Revision B
   :header-rows: 1

   * - Mode and check
     - Slack
     - From
     - To
   * - func, setup SS
     - +98.0 ps
     - `u_event_resolver.columns[46]$_DFF_P_`
     - `u_event_resolver.event_word[99]$_DFF_P_`
   * - func, setup SS
     - +105.9 ps
     - `u_event_resolver.columns[76]$_DFF_P_`
     - `u_event_resolver.event_word[98]$_DFF_P_`
   * - func, setup SS
     - +107.5 ps
     - `g_lane[0].u_correction_lane.beat_tau[2]$_DFF_P_`
     - `g_lane[0].u_correction_lane.threshold_5[8]$_DFF_P_`
   * - func, setup SS
     - +109.2 ps
     - `g_lane[0].u_correction_lane.beat_tau[2]$_DFF_P_`
     - `g_lane[0].u_correction_lane.threshold_5[9]$_DFF_P_`
   * - func, setup SS
     - +109.4 ps
     - `g_lane[1].u_correction_lane.beat_tau[4]$_DFF_P_`
     - `g_lane[1].u_correction_lane.threshold_5[8]$_DFF_P_`
   * - shift, setup SS
     - +384.6 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[0]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +385.2 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[4]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +392.3 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[2]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +393.9 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[3]$_SDFFE_PP0P_`
   * - shift, setup SS
     - +415.0 ps
     - `u_apb_regfile.shadow_frames[2]$_DFFE_PP_`
     - `u_core_config.batch[1]$_SDFFE_PP0P_`
   * - func, hold FF
     - +11.4 ps
     - `u_event_resolver.trailer_word[12]$_DFFE_PP_`
     - `u_event_resolver.frame_number[13]$_SDFFE_PP0P_`
   * - func, hold FF
     - +11.7 ps
     - `u_event_packer.g_entry[14].stored_partial[3]$_DFF_P_`
     - `u_event_packer.g_entry[14].stored_partial[4]$_DFF_P_`
   * - func, hold FF
     - +11.9 ps
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[43]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[129]$_SDFF_PP0_`
   * - func, hold FF
     - +11.9 ps
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[74]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[169]$_SDFF_PP0_`
   * - func, hold FF
     - +11.9 ps
     - `u_stage_control.stage_abort_resume[72]$_DFF_P_`
     - `u_stage_control.stage_abort_resume[91]$_DFF_P_`
   * - shift, hold FF
     - +11.4 ps
     - `u_event_resolver.trailer_word[12]$_DFFE_PP_`
     - `u_event_resolver.frame_number[13]$_SDFFE_PP0P_`
   * - shift, hold FF
     - +11.7 ps
     - `u_event_packer.g_entry[14].stored_partial[3]$_DFF_P_`
     - `u_event_packer.g_entry[14].stored_partial[4]$_DFF_P_`
   * - shift, hold FF
     - +11.9 ps
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[43]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[13].g_other.statistics[129]$_SDFF_PP0_`
   * - shift, hold FF
     - +11.9 ps
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[74]$_SDFF_PP0_`
     - `u_overlap_store.g_row[1].g_word[15].g_other.statistics[169]$_SDFF_PP0_`
   * - shift, hold FF
     - +11.9 ps
     - `u_stage_control.stage_abort_resume[72]$_DFF_P_`
     - `u_stage_control.stage_abort_resume[91]$_DFF_P_`

In scan shift the worst setup paths are the crossing from `shadow_frames` to
the frame batch counter, which the shift constraints bound by one core
period. Hold in shift is the functional paths' own, since the shift
constraints time the same registers at FF. Revision B's worst hold path
moved by 0.2 ps, on a path that it does not touch, from the coupling of its
new wires.

DRC beyond the sampled windows
------------------------------

The `drc` check draws 149 of the die's 744 windows. It ran on revision B's
layout (build exp26, identical to the release's) with six further seeds, each
with its own `--out`, two at a time at 2 threads:

::

   signoff run signoff/lambarene_ecp_eco1.toml --only drc --seed N -j 2 --out .../seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Layout
     - Verdict
     - Windows
     - Violations
     - Markers in the stock rules (not judged)
     - Time
   * - (release run)
     - release build
     - pass
     - 149 of 744
     - 0
     - 92,438
     - in the sign-off run
   * - 1
     - exp26
     - pass
     - 149 of 744
     - 0
     - 92,351
     - 2,305 s
   * - 2
     - exp26
     - pass
     - 149 of 744
     - 0
     - 91,245
     - 2,312 s
   * - 3
     - exp26
     - pass
     - 149 of 744
     - 0
     - 96,154
     - 2,895 s
   * - 4
     - exp26
     - pass
     - 149 of 744
     - 0
     - 95,475
     - 2,786 s
   * - 5
     - release build
     - pass
     - 149 of 744
     - 0
     - 93,105
     - 2,679 s
   * - 6
     - release build
     - pass
     - 149 of 744
     - 0
     - 95,139
     - 2,717 s

Seeds 5 and 6 first ran on exp26 and stopped when the disk filled, so they
were drawn again on the release build. exp26's revision B layout has the
same DEF as the release build's, and `checks/gds_xor.py` found no layer in
which their two GDS files differ (0 of 37). No seed found a violation, so
nothing in the ECO changed. A seed drawn on revision B's first ECO layout
(build exp25, run 026) also passed, with 92,359 markers.

The GDS comparison of the release build (`make gds-xor-eco1`) found M2 to M6
and V1 to V5 alone changed: 2,942, 592, 724, 2,366, 528, 1,899, 670, 1,755,
290 and 440 shapes on layers 20, 21, 25, 30, 35, 40, 45, 50, 55 and 60.

Window coverage is an estimate. The reports give the count of windows, not
which ones, so the number of distinct windows drawn is not known. If the
seven draws were independent, about 1 - (595/744)^7 = 79% of the windows
would have been drawn at least once.

Older releases
--------------

Release 1.2 (commit cf7dbd7) was rebuilt from a clean clone with `make final
NUM_CORES=4`: its final database and DEF are identical, byte for byte, to
those of run 024. Releases 1.1 and 1.0 were not rebuilt in this run; run 024
rebuilt them last.
