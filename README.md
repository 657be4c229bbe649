# LAMBARENE-ECP

LAMBARENE-ECP is the streaming electron-counting sector engine of a 4D-STEM
camera processor, hardened as one flat macro on ASAP7. A chip arrays sixteen
copies, each owning a 128 x 128-pixel sector of a 512 x 512 direct-electron
sensor. Every cycle a copy corrects four pixels, finds electron events in
3 x 3 windows with its neighbours' edge pixels, keeps each pixel's offset,
variance and event count in eight 256 x 256 SRAM banks, and streams events
and count maps out of its north edge. One layout is closed at two
grades: at the specification's 1.0 GHz, which reads the sensor at 200,000
frames/s, and at a 1.2 GHz grade (`clk` 0.833 ns, `pclk` 240 MHz), which
takes a sector's frame of 4,160 cycles in 3.47 us and so reads it at up to
288,000 frames/s.

**Release 1.6 is commit 0c99711. It is not signed off, because the
starting utilization stands open in `signoff/pending` (56.6% of the L
against 53%).** Both configurations give SIGNOFF PASS on one routed
database, and every other project check passed at both grades. The release
mends one fault of release 1.5: a beat without `pix_tuser` outside a frame
set STATUS.FRAME_ERROR once the core had seen a COMMIT request, before the
frame start that applies it, where the interface guide has every beat
ignored until the first commit has been applied. The bench run
`beats_before_commit` covers it (run 033). Function otherwise, registers as
seen at the ports, outline, pins, macros, spare plan, flow and both grades
are those of release 1.5.

The release run (run 033) gave SIGNOFF PASS for the 1.0 GHz configuration
(`signoff/lambarene_ecp.toml`, 28 checks) and for the grade's
(`signoff/lambarene_ecp_g12.toml`, 28 checks) on the one routed
database, and the release bars of both passed (29 checks each) on commit 0c99711 with that build. The floorplan check ends OPEN on the pending
row and passes every other target.

One item stays open in `signoff/pending`:

- Starting utilization: 56.6% of the L at the floorplan against 53%
  (9,142 um2 of cells), spares not counted (56.8% with them). The
  overlap-row statistics added about 3,100 um2 of flops after the outline
  froze, and the outline is kept for the chip's array (runs 012 and 017).
  The event FIFO is at its smallest accepted depth, no state is held twice,
  and clock gates have replaced the enable multiplexers that they could
  (run 031).

Earlier releases, none of them signed off, since the starting-utilization
row stood open in each:

- Release 1.5, commit 2ec3acb (run 032): the SRAM clock gates and the
  power recovery, with the row at 56.7%. Commit ec7975c has the same design, flow and constraints, but its
  `runs/signoff.csv` holds release 1.4's figures, so its release bars fail
  `record`; 2ec3acb is the first commit with the release's own record.
- Release 1.4, commit 340bb62 (run 029): revision C and the 1.2 GHz grade
  on one layout. Rebuilt from its commit during release 1.5, it gave every one
  of run 029's 97 sign-off figures again at both grades, simulation times
  aside. The command's `record` check failed on both, because that commit's
  `runs/signoff.csv` holds release 1.3's figures for the 1.0 GHz
  configuration and no row for the grade's (run 032).
- Release 1.3, commit fdadd31 (run 027): the base of revision A with 934
  spare cells, and revision B as a metal-only ECO on them, each with SIGNOFF
  PASS from the command at 1.0 GHz. That commit holds revision B's ECO flow. Open
  under 1.3: revision B's layout is proved only against the synthesis of its
  patched RTL; the proof against its RTL ran out of its budget (runs 026 and
  029).
- Release 1.2, commit cf7dbd7 (run 024): Liberty models of both modes and
  scan chains ordered by shared clock stages.
- Release 1.1, commit 2993c70 (run 019): the area recovery and the SRAM
  clock lead.
- Release 1.0, commit b24dca8 (run 016): the first layout with SIGNOFF PASS.

![Routed layout: eight banks in two rows, line buffers between them, the notch empty at the southwest](doc/images/layout.png)

The picture is the routed layout of the release run, drawn from its final
DEF over the die: the eight banks in two rows with their pin channels, line
buffer 0 by the notch and line buffer 1 over bank 1, the standard-cell rows
(red), the M3, M5 and M6 supply straps, and a yellow circle round each of
the 60 spare groups.

## Targets and results

Every figure comes from the release run (run 033, `make signoff` on a clean
checkout of 8af1867, whose design, flow and constraints the release commit
0c99711 holds unchanged) unless a row names another run. Sign-off
figures are the worst over every path, pin or point that the check covers.
Where a target is the same at both grades, the grade's column says so.

| Target | At 1.0 GHz (specification) | At the 1.2 GHz grade | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns: +111.8 ps (func), +222.9 ps (shift) | 0.833 ns: +28.1 ps (func), +222.9 ps (shift) | sign-off `slack` |
| Hold at FF | no violation, repaired 7 ps beyond the 8 ps uncertainty and 8 ps more into the SRAMs: +10.2 ps, worst path of either mode | the same: +10.2 ps | sign-off `slack` |
| APB clock | 200 MHz: met (in the slack above) | 240 MHz: met | sign-off `slack` |
| Port budgets | halo and scan 500 ps, pixel input 400 ps, events and counts 550 ps, APB 2.0 ns | the same shares: 416.5, 416.5, 333.2 and 458.2 ps, APB 2.0 ns | constraints, `handoff-check` |
| Crossings and resets | at most one core period: 1.0 ns in func, 833 ps in shift | 833 ps in every mode | sign-off `crossings`, `exceptions` |
| Throughput | 4 pixels a cycle: 4.000, back-to-back frames | the same | bench `workload` |
| Function | bit-exact against the model: the 12 locked runs on the RTL and on both netlists from four start states each, and `hold`, `event_burst` and `beats_before_commit` on the RTL as extra runs; every run on the RTL checks that each SRAM's clock enable equals its `ce_in` | the same netlists | sign-off `bench`, `gatesim` |
| Clock insertion, skew at SS | at most 350 ps and 80 ps; the flow aims 5% under: 255.2 to 303.8 ps, 48.6 ps over every `clk` sink, SRAM pins included | the same tree | `clock-report` |
| SRAM clock lead over its input registers, at SS | 20 to 40 ps, through each SRAM's clock gate and buffer: 23.1 to 39.1 ps over all 10 SRAMs and every input register | the same | `clock-report` |
| Hold buffers | as few as the clock tree allows: 4,201 (1,085 on scan inputs, 283 on SRAM inputs, 2,833 functional), against 4,821 (1,055, 222, 3,544) in release 1.5 | the same layout | `clock-report` |
| SLVT cells | at most 32%: 10.9% of 56,842 cells (11.3% in release 1.5) | the same | floorplan check |
| Spare cells | near 1% of the cell area, every register within 25 um: 950 in 59 `clk` groups and one `pclk` group, 101.3 um2 (1.11%), farthest register 24.4 um from a group after detailed placement | the same | floorplan check |
| Global-route overflow | none before detailed routing: 3 gcell edges over the capacity left after the pin-access reserve, by 3 tracks, each with free tracks (53 in 1.5); detailed routing ends with no violation | the same | flow log, sign-off `routing` |
| Cells | about 50,000 (estimate), at most 100,000 by the sign-off limit: 44,441 synthesized, 57,079 placed | the same | sign-off `size`, `placement` |
| Starting utilization inside the L | 53%: 56.6% at the floorplan (9,142 um2 of cells) without the spares, 56.8% with them (open); 58.9% routed | the same | floorplan check |
| Routing layers | M1 to M6, nothing on M7: 0 shapes above M6 | the same | sign-off `routing` |
| Static IR drop | at most 1.25% per rail: VDD 0.702%, VSS 0.608% (estimate: SRAM power is the specification's and the views') | VDD 0.841%, VSS 0.728% at the grade's power (estimate) | sign-off `ir` |
| Power at TT, workload | none set: 55.2 mW (estimate; 55.6 mW in 1.5) | 60.7 mW (estimate; 61.2 mW in 1.5) | sign-off `power` |
| of which SRAMs' view energy | 9.5 mW (estimate, as in 1.5), beside the specification's fixed 26.0 mW | 11.1 mW (estimate, as in 1.5), beside the 26.0 mW | sign-off `power` |
| of which standard cells | aim 21.0 mW: 19.69 mW (20.15 mW in 1.5) | aim 25.0 mW: 23.56 mW (24.11 mW in 1.5) | sign-off `power` |
| DRC, LVS | no class of error beyond a stock block's: 0 violations in the 149 windows of 744 that the command drew; LVS passed | the same layout, drawn again: 0 violations in the same 149 windows; LVS passed | sign-off `drc`, `lvs` |
| Equivalence | netlists equal to the RTL: the routed netlist proved against the synthesis and against the RTL by the command, and against the RTL, the clock gates included, by the project | the same netlists | sign-off `equiv`, `rtl`; `equivalence-final` |
| Coverage | 90% of lines and branches: 98.99%, 98.53% | the same sources | sign-off `coverage` |
| Mutants | 85% of all, 70% of control: 93.3%, 95.0%; at the release bars, by the locked bench alone, 90.0%, 90.0% | the same sources: 93.3%, 95.0%; at the release bars, by the locked bench alone, 90.0%, 90.0% | sign-off `mutants` |
| Liberty boundary times | within 10 ps of the routed block: worst 0.8 ps (SS), 0.5 ps (TT), 0.3 ps (FF) over every time of both modes | the same models against the block under the grade's constraints: worst 0.8 ps (SS), 0.5 ps (TT), 0.3 ps (FF), so one set serves both grades | `liberty-boundary` |
| Two copies timed flat, halo and scan | setup and hold met at SS and FF: worst setup +467.1 ps (scan, SS), worst hold +77.0 ps (halo, FF) | met: worst setup +300.1 ps (scan, SS), worst hold +77.0 ps (halo, FF) | `pair-timing` |
| Outline | frozen bounding box at most 70,950 um2: 70,947 um2 (304.128 x 233.280 um) | the same | sign-off `goals` |

## What is closed and what is open

Closed in release 1.6:

- a beat without `pix_tuser` outside a frame no longer sets
  STATUS.FRAME_ERROR before the first commit after `rst_n` has been
  applied, including after the core has seen the COMMIT request; the
  reference model expects the bit clear for every such beat, and the bench
  run `beats_before_commit`, which failed on release 1.5, passes (run 033);
- five gaps in the interface guide and the specification: column 0 of a top
  overlap word when a frame start meets the old frame's update, sticky
  STATUS bits across `rst_n` alone, when CONFIGURED rises, when the two
  beats of a count word leave, and the `pclk` edge at which `pready` is
  high again after `presetn`.

Closed in earlier releases and kept: the SRAM clock gates, the gain-table
and write-register gates and both standard-cell power aims (1.5); the grade
and revision C (1.4); spare cells and their plan (1.3); Liberty models of
both modes, the scan order, the proofs under the mutant and lane arguments
(1.2); the area recovery and the SRAM clock lead (1.1); and everything that
1.0 closed, from the specification to two copies timed flat.

The sign-off command's RTL check left 32 compare points, the `threshold_5`
registers of the lanes, to random cycles. The project's `equivalence-final` proves 1.6's routed netlist
equal to its RTL with `scan_en` held low. That proof is about 1.6 alone.

Open:

- Starting utilization, as above (`signoff/pending`).
- Hold buffers: 4,201 (1,085 scan, 283 SRAM, 2,833 functional), fewer
  than 1.5's 4,821 on a new draw of the same flow. The write register's
  gate costs about 1,070 of them on the paths from the update buffer's
  gathered registers (run 031). The third attempt at their cause, the HB3
  and HB4 delay cells for hold repair alone, was not kept, because on 1.5
  its tree left four SRAMs outside the lead window (run 031).
- The stock floorplan step's setup repair uses cells that the flow bars
  everywhere else (INVxp33 and SLVT scan flops among them), because the
  flow's list of barred cells does not reach it (run 031).
- The grade's setup slack is +28.1 ps, against +40.1 ps in 1.5 and
  +48.9 ps in 1.4, on lane 2's multiply from its gain register. The change
  of 1.6 is a few gates, but it gives synthesis and placement a new draw,
  and this draw was not studied further (run 033).
- Two mutants survive, each opening an SRAM clock on cycles without an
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
- No earlier release was rebuilt in this release, and no DRC draws beyond
  the command's own were made on this layout.

The sign-off command's release bars (`signoff run ... --release`) passed on
both configurations at commit 0c99711, on the release build (run 033).
They judge the command's own checks only, not the project's row in
`signoff/pending`. The bench takes twelve runs, so `hold`, `event_burst`
and `beats_before_commit` are extra runs, which the release bars do not
count.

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
