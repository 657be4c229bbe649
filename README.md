# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7. A chip arrays sixteen
copies, each owning a 128 x 128-pixel sector of a 512 x 512 direct-electron
sensor. Every cycle a copy corrects four pixels, finds electron events in
3 x 3 windows with its neighbours' edge pixels, keeps each pixel's offset,
variance and event count in eight 256 x 256 SRAM banks, and streams events
and count maps out of its north edge. One layout is signed off at two
grades: at the specification's 1.0 GHz, which reads the sensor at 200,000
frames/s, and at a 1.2 GHz grade (`clk` 0.833 ns, `pclk` 240 MHz), which
takes a sector's frame of 4,160 cycles in 3.47 us and so reads it at up to
288,000 frames/s.

**Release 1.4 is commit 340bb62, revision C, signed off at both grades on
one routed database, with one item left open.** Revision
C takes the statistics hold (the HOLD register at 0x024) into the RTL as an
ordinary register; revision B had added it to release 1.3 as a metal-only
ECO, and release 1.3 (commit fdadd31) holds that ECO flow. The spare cells
of 1.4 (966 cells in 61 groups, all tied) are there for the next metal-only
change. The release run (run 029) gave SIGNOFF PASS for the 1.0 GHz
configuration (`signoff/lambarene_ecp.toml`, 28 checks) and for the
grade's (`signoff/lambarene_ecp_g12.toml`, 28 checks), and the release
bars of both passed. Every project check passed at both grades. One item
stays open in `signoff/pending`:

- Starting utilization: 56.8% of the L at the floorplan against 53%
  (56.76%, 9,209 um2 of cells, the same as release 1.3), spares not counted
  (56.9% with them). The overlap-row statistics added about 3,100 um2 of
  flops after the outline froze, and the outline is kept for the chip's
  array (runs 012 and 017). The grade did not raise it (runs 028 and 029).

Earlier releases:

- Release 1.3, commit fdadd31 (run 027): the base of revision A with 934
  spare cells, and revision B as a metal-only ECO on them, each signed off
  by the command at 1.0 GHz. That commit holds revision B's ECO flow, which
  left the main line in 1.4. Open under 1.3: revision B's layout is proved
  only against the synthesis of its patched RTL; the proof against its RTL
  ran out of its 1,490 s budget (run 026) and ran out again in the rebuild, at 4,716 s of a 7,200 s budget (run 029). The
  rebuild of 1.3 from its commit gave the base's sign-off figures of run 027
  exactly, and revision B's only after one step was given run 026's list of
  changed registers (run 029).
- Release 1.2, commit cf7dbd7 (run 024): Liberty models of both modes and
  scan chains ordered by shared clock stages.
- Release 1.1, commit 2993c70 (run 019): the area recovery and the SRAM
  clock lead.
- Release 1.0, commit b24dca8 (run 016): the first signed-off layout.

![Routed layout: eight banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture is the routed layout of the release run, drawn from its final
DEF over the die: the eight banks in two rows with their pin channels, line
buffer 0 by the notch and line buffer 1 over bank 1, the standard-cell rows
(red), the M3, M5 and M6 supply straps, and a yellow circle round each of
the 61 spare groups.

## Targets and results

Every figure comes from the release run (run 029, `make signoff` on a clean
checkout, release commit 340bb62) unless a row names another run. Sign-off
figures are the worst over every path, pin or point that the check covers.
Where a target is the same at both grades, the grade's column says so.

| Target | At 1.0 GHz (specification) | At the 1.2 GHz grade | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns: +136.4 ps (func), +200.6 ps (shift) | 0.833 ns: +48.9 ps (func), +200.6 ps (shift) | sign-off `slack` |
| Hold at FF | no violation, repaired 7 ps beyond the 8 ps uncertainty and 8 ps more into the SRAMs: +9.8 ps, worst path of either mode | the same: +9.8 ps | sign-off `slack` |
| APB clock | 200 MHz: met (in the slack above) | 240 MHz: met | sign-off `slack` |
| Port budgets | halo and scan 500 ps, pixel input 400 ps, events and counts 550 ps, APB 2.0 ns | the same shares: 416.5, 416.5, 333.2 and 458.2 ps, APB 2.0 ns; hand-off port slacks within 0.05 ps of the sign-off constraints | constraints, `handoff-check` |
| Crossings and resets | at most one core period: 1.0 ns in func, 833 ps in shift | 833 ps in every mode | sign-off `crossings`, `exceptions` |
| Throughput | 4 pixels a cycle: 4.000, back-to-back frames | the same | bench `workload` |
| Function | bit-exact against the model: the 12 locked runs on the RTL and on both netlists from four start states each, and `hold` and `event_burst` on the RTL as extra runs; `hold` fails on revision A (run 028) | the same netlists; `halo`, `workload`, `pair` and `hold` also ran at 0.833 ns (run 028) | sign-off `bench`, `gatesim` |
| Clock insertion, skew at SS | at most 350 ps and 80 ps; the flow aims 5% under: 258.2 to 310.8 ps, 52.6 ps over every `clk` sink, SRAM pins included | the same tree | `clock-report` |
| SRAM clock lead over its input registers, at SS | 20 to 40 ps: 23.1 to 37.5 ps over all 10 SRAMs and every input register | the same | `clock-report` |
| Hold buffers | as few as the clock tree allows: 4,141 (1,205 on scan inputs, 296 on SRAM inputs, 2,640 functional), against 4,576 (1,001, 192, 3,383) in release 1.3 | the same layout | `clock-report` |
| SLVT cells | at most 32%: 11.8% of 57,400 cells (6.4% in release 1.3) | the same | floorplan check |
| Spare cells | near 1% of the cell area, every register within 25 um: 966 in 60 `clk` groups and one `pclk` group, 103.0 um2 (1.12%), farthest register 24.9 um from a group | the same | floorplan check |
| Global-route overflow | none before detailed routing: 4 gcell edges one track over the capacity left after the pin-access reserve, each with free tracks; detailed routing ends with no violation | the same | flow log, sign-off `routing` |
| Cells | about 50,000 (estimate), at most 100,000 by the sign-off limit: 44,463 synthesized (buffers and ties aside), 57,639 placed | the same | sign-off `size`, `placement` |
| Starting utilization inside the L | 53%: 56.8% at the floorplan (56.76%, 9,209 um2 of cells) without the spares, 56.9% with them (open); 59.1% routed | the same | floorplan check |
| Routing layers | M1 to M6, nothing on M7: 0 shapes above M6 | the same | sign-off `routing` |
| Static IR drop | at most 1.25% per rail: VDD 0.640%, VSS 0.712% (estimate: SRAM power is the specification's) | VDD 0.767%, VSS 0.853% at the grade's power (estimate) | sign-off `ir` |
| Power at TT, workload | none set: 77.3 mW (estimate), of which standard cells 22.7 mW | 87.2 mW (estimate), of which standard cells 27.2 mW | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's: 0 violations in the 149 windows of 744 that the command drew; LVS passed | the same layout, drawn again: 0 violations in the same 149 windows; LVS passed | sign-off `drc`, `lvs` |
| Equivalence | netlists equal to the RTL: the routed netlist proved against the synthesis, and against the RTL with 31 `threshold_5` registers left to random runs; the routed netlist proved against the RTL, HOLD included, by the project | the same netlists | sign-off `equiv`, `rtl`; `equivalence-final` |
| Coverage | 90% of lines and branches: 98.97%, 98.49% | the same sources | sign-off `coverage` |
| Mutants | 85% of all, 70% of control: 96.7%, 90.0%; at the release bars, by the locked bench alone, 93.3%, 85.0% | the same sources: 96.7%, 90.0%; at the release bars, by the locked bench alone, 93.3%, 85.0% | sign-off `mutants` |
| Liberty boundary times | within 10 ps of the routed block: worst 0.6 ps (SS), 0.4 ps (TT), 0.3 ps (FF) over 1,144 times on 312 ports, in both modes | the same models against the block under the grade's constraints: worst 0.6 ps (SS), 0.4 ps (TT), 0.3 ps (FF), so one set serves both grades | `liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF: worst setup +518.2 ps (scan, SS), worst hold +80.5 ps (halo, FF) | met: worst setup +351.2 ps (scan, SS), worst hold +80.5 ps (halo, FF) | `pair-timing` |
| Outline | frozen bounding box at most 70,950 um2: 70,947 um2 (304.128 x 233.280 um) | the same | sign-off `goals` |

## What is closed and what is open

Closed in release 1.4:

- the 1.2 GHz grade on the same outline, pins, macros and spare plan, with
  its own functional constraints and locked limits; the layout closes to the
  grade and is signed off at both grades, each with its project checks (runs
  028 and 029). No pipeline stage was added: 1.3's failing paths at the
  grade (147 endpoints, worst -73.3 ps in the correction lanes) closed by
  synthesis, placement and repair, so every port-visible cycle stays;
- revision C: the statistics hold in the RTL, the model and the cases, with
  `hold` as an extra bench run; revision B's ECO flow left the main line as
  a whole, and release 1.3 keeps it (specification and interface guide,
  section Revisions);
- one set of Liberty models serves both grades: the boundary check at the
  grade, with the grade's constraints, finds every time within 0.6 ps of
  the routed block, as at 1.0 GHz;
- the power breakdown at both grades, and the specification's Power section
  set against it (specification, Power);
- each SRAM's clock buffer is now sized by the range of its registers'
  leads, which keeps the first and last register inside the window, and no
  spare group is anchored over a macro or in a placement blockage, which
  keeps every register within the reach after detailed placement (run 029).

Closed in earlier releases and kept: spare cells and their plan (1.3);
Liberty models of both modes, the scan order, more DRC draws, the proofs
under the mutant and lane arguments (1.2); the area recovery and the SRAM
clock lead (1.1); and everything that 1.0 closed, from the specification to
two copies timed flat.

The sign-off command's RTL check left 31 compare points, the `threshold_5`
registers of the lanes, to random cycles. The project's `equivalence-final`
proves 1.4's routed netlist equal to its RTL, HOLD included, with `scan_en`
held low. That proof is about 1.4 alone.

Open:

- Starting utilization, as above (`signoff/pending`).
- Global routing ends with four gcell edges over the capacity left
  after the quarter of M2 to M4 kept for pin access. Each has free tracks,
  and detailed routing ends clean (run 018 tried six changes).
- 2,640 hold buffers sit on functional paths, most between pipeline
  stages under different clock gates (runs 017 and 021 tried that cause).
- The lanes' change of release 1.1 is not proved equal to release 1.0, and
  three mutants survive with undecided proofs (run 023).
- The study of the overlap statistics in the line buffers exists on paper
  only (specification, Overlap statistics in the spare words).
- Under release 1.3: revision B's proof against its RTL (above), and its
  register comparison, which on this machine's equivalence checker lists 13
  changed registers where run 026 listed 14 (run 029).
- DRC covers the windows that the command draws (149 of 744 on each
  configuration); no further draws were made on 1.4's layout.
- Releases 1.2, 1.1 and 1.0 were not rebuilt in this release.
- At the grade, placement's worst setup slack was -50.8 ps, 6.1% of the
  period against the 5% aimed at before routing, on one path of update lane
  3 (`residual_1[0]` to `square[12]`); the clock tree's repair sized it, and
  global route read +40.4 ps (run 029).
- Why the grade left fewer functional hold buffers and more on scan steps
  was not isolated (run 029).

The sign-off command's release bars (`signoff run ... --release`) passed on
both configurations of the release build (run 029). They judge the command's
own checks only, not the project's row in `signoff/pending`. The bench takes
twelve runs, so `hold` and `event_burst` are extra runs, which the release
bars do not count.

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
| `make final` | synthesis to GDS, closed to the 1.2 GHz grade, with the spare cells and the timing ECO after routing, and a database and DEF per stage under `build/flow/` |
| `make handoff` | every hand-off view under `build/views/` (1.0 GHz), and the grade's constraints under `build/g12/views/` with the other views linked |
| `make signoff` | the one database signed off at 1.0 GHz and at the grade, each by the command and then by every check of the project's own |
| `make checks-g12` | the clock report, the boundary check, two copies timed flat and the hand-off check under the grade's constraints |
| `make path-classes` | setup endpoints at a stage by the unit at each end |
| `make prove-mutants`, `make prove-lanes` | sequential proofs of the three surviving mutants and of the lanes against release 1.0; both stay undecided and fail (run 023) |

`make handoff` writes the GDS, the LEF abstract with the L as an overlap
polygon, the pin-order file, the routed netlist, SPEF at SS, TT and FF, and
Liberty models and constraints of each mode (functional and scan shift) at
each corner, the constraints with the port budgets as plain numbers. The
integration notes say what each is for and which belong to which grade.

`build/` is not part of the repository; make it a link to a roomy folder, or
let the scripts create it. The project's own checks are described in
`checks/README.rst`.

## Documents

- `doc/specification.rst`: what the block computes, its structure, floorplan, clocking and revisions
- `doc/interface.rst`: ports, registers, word layouts and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan and how each is covered
- `doc/integration.rst`: what the chip provides around each copy, and how to time it at each grade
- `runs/`: the run table and a record of each run that decided something
