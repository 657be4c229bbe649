# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7 at 1.0 GHz. A chip
arrays sixteen copies, each owning a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. Every cycle a copy corrects
four pixels, finds electron events in 3 x 3 windows with its neighbours' edge
pixels, keeps each pixel's offset, variance and event count in eight
256 x 256 SRAM banks, and streams events and count maps out of its north edge.

**Release 1.0 is commit b24dca8, and the block is not signed off.** The
release run (run 016) gave SIGNOFF PASS from the sign-off command, with all 27 checks
passing, and its release bars passed too; every project check passed but
the clock report. Two items stay open in `signoff/pending`,
each after the attempts recorded in `runs/`:

- SRAM clock lead: 7 of the 10 SRAMs lead every one of their input
  registers by 20 to 40 ps at SS; the latest registers of banks 0, 5 and 6
  lead by 42.5, 41.1 and 41.6 ps. The banks' 291 shared input registers
  still spread by about 15 ps across the band, and the flow aims the lead on
  its own extraction, which differs from the views' and sign-off's by up to
  3 ps (four attempts, run 014).
- Starting utilization: 59.6% of the L at the floorplan against 53%. The
  overlap-row statistics added about 3,100 um2 of flops after the outline
  froze, the outline is kept for the chip's array, and the line buffers have
  too few free slots to hold them (three attempts, run 012).

![Routed layout: eight banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture is the routed block of the release run, drawn from its final
DEF: the eight banks in two rows with their pin channels, line buffer 0 by
the notch and line buffer 1 over bank 1, the standard-cell rows (red), the
M3, M5 and M6 supply straps, and the halo and scan pins on the west and east
edges.

## Targets and results

Every figure comes from the release run (run 016, `make signoff` on a clean
checkout of commit b24dca8), unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | +107.6 ps (func), +390.1 ps (shift) | sign-off |
| Hold at FF | no violation, repaired 6 ps beyond the 8 ps uncertainty | +11.4 ps (func and shift) | sign-off |
| APB clock | 200 MHz | met (in the slack above) | sign-off |
| Throughput | 4 pixels a cycle | 4.000 pixels a cycle, back-to-back frames | bench `workload` |
| Function | bit-exact against the model | 12 of 12 bench runs on the RTL and on both netlists from random starts; two-copy bench passes | sign-off `bench`, `gatesim`; `tb/run.sh` |
| Clock insertion, skew at SS | at most 350 ps, 80 ps; the flow aims 5% under | 325.6 ps and 76.0 ps over every sink, SRAM pins included (`clock-report`); 282.8 ps mean, 57.6 ps over registers (sign-off) | project check, sign-off |
| SRAM clock lead over its input registers, at SS | 20 to 40 ps | 23.0 to 42.5 ps; banks 0, 5 and 6 leave the window (open) | `clock-report` |
| Hold buffers | as few as the clock tree allows | 8,270: 2,773 on scan inputs, 128 on SRAM inputs, 5,369 functional (18,522 in run 011) | `clock-report` |
| Global-route overflow | none before detailed routing | 1 track on 1 edge (60 in run 011); detailed routing ends with no violation | flow log |
| Cells | about 50,000 (estimate); at most 150,000 by the sign-off limit | 55,296 synthesized, 71,385 placed without fillers | sign-off `size`, `placement` |
| Starting utilization inside the L | 53% | 59.6% at the floorplan (open), 62.4% routed | floorplan check |
| SLVT share | at most 32% | 5.5% of cells | floorplan check |
| Routing layers | M1 to M6, nothing on M7 | 0 shapes above M6 | sign-off `routing` |
| Static IR drop | at most 1.25% per rail | VDD 0.572%, VSS 0.769% (estimate: SRAM power is the specification's) | sign-off `ir` |
| Power at TT, workload | none set | 78.7 mW (estimate, as above) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passed | sign-off `drc`, `lvs` |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists proved | sign-off `equiv`, `rtl`; `equivalence-final` |
| Coverage | 90% of lines and branches | 98.97%, 98.48% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 96.7%, 90.0% | sign-off `mutants` |
| Liberty boundary times | within 10 ps of the routed block | worst 0.8 ps (SS), 0.5 ps (TT), 0.3 ps (FF) over 1,144 times on 312 ports | `liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF | met in both modes; worst halo setup +469.8 ps (SS), worst hold +101.7 ps (halo, FF) | `pair-timing` |
| Outline | frozen bounding box at most 70,950 um2 | 70,947 um2 (304.128 x 233.280 um) | sign-off `goals` |

## What is closed and what is open

Closed in this release:

- the specification, interface guide and review table, with every finding
  covered by a bench run or a flow run (R9 and R19, the SRAM clock lead,
  still open);
- the reference model, its cases and the self-checking benches, with
  coverage and mutants, and the free-order write-back after a frame error
  (review finding R13) covered by the bench;
- equivalence of the synthesized and routed netlists to the RTL;
- the routed block at 1.0 GHz with setup and hold met in both modes at every
  corner, hold repaired after routing to 6 ps beyond the uncertainty by a
  scripted ECO stage;
- scan chains ordered on the clock tree, which took the hold buffers on scan
  inputs from 14,693 to 2,773, and the scan shift through all eight chains;
- the clock tree under its targets with 7% and 5% to spare at SS;
- the static drop with a sparser chip feed (112 M7 tracks a copy in place of
  448), DRC and LVS;
- the hand-off views, with constraints that read on their own and an L-shaped
  abstract, and their check;
- the Liberty boundary check and two copies timed flat, on the same database
  that the sign-off command judged.

Open:

- SRAM clock lead and starting utilization, as above (`signoff/pending`).
- Global routing still overflows by one track on one edge before detailed
  routing, over the mouth of the channel between banks 0 and 1, after six
  changes that took it down from 60 (run 014). Detailed routing ends clean.
- 5,369 hold buffers sit on functional paths, mostly register to register
  between stages under different clock gates; that class was not cured at
  its cause (run 014).
- Three mutants survive (`bank_scheduler` `write_pending` after a write, the
  enable of line buffer 1 without a window read, and the reset of one status
  hold counter in `event_packer`). None reaches a port under any input that
  the specification allows (run 011). A bench monitor at the SRAM pins
  caught the first two, but it binds into the design, which the sign-off
  command's design check refuses, so it was taken out.

The sign-off command's release bars (`signoff run ... --release`) passed on
the release build, 28 checks, with `record` within 2% of `runs/signoff.csv`.
They judge the command's own checks only, not the project's rows in
`signoff/pending`, which stay open.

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
| `bash .ci/run` | the test command: model self-test, cases, benches, sign-off checks of the sources with coverage and mutants, synthesis, equivalence, the flow through placement, floorplan checks and the early sign-off |
| `bash tb/run.sh [RUN ...]` | builds the benches in Verilator and runs every case |
| `python3 model/make_cases.py` | writes every case folder under `tests/cases/` |
| `make final` | synthesis to GDS, with the timing ECO after routing, and a database and DEF per stage under `build/flow/` |
| `make handoff` | every hand-off view of the final database, under `build/views/` |
| `make signoff` | the whole sign-off run on the final layout, then every check of the project's own |

`make handoff` writes the GDS, the LEF abstract with the L as an overlap
polygon, the pin-order file, the routed netlist, Liberty models and SPEF at
SS, TT and FF, and constraints of each mode at each corner with the port
budgets as plain numbers. The integration notes say what each is for.

`build/` is not part of the repository; make it a link to a roomy folder, or
let the scripts create it. The project's own checks are described in
`checks/README.rst`.

## Documents

- `doc/specification.rst`: what the block computes, its structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, word layouts and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan and how each is covered
- `doc/integration.rst`: what the chip provides around each copy, and how to time it
- `runs/`: the run table and a record of each run that decided something
