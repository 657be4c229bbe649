# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7 at 1.0 GHz. A chip
arrays sixteen copies, each owning a 128 x 128-pixel sector of a 512 x 512
direct-electron sensor read at 200,000 frames/s. Every cycle a copy corrects
four pixels, finds electron events in 3 x 3 windows with its neighbours' edge
pixels, keeps each pixel's offset, variance and event count in eight
256 x 256 SRAM banks, and streams events and count maps out of its north edge.

**Release 1.2 is commit cf7dbd7, and the block is not signed off.** The
release run (run 024) gave SIGNOFF PASS from the sign-off command, with all
28 checks passing, and its release bars passed too. Every project check
passed, the clock report and the boundary check of the new scan shift models
included. One item stays open in `signoff/pending`:

- Starting utilization: 56.8% of the L at the floorplan against 53% (59.6% in
  release 1.0). The overlap-row statistics added about 3,100 um2 of flops
  after the outline froze, and the outline is kept for the chip's array.
  Release 1.1 removed the state that the design held twice and set the event
  FIFO to 16 words. A schedule that keeps the overlap statistics in spare
  line-buffer words needs about 2,790 flops of staging to survive frame
  errors and would start near 54.2% (runs 012 and 017).

Release 1.2 adds Liberty models of the scan shift mode to the hand-off (run
020) and orders the scan chains by the clock stages that neighbouring flops
share, which took the hold buffers from 5,542 to 4,116 (run 021). The RTL is
that of release 1.1.

Release 1.1 was commit 2993c70 (run 019) and release 1.0 commit b24dca8 (run
016). Both still build from their own commits: clean clones rebuilt their
final layouts, 1.1 to the same database and 1.0 with the same ECO figures
(run 024).

![Routed layout: eight banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture is the routed block of the release run, drawn from its final
DEF: the eight banks in two rows with their pin channels, line buffer 0 by
the notch and line buffer 1 over bank 1, the standard-cell rows (red), the
M3, M5 and M6 supply straps, and the halo and scan pins on the west and east
edges.

## Targets and results

Every figure comes from the release run (run 024, `make signoff` on a clean
checkout of commit cf7dbd7), unless a row names another run. Sign-off
figures are the worst over every path, pin or point that the check covers.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz | +103.0 ps (func), +396.6 ps (shift), worst path of each mode | sign-off `slack` |
| Hold at FF | no violation, repaired 6 ps beyond the 8 ps uncertainty | +5.7 ps (func and shift), worst path of each mode, a scan step; below the 6 ps by 0.3 ps (see Open) | sign-off `slack` |
| APB clock | 200 MHz | met (in the slack above) | sign-off `slack` |
| Throughput | 4 pixels a cycle | 4.000 pixels a cycle, back-to-back frames | bench `workload` |
| Function | bit-exact against the model | 12 of 12 locked bench runs on the RTL and on both netlists from four start states each; the extra run `event_burst` and the two-copy bench pass on the RTL | sign-off `bench`, `gatesim`; `tb/run.sh` |
| Clock insertion, skew at SS | at most 350 ps, 80 ps; the flow aims 5% under | 257.5 to 324.0 ps and 66.5 ps over every `clk` sink, SRAM pins included | `clock-report` |
| SRAM clock lead over its input registers, at SS | 20 to 40 ps | 21.0 to 36.9 ps over all 10 SRAMs and every input register | `clock-report` |
| Hold buffers | as few as the clock tree allows | 4,116: 828 on scan inputs, 146 on SRAM inputs, 3,142 functional (5,542 in release 1.1, 8,270 in 1.0) | `clock-report` |
| Global-route overflow | none before detailed routing | 5 gcell edges one track over the capacity left after the pin-access reserve, each with free tracks; detailed routing ends with no violation | flow log |
| Cells | about 50,000 (estimate); at most 150,000 by the sign-off limit | 44,883 synthesized (buffers and ties aside), 56,437 in the final layout without fillers | sign-off `size`, floorplan check |
| Starting utilization inside the L | 53% | 56.8% at the floorplan (open), 58.9% routed | floorplan check |
| SLVT share | at most 32% | 6.4% of the final layout's cells | floorplan check |
| Routing layers | M1 to M6, nothing on M7 | 0 shapes above M6 | sign-off `routing` |
| Static IR drop | at most 1.25% per rail | VDD 0.756%, VSS 0.857%, worst point of each rail (estimate: SRAM power is the specification's) | sign-off `ir` |
| Power at TT, workload | none set | 77.2 mW for the whole block (estimate, as above) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the 149 windows of the 744 that the command drew, and none in six more draws on this layout (run 024) and six on that of release 1.1 (run 022); LVS passed on the whole layout | sign-off `drc`, `lvs` |
| Equivalence | netlists equal to the RTL | synthesized netlist proved against the RTL and the routed one against it, with 31 threshold registers left to random runs by the command's RTL check; the project's own check proves the routed netlist equal to the RTL | sign-off `equiv`, `rtl`; `equivalence-final` |
| Coverage | 90% of lines and branches | 98.96%, 98.46% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 96.7%, 90.0% with the extra run; 93.3%, 85.0% by the locked bench alone, which the release bars count | sign-off `mutants` |
| Liberty boundary times | within 10 ps of the routed block | worst 0.7 ps (SS), 0.4 ps (TT), 0.4 ps (FF) over 1,144 times on 312 ports, for the functional and the scan shift models alike | `liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF | met in both modes; worst setup +479.5 ps (scan, SS), worst hold +99.5 ps (halo, FF) | `pair-timing` |
| Outline | frozen bounding box at most 70,950 um2 | 70,947 um2 (304.128 x 233.280 um) | sign-off `goals` |

## What is closed and what is open

Closed in release 1.2:

- Liberty models of the scan shift mode at SS, TT and FF beside the
  functional ones, named by mode and corner, held within 10 ps of the routed
  block by the boundary check and read by the hand-off check; the integration
  notes say how to time `scan_in` to `scan_out` across an abutment with them
  (run 020);
- the scan hold buffers: all of them sat on steps between clock leaves that
  part three or more stages up, and the chains now take the leaves that
  share the most clock path one after another, so scan hold buffers fell
  from 2,305 to 828 (run 021, `make scan-steps`);
- six more DRC draws (`--seed` 1 to 6) on this release's database and six
  on that of release 1.1, all clean (runs 022 and 024);
- proofs that the units of the mutant proofs rely on: nothing reaches the
  banks or the event packer while the banks are cleared, and the lane
  copies of release 1.0 equal the working set whenever a lane reads them
  (run 023).

Closed in release 1.1 and kept: the area recovery that the frozen outline
allows without moving the overlap statistics (run 017), the SRAM clock lead
over every input register (run 018), and everything that release 1.0
closed: the specification, interface guide and review table, the model and
benches with coverage and mutants, equivalence, timing in both modes at
every corner with hold repaired after routing, the clock tree under its
targets, the static drop with the sparse chip feed, DRC and LVS, the
hand-off views and their checks, and two copies timed flat, all on the same
database that the sign-off command judged.

The sign-off command's RTL check left 31 compare points, the tau x variance
registers `threshold_5` of the four lanes, to 20,000 random cycles. The
project's `equivalence-final` check proves the routed netlist equal to the
RTL at every output from reset, with `scan_en` held low, and `make
equivalence` does the same for the synthesized netlist, so both cover those
registers.

Open:

- Starting utilization, as above (`signoff/pending`).
- Global routing ends with five gcell edges one track over the capacity
  left after the quarter of M2 to M4 kept for pin access (three in release
  1.1; the longer scan steps added two). Each of them still has free
  tracks, and detailed routing ends clean. Six changes to the route did not
  remove the last edge (run 018).
- The worst hold slack at FF is +5.7 ps, on a scan step between two leaves
  of one clock gate, 0.3 ps short of the 6 ps that the flow keeps beyond the
  uncertainty for flat timing at the chip. The ECO's own extraction read
  +6.5 ps there. Two copies timed flat meet hold by 99.5 ps across the
  abutment.
- 3,142 hold buffers sit on functional paths, most between pipeline stages
  under different clock gates, whose clock paths part near the root. Two
  attempts at that cause, grouping such gates on shared buffers (runs 017
  and 021), raised skew and pushed SRAM leads out, so neither was kept.
- The lanes' change of release 1.1 is not proved equal to release 1.0 by
  the checker: the proof stays undecided. The invariant under it is proved,
  and the last step from it is argued in `checks/README.rst` (run 023).
- Three mutants survive: `bank_scheduler` `write_pending` stuck after a
  write, the enable of line buffer 1 without a window read, and the reset of
  one status hold counter in `event_packer`. Their proofs at the ports of
  their units stay undecided, so `make prove-mutants` fails, and by reading
  none reaches a port, so no bench case kills one (run 023).
- The study of the overlap statistics in the line buffers exists on paper
  only (specification, Overlap statistics in the spare words).

The sign-off command's release bars (`signoff run ... --release`) passed on
the release build, 29 checks, with `record` within 2% of
`runs/signoff.csv` and mutants at 93.3% and 85% by the locked bench alone
(run 024). They judge the command's own checks only, not the project's row
in `signoff/pending`, which stays open.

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
- `runs/`: the run table and a record of each run that decided something
