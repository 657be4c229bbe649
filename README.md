# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7 at 1.0 GHz. A chip
arrays sixteen copies, each owning a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. Every cycle a copy corrects
four pixels, finds electron events in 3 x 3 windows with its neighbours' edge
pixels, keeps each pixel's offset, variance and event count in eight
256 x 256 SRAM banks, and streams events and count maps out of its north edge.

![Routed layout: banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture shows the routed block of runs 006 and 008 (layout of commit
c86b46c) as cell density
over the L-shaped outline: the eight banks in two rows with paired pin
channels, the two line buffers in the band between them, the logic above the
empty southwest notch, and the M6 supply straps.

**The design is not signed off.** The last whole sign-off run (run 008)
ended in SIGNOFF OPEN: 27 checks pass and the static IR drop is open. The
open items are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | +37.9 ps (func), +507.8 ps (shift) | run 008 |
| Hold at FF | no violation | +4.6 ps | run 008 |
| APB clock | 200 MHz | met (in the slack above) | run 008 |
| Throughput | 4 pixels a cycle | 4.000 pixels a cycle, back-to-back frames | run 008, bench `workload` |
| Function | bit-exact against the model | 11 of 11 bench runs on the RTL and on both netlists from random starts; two-copy bench passes | run 008, `tb/run.sh` |
| Clock insertion, skew | at most 350 ps, 80 ps | 264 ps mean and 27 ps over registers (sign-off); 285 ps and 60 ps over every sink (`clock-report`) | run 008 |
| SRAM clock lead over their input registers | 20 to 40 ps | 8.1 to 51.8 ps over single registers; 19 SRAM and corner pairs leave the window | run 008, `clock-report` |
| Cells | about 50,000 planned, ceiling 100,000 | 38,105 synthesized, 53,430 placed | run 008 |
| Starting utilization inside the L | 53% | 52.8% at the floorplan, 55.5% routed | runs 003, 008 |
| SLVT share | at most 32% | 7.0% of cells | run 008 |
| Routing layers | M1 to M6, nothing on M7 | 0 shapes above M6 | run 008 |
| Static IR drop | at most 1.25% per rail | VDD 2.68%, VSS 2.79% (a grid not yet committed read 0.77% and 1.156%) | runs 008, 007 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passed | run 008 |
| Equivalence | netlists equal to the RTL | synthesized, placed and routed netlists proved | run 008, `make equivalence-final` |
| Coverage | 90% of lines and branches | 99.3%, 98.5% | run 008 |
| Mutants | 85% of all, 70% of control | 96.7%, 90.0% | run 008 |
| Liberty boundary times | within 10 ps of the routed block | worst 0.8 ps (SS), 0.5 ps (TT), 0.3 ps (FF) | run 008, `make liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF | worst hold +81.8 ps (scan, FF), worst setup +556.8 ps (halo, SS) | run 008, `make pair-timing` |

Every figure names the run that made it (`runs/`). Runs 006 and 008 timed the
layout that the flow of commit 3af7b01 built; the outline frozen at commit
31b6c34 has the same values, and the RTL has not changed since commit 894d946.

## What is closed and what is open

Closed: the specification, interface guide and review table; the reference
model and its cases; the RTL, frozen at commit 31b6c34 with the outline of
304.128 x 233.280 um and a 106.272 x 92.880 um notch (61,076 um2 inside the
L); the self-checking benches, coverage and mutants; equivalence of every
netlist to the RTL; the routed block at 1.0 GHz with timing met in both modes
at every corner; DRC and LVS; the hand-off views; the Liberty boundary check
and two copies timed flat.

Open:

- Static IR drop: 2.7% against the block's 1.25% share. The feed points on
  every second M6 strap pair push the current of the unfed rows and of the
  SRAMs through thin M5 straps. A denser grid with a feed on every M6 strap
  passed the drop check at 0.77% and 1.156%, but it leaves one track of
  global-route overflow and has had no whole sign-off run, so it is not
  committed (run 007). It would also ask the chip for M8 straps every 5.4 um
  and via stacks every 8 um.
- SRAM clock lead: the tree aims the mean lead of each SRAM's input registers
  into 20 to 40 ps, but the registers of one SRAM spread by 10 to 14 ps, so
  single registers lie from 8.1 to 51.8 ps (`clock-report`).
- The write-back hazard after a frame error (specification, Frame errors) is
  stated but not covered by the bench.
- `make signoff` has not been run from a clean checkout as one command; its
  stages and checks were run one at a time on the layout of run 008.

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
