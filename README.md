# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7 at 1.0 GHz. A chip
arrays sixteen copies, each owning a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. Every cycle a copy corrects
four pixels, finds electron events in 3 x 3 windows with its neighbours' edge
pixels, keeps each pixel's offset, variance and event count in eight
256 x 256 SRAM banks, and streams events and count maps out of its north edge.

**Release 1.1 is commit 2993c70, and the block is not signed off.** The
release run (run 019) gave SIGNOFF PASS from the sign-off command, with all
28 checks passing, and its release bars passed too. Every project check
passed, the clock report included. One item stays open in `signoff/pending`:

- Starting utilization: 56.8% of the L at the floorplan against 53% (59.6% in
  release 1.0). The overlap-row statistics added about 3,100 um2 of flops
  after the outline froze, and the outline is kept for the chip's array.
  Release 1.1 removed the state that the design held twice and set the event
  FIFO to 16 words. A schedule that keeps the overlap statistics in spare
  line-buffer words needs about 2,790 flops of staging to survive frame
  errors and would start near 54.2% (runs 012 and 017).

Release 1.0 was commit b24dca8 (run 016). It still builds from its own
commit: a clean clone of it rebuilt its final layout with the same ECO
figures (run 019).

![Routed layout: eight banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture is the routed block of the release run, drawn from its final
DEF: the eight banks in two rows with their pin channels, line buffer 0 by
the notch and line buffer 1 over bank 1, the standard-cell rows (red), the
M3, M5 and M6 supply straps, and the halo and scan pins on the west and east
edges.

## Targets and results

Every figure comes from the release run (run 019, `make signoff` on a clean
checkout of commit 2993c70), unless a row names another run. Sign-off
figures are the worst over every path, pin or point that the check covers.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | +106.5 ps (func), +391.8 ps (shift), worst register path of each mode | sign-off `slack` |
| Hold at FF | no violation, repaired 6 ps beyond the 8 ps uncertainty | +7.9 ps (func and shift), worst path of each mode | sign-off `slack` |
| APB clock | 200 MHz | met (in the slack above) | sign-off `slack` |
| Throughput | 4 pixels a cycle | 4.000 pixels a cycle, back-to-back frames | bench `workload` |
| Function | bit-exact against the model | 12 of 12 locked bench runs on the RTL and on both netlists from four start states each; the extra run `event_burst` and the two-copy bench pass on the RTL | sign-off `bench`, `gatesim`; `tb/run.sh` |
| Clock insertion, skew at SS | at most 350 ps, 80 ps; the flow aims 5% under | 259.3 to 321.3 ps and 62.0 ps over every `clk` sink, SRAM pins included | `clock-report` |
| SRAM clock lead over its input registers, at SS | 20 to 40 ps | 20.3 to 38.1 ps over all 10 SRAMs and every input register | `clock-report` |
| Hold buffers | as few as the clock tree allows | 5,542: 2,305 on scan inputs, 135 on SRAM inputs, 3,102 functional (8,270 in release 1.0) | `clock-report` |
| Global-route overflow | none before detailed routing | 3 gcell edges one track over the capacity left after the pin-access reserve, each with free tracks; detailed routing ends with no violation | flow log (run 018) |
| Cells | about 50,000 (estimate); at most 150,000 by the sign-off limit | 44,883 synthesized (buffers and ties aside), 57,817 in the final layout without fillers | sign-off `size`, floorplan check |
| Starting utilization inside the L | 53% | 56.8% at the floorplan (open), 59.1% routed | floorplan check |
| SLVT share | at most 32% | 6.9% of the final layout's cells | floorplan check |
| Routing layers | M1 to M6, nothing on M7 | 0 shapes above M6 | sign-off `routing` |
| Static IR drop | at most 1.25% per rail | VDD 0.747%, VSS 0.847%, worst point of each rail (estimate: SRAM power is the specification's) | sign-off `ir` |
| Power at TT, workload | none set | 77.2 mW for the whole block (estimate, as above) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the 149 windows of the 744 that the command drew; LVS passed on the whole layout | sign-off `drc`, `lvs` |
| Equivalence | netlists equal to the RTL | synthesized netlist proved against the RTL and the routed one against it, with 31 threshold registers left to random runs by the command's RTL check; the project's own check proves the routed netlist equal to the RTL | sign-off `equiv`, `rtl`; `equivalence-final` |
| Coverage | 90% of lines and branches | 98.96%, 98.46% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 96.7%, 90.0% with the extra run; 93.3%, 85.0% by the locked bench alone, which the release bars count | sign-off `mutants` |
| Liberty boundary times | within 10 ps of the routed block | functional models: worst 0.9 ps (SS), 0.6 ps (TT), 0.5 ps (FF) over 1,144 times on 312 ports; shift models the same (run 020) | `liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF | met in both modes; worst setup +484.2 ps (scan, SS), worst hold +85.5 ps (halo, FF) | `pair-timing` |
| Outline | frozen bounding box at most 70,950 um2 | 70,947 um2 (304.128 x 233.280 um) | sign-off `goals` |

## What is closed and what is open

Closed in release 1.1:

- the area recovery that the frozen outline allows without moving the
  overlap statistics: the lanes select the gains and tau from the working
  registers, the bank update read moved to stage 7, the packer's output
  register counts as the head place, and the event FIFO holds 16 words (run
  017); the specification states what 16 words change under back-pressure;
- the SRAM clock lead, which every SRAM now meets over every input register
  (run 018);
- an ECO fault that left nets without wires when a repair round found
  nothing to mend (run 018);
- a review of the new schedule and of the study of the overlap statistics in
  the line buffers (review findings R20 to R24), and an extra bench run,
  `event_burst`, that catches two mutants of the new packer;
- everything that release 1.0 closed: the specification, interface guide and
  review table, the model and benches with coverage and mutants, equivalence,
  timing in both modes at every corner with hold repaired after routing, the
  scan chains ordered on the clock tree and shifted through all eight, the
  clock tree under its targets (insertion 321.3 ps and skew 62.0 ps at SS, 8%
  and 22% under), the static drop with the sparse chip feed, DRC and LVS, the
  hand-off views and their check, the Liberty boundary check and two copies
  timed flat, all on the same database that the sign-off command judged.

The sign-off command's RTL check left 31 compare points, the tau x variance
registers `threshold_5` of the four lanes, to 20,000 random cycles. The
project's `equivalence-final` check proves the routed netlist equal to the
RTL at every output from reset, with `scan_en` held low, and `make
equivalence` does the same for the synthesized netlist, so both cover those
registers.

Open:

- Starting utilization, as above (`signoff/pending`).
- Global routing ends with three gcell edges one track over the capacity
  left after the quarter of M2 to M4 kept for pin access. Each of them still
  has free tracks, and detailed routing ends clean. Six changes to the
  route did not remove the last edge (run 018).
- 3,102 hold buffers sit on functional paths, most between pipeline stages
  under different clock gates. The cause is the clock path that two
  neighbouring gates do not share, about 128 ps on each side, which the 5%
  derates turn into about 13 ps of hold. One attempt, grouping such gates on
  shared buffers, took 364 of them away at the clock tree but raised skew and
  insertion and pushed SRAM leads out, so it was not kept (run 017).
- The lanes' change is not proved equal to release 1.0. The sequential
  equivalence checker gave no answer within 2,400 s. Both netlists of 1.1 are
  proved equal to the 1.1 RTL, every bench run passes, and a variant one cycle
  early fails 7 runs (run 017).
- Three mutants survive: `bank_scheduler` `write_pending` stuck after a
  write, the enable of line buffer 1 without a window read, and the reset of
  one status hold counter in `event_packer`. By reading the mutated logic
  none of them reaches a port (run 017); this was not proved.
- The study of the overlap statistics in the line buffers exists on paper
  only (specification, Overlap statistics in the spare words).

The sign-off command's release bars (`signoff run ... --release`) passed on
the release build, 29 checks, with `record` within 2% of `runs/signoff.csv`
and mutants at 93.3% and 85% by the locked bench alone (run 019). They judge
the command's own checks only, not the project's row in `signoff/pending`,
which stays open.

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
- `runs/`: the run table and a record of each run that decided something
