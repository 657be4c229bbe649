031 Power recovery: SRAM clock gates and two register groups
============================================================

This run took the power breakdown of release 1.4 (run 030) into four trial
layouts, each built from synthesis to the final database in a snapshot of
the working tree with an empty build folder (`make final NUM_CORES=8`), and
judged on the routed layout after the ECO's hold repair. Power comes from
the sign-off command alone on each trial's final database, one output folder
per configuration:

::

   signoff run signoff/lambarene_ecp.toml --only power -j 4 --out .../so_<trial>_base
   signoff run signoff/lambarene_ecp_g12.toml --only power -j 4 --out .../so_<trial>_g12

The standard cells' share is the total less `macro_power_mw`, and the SRAM
views' energy is `macro_power_mw` less the specification's fixed 26.0 mW.
Every SRAM figure is an estimate on the abstract view. Hold buffers by class
come from `checks/hold_buffers.tcl` on each final database.

Trials
------

#. SRAM clock gates. Each bank and line buffer gets a clock gate in its
   wrapper, with an enable register loaded a cycle ahead that equals `ce_in`
   in every cycle. The flow takes each gate off the clock net before the
   tree, puts the SRAM's own buffer between gate and pin, moves the gate to
   the pin and tunes the feed to the gate's clock pin.
#. Trial 1, with the gate and buffer legalized before the feed is tuned, the
   spare step's loop fixed (below), and the working gain table behind a gate
   of its own, opened in reset and at a commit.
#. Trial 2, with the banks' write register behind a gate of its own, opened
   in reset and on each write request.
#. Trial 3, with the feed ended at the gate's legalized place instead of at
   the SRAM pin, as the review of the change proposed (finding S2).

.. list-table:: Power at TT on the workload (mW), 1.0 GHz / 1.2 GHz grade
   :header-rows: 1

   * - Layout
     - Total (estimate)
     - SRAM views (estimate)
     - Standard cells
     - Clock network
     - Sequential
     - Combinational
   * - Release 1.4 (run 029)
     - 77.31 / 87.21
     - 28.61 / 34.05
     - 22.69 / 27.16
     - 7.43 / 8.89
     - 8.67 / 10.38
     - 6.59 / 7.89
   * - Trial 1
     - 58.00 / 64.07
     - 9.49 / 11.13
     - 22.51 / 26.95
     - 7.42 / 8.87
     - 8.70 / 10.42
     - 6.40 / 7.65
   * - Trial 2
     - 56.37 / 62.11
     - 9.47 / 11.10
     - 20.90 / 25.01
     - 7.05 / 8.43
     - 7.44 / 8.91
     - 6.42 / 7.68
   * - Trial 3
     - 55.64 / 61.23
     - 9.48 / 11.11
     - 20.16 / 24.12
     - 6.44 / 7.70
     - 7.28 / 8.72
     - 6.43 / 7.70

.. list-table:: Routed figures of each trial
   :header-rows: 1

   * - Layout
     - Hold buffers (scan, SRAM, functional)
     - ECO setup / hold at the grade, after repair
     - Counted cells at the floorplan
   * - Release 1.4
     - 4,141 (1,205, 296, 2,640)
     - +40.1 ps routed, see run 029
     - 9,209 um2
   * - Trial 1
     - 3,835 (1,102, 203, 2,530)
     - +30.9 / +7.9 ps
     - 9,229 um2 (estimate from the design area)
   * - Trial 2
     - 3,705 (1,060, 162, 2,483)
     - +23.0 / +7.6 ps
     - 9,156 um2
   * - Trial 3
     - 4,832 (1,054, 223, 3,555)
     - +33.8 / +9.8 ps
     - 9,156 um2
   * - Trial 4
     - 5,768
     - +7.2 / +7.4 ps
     - 9,156 um2

The SRAM gates
--------------

The gates cut the SRAM views' energy from 28.61 to 9.49 mW at 1.0 GHz and
from 34.05 to 11.13 mW at the grade, as the duty of run 030 predicts (18.6%
of the cycles for a bank, 69.7% for a line buffer). On the standard cells
they cost nothing: trial 1's share is 0.18 mW under 1.4's at 1.0 GHz and
0.22 mW under it at the grade, against the 0.5 mW that the gates were
allowed. The SRAM clock buffers now switch only on accessed cycles, and the
hold buffers fell by 306, most of them on SRAM inputs and functional paths.

Each scheduler's check was seen to fail. With the write term taken out of
the bank enables, the `workload` run stopped at its first write:

::

   %Error: bank_scheduler.sv:180: Assertion failed in lambarene_ecp_tb.dut.u_bank_scheduler: bank_scheduler: bank clock stopped on an access, ce_in 00000001, clock enable 00000000

With the line-buffer write enable given to the other macro, it stopped at
586 ns:

::

   [586000] %Error: line_scheduler.sv:101: Assertion failed in lambarene_ecp_tb.dut.u_line_scheduler: line_scheduler: line-buffer clock stopped on an access, ce_in 01, clock enable 10

Taking the reset term out of the banks' update-read enable passed every run,
because the clearing sweep already opens every bank in reset, so that term
was dropped from the RTL as redundant.

Trial 1 routed with SRAM leads that the ECO could not centre: bank 1 ended
16.6 to 29.5 ps on the ECO's extraction. At the clock tree the SRAMs had
been tuned while the gate and buffer stood on the pin, inside the macro.
Legalization then moved both, and the trial global route read up to 26 ps
less lead than the tuning had aimed at, which the correction then
overshot. From trial 2 on, both are legalized before the feed is tuned,
and the clock tree's leads came out 24.1 to 46.3 ps at SS on the placement
estimate.

The gain table and the write register
-------------------------------------

Run 030 found the working gain table clocked on every edge with no bit
changing in the workload. Behind a gate that opens in reset and at a commit
(trial 2), the standard cells fell by 1.61 mW at 1.0 GHz and 1.93 mW at the
grade, and the gate took the place of 1,024 enable multiplexers, so the
counted cells at the floorplan fell by 53 um2.

The banks' write register loads on about 46% of the cycles. Behind its own
gate (trial 3) the standard cells fell by another 0.75 mW and 0.89 mW, more
than run 030's bound of 0.28 mW for the flops alone, because the clock
network under the SRAM group's leaves fell by 0.61 mW. It cost 1,127 hold
buffers, nearly all on the functional paths from the update buffer's
gathered registers into the write register (3,555 functional against
2,483), whose power is in the figures above. Synthesis mapped the register
with its reset and without its multiplexers into the same area, so the
counted cells did not change. Both gates were kept.

Trial 4 ended the feed at the gate's legalized place. Its tree came out
deeper, the routed setup slack at the grade fell from +34.3 to +7.2 ps and
the hold buffers rose to 5,768, so it was not kept.

The SRAM leads through the gate
-------------------------------

On trial 3 the clock report on the hand-off parasitics failed two SRAMs:

::

   clock-report: FAIL SS g_bank[0].u_stat_bank.u_ram: lead 18.3 to 32.2 ps, outside 20 to 40
   clock-report: FAIL SS g_bank[7].u_stat_bank.u_ram: lead 18.2 to 32.1 ps, outside 20 to 40

The ECO had aimed 2.5 ps under the window's middle, because in runs 018 and
029 the report read the leads 1.1 to 3.8 ps above the ECO's own extraction.
Through the gate the report read them 1.4 ps below to 2.4 ps above. The ECO
stage alone was run again on trial 3's routed database with the aim at
19.5 to 39.5 ps, and bank 5 then read 19.0 ps: its last size had been
judged on the wires before its net was routed again, and the new route
moved it 3.5 ps. With the sizing repeated on the repaired wires until no
size changes (three passes there), every SRAM read 20.4 to 39.2 ps at SS
and the report passed. The release flow carries both.

Insertion on trial 3's final layout was 272.5 to 331.3 ps at SS and skew
58.8 ps over every `clk` sink, inside the flow's 332.5 and 76 ps. The
tree of this netlist came out about 20 ps deeper than trial 2's (mean
register arrival 307 against 284 ps at the clock tree), with 1.2 ps of
insertion left to the flow's limit.

The spare step
--------------

With the gain table gated, global placement left
`u_bank_scheduler.update_data[121]` over bank 2, and the nearest cell on
which a spare group may be anchored lay 29.3 um away, over the 25 um reach.
The spare step's reach loop added that anchor again on every pass and never
ended; `make place` was stopped after 8 minutes on one core. Such a
register is now left to detailed placement (two on trial 2), and the
floorplan check measures every register's reach on the final layout.

Placement at the grade
----------------------

Release 1.4's placement left one path of update lane 3, `residual_1[0]` to
`square[12]`, at -50.8 ps with the grade's constraints and ideal clocks. On
1.4's placed database the two registers stand 42.1 um apart, west of bank 4
and in the channel between banks 4 and 5, and the path runs 87.6 um, with
184.3 ps of wire delay against 14.1 ps on the best wires. Three weak cells
drive long nets round the bank's corner: an INVx1 over 39.2 um (64.3 ps),
an FAx1 over 36.6 um (100.7 ps, 208.2 ps of slew) and an AO331x1 over
36.7 um. Global placement stops at its default 10% overflow, where the
whole squarer lay in one row over the west half of bank 4, and the resizer
sized it there on nets under 2 um. Detailed placement then moved the cells
off the macro to the nearest free rows, up to 17.6 um west, 18 um south and
15 um east, and nothing at placement sized those nets again. 687 cells lay
over a macro or within 2 um of one when the resizer ran, and every cell that
detailed placement moved more than 10 um came from them.

The path is one draw of that. Eight seeds of the placer at 10% overflow gave
-50.8 to +0.4 ps (mean -14.1 ps), only one of them under the 41.7 ps
(5% of the period) aimed at. Stopping global placement at 1% overflow
(`GLOBAL_PLACEMENT_ARGS = -overflow 0.01`) left 135 cells over the macros
and gave -4.6 ps or better on all eight seeds, +3.9 ps on the flow's own
draw. On that draw, though, the routed setup slack at the grade after the
ECO fell from +40.1 to +14.0 ps, and over five seeds the global route's
slack fell by 8 ps on average, so the setting was not taken.

Trial 3's placed database, timed the same way (`make path-classes
PATH_STAGE=place PATH_SLACK_LIMIT=0`), has no endpoint under 0 ps: the worst
setup slack is +1.8 ps, inside the 41.7 ps. The release keeps the placer's
default, so this figure is a property of the release's draw rather than a
fix.

Hold buffers
------------

Release 1.4 moved 743 buffers off functional paths and 204 onto scan steps
against 1.3, and the SRAM inputs took 104 more. `checks/hold_buffers.tcl`
on the tree, global-route and final databases of both releases, and a read
of every register's clock path and worst FF hold path, gave a cause for each
class:

.. list-table:: Hold buffers by stage (scan, SRAM, functional)
   :header-rows: 1

   * - Stage
     - Release 1.3
     - Release 1.4
   * - After the tree's repair
     - 1,828 (428, 122, 1,278)
     - 1,870 (552, 156, 1,162)
   * - After global route
     - 3,937 (829, 139, 2,969)
     - 3,616 (1,032, 192, 2,392)
   * - Final
     - 4,576 (1,001, 192, 3,383)
     - 4,141 (1,205, 296, 2,640)

- Functional, 743 fewer. The stock floorplan step runs a setup repair before
  the flow's list of barred cells applies. At 1.0 GHz it had nothing to
  mend, and at the grade it resized 8,627 cells, taking in 4,539 INVxp33,
  1,064 INVxp67, 422 two-input xp67 gates and 205 SLVT scan flops that the
  flow bars everywhere else. 3,168 INVxp33 remain in 1.4's final layout. On
  3,790 short paths from a register's QN through one inverter to the next D
  they add about 6.3 ps at FF, and the buffers on those paths fell from
  2,249 to 1,240 (`gathered_high[48]` to `word_zero[144]`: INVx1 at 4.9 ps
  in 1.3, INVxp33 at 12.8 ps in 1.4). The rest rose by 873, with a tree
  about 0.4 stages deeper per register: the overlap store's word gates and
  the update-read gate shared a tree net in 1.3 and part three stages below
  the root in 1.4 (33 buffers to 300).
- Scan, 204 more. Chain steps whose clock paths part three or more stages up
  rose from 767 to 922, with 865 and 1,071 buffers, about the same per step.
  The grade's placement gave the tree builder 1,207 leaves against 1,140.
  Why it did was not isolated.
- SRAM, 104 more, all at the banks (9 to 115, the line buffers 183 to 181):
  the shortest FF path from `pending_data` to the banks' `wd_in` fell from
  41 to 131 ps in 1.3 to 40 to 60 ps in 1.4. Run 029 put this on the larger
  SRAM leads, which has the sign wrong, since a larger lead gives an SRAM
  input more hold room.

The same reading shows that a BUFx2 gives about 12 ps at FF, so mended ends
overshoot (12 to 22 ps after the tree's repair, 15 to 35 ps at final), and
in 1.4 1,247 buffers are more than one on an end. The third attempt lets
hold repair alone take HB3xp67 and HB4xp67 (24.5 and 31.6 ps at FF), on the
built tree and on the global routes, with setup repaired first without them.
It moves no clock net, leaf, gate or chain, unlike runs 017 and 021. On 1.4's
placed database, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - With the delay cells
   * - After the tree's repair (scan, SRAM, functional)
     - 1,870 (552, 156, 1,162)
     - 1,587 (529, 63, 995)
   * - Clock lines after the tree's repair
     - 268.1 to 300.3 ps, skew 32.2 ps, leads 22.6 to 36.7 ps
     - identical
   * - After global route
     - 3,616
     - 3,014 (912, 93, 2,009)
   * - Final
     - 4,141 (1,205, 296, 2,640)
     - 3,500 (1,097, 189, 2,214)
   * - ECO setup / hold at the grade
     - +40.1 / +10.2 ps
     - +43.8 / +10.2 ps
   * - Final insertion, skew, SRAM leads at SS (own extraction)
     - 258.2 to 310.8 ps, 52.6 ps, 23.1 to 37.5 ps
     - 255.9 to 313.1 ps, 57.2 ps, 22.2 to 38.0 ps

On 1.3's placed database it cut the buffers from 1,828 to 1,535 after the
tree and from 3,937 to 3,217 after global route. Freeing all four HB cells,
or HB3 and HB4 for setup repair too, made the routed setup slack -6.5 ps and
-20 ps, and HB1 to HB4 for hold alone chained HB1xp67 cells one for one in
place of BUFx2 (3,976 to 4,293 final).

The attempt was then built on trial 3 with the release's ECO (trial 5, from
synthesis, 8 threads). It left 3,522 hold buffers (772 scan, 164 SRAM,
2,586 functional) against 4,821, and the standard cells 0.21 mW lower at
1.0 GHz (19.95 mW) and 0.25 mW lower at the grade (23.87 mW). Its tree and
its setup repair came out otherwise, though: the ECO ended with +10.4 ps of
setup at the grade against +34.3 ps, and the clock report failed four
SRAMs:

::

   clock-report: FAIL SS g_bank[4].u_stat_bank.u_ram: lead 28.2 to 43.0 ps, outside 20 to 40
   clock-report: FAIL SS g_bank[5].u_stat_bank.u_ram: lead 19.0 to 33.8 ps, outside 20 to 40
   clock-report: FAIL SS g_line[0].u_line_buffer.u_ram: lead 14.0 to 32.0 ps, outside 20 to 40
   clock-report: FAIL SS g_line[1].u_line_buffer.u_ram: lead 19.8 to 37.8 ps, outside 20 to 40

It was not kept in release 1.5. The change stays outside the repository;
it would need the SRAM sizing to hold the leads on its tree first.

Not done
--------

- The datapath inputs that toggle on beats whose results nobody uses were
  not held still. Run 030 bounds the overlap update's share at 0.16 mW, and
  the update lanes' discarded results cannot be gated until the quiet test
  moves earlier in the pipeline.
- No cell was downsized after routing, and the clock tree's feeders
  (0.95 mW at 1.0 GHz in 1.4) were not resized.
- The trials' layouts were routed while the review of the change was still
  working through its cases. Its findings came in before the release
  layout was built.
