Runs
====

Each run that decided something has a short record beside this table. The
figures are those of the run named, at the commit given in its record. WNS,
TNS and hold are at the SS corner for setup and the FF corner for hold,
unless the record says otherwise; before the clock tree they use ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 16 9 9 9 9 8 22

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area
   * - `001-first-synthesis`
     - synthesis
     - -9 (estimate)
     -
     -
     -
     -
     - 36,128 cells (FIFO 24), 38,115 cells (FIFO 31); 31,182 um2 with SRAMs
   * - `002-flow-bringup`
     - detailed placement
     - see record
     -
     -
     -
     -
     - flow faults found and fixed
   * - `003-first-placement`
     - detailed placement
     - +16.7
     - 0
     - -15.8 (ideal clocks)
     - 0.10 (placement)
     -
     - 7,322 um2 cells, 53.7% inside the L
   * - `004-mutants`
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - 24 of 30 caught; 29 of 30 after the new cases
   * - `005-back-end`
     - final (GDS)
     - +37.9
     - 0
     - +4.6
     - 0
     - 0
     - 53,430 cells, 8,457 um2 cells, 9,234 hold buffers
   * - `006-first-signoff`
     - whole sign-off, both modes
     - +37.9
     - 0
     - +4.6
     - 0
     - 0
     - 24 checks passed; gatesim, structure, crossings, ir, record failed
   * - `007-static-drop`
     - trial grids, whole flow
     - +33.7 (global route)
     - 0
     - +6.8
     - 1 track
     - 6 new markers
     - drop 0.77% / 1.156% on a grid that is not committed
   * - `008-signoff-open`
     - whole sign-off, both modes
     - +37.9
     - 0
     - +4.6
     - 0
     - 0
     - SIGNOFF OPEN, 27 passed, ir open
   * - `009-review-fixes`
     - sign-off without bench, DRC and LVS
     - +21.8
     - 0
     - +1.0
     - 50 tracks
     - 0
     - 86,852 cells; 59.6% starting utilization (open)
   * - `010-grid`
     - whole flow, ir, drc, grid, routing
     - +30.9 (flow)
     - 0
     - +1.7 (flow)
     - 0
     - 0
     - drop 0.778% / 0.726% on the RTL of run 008
   * - `011-clean-signoff`
     - `make signoff` from a clean checkout
     - +117.6
     - 0
     - +0.1
     - 60 tracks
     - 0
     - SIGNOFF PASS, 27 passed; clock report open; 82,681 cells
   * - `012-area`
     - synthesis and floorplan, three attempts on the area
     -
     -
     -
     -
     -
     - 59.6% starting utilization kept; 58.9% and 57.5% in trials not merged
   * - `013-feed`
     - sign-off `ir` alone on a routed layout, six feed patterns
     -
     -
     -
     -
     -
     - drop 0.871% / 0.921% with stacks on 13 columns (91 M7 tracks)
   * - `014-closure`
     - thirteen experiments, seven of them routed
     - +107.6 (run k)
     - 0
     - +11.4 (run k)
     - 60 to 1 track
     - 0
     - hold buffers 18,522 to 8,270; SRAM leads 19.9 to 41.1 ps (open)
   * - `015-handoff-views`
     - hand-off views of the routed database
     -
     -
     -
     -
     -
     - port slacks of the hand-off SDC within 0.05 ps of the sign-off constraints
   * - `016-release`
     - `make signoff` from a clean checkout, release bars
     - +107.6
     - 0
     - +11.4
     - 1 track
     - 0
     - SIGNOFF PASS, 27 passed; SRAM lead and starting utilization open; 71,385 cells
   * - `017-area-recovery`
     - synthesis and floorplan; the clock tree for the hold attempt
     -
     -
     -
     -
     -
     - 59.6% to 56.8% starting utilization; 9,531 to 7,996 um2 of standard cells synthesized
   * - `018-closure-1.1`
     - final (GDS), release candidate stopped in sign-off
     - +101.1 (ECO)
     - 0
     - +9.0 (ECO)
     - 3 tracks over the adjusted capacity, all with free tracks
     - 0 (router)
     - ECO routing fault fixed; SRAM leads 20.3 to 38.1 ps; 5,542 hold buffers
   * - `019-release-1.1`
     - `make signoff` from a clean checkout, release bars
     - +106.5
     - 0
     - +7.9
     - 3 tracks over the adjusted capacity, all with free tracks
     - 0
     - SIGNOFF PASS, 28 passed; every project check passed; starting utilization open; 44,883 cells
   * - `020-shift-models`
     - hand-off views of the run 019 database, both modes
     -
     -
     -
     -
     -
     - six Liberty models, each within 0.9 ps of the block; scan across an abutment within 0.5 ps of the flat pair
   * - `021-hold-buffers`
     - clock tree for two hold attempts; final (GDS) for the scan order
     - +103.0
     - 0
     - +5.7
     - 5 tracks over the adjusted capacity, all with free tracks
     - 0 (router)
     - hold buffers 5,542 to 4,116 (scan 2,305 to 828); clock groups not kept
   * - `022-drc-seeds`
     - sign-off `drc` alone on the run 019 database, six seeds
     -
     -
     -
     -
     - 0 in every draw
     - six draws of 149 windows each, all clean
   * - `023-proofs`
     - sequential proofs of RTL variants
     -
     -
     -
     -
     -
     - invariants proved; three mutants and the lanes against 1.0 undecided
   * - `024-release-1.2`
     - `make signoff` from a clean checkout, release bars
     - +103.0
     - 0
     - +5.7
     - 5 tracks over the adjusted capacity, all with free tracks
     - 0
     - SIGNOFF PASS, 28 passed; every project check passed; starting utilization open; 44,883 cells
   * - `025-spare-base`
     - spare cells after global placement, hold margin 7 ps, a feeder more or less for far-off SRAM leaves, 8 ps more hold room at the SRAMs
     - +98.2
     - 0
     - +6.4, +5.0, +11.6 (b13, exp25, exp26)
     - 3 tracks over the adjusted capacity, all with free tracks
     - 0
     - SIGNOFF PASS, 29 passed; clock report missed the SRAM lead window until the leaf feeders (exp25); 934 spares, 1.08% of the cell area
   * - `026-eco-revision-b`
     - revision B as a metal-only ECO on 61 spares, 120 nets rerouted with the rest held
     - +90.7 (layout tool)
     - 0
     - +11.7 (layout tool)
     - (no global route; 0 router violations)
     - 0 (seed 1 on exp25)
     - proved equal to the patched RTL's synthesis; only M2 to M6 and V1 to V5 differ from the base
   * - `027-release-1.3`
     - `make signoff` from a clean checkout for the base and revision B, release bars of both, six more DRC draws on revision B
     - +98.2 (B: +98.0)
     - 0
     - +11.6 (B: +11.4)
     - 3 tracks over the adjusted capacity, all with free tracks
     - 0
     - SIGNOFF PASS, 28 and 29 passed; every project check passed on both layouts; starting utilization open; 44,883 cells
   * - `028-grade-exploration`
     - release 1.3 timed at the 1.2 GHz grade, five syntheses to the floorplan, revision C through the flow at the grade
     - -73.3 (1.3 at the grade, placed); +30.1 at sign-off timing (c10)
     - see record
     - +9.8 (c10)
     - see record
     - (not drawn)
     - no stage added; synthesis mapped to 1.0 GHz keeps the starting utilization under 56.85%
   * - `029-release-1.4`
     - `make signoff` from a clean checkout, one database at 1.0 GHz and at the grade, release bars of both, rebuild of release 1.3
     - +136.4 at 1.0 GHz, +48.9 at the grade
     - 0
     - +9.8
     - 4 tracks over the adjusted capacity, all with free tracks
     - 0
     - SIGNOFF PASS, 28 and 28 passed; every project check passed at both grades; starting utilization open; 44,463 cells
   * - `030-power-breakdown`
     - power of release 1.4 by unit, class, cell role and SRAM, at both grades
     - (run 029)
     -
     -
     -
     -
     - standard cells 22.69 and 27.16 mW; SRAM views 28.61 and 34.05 mW; banks accessed on 18.6% of cycles, line buffers 69.7%
   * - `031-power-recovery`
     - five trial layouts to the final database, power by the command at both grades
     - +33.8 at the grade (ECO, trial 3)
     - 0
     - +9.8 (ECO)
     - see record
     - (not drawn)
     - standard cells 20.16 and 24.12 mW with the SRAM, gain-table and write-register gates; 9,156 um2 at the floorplan
   * - `032-release-1.5`
     - `make signoff` from a clean checkout, one database at 1.0 GHz and at the grade, release bars of both, six further DRC draws, rebuild of release 1.4
     - +131.1 at 1.0 GHz, +40.1 at the grade
     - 0
     - +9.5
     - 53 tracks over the adjusted capacity, all with free tracks
     - 0
     - SIGNOFF PASS, 28 and 28 passed; every other project check passed at both grades; starting utilization open at 56.7%; 44,613 cells; standard cells 20.15 and 24.11 mW
   * - `033-release-1.6`
     - `make signoff` from a clean checkout, one database at 1.0 GHz and at the grade, release bars of both
     - +111.8 at 1.0 GHz, +28.1 at the grade
     - 0
     - +10.2
     - 3 tracks over the adjusted capacity, all with free tracks
     - 0
     - SIGNOFF PASS, 28 and 28 passed; every other project check passed at both grades; starting utilization open at 56.6%; 44,441 cells; standard cells 19.69 and 23.56 mW
