029 Release 1.4: revision C at 1.0 GHz and at the 1.2 GHz grade
================================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran on a clean clone of
commit 340bb62, beside the locked copy, with an empty build folder. It built
revision C from synthesis to GDS, closed to the grade's constraints, and
signed the one database off twice: with `signoff/lambarene_ecp.toml` (the
specification's 1.0 GHz) and with `signoff/lambarene_ecp_g12.toml` (the
grade), each by the command and then by every check of the project's own.
The release commit is 340bb62. The release bars of each configuration ran on
the same build after its sign-off, with 4 threads beside the project checks.

Three earlier builds of this run, each from a clean clone, were stopped on a
fault that each found; see Earlier builds below. The commits after 340bb62
add this record and the documents, and change no design, flow or constraint
file. The grade's command noted that `design.json` names
`constraints/func.sdc` as the flow's constraints, which its functional mode
does not list; the flow reads the grade's through `FLOW_FUNC_SDC`.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Project checks
     - Release bars
   * - 1.0 GHz (`signoff/lambarene_ecp.toml`)
     - SIGNOFF PASS, 28 passed
     - all passed, every bad input refused
     - SIGNOFF PASS, 29 passed, `record` within 2%
   * - 1.2 GHz grade (`signoff/lambarene_ecp_g12.toml`)
     - SIGNOFF PASS, 28 passed
     - all passed, every bad input refused (clock report, boundary check, two copies flat, hand-off check)
     - SIGNOFF PASS, 29 passed, `record` within 2%

::

   SIGNOFF PASS lambarene_ecp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 1.0 GHz command exit 0, project checks exit 0
   SIGNOFF PASS lambarene_ecp_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 1.2 GHz command exit 0, project checks exit 0
   signoff: 1.0 GHz exit 0, 1.2 GHz exit 0
   SIGNOFF PASS lambarene_ecp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lambarene_ecp_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz grade
   * - Setup at SS, func / shift
     - +136.4 / +200.6 ps
     - +48.9 / +200.6 ps
   * - Hold at FF, func and shift
     - +9.8 ps
     - +9.8 ps
   * - Static drop, VDD / VSS
     - 0.640% / 0.712%
     - 0.767% / 0.853%
   * - Power at TT, workload (estimate)
     - 77.3 mW
     - 87.2 mW
   * - DRC (149 of 744 windows), stock-rule markers
     - 0, 92,295
     - 0, 92,295
   * - Coverage, lines / branches (release bars, own bench alone)
     - 98.97% / 98.49% (98.56% / 97.89%)
     - 98.97% / 98.49% (98.56% / 97.89%)
   * - Mutants, all / control (release bars, locked bench)
     - 96.7% / 90.0% (93.3% / 85.0%)
     - 96.7% / 90.0% (93.3% / 85.0%)
   * - Registers, crossings
     - 16,577, 1,130
     - 16,577, 1,130
   * - Cells synthesized (buffers and ties aside), placed
     - 44,463, 57,639
     - the same
   * - SLVT share of the cells
     - 11.8% (floorplan check)
     - the same
   * - Clock insertion, skew at SS
     - 258.2 to 310.8 ps, 52.6 ps
     - the same
   * - SRAM leads at SS
     - 23.1 to 37.5 ps
     - the same
   * - Hold buffers (scan, SRAM, functional)
     - 4,141 (1,205, 296, 2,640)
     - the same
   * - Liberty boundary, worst of SS / TT / FF
     - 0.6 / 0.4 / 0.3 ps
     - 0.6 / 0.4 / 0.3 ps (the same models)
   * - Two copies flat, worst setup at SS / hold at FF
     - +518.2 ps (scan) / +80.5 ps (halo)
     - +351.2 ps (scan) / +80.5 ps (halo)
   * - Hand-off port slacks against the sign-off constraints
     - within 0.05 ps
     - within 0.05 ps
   * - Starting utilization, routed utilization
     - 56.8% (56.76%), 59.1%
     - the same
   * - Spares
     - 966 cells in 60 `clk` groups and 1 `pclk` group, 103.0 um2, farthest register 24.9 um
     - the same
   * - Wire length, placed cell area
     - 904,710 um, 10,633.8 um2
     - the same

In both configurations the twelve locked runs passed on the RTL and, from
four start states each, on the synthesized and the routed netlist; the extra
runs `hold` and `event_burst` passed on the RTL (`SUMMARY test=hold: 18738
cycles, 6 frames, 448 of 448 event words, ...`, `BENCH PASS`).

Both configurations read the same design, layout and files, so the figures
that do not depend on the constraints (cells, area, wires, DRC, LVS) are the
same in both. The drop follows the power, which is higher at the grade.

Five worst paths
----------------

Setup at SS and hold at FF, from the sign-off timing reports of each mode
(slack, launch, capture). In each mode the five worst hold paths end at a
flop's scan input: they are scan steps, timed in the functional mode too.
Shift and hold do not depend on the grade, and their lists are the same in
both configurations.

Functional mode, setup at SS, 1.0 GHz (all from the `evt_tready` port, at
55% of the period, into the packer):

- +136.4 ps to `u_event_packer.evt_tvalid`
- +159.9 ps to the output clock gate `u_event_packer.u_output_gate.u_icg`
- +173.8 ps to `u_event_packer.level[2]`
- +174.2 ps to `u_event_packer.level[1]`
- +177.1 ps to the read clock gate `u_event_packer.u_read_gate.u_icg`

Functional mode, setup at SS, 1.2 GHz grade (all from update lane 3's
`k_2[3]`, the offset shifted by k):

- +48.9 ps `g_update[3].u_stat_update.k_2[3]` to `offset_new[9]`
- +49.1 ps to `offset_new[2]`
- +49.2 ps to `offset_new[1]`
- +49.3 ps to `offset_new[4]`
- +49.4 ps to `offset_new[7]`

Scan shift, setup at SS, both grades (the crossing from the shadow frame
count to the core's batch counter, bounded at 833 ps):

- +200.6 ps `u_apb_regfile.shadow_frames[1]` to `u_core_config.batch[0]`
- +205.6 ps to `batch[2]`
- +215.0 ps to `batch[4]`
- +226.5 ps to `batch[3]`
- +248.3 ps to `batch[1]`

Hold at FF, both modes and both grades (scan steps):

- +9.8 ps `g_update[0].u_stat_update.offset_difference[4]` to `offset_difference[10]`
- +10.1 ps `g_lane[1].u_correction_lane.gain[7]` to `gain[5]`
- +10.1 ps `g_update[1].u_stat_update.offset_difference[10]` to `offset_difference[7]`
- +10.5 ps `g_lane[0].u_correction_lane.product_high[0]` to `product_low[4]`
- +10.6 ps `g_lane[3].u_correction_lane.product_low[4]` to `product_low[5]`

Power
-----

The command's breakdown at TT on the workload, with the activity of the
routed netlist. The workload of the grade ran `clk` at the grade's period.
The power check's own log reads `the workload test=workload +period_ns=0.833
runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns` (the check
allows 1%; the simulation's own line reads `clk period 0.833 ns`), and
`runs pclk at 4.166 ns, and the mode func signs it off at 4.165 ns`: `pclk`
ran at five core periods, as the grade's constraints declare it.

.. list-table::
   :header-rows: 1

   * - Power at TT, workload
     - 1.0 GHz
     - 1.2 GHz grade
   * - Total (`power_mw`, estimate)
     - 77.31 mW
     - 87.21 mW
   * - Macros (`macro_power_mw`, estimate)
     - 54.61 mW
     - 60.05 mW
   * - of which the SRAM Liberty's energy, and the 26 mW added
     - 28.61 and 26.00 mW
     - 34.05 and 26.00 mW
   * - Standard cells (total less macros)
     - 22.69 mW
     - 27.16 mW
   * - Clock network, sequential, combinational
     - 7.43, 8.67, 6.59 mW
     - 8.89, 10.38, 7.89 mW
   * - Internal, switching, leakage
     - 40.76, 9.02, 1.53 mW
     - 48.87, 10.81, 1.53 mW
   * - Workload, energy
     - 22,089 ns, 1,707.6 nJ
     - 18,422 ns, 1,606.7 nJ

Internal, switching and leakage power cover the standard cells and the SRAM
Liberty's own energy per clock edge. The macro power adds to that energy
the specification's 3 mW per bank and 1 mW per line buffer, 26 mW for the
ten, which the command adds as `power.macro_mw`; that is why the three kinds
sum to 26 mW less than the total. The standard cells' share is the total
less `macro_power_mw`, and equals the sum of clock, sequential and
combinational power. Every figure that holds the macro power rests on the
SRAM models and is an estimate; the standard cells' share is measured on
the routed layout, glitches aside.

Hold buffers
------------

By class, from the clock report, against release 1.3 (the rebuild below for
the clock tree stage, run 027 for the final layout):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3
     - Release 1.4
   * - Clock tree repaired
     - 1,828
     - 1,870 (552 scan, 156 SRAM, 1,162 functional)
   * - Global route
     - (not read)
     - 3,616 (1,032, 192, 2,392)
   * - Final
     - 4,576 (1,001 scan, 192 SRAM, 3,383 functional)
     - 4,141 (1,205 scan, 296 SRAM, 2,640 functional)

The grade left 435 fewer hold buffers in all: 743 fewer on functional
paths, 204 more on scan steps and 104 more at the SRAMs. Hold is repaired
with the margins of 1.3 (7 ps, and 8 ps more at the SRAM clock pins), and the
worst hold at FF is +9.8 ps. The SRAMs now lead their registers by 23.1 to
37.5 ps, against 21.1 to 35.8 ps in 1.3, which leaves their inputs less hold
room and accounts for more buffers there. The cause of the functional and
scan changes was not isolated in this run: the grade's repair sizes and
swaps cells for setup at 833 ps before each hold repair (11.8% of the cells
are SLVT, against 6.4% in 1.3), and the netlist (revision C) and the tree
differ as well.

Paths before and after closure
------------------------------

`make path-classes` lists every setup endpoint under a slack limit at SS
under the grade's constraints, by the unit at each end.

Before: release 1.3's placed database (the rebuild below, placed for
1.0 GHz), timed at 0.833 ns with ideal clocks; 147 endpoints under 0 ps,
the same list as run 028's:

::

   -73.3 ps     34 endpoints  g_lane.u_correction_lane -> g_lane.u_correction_lane
   -71.7 ps      8 endpoints  u_event_resolver -> u_event_resolver
   -64.9 ps      4 endpoints  u_stage_control -> g_bank.u_stat_bank
   -46.3 ps     32 endpoints  g_update.u_stat_update -> g_update.u_stat_update
   -43.3 ps     50 endpoints  u_overlap_update -> u_overlap_update
   -25.0 ps      5 endpoints  u_stage_control -> g_lane.u_correction_lane
   -20.1 ps      2 endpoints  u_window_builder -> u_event_resolver
   -18.6 ps      1 endpoints  u_halo_port -> u_event_resolver
   -11.7 ps      2 endpoints  u_event_packer -> u_event_packer
    -8.9 ps      9 endpoints  u_stage_control -> u_overlap_store

Revision C placed for the grade, the release build's placed database, with
ideal clocks; 9 endpoints under 0 ps:

::

   -50.8 ps      4 endpoints  g_update.u_stat_update -> g_update.u_stat_update
    -1.4 ps      5 endpoints  u_overlap_update -> u_overlap_update

The worst of them is one path, `g_update[3].u_stat_update.residual_1[0]` to
`square[12]` (-50.8 ps, 6.1% of the period); the next endpoint is at
-18.6 ps. Placement's worst slack was therefore a little over the 5% of the
period aimed at before routing, on a single path, which the clock tree's
repair sized: the global route's timing read +40.4 ps of setup and +8.0 ps
of hold.

After the clock tree and global route, on the placement estimate with
propagated clocks, no endpoint is under +30 ps; every endpoint under +55 ps
(57 endpoints):

::

     36.8 ps      2 endpoints  top -> u_event_packer
     40.1 ps     10 endpoints  u_stage_control -> u_overlap_store
     43.9 ps     30 endpoints  g_lane.u_correction_lane -> g_lane.u_correction_lane
     44.5 ps     14 endpoints  g_update.u_stat_update -> g_update.u_stat_update
     50.8 ps      1 endpoints  u_overlap_update -> u_overlap_update

The worst are the `evt_tready` port into the packer's `evt_tvalid`, the row
stage's `stage_row[50]` to the overlap store's update words, lane 0's
`product_high` to `residual_6`, and update lane 3's `k_2` to `offset_new`
(offset shifted by k). After routing and the ECO, the sign-off timing at the
grade gives the five worst paths above.

By class: the logic depth of the lanes and the resolver was closed by
placement and repair without a new stage; the bank paths (SRAM access with
the models' 10% derates) by placement at the grade; no path from the core's
working tau, k or gain registers failed in any listing; and the port paths
(`evt_tready` into the packer) are the worst at sign-off.

SRAM clock lead
---------------

Build A's clock report (see Earlier builds) missed one target: bank 1's
first input register trailed its SRAM by 19.7 ps at SS, 0.3 ps under the
20 ps minimum. Its registers' leads spanned 14.7 ps, and the ECO had sized
the SRAM's clock buffer for the middle of that range, which the nearest size
put 2.5 ps under the aim. The ECO now judges each size by the whole range of
leads over the SRAM's input registers, takes the size that leaves the widest
margin inside a window of 17.5 to 37.5 ps on its own extraction (the 20 to
40 ps of the specification less 2.5 ps, by which the clock report read
higher on bank 1), and may take LVT sizes, whose delays fall between those
of the SLVT ones (052c6cf); a feeder comes out as in 1.3 (340bb62, see
build C). In the release build the ECO's second pass left every SRAM with
3.7 to 5.4 ps of margin on its own extraction, and the clock report reads
the leads at SS:

::

   SS   SRAM g_bank[0].u_stat_bank.u_ram          lead over  305 registers   23.7   27.9   33.9
   SS   SRAM g_bank[1].u_stat_bank.u_ram          lead over  305 registers   26.2   30.5   36.5
   SS   SRAM g_bank[2].u_stat_bank.u_ram          lead over  305 registers   24.6   28.8   34.9
   SS   SRAM g_bank[3].u_stat_bank.u_ram          lead over  305 registers   23.1   27.3   33.4
   SS   SRAM g_bank[4].u_stat_bank.u_ram          lead over  305 registers   23.9   28.1   34.2
   SS   SRAM g_bank[5].u_stat_bank.u_ram          lead over  305 registers   23.9   28.2   34.2
   SS   SRAM g_bank[6].u_stat_bank.u_ram          lead over  305 registers   27.2   31.4   37.5
   SS   SRAM g_bank[7].u_stat_bank.u_ram          lead over  305 registers   26.5   30.8   36.8
   SS   SRAM g_line[0].u_line_buffer.u_ram        lead over  239 registers   24.9   30.4   34.8
   SS   SRAM g_line[1].u_line_buffer.u_ram        lead over  238 registers   24.7   30.2   34.6

The ECO's own extraction and the clock report's parasitics differ by
register, so the margin that the ECO reads is not exactly the one that the
report reads.

Liberty models at both grades
-----------------------------

The views hold one set of Liberty models of both modes at SS, TT and FF,
written with the 1.0 GHz constraints. `make checks-g12` runs the boundary
check in `build/g12/views/`, where the same models are linked and the block
is timed with the grade's constraints. In the release build it passed, with
every time of both modes within 0.6 ps (SS), 0.4 ps (TT) and 0.3 ps (FF)
over 1,144 times on 312 ports, the same worst differences as at 1.0 GHz:

::

   liberty-boundary: worst difference of each model: func ss +0.6 ps, func tt +0.4 ps, func ff -0.3 ps, shift ss +0.6 ps, shift tt +0.4 ps, shift ff -0.3 ps
   liberty-boundary: PASS, every boundary time within 10 ps

One set of Liberty models therefore serves both grades, and no set was
written for the grade alone. The arcs do not depend on the period or on the
port budgets; only the hand-off constraints differ, and `build/g12/views/`
holds the grade's.

Earlier builds
--------------

Build A, from 8181911 (with 2646a9f taken before its project checks):

- SIGNOFF PASS for the 1.0 GHz configuration (28 passed; setup +117.8 ps,
  hold +9.8 ps, power 77.18 mW);
- its project checks first stopped because the views' model constraints
  were not written: make read the `#` of their first line as a comment in
  the variable that writes them (commit 2646a9f escapes it);
- run again, the clock report missed one target: bank 1's first input
  register trailed its SRAM by 19.7 ps at SS, 0.3 ps under the 20 ps
  minimum (see SRAM clock lead);
- `make checks-g12`, run by hand on it, found that the grade's folder had no
  model constraints, since its Liberty models are links (commit a961250).
  Given them, the boundary check at the grade passed in both modes within
  0.8 ps.

Build B, from 4dd69cf (with a961250 taken while the 1.0 GHz command ran),
with the ECO sizing each SRAM's buffer by the range of its registers' leads
(052c6cf):

- SIGNOFF PASS for both configurations (28 passed each), and every 1.0 GHz
  project check passed (`signoff: 1.0 GHz command exit 0, project checks
  exit 0`); the grade's clock report, boundary check and two copies timed
  flat passed before it was stopped;
- CI on a961250 passed 12 of 13 steps: the floorplan check on the placed
  layout found a register of the overlap store 27.0 um from the nearest
  spare group, over the 25 um reach and 2 um of legalization. The spare
  step had anchored group 53 on a cell that global placement had left over
  bank 0, and detailed placement moved the group 12 um. Groups are now
  anchored outside the macros and the placement blockages (73b54e9), and the
  farthest register lies 24.9 um from a group after detailed placement.

Build C, from 73b54e9: its ECO took out the last clock feeder of banks 3, 5
and 7 in its first pass, because their registers' leads, on the placement
estimate, spanned 18 ps and did not fit the window. Bank 5's SRAM then came
late on the routed wires, and the second pass could bring its leads only to
11.1 to 20.4 ps on the ECO's extraction. The feeder now comes out only where
the middle of the leads lies more than 3.5 ps under the middle of the
window, as in release 1.3 (340bb62). On build C's routed database the ECO
then left every SRAM with 3.7 ps of margin or more, and the clock report
read the leads 23.1 to 37.5 ps. Build C was stopped during its 1.0 GHz
sign-off.

Builds A and B have the same synthesis, floorplan and routed database, byte
for byte, up to the ECO.

Rebuild of release 1.3
----------------------

Release 1.3 was rebuilt from a worktree of fdadd31 with 4 threads, base and
revision B. Run 027's databases were lost with the machine that this one
replaced, so the rebuild is compared with the figures that run 027 recorded
in `runs/signoff.csv`, read by the sign-off command on the rebuild (`--only
size,routing,slack,power`):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027, base
     - Rebuild, base
     - Run 027, revision B
     - Rebuild, revision B
   * - Cells synthesized
     - 44,892
     - 44,892
     - 44,472
     - 44,472
   * - Wire length
     - 895,833 um
     - 895,833 um
     - 898,143 um
     - 898,143 um
   * - Setup at SS
     - +98.208 ps
     - +98.208 ps
     - +97.966 ps
     - +97.966 ps
   * - Hold at FF
     - +11.637 ps
     - +11.637 ps
     - +11.391 ps
     - +11.391 ps
   * - Power at TT
     - 77.3121 mW
     - 77.3121 mW
     - 77.3249 mW
     - 77.3249 mW

The base rebuilt to the same figures, to every digit recorded, and its flow
log repeats run 025's ECO lines (`eco: repaired setup 91.1 ps, hold
10.7 ps`, `eco: 4576 hold buffers`). Revision B, once rebuilt as below, also
gave run 027's figures to every digit, and its `frozen` check read 120 nets
rerouted and no cell added, removed, resized or moved, as in run 027. The
databases themselves could not be compared byte for byte.

Revision B did not rebuild from its commit alone. Its register comparison
(`tools/eco_registers.py`, two equivalence jobs) listed 13 changed registers
where run 026 listed 14: this machine's equivalence checker (eqcheck 0.14.0,
the version that the tools guide names) no longer reports `prdata[0]` of the
APB register file as changed, and the ECO's spare step then refused the
patch, as it should, because the patch drives a register that the list
lacks:

::

   eco registers: 13 changed, 3 added, written to build/eco1/registers.txt
   eco spares: FAIL the patch drives {u_apb_regfile.prdata[0]$_DFFE_PP_} ...

With `prdata[0]` added to the list by hand, as run 026 had it, the rest of
the ECO rebuilt: `eco spares: 14 changed and 3 added registers match the
syntheses`, 61 spares used, 120 nets touched, 0 routing violations, and
`frozen` passed. Release 1.3's revision B therefore
rebuilds only with that list given; its commit alone no longer does on this
machine.

Revision B's proof against its RTL
----------------------------------

`equivalence-final` on revision B's rebuilt layout against its patched RTL,
with 4 threads and a wall budget of 7,200 s (`EQCHECK_WALL_S=7200`, against
1,490 s in run 026), ended undecided again:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 4716 s;
   no-proof no relation between the registers was found

It names the 61 spare flops among the registers without a partner, as run
026 did. The gap stays open under release 1.3: revision B's layout is
proved only against the synthesis of its patched RTL.

Not done in this run
--------------------

- More DRC draws on 1.4's layout than the command's own (149 of 744
  windows on each configuration).
- Releases 1.2, 1.1 and 1.0 were not rebuilt.
- The cause of the hold buffers' change at the grade was not isolated.
