# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7 at 1.0 GHz. A chip
arrays sixteen copies, each owning a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. Every cycle a copy corrects
four pixels, finds electron events in 3 x 3 windows with its neighbours' edge
pixels, keeps each pixel's offset, variance and event count in eight
256 x 256 SRAM banks, and streams events and count maps out of its north edge.

![Placed layout: banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture shows the placed design (commit 894d946, run 003): the L-shaped
outline with its empty southwest notch, the eight banks in two rows and the two
line buffers between them, with cell density in colour.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | worst slack +16.7 ps after placement, ideal clocks | run 003 |
| Throughput | 4 pixels a cycle | 4.000 pixels a cycle, back-to-back frames | bench run `workload` |
| Function | bit-exact against the model | 11 of 11 bench runs and the two-copy bench pass | `tb/run.sh` |
| Cells | about 50,000 planned, 100,000 ceiling | 38,115 synthesized (FIFO 31 words) | run 001 |
| Starting utilization inside the L | 53% | 52.8% at the floorplan, 53.7% placed | run 003 |
| SLVT share | at most 32% | 8.1% placed | run 003 |
| Outline | 1.3:1, notch 35% x 40% | 304.128 x 233.280 um, notch 106.272 x 92.880 um | run 001 |
| Equivalence | synthesized netlist equal to the RTL | proved | `make equivalence` |
| Coverage | 90% lines and branches | passed | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 80% of all (24 of 30), control passed | run 004 |
| Clock insertion and skew | at most 350 ps and 80 ps | not built yet | |
| Hold at FF, routing, DRC, LVS | clean | not built yet | |
| Static IR drop | at most 1.25% of the block's share | not run yet | |

Figures come from commit 894d946 and the runs recorded in `runs/`.

## What is closed and what is open

Closed: the specification, interface guide and review table; the reference
model and its cases; the full RTL at its final size; the self-checking bench,
which passes every run on the RTL; synthesis with equivalence to the RTL; and
the flow through detailed placement on the L-shaped floorplan, where placed
timing at SS meets the period.

Open: the mutant score (80%, the target is 85%), the clock tree, routing, GDS,
the whole sign-off run in both modes, the views for hand-off and the project's
own checks of scan shift, reset, Liberty boundaries and two copies timed flat.
The write-back hazard after a frame error (specification, Frame errors) is
stated but not covered by the bench. The design is not signed off.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout, simulation
and equivalence), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Python 3 and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, cases, benches, sign-off checks of the sources, synthesis, equivalence, flow through placement, floorplan checks and the early sign-off |
| `bash tb/run.sh [RUN ...]` | builds the benches in Verilator and runs every case |
| `python3 model/make_cases.py` | writes every case folder under `tests/cases/` |
| `make place` | synthesis, floorplan, placement, with a database and DEF per stage under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/lambarene_ecp.toml` | the sign-off run |

`build/` is not part of the repository; make it a link to a roomy folder, or
let the scripts create it.

## Documents

- `doc/specification.rst`: what the block computes, its structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, word layouts and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan and how each is covered
- `doc/integration.rst`: what the chip provides around each copy
- `runs/`: the run table and a record of each run that decided something
