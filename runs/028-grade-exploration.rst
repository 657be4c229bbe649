028 The 1.2 GHz grade: paths, synthesis and revision C
======================================================

This run timed release 1.3's design at the 1.2 GHz grade (0.833 ns) before
any change, measured what synthesis for the grade does to the starting
utilization, and took revision C through the flow at the grade. Every build
closed its layout to `constraints/func_g12.sdc`. All ran with 3 to 8 threads,
and the sign-off timing of the last build ran with 3 and 4. The builds ran on
a machine that was then replaced, and were lost with it; the figures below
come from their logs and listings as read at the time. The release run (029)
builds revision C again from a clean checkout, with the same flow.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Build
     - Sources and synthesis
     - Purpose
   * - rel15
     - release 1.3 (run 027), placed for 1.0 GHz
     - 1.3's placement timed at the grade, to find the failing paths
   * - g1
     - release 1.3's RTL, synthesis mapped to 833 ps
     - 1.3's design placed and globally routed at the grade
   * - c12
     - revision C, synthesis mapped to 833 ps
     - starting utilization
   * - c12l, c12z
     - revision C, mapped to 833 ps with SLVT priced at 0.01 and 0
     - starting utilization; c12l to global route
   * - c10
     - revision C, synthesis mapped to 1.0 GHz
     - starting utilization, then to the final layout and sign-off timing at
       both grades

Failing paths of 1.3 at the grade
---------------------------------

`flow/path_classes.tcl` lists the worst path of every endpoint under a slack
limit and names each end's unit. On release 1.3's placed database, timed at
0.833 ns with ideal clocks, OCV and uncertainty, 147 endpoints failed:

.. list-table::
   :header-rows: 1
   :widths: 10 8 36 46

   * - Worst (ps)
     - Ends
     - Units
     - Cause
   * - -73.3
     - 34
     - correction lanes
     - logic depth: gain times difference and tau times variance
       (`beat_tau` to `threshold_5`)
   * - -71.7
     - 8
     - event resolver
     - logic depth: cluster sums into the event compaction (`zero_columns`
       and `columns` to `event_word`)
   * - -64.9
     - 4
     - row stage to banks 6 and 7 (`ce_in`, `we_in`)
     - SRAM access, with the models' 10% check derate
   * - -46.3
     - 32
     - statistics update lanes
     - logic depth: residual square, and offset shifted by k
   * - -43.3
     - 50
     - overlap update lanes
     - logic depth: offset shifted by k
   * - -25.0 to -8.9
     - 19
     - stage control to lanes and overlap store, window builder and halo to
       resolver, packer
     - fan-out of the stage's row and index, and wire

No failing path started at the core's working tau, k or gain registers, whose fan-out reaches every lane, and none ended at a port. Placed again
with the grade's constraints (build g1), the same RTL had no failing path:
placement's worst slack was +48.4 ps, in the row stage to the overlap store,
and global route read +36.3 ps of setup and +7.8 ps of hold. The depth of
the lanes and the resolver is therefore within reach of synthesis and
repair, and no stage was added. That keeps every port-visible cycle that the
locked bench checks.

Synthesis for the grade and the starting utilization
----------------------------------------------------

Mapped to 833 ps, synthesis grows the scan netlist, and the starting
utilization then rises above the 56.8% of the listed row. The floorplan
check read:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Build
     - Synthesis
     - Cells at the floorplan (um2)
     - Starting utilization
   * - rel15
     - 1.3, mapped to 1.0 GHz
     - 9,209
     - 56.76%
   * - g1
     - 1.3, mapped to 833 ps
     - 9,268
     - 56.85%
   * - c12
     - revision C, mapped to 833 ps
     - 9,278
     - 56.87%
   * - c12l
     - revision C, mapped to 833 ps, SLVT at 0.01
     - 9,263
     - 56.84%
   * - c12z
     - revision C, mapped to 833 ps, SLVT at 0
     - 9,265
     - 56.85%
   * - c10
     - revision C, mapped to 1.0 GHz
     - 9,187
     - 56.72%

Only c10 stays clear of the rounding step at 56.85%. The release build of
revision C (run 029), from the same synthesis (33,023.0 um2 with the macros,
the same netlist byte for byte as a rebuild of c10's commit), reads 9,209 um2
and 56.76% at its floorplan, 22 um2 above the figure read here for c10; c10's
floorplan was lost with its machine, so the cause of that difference is not
known. The figure of run 029 is the one that stands. Synthesis now maps to
the 1.0 GHz constraints (`SYNTH_FUNC_SDC`), and the layout closes to the
grade. The floorplan's own repair found 199 endpoints under the grade's
constraints and fixed them by sizing and threshold swaps, and the rest of the
repair comes after the floorplan, where SLVT cells take the LVT footprints.

Revision C's RTL adds three flops (16,574 to 16,577 registers). Synthesized
with the same settings as 1.3, its netlist came out 22.5 um2 smaller
(33,045.5 to 33,023.0 um2 with the macros), because the new logic changed
how synthesis mapped its neighbours; no area was spent on the grade in RTL.
Revision C passed the twelve locked runs, `hold`, `event_burst` and `pair`
in the simulator, and `halo`, `workload`, `pair` and `hold` again at
`+period_ns=0.833`. Those runs time nothing, since the RTL has no delays.
`hold` on revision A's RTL (commit ca3fe5f) failed at its first read of 0x024:

::

   BENCH FAIL test=hold cycle 51: APB command 0 (read 024) expected 00000000 under mask ffffffff with pslverr 0, received 00000000 with pslverr 1

Halo port paths
---------------

c12l's placement missed by 81.2 ps from `u_halo_port.halo_e_out[2]` to its
pin. An output register that holds its value reads its port back through the
inverter after its QN, and that inverter had stayed at the window logic while
the register moved to the pin, so the path crossed the block twice. c10 then
stopped at the port registers' step (53 of 56 found), because global
placement's repair had put a `CKINVDCx20` on three of those paths, which the
step did not follow. `flow/port_registers.tcl` now follows any inverter and
moves the buffers and inverters of each path beside its register:

::

   port registers: 56 halo port registers and 118 buffers and inverters moved next to their pins

Revision C at the grade (build c10)
-----------------------------------

Placement failed on 13 endpoints, all in update lane 3 and overlap lane 3
(worst -50.9 ps, `residual_1` to `square`), a few cells that repair sizes.
After the tree and global route:

::

   global route: clk slow 15524 registers, insertion 282.2 to 337.8 ps, skew 55.5 ps, mean 312.5 ps, with SRAMs 269.1 to 337.8 ps, skew 68.6 ps
   global route: 3462 hold buffers
   worst slack max 21.2
   worst slack min 8.1
   eco: routed setup 26.5 ps, hold 2.2 ps
   eco: repaired setup 26.5 ps, hold 7.7 ps
   eco: 4215 hold buffers

The sign-off command's timing group (`--only timing`) passed on the final
layout with both configurations:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack (ps)
     - 1.2 GHz grade
     - 1.0 GHz
   * - `func` setup, SS
     - +30.1
     - +117.8
   * - `func` hold, FF
     - +9.8
     - +9.8
   * - `shift` setup, SS
     - +203.5
     - +203.5
   * - `shift` hold, FF
     - +9.8
     - +9.8

At the grade, the worst paths after global route were in the correction
lanes (+6.6 ps on the placement estimate, gain times difference), the
resolver (+19.6 ps, `columns` to `event_word`), the row stage to the overlap
store (+23.2 ps) and the row to bank 7's `ce_in` (+27.1 ps). The release run
records the paths on the signed-off layout.

Not done in this run: the full sign-off, the project checks and the release
bars, which run 029 made on a clean checkout. The placement of 1.3 that was
timed first was placed for 1.0 GHz, so its list shows where 1.3 stands at the
grade, not what a placement for the grade gives (build g1 shows that).
