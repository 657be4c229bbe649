025 Spare cells in the base, and the hold margin
=================================================

Release 1.2 had no spare cells. This run put 934 of them into the base after
global placement (specification, Spare cells), raised the timing ECO's hold
margin from 6 to 7 ps, and signed the result off. The first layout (build
b13, from the placed database of release 1.2's synthesis, which the spares
do not change) gave SIGNOFF PASS, but the clock report missed the SRAM lead
window. The cause was found in the routed clock leaves, the ECO was changed,
and the second layout (build exp25, the same routed database through the new
ECO) met every target of the clock report. A third (exp26) gave the SRAM
inputs more hold margin. All used 4 to 8 threads.

Spares
------

`flow/spares.tcl` started 40 groups on the heaviest 10 um bins and added 18
for reach, so 58 `clk` groups and the `pclk` group hold 934 cells:

::

   spares: 375 bins of logic, 16574 registers
   spares: 58 clk groups (40 set, 18 added for reach), farthest register 24.0 um from a group
   scan stitch: 15519 clk units and 1107 pclk units, 10 synchronizers kept in pairs

The floorplan check on the final layout:

::

   check_floorplan: starting utilization 56.8% without the spares and 56.9% with them (99.6 um2 of spares, 1.08% of the starting cell area)
   check_floorplan: PASS spare groups: 58 clk groups and 1 pclk group, 58 flops on clk and 4 on pclk
   check_floorplan: PASS spare reach: farthest register 24.8 um from a group (g_lane\[0\].u_correction_lane.window_pixel\[23\]$_DFF_P_), reach 25 um and 2 um of legalization
   check_floorplan: PASS spare ties: 0 spares with an input that no tie cell holds
   check_floorplan: PASS spare chains: 0 spare flops off their domain's chains
   check_floorplan: FAIL spare ties: 1 spares with an input that no tie cell holds, such as spare_05_flop_0

The last line is `make check-floorplan-spares-bad`, whose copy of the final
DEF has one spare flop's D taken off its tie net. The routed utilization is
59.0% of the L.

First sign-off (b13)
--------------------

`make signoff` on b13 gave SIGNOFF PASS with 29 checks passing. Setup was
+98.2 ps at SS in the functional mode and +384.8 ps in scan shift, and hold
was +6.4 ps at FF in both modes (+5.7 ps in release 1.2), now above the
flow's old 6 ps margin. The drop was 0.744% and power 77.3 mW at TT.

Every project check passed but the clock report:

::

   clock-report: FAIL SS g_bank[0].u_stat_bank.u_ram: lead 17.0 to 30.6 ps, outside 20 to 40
   clock-report: FAIL SS g_line[0].u_line_buffer.u_ram: lead 18.2 to 41.3 ps, outside 20 to 40
   clock-report: FAIL SS g_line[1].u_line_buffer.u_ram: lead 18.4 to 41.6 ps, outside 20 to 40

(and banks 1 and 6, by less than 0.5 ps). The line buffers' input registers
spread over 23 ps, more than the 20 ps window. Their arrivals by clock leaf,
on the SS hand-off parasitics, showed two leaves off the rest: the free leaf
`sram_group_1_leaf_1` at 289.7 to 295.1 ps and the tree under one clock gate
at 311.6 to 314.1 ps, against 300 to 307 ps for the others. The ECO's
`eco: sram_group_1 leaves within 11.5 ps of their mean arrival` said the
same, because no buffer size within the 52 ps clock slew limit could move
those leaves far enough. The spares had moved these registers in
legalization after the tree's targets were set from global placement.

Fix: the ECO now gives a leaf that sizing leaves more than 6 ps off its
group's mean arrival one feeder more (early) or one less (late) before the
repair, and sizes all leaves again on the routed wires after it.

Second layout (exp25)
---------------------

::

   eco: sram_group_0_leaf_6_buffer -7.2 ps off its group, one feeder added
   eco: sram_group_1_gate_8_buffer 7.2 ps off its group, one feeder taken out
   eco: sram_group_1_leaf_1_buffer -11.5 ps off its group, one feeder added
   eco: sram_group_0 leaves within 2.9 ps of their mean arrival 284.7 ps
   eco: sram_group_1 leaves within 3.1 ps of their mean arrival 282.7 ps
   clock-report: PASS every target met

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - b13
     - exp25
   * - SRAM leads at SS
     - 21.0 to 36.9 ps
     - 17.0 to 41.6 ps
     - 21.3 to 37.3 ps
   * - Insertion and skew at SS
     - 257.5 to 324.0, 66.5 ps
     - 257.0 to 310.3, 53.3 ps
     - 255.4 to 310.3, 54.9 ps
   * - Hold buffers (scan, SRAM, functional)
     - 4,116 (828, 146, 3,142)
     - 4,480
     - 4,524 (998, 160, 3,366)
   * - Hold at FF, sign-off
     - +5.7 ps
     - +6.4 ps
     - +5.0 ps

The 7 ps margin costs about 400 hold buffers against release 1.2, most of
them on functional paths. The spares add 58 scan steps, which took 170 more
scan hold buffers.

Hold into the SRAMs (exp26)
---------------------------

A release run started on the exp25 layout (the same final DEF, built from a
clean clone) gave SIGNOFF PASS with hold at FF of +5.0 ps, on the data pins
of bank 7 and then bank 6 (+8.7 ps), from `u_bank_scheduler.pending_data`.
The ECO's own extraction had read every hold slack at 11.9 ps or more, and
the clock report, which reads the hand-off parasitics, read 15.0 ps at bank
7's inputs. Only the paths into the SRAMs, whose typical-only views take 10%
on their checks, read that much lower at sign-off, so the margin was given
to them alone. The ECO now repairs hold with an uncertainty of 16 ps at the
SRAM clock pins, the 8 ps of every clock and 8 ps more. That release run was
stopped, and the ECO stage alone was run again on the routed database of
exp25 (build exp26):

::

   eco: repaired setup 91.1 ps, hold 10.7 ps
   eco: 4576 hold buffers
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.098208 hold_slack_ns=0.011637

Sign-off hold at FF is +11.6 ps in both modes, setup +98.2 ps, for 52 more
hold buffers. The figures of the released layout are in run 027.
