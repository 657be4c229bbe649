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

**Release 1.5 is commit ec7975c, revision C with the power recovery, signed
off at both grades on one routed database, with one item left open.** Each
SRAM's clock now stops on the cycles on which the SRAM is not accessed,
through a clock gate of its own by the macro, and the working gain table and
the banks' write register load behind clock gates of their own. At TT on the
workload the standard cells draw 20.15 mW at 1.0 GHz and 24.11 mW at the
grade, under the aims of 21.0 and 25.0 mW (22.69 and 27.16 mW in 1.4); the
SRAM views' own energy, an estimate on the abstract view, fell from 28.6 to
9.5 mW and from 34.1 to 11.1 mW. Function, registers as seen at the ports,
outline, pins, macros, spare plan and both grades are those of release 1.4.

The release run (run 032) gave SIGNOFF PASS for the 1.0 GHz configuration
(`signoff/lambarene_ecp.toml`, 28 checks) and for the grade's
(`signoff/lambarene_ecp_g12.toml`, 28 checks) on the one routed database,
and the release bars of both passed (29 checks each). Every project check
passed at both grades. The 1.0 GHz command of that run was killed by the
kernel for memory while other runs shared the machine, and passed when run
again alone on the same build.

One item stays open in `signoff/pending`:

- Starting utilization: 56.7% of the L at the floorplan against 53%
  (9,156 um2 of cells, against 9,209 um2 in 1.4), spares not counted
  (56.8% with them). The overlap-row statistics added about 3,100 um2 of
  flops after the outline froze, and the outline is kept for the chip's
  array (runs 012 and 017). The gates that replaced enable multiplexers gave
  53 um2 back (run 031).

Earlier releases:

- Release 1.4, commit 340bb62 (run 029): revision C and the 1.2 GHz grade
  on one layout. Rebuilt from its commit in this release, it gave every one
  of run 029's 97 sign-off figures again at both grades, simulation times
  aside. The command's `record` check failed on both, because that commit's
  `runs/signoff.csv` holds release 1.3's figures for the 1.0 GHz
  configuration and no row for the grade's (run 032).
- Release 1.3, commit fdadd31 (run 027): the base of revision A with 934
  spare cells, and revision B as a metal-only ECO on them, each signed off
  by the command at 1.0 GHz. That commit holds revision B's ECO flow. Open
  under 1.3: revision B's layout is proved only against the synthesis of its
  patched RTL; the proof against its RTL ran out of its budget (runs 026 and
  029).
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
the 60 spare groups.

## Targets and results

Every figure comes from the release run (run 032, `make signoff` on a clean
checkout, release commit ec7975c) unless a row names another run. Sign-off
figures are the worst over every path, pin or point that the check covers.
Where a target is the same at both grades, the grade's column says so.

| Target | At 1.0 GHz (specification) | At the 1.2 GHz grade | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns: +131.1 ps (func), +235.5 ps (shift) | 0.833 ns: +40.1 ps (func), +235.5 ps (shift) | sign-off `slack` |
| Hold at FF | no violation, repaired 7 ps beyond the 8 ps uncertainty and 8 ps more into the SRAMs: +9.5 ps, worst path of either mode | the same: +9.5 ps | sign-off `slack` |
| APB clock | 200 MHz: met (in the slack above) | 240 MHz: met | sign-off `slack` |
| Port budgets | halo and scan 500 ps, pixel input 400 ps, events and counts 550 ps, APB 2.0 ns | the same shares: 416.5, 416.5, 333.2 and 458.2 ps, APB 2.0 ns | constraints, `handoff-check` |
| Crossings and resets | at most one core period: 1.0 ns in func, 833 ps in shift | 833 ps in every mode | sign-off `crossings`, `exceptions` |
| Throughput | 4 pixels a cycle: 4.000, back-to-back frames | the same | bench `workload` |
| Function | bit-exact against the model: the 12 locked runs on the RTL and on both netlists from four start states each, and `hold` and `event_burst` on the RTL as extra runs; every run on the RTL checks that each SRAM's clock enable equals its `ce_in` | the same netlists | sign-off `bench`, `gatesim` |
| Clock insertion, skew at SS | at most 350 ps and 80 ps; the flow aims 5% under: 272.5 to 331.3 ps, 58.8 ps over every `clk` sink, SRAM pins included | the same tree | `clock-report` |
| SRAM clock lead over its input registers, at SS | 20 to 40 ps, through each SRAM's clock gate and buffer: 20.4 to 39.2 ps over all 10 SRAMs and every input register | the same | `clock-report` |
| Hold buffers | as few as the clock tree allows: 4,821 (1,055 on scan inputs, 222 on SRAM inputs, 3,544 functional), against 4,141 (1,205, 296, 2,640) in release 1.4 | the same layout | `clock-report` |
| SLVT cells | at most 32%: 11.3% of 57,609 cells (11.8% in release 1.4) | the same | floorplan check |
| Spare cells | near 1% of the cell area, every register within 25 um: 950 in 59 `clk` groups and one `pclk` group, 101.3 um2 (1.11%), farthest register 25.1 um from a group after detailed placement, inside the reach and the 2 um that legalization may add | the same | floorplan check |
| Global-route overflow | none before detailed routing: 53 gcell edges over the capacity left after the pin-access reserve, by 53 tracks, each with free tracks (4 in 1.4); detailed routing ends with no violation | the same | flow log, sign-off `routing` |
| Cells | about 50,000 (estimate), at most 100,000 by the sign-off limit: 44,613 synthesized, 57,846 placed | the same | sign-off `size`, `placement` |
| Starting utilization inside the L | 53%: 56.7% at the floorplan (9,156 um2 of cells) without the spares, 56.8% with them (open); 59.0% routed | the same | floorplan check |
| Routing layers | M1 to M6, nothing on M7: 0 shapes above M6 | the same | sign-off `routing` |
| Static IR drop | at most 1.25% per rail: VDD 0.691%, VSS 0.687% (estimate: SRAM power is the specification's and the views') | VDD 0.828%, VSS 0.823% at the grade's power (estimate) | sign-off `ir` |
| Power at TT, workload | none set: 55.6 mW (estimate; 77.3 mW in 1.4) | 61.2 mW (estimate; 87.2 mW in 1.4) | sign-off `power` |
| of which SRAMs' view energy | 9.5 mW (estimate; 28.6 mW in 1.4), beside the specification's fixed 26.0 mW | 11.1 mW (estimate; 34.1 mW in 1.4), beside the 26.0 mW | sign-off `power` |
| of which standard cells | aim 21.0 mW: 20.15 mW (22.69 mW in 1.4) | aim 25.0 mW: 24.11 mW (27.16 mW in 1.4) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's: 0 violations in the 149 windows of 744 that the command drew, and in six further draws (seeds 1 to 6); LVS passed | the same layout, drawn again: 0 violations in the same 149 windows; LVS passed | sign-off `drc`, `lvs` |
| Equivalence | netlists equal to the RTL: the routed netlist proved against the synthesis and against the RTL by the command, and against the RTL, the new clock gates included, by the project | the same netlists | sign-off `equiv`, `rtl`; `equivalence-final` |
| Coverage | 90% of lines and branches: 98.99%, 98.53% | the same sources | sign-off `coverage` |
| Mutants | 85% of all, 70% of control: 93.3%, 95.0%; at the release bars, by the locked bench alone, 90.0%, 90.0% | the same sources: 93.3%, 95.0%; at the release bars, by the locked bench alone, 90.0%, 90.0% | sign-off `mutants` |
| Liberty boundary times | within 10 ps of the routed block: worst 0.7 ps (SS), 0.4 ps (TT), 0.3 ps (FF) over every time of both modes | the same models against the block under the grade's constraints: worst 0.7 ps (SS), 0.4 ps (TT), 0.3 ps (FF), so one set serves both grades | `liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF: worst setup +478.8 ps (scan, SS), worst hold +99.2 ps (halo, FF) | met: worst setup +311.8 ps (scan, SS), worst hold +99.2 ps (halo, FF) | `pair-timing` |
| Outline | frozen bounding box at most 70,950 um2: 70,947 um2 (304.128 x 233.280 um) | the same | sign-off `goals` |

## What is closed and what is open

Closed in release 1.5:

- the power breakdown of release 1.4 by unit, class, cell role and SRAM at
  both grades (run 030, `make power-breakdown`), and of release 1.5 (run
  032);
- each SRAM's clock stops when the SRAM is idle, through a clock gate of its
  own by the macro and then its own sized buffer, with a registered enable
  loaded a cycle ahead that equals `ce_in` in every cycle, which every
  simulation checks; the clock report reads the leads through the gate, and
  each SRAM pin traces to its gate in the routed netlist (runs 031 and 032);
- the working gain table and the banks' write register load behind clock
  gates of their own, in place of enable multiplexers (run 031);
- both standard-cell aims, 21.0 mW at 1.0 GHz and 25.0 mW at the grade
  (specification, Power);
- the cause of 1.4's move of hold buffers between classes (run 031);
- six further DRC draws on the release layout (run 032);
- placement at the grade within 5% of the period: the release's placed
  database has no endpoint under 0 ps with the grade's constraints (run
  032). Release 1.4's one long path was a draw of global placement, which
  stops with cells over the macros that detailed placement then pushes
  aside; stopping it at 1% overflow removed that on every seed tried but
  cost about 8 ps of routed setup, so the release keeps the default and
  the figure rests on its own draw (run 031);
- `design.json` names the constraints that the flow reads;
- the review of the plan (Q1 to Q5) and of the change (S1 to S3, T1, T2),
  each with the test or run that covers it (design review).

Closed in earlier releases and kept: the grade and revision C (1.4); spare
cells and their plan (1.3); Liberty models of both modes, the scan order,
the proofs under the mutant and lane arguments (1.2); the area recovery and
the SRAM clock lead (1.1); and everything that 1.0 closed, from the
specification to two copies timed flat.

The sign-off command's RTL check left 32 compare points, the `threshold_5`
registers of the lanes, to random cycles. The project's `equivalence-final` proves 1.5's routed netlist
equal to its RTL with `scan_en` held low. That proof is about 1.5 alone.

Open:

- Starting utilization, as above (`signoff/pending`).
- Global routing ends with 53 gcell edges over the capacity left after the
  quarter of M2 to M4 kept for pin access, against 4 in 1.4, most of them
  at capacity or one track over in the band between the bank rows. Each has
  free tracks, and detailed routing ends clean.
- The hold buffers rose from 4,141 to 4,821: the write register's gate
  costs about 1,070 on the paths from the update buffer's gathered
  registers, whose power is counted in the saving. The third attempt at
  their cause, the HB3 and HB4 delay cells for hold repair alone, cut 1.4's
  from 4,141 to 3,500 and 1.5's to 3,522, but on 1.5 its tree left four
  SRAMs outside the lead window and the grade's setup at +10.4 ps in the
  ECO, so it is not in the release (run 031).
- The stock floorplan step's setup repair uses cells that the flow bars
  everywhere else (INVxp33 and SLVT scan flops among them), because the
  flow's list of barred cells does not reach it (run 031).
- Clock insertion at SS reaches 331.3 ps, 1.2 ps under the flow's 332.5 ps,
  and the grade's setup slack is +40.1 ps against +48.9 ps in 1.4.
- Two new mutants survive, each opening an SRAM clock on cycles without an
  access: no port can see them, and the scheduler's enable checks, which
  would stop them, are not part of the netlist that the mutant check
  simulates. No bench run of the project makes a write wait a cycle for a
  read of its bank, which the pins cannot cause.
- Not tried for power: holding still the datapath inputs whose results are
  unused (run 030 bounds the overlap update's share at 0.16 mW), downsizing
  after routing, and resizing the clock feeders (0.95 mW in 1.4).
- The lanes' change of release 1.1 is not proved equal to release 1.0, and
  three mutants survive with undecided proofs (run 023).
- The study of the overlap statistics in the line buffers exists on paper
  only (specification, Overlap statistics in the spare words).
- Under release 1.3: revision B's proof against its RTL (above), and its
  register comparison (run 029).
- Releases 1.3, 1.2, 1.1 and 1.0 were not rebuilt in this release.

The sign-off command's release bars (`signoff run ... --release`) passed on
both configurations of the release build (run 032). They judge the command's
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
| `make power-breakdown` | the power of each configuration's sign-off run by unit, class, cell role and SRAM |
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
