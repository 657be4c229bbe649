# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7 at 1.0 GHz. A chip
arrays sixteen copies, each owning a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. Every cycle a copy corrects
four pixels, finds electron events in 3 x 3 windows with its neighbours' edge
pixels, keeps each pixel's offset, variance and event count in eight
256 x 256 SRAM banks, and streams events and count maps out of its north edge.

![Routed layout: banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture shows the routed block of run 011 (layout of commit b3e9c75) as
cell density over the L-shaped outline: the eight banks in two rows with
paired pin channels, the two line buffers in the band between them, the logic
above the empty southwest notch, and the M6 supply straps.

**The design is not signed off.** The last whole sign-off run (run 011,
`make signoff` from a clean checkout) gave SIGNOFF PASS, with all 27 checks
of the sign-off command passing. The project's own clock report still misses
the SRAM clock lead window, and the floorplan starts above its target
utilization, so the block is not signed off. The open items are listed below
and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | +117.6 ps (func), +391.2 ps (shift) | run 011 |
| Hold at FF | no violation | +0.1 ps | run 011 |
| APB clock | 200 MHz | met (in the slack above) | run 011 |
| Throughput | 4 pixels a cycle | 4.000 pixels a cycle, back-to-back frames | run 011, bench `workload` |
| Function | bit-exact against the model | 12 of 12 bench runs on the RTL and on both netlists from random starts; two-copy bench passes | run 011, `tb/run.sh` |
| Clock insertion, skew | at most 350 ps, 80 ps | 308 ps and 52 ps over registers (sign-off); 349.2 ps and 78.4 ps at SS over every sink (`clock-report`) | run 011 |
| SRAM clock lead over their input registers, at SS | 20 to 40 ps | -1.1 to 55.5 ps over single registers at SS; every SRAM leaves the window (open) | run 011, `clock-report` |
| Cells | about 50,000 planned, ceiling 100,000 | 55,296 synthesized, 82,681 placed | run 011 |
| Starting utilization inside the L | 53% | 59.6% at the floorplan (open), 63.8% routed | run 011 |
| SLVT share | at most 32% | 5.1% of cells | run 011 |
| Routing layers | M1 to M6, nothing on M7 | 0 shapes above M6 | run 011 |
| Static IR drop | at most 1.25% per rail | VDD 0.682%, VSS 0.716% | run 011 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passed | run 011 |
| Equivalence | netlists equal to the RTL | synthesized, placed and routed netlists proved | run 011 |
| Coverage | 90% of lines and branches | 98.97%, 98.48% | run 011 |
| Mutants | 85% of all, 70% of control | 96.7%, 90.0% | run 011 |
| Liberty boundary times | within 10 ps of the routed block | worst 0.8 ps (SS), 0.4 ps (TT), 0.3 ps (FF) | run 011, `make liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF | worst hold +72.2 ps (scan, FF), worst setup +409.4 ps (halo, SS) | run 011, `make pair-timing` |

Every figure names the run that made it (`runs/`). Run 011 is `make signoff`
on a clean checkout of commit b3e9c75, with the figures recorded in
`runs/signoff.csv`.

## What is closed and what is open

Closed: the specification, interface guide and review table, with the five
cases of a second review (R14 to R18) fixed or shown to hold; the reference
model and its cases; the RTL with separate statistics for the overlap rows,
count maps that resume after a frame error, the reserved halo code in learn
mode and a delayed shadow reset on `presetn`; the self-checking benches,
coverage and mutants; equivalence of every netlist to the RTL; the routed
block at 1.0 GHz with timing met in both modes at every corner; the static
drop, with a grid fed on every M6 strap; DRC and LVS; the hand-off views;
the Liberty boundary check and two copies timed flat; the scan shift
through all eight chains and the four-state reset simulation.

Open:

- SRAM clock lead: the registers that feed one SRAM spread by 23 to 30 ps
  at SS, wider than the 20 to 40 ps window, and the routed mean lead lies
  from 11.0 to 40.3 ps against the 30 ps aimed at, so single registers lie
  from -1.1 to 55.5 ps (`clock-report`). Hold at FF is met (+0.1 ps) by the
  sign-off timing check.
- Starting utilization: 59.6% of the L at the floorplan against 53%. The
  overlap-row statistics (design review R14) added 6,144 flops after the
  outline froze, and the outline is kept because the chip's array is planned
  on it.
- Hold at FF passes by 0.1 ps, which leaves no margin for the 4 to 6 ps that
  flat timing of a whole chip can add inside a block.
- Three mutants survive (`bank_scheduler` `write_pending` after a write, the
  enable of line buffer 1 without a window read, and the reset of one
  status hold counter in `event_packer`). Each was applied by hand and run
  against every bench run, and none is visible at the ports under any input
  that the specification allows (run 011).
- The write-back hazard of the top overlap set after a frame error
  (specification, Frame errors) is stated as free order but not covered by
  the bench.
- The chip must land an M8 strap on every block M6 strap, every 5.4 um, with
  via stacks at most 8 um apart (integration notes, Power), which is denser
  than the plan's 25 um.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout, simulation
and equivalence), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, cases, benches, sign-off checks of the sources with coverage and mutants, synthesis, equivalence, the flow through placement, floorplan checks and the early sign-off |
| `bash tb/run.sh [RUN ...]` | builds the benches in Verilator and runs every case |
| `python3 model/make_cases.py` | writes every case folder under `tests/cases/` |
| `make final` | synthesis to GDS, with a database and DEF per stage under `build/flow/` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and the pin-order file, under `build/views/` |
| `make signoff` | the whole sign-off run on the final layout, then every check of the project's own |

`build/` is not part of the repository; make it a link to a roomy folder, or
let the scripts create it. The project's own checks are described in
`checks/README.rst`.

## Documents

- `doc/specification.rst`: what the block computes, its structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, word layouts and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan and how each is covered
- `doc/integration.rst`: what the chip provides around each copy
- `runs/`: the run table and a record of each run that decided something
