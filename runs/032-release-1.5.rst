032 Release 1.5: the power recovery at 1.0 GHz and at the 1.2 GHz grade
=========================================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran on a clean clone of
commit ec7975c, beside the locked copy, with an empty build folder. It built
the design from synthesis to GDS, closed to the grade's constraints, and
signed the one database off with `signoff/lambarene_ecp.toml` (1.0 GHz) and
`signoff/lambarene_ecp_g12.toml` (the grade), each by the command and then
by every check of the project's own. The commits after ec7975c add the
records and documents and change no design, flow or constraint file. The
release is commit 2ec3acb, the first that holds the run's own record in
`runs/signoff.csv`; at ec7975c that file still holds release 1.4's figures,
so a rebuild of ec7975c fails `record` at the release bars.

Two stops happened on the way, and neither changed an input:

- The first pass of the flow stopped at the GDS merge when the disk filled
  with older builds. They were removed and `make signoff` was started again
  in the same clone; it went on from the ECO's database, which had been
  written whole.
- The 1.0 GHz command was killed by the kernel for memory, 75 s into its
  run, while the release bars and other runs shared the machine. `make`
  went on with the project checks and the grade. The command was then run
  again alone on the same build, `signoff run signoff/lambarene_ecp.toml -j 6
  --record`. The 1.0 GHz release bars had started before that record was
  written and failed only on `record` (power 55.63 mW against 1.4's
  recorded 77.305 mW), so they ran again after it.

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
     - SIGNOFF PASS, 29 passed, `record` within 2% (second run)
   * - 1.2 GHz grade (`signoff/lambarene_ecp_g12.toml`)
     - SIGNOFF PASS, 28 passed
     - all passed, every bad input refused (clock report, boundary check, two copies flat, hand-off check)
     - SIGNOFF PASS, 29 passed, `record` within 2%

::

   signoff: 1.0 GHz command exit 137, project checks exit 0
   SIGNOFF PASS lambarene_ecp_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 1.2 GHz command exit 0, project checks exit 0
   SIGNOFF PASS lambarene_ecp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lambarene_ecp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lambarene_ecp_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lambarene_ecp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz grade
     - Release 1.4 (run 029), 1.0 GHz / grade
   * - Setup at SS, func / shift
     - +131.1 / +235.5 ps
     - +40.1 / +235.5 ps
     - +136.4 / +200.6 ps, +48.9 / +200.6 ps
   * - Hold at FF, func and shift
     - +9.5 ps
     - +9.5 ps
     - +9.8 ps
   * - Power at TT, workload (estimate)
     - 55.6 mW
     - 61.2 mW
     - 77.3 / 87.2 mW
   * - SRAM views' energy (estimate)
     - 9.48 mW
     - 11.11 mW
     - 28.61 / 34.05 mW
   * - Standard cells (total less macros)
     - 20.15 mW (aim 21.0)
     - 24.11 mW (aim 25.0)
     - 22.69 / 27.16 mW
   * - Clock network, sequential, combinational
     - 6.43, 7.28, 6.43 mW
     - 7.69, 8.72, 7.70 mW
     - 7.43, 8.67, 6.59 / 8.89, 10.38, 7.89 mW
   * - Static drop, VDD / VSS
     - 0.691% / 0.687%
     - 0.828% / 0.823%
     - 0.640% / 0.712%, 0.767% / 0.853%
   * - DRC (149 of 744 windows), stock-rule markers
     - 0, 93,000
     - 0, 93,000
     - 0, 92,295
   * - Coverage, lines / branches (own bench alone)
     - 98.99% / 98.53% (98.59% / 97.94%)
     - the same
     - 98.97% / 98.49% (98.56% / 97.89%)
   * - Mutants, all / control (locked bench alone)
     - 93.3% / 95.0% (90.0% / 90.0%)
     - the same
     - 96.7% / 90.0% (93.3% / 85.0%)
   * - Registers, crossings
     - 16,587, 1,130
     - the same
     - 16,577, 1,130
   * - Cells synthesized, placed
     - 44,613, 57,846
     - the same
     - 44,472, 57,639
   * - SLVT share of the cells
     - 11.3%
     - the same
     - 11.8%
   * - Clock insertion, skew at SS (clock report)
     - 272.5 to 331.3 ps, 58.8 ps
     - the same
     - 258.2 to 310.8 ps, 52.6 ps
   * - SRAM leads at SS
     - 20.4 to 39.2 ps
     - the same
     - 23.1 to 37.5 ps
   * - Hold buffers (scan, SRAM, functional)
     - 4,821 (1,055, 222, 3,544)
     - the same
     - 4,141 (1,205, 296, 2,640)
   * - Liberty boundary, worst of SS / TT / FF
     - 0.7 / 0.4 / 0.3 ps
     - 0.7 / 0.4 / 0.3 ps (the same models)
     - 0.6 / 0.4 / 0.3 ps
   * - Two copies flat, worst setup at SS / hold at FF
     - +478.8 ps (scan) / +99.2 ps (halo)
     - +311.8 ps (scan) / +99.2 ps (halo)
     - +518.2 / +80.5 ps, +351.2 / +80.5 ps
   * - Starting utilization, routed utilization
     - 56.7% (9,156 um2), 59.0%
     - the same
     - 56.8% (9,209 um2), 59.1%
   * - Spares
     - 950 cells in 59 `clk` groups and 1 `pclk` group, 101.3 um2, farthest register 25.1 um
     - the same
     - 966 cells, 60 and 1 groups, 103.0 um2, 24.9 um
   * - Global route, edges over the adjusted capacity
     - 53, all with free tracks
     - the same
     - 4
   * - Wire length, placed cell area
     - 888,940 um, 10,549.1 um2
     - the same
     - 904,710 um, 10,633.8 um2

The coverage and mutant figures in brackets are the release bars', by the
design's own bench alone. The spare reach of 25.1 um is within the 25 um
reach and the 2 um of legalization that the floorplan check allows; 1.4's
farthest register was 24.9 um. Placement at the grade, from the release's
placed database with ideal clocks (`make path-classes PATH_STAGE=place
PATH_SLACK_LIMIT=0`), has no endpoint at or under 0 ps; its worst slack is
+1.8 ps, against -50.8 ps in 1.4. Insertion comes within 1.2 ps of the
flow's 332.5 ps at SS.

Five worst paths
----------------

Setup at SS and hold at FF, from the sign-off timing reports of each mode.
Shift and hold do not depend on the grade, and their lists are the same in
both configurations. The five worst hold paths of each mode are the same
register pairs, timed in both modes.

Functional mode, setup at SS, 1.0 GHz (from the `evt_tready` port, at 55%
of the period, into the packer):

- +131.1 ps to `u_event_packer.level[2]`
- +131.3 ps to `u_event_packer.level[14]`
- +133.2 ps to the output clock gate `u_event_packer.u_output_gate.u_icg`
- +135.9 ps to the read clock gate `u_event_packer.u_read_gate.u_icg`
- +136.6 ps to `u_event_packer.level[12]`

Functional mode, setup at SS, the grade:

- +40.1 ps, update lane 1, `k_2[3]` to `offset_new[2]`
- +40.7 ps, the same to `offset_new[7]`
- +41.5 ps, the same to `offset_new[4]`
- +41.6 ps, lane 3, `gain[1]` to `product_low[21]`
- +41.7 ps, update lane 2, `offset_1[0]` to `offset_difference[14]`

Shift mode, setup at SS, both grades (the 833 ps crossing bound, from the
shadow register `shadow_frames[0]` to the core's batch counter):

- +235.5, +239.7, +246.7, +257.0 and +282.9 ps to `u_core_config.batch[0]`,
  `[2]`, `[4]`, `[3]` and `[5]`

Hold at FF, both modes and both grades:

- +9.5 ps, lane 0, `product_high[1]` to `product_high[2]`
- +10.0 ps, lane 0, `product_high[9]` to `product_low[13]`
- +10.1 ps, `u_stage_control.stage_row[82]` to `stage_row[81]`
- +10.1 ps, lane 0, `product_low[5]` to `product_low[6]`
- +10.2 ps, `u_stage_control.stage_row[84]` to `stage_row[83]`

The SRAM clocks
---------------

Every SRAM clock pin of the routed netlist traces back through its own
buffer to its own clock gate, whose output drives nothing else, and from the
gate through the feeders and the tree to the `clk` port (a read of
`build/flow/final.odb`, not a project check):

::

   g_bank[0].u_stat_bank.u_ram/clk <- g_bank_0_u_stat_bank_u_ram_buffer (BUFx6f_SL, 2 pins on its output)
     <- g_bank[0].u_stat_bank.u_clock_gate.u_icg (ICGx1_L, 2 pins on its output)
     <- g_bank_0_u_stat_bank_u_ram_feeder_0 (BUFx12f_SL) <- clkbuf_leaf_11_clk <- ... <- port clk
   g_line[1].u_line_buffer.u_ram/clk <- g_line_1_u_line_buffer_u_ram_buffer (BUFx10_SL, 2 pins on its output)
     <- g_line[1].u_line_buffer.u_clock_gate.u_icg (ICGx1_L, 2 pins on its output)
     <- g_line_1_u_line_buffer_u_ram_feeder_0 (BUFx12f_SL) <- clkbuf_leaf_14_clk <- ... <- port clk

The other eight are alike, with one to three feeders. Each gate's clock runs
on the cycles of its SRAM's accesses: the breakdown below reads 18.6% of the
cycles for every bank and 69.7% and 69.8% for the line buffers, equal to
their `ce_in` duty. The gates' enables, timed on the routed layout with the
grade's constraints and the sign-off parasitics, keep at least +272.2 ps of
setup at SS (the write register's gate; +395.7 ps at the banks' gates,
+505.6 ps at the line buffers') and +92.9 ps of hold at FF.

Power by class, unit and SRAM
-----------------------------

`make power-breakdown` on the release build, against run 030's figures of
1.4, at 1.0 GHz (the grade's tables are alike, about 1.2 times larger):

.. list-table:: Cells by role (mW)
   :header-rows: 1

   * - Role
     - 1.5
     - 1.4
   * - Tree buffers from the `clk` port, and behind gates
     - 1.78, 3.58
     - 2.40, 3.34
   * - Feeders
     - 0.57
     - 0.95
   * - Leaf and SRAM buffers
     - 0.21
     - 0.47
   * - Clock gates
     - 0.20
     - 0.18
   * - Hold buffers, scan / SRAM / functional
     - 0.03 / 0.12 / 0.50
     - 0.02 / 0.15 / 0.39
   * - Spares
     - 0.08
     - 0.08

.. list-table:: Units (mW, total of their cells, macros at their Liberty power)
   :header-rows: 1

   * - Unit
     - 1.5
     - 1.4
   * - `g_bank[*].u_stat_bank` (SRAM views, then the trees to their pins)
     - 5.33 + 1.04
     - 22.84 + 0.99
   * - `g_line[*].u_line_buffer`
     - 4.15 + 0.59
     - 5.77 + 0.61
   * - top (the clock tree)
     - 6.31
     - 7.34
   * - `g_lane[*].u_correction_lane`
     - 3.37
     - 3.40
   * - `g_update[*].u_stat_update`
     - 2.38
     - 2.33
   * - `u_bank_scheduler`
     - 1.27
     - 1.56
   * - `u_core_config`
     - 0.11
     - 1.35
   * - every other unit
     - 5.09
     - 5.10

.. list-table:: SRAMs at 1.0 GHz (estimate on the abstract view)
   :header-rows: 1

   * - SRAM
     - View mW, 1.5
     - View mW, 1.4
     - `ce_in` and clock running, % of cycles
   * - Each bank
     - 0.65 to 0.68
     - 2.84 to 2.87
     - 18.6
   * - Each line buffer
     - 2.06, 2.09
     - 2.87 to 2.91
     - 69.8, 69.7

The working gain table fell from 1.248 to 0.004 mW, and the banks' write
register from 0.368 to 0.206 mW, its clock running on 46.4% of the cycles.

DRC draws
---------

The `drc` check draws 149 of the die's 744 windows. It ran with six further
seeds on the release build, two at a time, with 2 threads each, beside the
other runs:

::

   signoff run signoff/lambarene_ecp.toml --only drc --seed N -j 2 --out .../rel15_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Windows
     - Violations
     - Markers in the stock rules (not judged)
     - Time
   * - (release run)
     - pass
     - 149 of 744
     - 0
     - 93,000
     - with the sign-off
   * - 1
     - pass
     - 149 of 744
     - 0
     - 91,399
     - 2,581 s
   * - 2
     - pass
     - 149 of 744
     - 0
     - 90,309
     - 2,621 s
   * - 3
     - pass
     - 149 of 744
     - 0
     - 95,484
     - 2,497 s
   * - 4
     - pass
     - 149 of 744
     - 0
     - 95,614
     - 2,408 s
   * - 5
     - pass
     - 149 of 744
     - 0
     - 93,350
     - 2,115 s
   * - 6
     - pass
     - 149 of 744
     - 0
     - 93,818
     - 2,157 s

Each draw also found every wire, via and pin of the database in the GDS and
no cell that differs from it.

The reports give the number of windows that a draw took, not which ones, so
the windows that the seven draws covered together are not known.

Rebuild of release 1.4
----------------------

`make signoff NUM_CORES=8` ran on a clean clone of 340bb62 with an empty
build folder. Every one of the 97 figures of each configuration's report
equals run 029's, except the RTL simulation's run time. Both commands
failed on `record` alone, because that commit's `runs/signoff.csv` holds
release 1.3's figures for the 1.0 GHz configuration (setup recorded as
+98.2 ps) and no row for the grade's; 28 checks passed in each, and every
project check passed at both grades.

::

   fail setup_slack_ns: 0.13638, recorded as 0.098208 (within 0.02)
   error run: runs/signoff.csv has no row for lambarene_ecp_g12: run once with --record, and commit it

Not checked
-----------

- The enable checks in the schedulers run in every RTL simulation, but the
  command's mutant check elaborates the RTL without them, so two mutants
  that open an SRAM clock on cycles without an access survive (`survivor 6
  (all): rtl/bank_scheduler.sv:168: u_bank_scheduler.correction_read_next
  stuck at 1`, `survivor 10 (all): rtl/line_scheduler.sv:45: ...
  data_write_next`).
- No project run makes a write wait a cycle for a read of its bank.
- The shift models of this layout were not timed across an abutment by
  hand, as run 024 did for 1.2; the pair timing covers the shift mode.
