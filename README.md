# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7 at 1.0 GHz. A chip
arrays sixteen copies, each owning a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. Every cycle a copy corrects
four pixels, finds electron events in 3 x 3 windows with its neighbours' edge
pixels, keeps each pixel's offset, variance and event count in eight
256 x 256 SRAM banks, and streams events and count maps out of its north edge.

**Release 1.3 is commit fdadd31, with a base and revision B, and the block is
not signed off.** The base is the frozen design with 934 spare cells in 58
`clk` groups and one `pclk` group. Revision B adds the statistics hold (the
HOLD register at 0x024) as a metal-only ECO on those spares, with its own
sign-off configuration. The release run (run 027) gave SIGNOFF PASS for both
configurations, 28 and 29 checks, and their release bars passed too. Every project check passed on both layouts. One item stays open
in `signoff/pending`:

- Starting utilization: 56.8% of the L at the floorplan against 53%, spares
  not counted (56.9% with them). The overlap-row statistics added about
  3,100 um2 of flops after the outline froze, and the outline is kept for
  the chip's array (runs 012 and 017).

Release 1.2 was commit cf7dbd7 (run 024), release 1.1 commit 2993c70 (run
019) and release 1.0 commit b24dca8 (run 016). A clean clone of release 1.2
rebuilt its final database byte for byte (run 027); 1.1 and 1.0 were last
rebuilt in run 024.

![Routed layout: eight banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture is the routed base of the release run, drawn from its final DEF
over the die: the eight banks in two rows with their pin channels, line
buffer 0 by the notch and line buffer 1 over bank 1, the standard-cell rows
(red), the M3, M5 and M6 supply straps, and a yellow circle round each of
the 59 spare groups.

## Targets and results

Every figure comes from the release run (run 027, `make signoff` on a clean
checkout, release commit fdadd31), unless a row names another run. Sign-off figures
are the worst over every path, pin or point that the check covers. Where the
two layouts differ, the revision B figure follows the base's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | base +98.2 ps (func), +384.8 ps (shift); revision B +98.0 ps, +384.6 ps | sign-off `slack` |
| Hold at FF | no violation, repaired 7 ps beyond the 8 ps uncertainty, and 8 ps more into the SRAMs | base +11.6 ps, revision B +11.4 ps, worst path of either mode | sign-off `slack` |
| APB clock | 200 MHz | met (in the slack above) | sign-off `slack` |
| Throughput | 4 pixels a cycle | 4.000 pixels a cycle, back-to-back frames, on both revisions | bench `workload` |
| Function | bit-exact against the model | 12 of 12 locked bench runs on the RTL and on both netlists from four start states each, in both revisions; revision B's `hold` run and `event_burst` as extra runs; `hold` fails on revision A | sign-off `bench`, `gatesim`; `make eco-bench`, `eco-bench-reva` |
| Clock insertion, skew at SS | at most 350 ps, 80 ps; the flow aims 5% under | 257.6 to 310.3 ps and 52.6 ps over every `clk` sink, SRAM pins included; the same on revision B | `clock-report` |
| SRAM clock lead over its input registers, at SS | 20 to 40 ps | base 21.1 to 35.8 ps, revision B the same, over all 10 SRAMs and every input register | `clock-report` |
| Hold buffers | as few as the clock tree allows | 4,576 on the base: 1,001 on scan inputs, 192 on SRAM inputs, 3,383 functional (4,116 in release 1.2, before the 7 ps margin and the spare flops) | `clock-report` |
| Spare cells | near 1% of the cell area, every register within reach | 934 in 58 `clk` groups and one `pclk` group, 99.6 um2 (1.08%), farthest register 24.8 um from a group against a 25 um reach (run 025) | floorplan check |
| Revision B as a metal-only ECO | no base layer changed | 61 spares used, 120 nets rerouted, no cell added, removed, resized or moved; only M2 to M6 and V1 to V5 differ from the base's GDS | sign-off `frozen`, `goals`; `eco1-check`, `gds-xor-eco1` |
| Global-route overflow | none before detailed routing | 3 gcell edges one track over the capacity left after the pin-access reserve, each with free tracks; detailed routing ends with no violation, and so does the ECO's route | flow log, sign-off `routing` |
| Cells | about 50,000 (estimate); at most 100,000 by the sign-off limit | 44,883 synthesized (buffers and ties aside), 57,512 in the final layout without fillers | sign-off `size`, floorplan check |
| Starting utilization inside the L | 53% | 56.8% at the floorplan without the spares, 56.9% with them (open); 59.1% routed | floorplan check |
| Routing layers | M1 to M6, nothing on M7 | 0 shapes above M6 | sign-off `routing` |
| Static IR drop | at most 1.25% per rail | base VDD 0.737%, VSS 0.682%; revision B VDD 0.737%, VSS 0.682% (estimate: SRAM power is the specification's) | sign-off `ir` |
| Power at TT, workload | none set | 77.3 (base), 77.3 (revision B) mW for the whole block (estimate, as above) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the 149 windows of the 744 that the command drew on each layout, and none in six more draws on revision B's; LVS passed on both | sign-off `drc`, `lvs`; run 027 |
| Equivalence | netlists equal to the RTL | each routed netlist proved against its revision's synthesis, and against its RTL with 32 threshold registers left to random runs; the base's routed netlist proved against the RTL by the project, and revision B's against the synthesis of the patched RTL | sign-off `equiv`, `rtl`; `equivalence-final`, `eco1-equivalence` |
| Coverage | 90% of lines and branches | base 98.96%, 98.46%; revision B 98.97%, 98.49% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | base 96.7%, 90.0%; revision B 96.7%, 90.0%; at the release bars, by the locked bench alone, base 93.3%, 85.0% and revision B 93.3%, 85.0% | sign-off `mutants` |
| Liberty boundary times | within 10 ps of the routed block | worst 0.8 ps (SS), 0.6 ps (TT), 0.5 ps (FF) over 1,144 times on 312 ports, in both modes, on both revisions | `liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF | met in both modes on both revisions; on the base worst setup +467.5 ps (scan, SS) and worst hold +86.4 ps (scan, FF), revision B within 0.5 ps of them | `pair-timing` |
| Outline | frozen bounding box at most 70,950 um2 | 70,947 um2 (304.128 x 233.280 um) | sign-off `goals` |

## What is closed and what is open

Closed in release 1.3:

- spare cells in the base layers, planned from the synthesized logic's
  families and placed by its density within a derived reach, every spare
  flop on its clock tree and scan chain from the start, and held by the
  floorplan check (specification, Spare cells; run 025);
- revision B, the statistics hold, specified in the specification and the
  interface guide, modelled, with a case that fails on revision A, and made
  a metal-only ECO on the spares with its own sign-off configuration (run
  026). The integration notes say which views belong to which revision;
- the worst hold at FF, now +11.6 ps on the base, above the flow's 7 ps
  margin (+5.7 ps in release 1.2). The ECO repairs hold to 7 ps, and to 8 ps
  more at the SRAM clock pins, whose hold sign-off reads lower (run 025);
- the SRAM leaves that no buffer size brought near their group now get a
  feeder more or less (run 025).

Closed in earlier releases and kept: Liberty models of both modes, the scan
chains ordered by shared clock stages, more DRC draws, the proofs under the
mutant and lane arguments (release 1.2); the area recovery and the SRAM
clock lead (release 1.1); and everything that release 1.0 closed, from the
specification to two copies timed flat.

The sign-off command's RTL check left 32 compare points, the tau x variance
registers `threshold_5` of the four lanes, to 20,000 random cycles. The
project's `equivalence-final` check proves the base's routed netlist equal to
the RTL, with `scan_en` held low, so it covers those registers. For revision
B that proof against the RTL ran out of time, and the project proves its
layout against the synthesis of the patched RTL instead (run 026).

Open:

- Starting utilization, as above (`signoff/pending`).
- Global routing ends with three gcell edges one track over the capacity
  left after the quarter of M2 to M4 kept for pin access. Each has free
  tracks, and detailed routing ends clean (run 018 tried six changes).
- 3,383 hold buffers sit on functional paths, most between pipeline
  stages under different clock gates. Two attempts at that cause (runs 017
  and 021) raised skew and pushed SRAM leads out.
- The lanes' change of release 1.1 is not proved equal to release 1.0, and
  three mutants survive with undecided proofs (run 023).
- The study of the overlap statistics in the line buffers exists on paper
  only (specification, Overlap statistics in the spare words).
- DRC window coverage of revision B's new metal is an estimate: seven draws
  of 149 windows each, whose reports do not name the windows (run 027).
- Releases 1.1 and 1.0 were last rebuilt from their commits in run 024;
  this release rebuilt only release 1.2, to the same final database byte
  for byte (run 027).

The sign-off command's release bars (`signoff run ... --release`) passed on
both configurations of the release build (run 027). They judge the command's
own checks only, not the project's row in `signoff/pending`. The bench of
either configuration takes twelve runs, so revision B's `hold` run is an
extra run, which the release bars do not count.

Tools: the `signoff` command is the project's sign-off and is needed to run
`make signoff`; `tools/README.rst` names the synthesis, layout, simulation
and equivalence tools and which step each runs. Where the README or a record
names a figure, it names the run that made it (`runs/`).

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout, simulation
and equivalence), OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA,
Verilator, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, cases, benches, sign-off checks of the sources with coverage and mutants, revision B's bench, synthesis, equivalence, the flow through placement, floorplan checks and the early sign-off |
| `bash tb/run.sh [RUN ...]` | builds the benches in Verilator and runs every case |
| `python3 model/make_cases.py` | writes every case folder under `tests/cases/` |
| `make final` | synthesis to GDS of the base, with its spare cells and the timing ECO after routing, and a database and DEF per stage under `build/flow/` |
| `make eco-sources`, `make eco-bench` | revision B's patched copy of the sources under `build/eco1/src`, and its benches |
| `make eco1` | revision B as a metal-only ECO on the base's final database, under `build/eco1/flow/` |
| `make handoff`, `make handoff-eco1` | every hand-off view of the base and of revision B, under `build/views/` and `build/eco1/views/` |
| `make signoff` | the base and revision B, each signed off by the command and then by every check of the project's own |
| `make prove-mutants`, `make prove-lanes` | sequential proofs of the three surviving mutants and of the lanes against release 1.0; both stay undecided and fail (run 023) |

`make handoff` writes the GDS, the LEF abstract with the L as an overlap
polygon, the pin-order file, the routed netlist, SPEF at SS, TT and FF, and
Liberty models and constraints of each mode (functional and scan shift) at
each corner, the constraints with the port budgets as plain numbers. The
integration notes say what each is for.

`build/` is not part of the repository; make it a link to a roomy folder, or
let the scripts create it. The project's own checks are described in
`checks/README.rst`.

## Documents

- `doc/specification.rst`: what the block computes, its structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, word layouts and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan and how each is covered
- `doc/integration.rst`: what the chip provides around each copy, and how to time it
- `eco/README.rst`: revision B's patches and targets
- `runs/`: the run table and a record of each run that decided something
