033 Release 1.6: beats before the first commit
==============================================

Release 1.5 set STATUS.FRAME_ERROR for a beat without `pix_tuser` outside a
frame once the core had seen a COMMIT request, before the frame start that
applies it. The interface guide says that every beat until the first commit
has been applied is ignored. The stray-beat report in `pixel_input` was
gated by the frame-accept term, which `core_config` raises as soon as the
synchronized request is armed, so that the frame start that applies the
commit is accepted. The report now uses the processed flag of the last frame
start, which rises only at the frame start that applies the commit or a
later one. That term fed only the stray-beat report, the frame-start mark,
the next beat's valid and the processed flag itself, and the last three
must see the armed request.

Test
----

The reference model left FRAME_ERROR free for beats before the first commit
had been applied, so no bench run could see the fault. It now expects the
bit clear for every such beat, in the clearing sweep, in and after a frame
that the core ignored, and once the core has seen the COMMIT request. Every
case was written again with the new model, and no file of the twelve locked
runs or of `pair` changed.

The new run `beats_before_commit` (11,925 stimulus cycles, 22 APB commands,
seed 2727) is an extra bench run of both sign-off configurations, beside
`event_burst` and `hold`. It holds the reported case (three beats before
the COMMIT write, three captured at the 2nd to 4th `clk` edges after the
`pclk` edge that ends it, STATUS read 12 `pclk` cycles later), then, after
`rst_n` has cancelled the commit, beats in the clearing sweep, a whole
ignored frame with beats after it on both sides of a COMMIT write, and an
ignored frame cut by a gap in frame row 3 whose 385-beat tail carries the
COMMIT write. The frame that applies the commit follows, and beats after it
must set FRAME_ERROR, which a W1C write then clears.

.. list-table::
   :header-rows: 1

   * - RTL
     - `beats_before_commit`
   * - Release 1.5, 1.0 ns
     - `BENCH FAIL test=beats_before_commit cycle 686: APB command 4 (read 018) expected 00000005 under mask 00000f07 with pslverr 0, received 00000105`
   * - Release 1.5, 0.833 ns
     - fails at command 9 (cycle 6090), the read after the ignored frame and its COMMIT write, with 0x105
   * - Mended, 1.0 ns and 0.833 ns
     - `BENCH PASS`, 22 of 22 APB commands

The other fifteen runs of `tb/run.sh` pass on the mended RTL.

Release run
-----------

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran on a clean clone of
commit 8af1867 with an empty build folder. The RTL change reaches
synthesis, so the layout is a new run from synthesis and not an ECO of 1.5's
database; the flow, constraints and scripts are 1.5's. A trial with the same
design, flow and constraint files in a copy of the checkout, before the
release run, gave the same sign-off slack figures at both grades. The release commit is 0c99711, which holds the
record that the run wrote; it differs from 8af1867 in documents and records
only.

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
     - all passed, every bad input refused; the floorplan check ends OPEN on starting utilization, the pending row
     - SIGNOFF PASS, 29 passed, `record` within 2%; mutants 90.0% / 90.0% by the locked bench
   * - 1.2 GHz grade (`signoff/lambarene_ecp_g12.toml`)
     - SIGNOFF PASS, 28 passed
     - all passed, every bad input refused (clock report, boundary check, two copies flat, hand-off check)
     - SIGNOFF PASS, 29 passed, `record` within 2%; mutants 90.0% / 90.0% by the locked bench

::

   SIGNOFF PASS lambarene_ecp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 1.0 GHz command exit 0, project checks exit 0
   check_floorplan: OPEN starting utilization: 56.6% of 61076 um2 inside the L (9142 um2 cells, 25456 um2 macros) (listed as starting-utilization in the pending list)
   SIGNOFF PASS lambarene_ecp_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 1.2 GHz command exit 0, project checks exit 0
   signoff: 1.0 GHz exit 0, 1.2 GHz exit 0
   SIGNOFF PASS lambarene_ecp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lambarene_ecp_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars ran as `signoff run CONFIG -j 6 --release --out DIR` in a
clean clone of 0c99711 whose build folder was the release run's, since
0c99711 differs from 8af1867 in records and documents only. They were not
run on a rebuild of 0c99711 from an empty folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz grade
     - Release 1.5 (run 032), 1.0 GHz / grade
   * - Setup at SS, func / shift
     - +111.8 / +222.9 ps
     - +28.1 / +222.9 ps
     - +131.1 / +235.5 ps, +40.1 / +235.5 ps
   * - Hold at FF, func and shift
     - +10.2 ps
     - +10.2 ps
     - +9.5 ps
   * - Power at TT, workload (estimate)
     - 55.16 mW
     - 60.67 mW
     - 55.63 / 61.22 mW
   * - SRAM views' energy (estimate)
     - 9.48 mW
     - 11.11 mW
     - 9.48 / 11.11 mW
   * - Standard cells (total less macros)
     - 19.69 mW (aim 21.0)
     - 23.56 mW (aim 25.0)
     - 20.15 / 24.11 mW
   * - Clock network, sequential, combinational
     - 6.16, 7.28, 6.25 mW
     - 7.36, 8.72, 7.47 mW
     - 6.43, 7.28, 6.43 / 7.69, 8.72, 7.70 mW
   * - Static drop, VDD / VSS
     - 0.702% / 0.608%
     - 0.841% / 0.728%
     - 0.691% / 0.687%, 0.828% / 0.823%
   * - DRC (149 of 744 windows), stock-rule markers
     - 0, 89,488
     - 0, 89,488
     - 0, 93,000
   * - Coverage, lines / branches
     - 98.99% / 98.53%
     - the same
     - 98.99% / 98.53%
   * - Mutants, all / control (locked bench alone)
     - 93.3% / 95.0% (90.0% / 90.0%)
     - the same
     - 93.3% / 95.0% (90.0% / 90.0%)
   * - Registers, crossings
     - 16,587, 1,130
     - the same
     - 16,587, 1,130
   * - Cells synthesized, placed
     - 44,441, 57,079
     - the same
     - 44,613, 57,846
   * - SLVT share of the cells
     - 10.9%
     - the same
     - 11.3%
   * - Clock insertion, skew at SS (clock report)
     - 255.2 to 303.8 ps, 48.6 ps
     - the same
     - 272.5 to 331.3 ps, 58.8 ps
   * - SRAM leads at SS
     - 23.1 to 39.1 ps
     - the same
     - 20.4 to 39.2 ps
   * - Hold buffers (scan, SRAM, functional)
     - 4,201 (1,085, 283, 2,833)
     - the same
     - 4,821 (1,055, 222, 3,544)
   * - Liberty boundary, worst of SS / TT / FF
     - 0.8 / 0.5 / 0.3 ps
     - 0.8 / 0.5 / 0.3 ps (the same models)
     - 0.7 / 0.4 / 0.3 ps
   * - Two copies flat, worst setup at SS / hold at FF
     - +467.1 ps (scan) / +77.0 ps (halo)
     - +300.1 ps (scan) / +77.0 ps (halo)
     - +478.8 / +99.2 ps, +311.8 / +99.2 ps
   * - Starting utilization, routed utilization
     - 56.6% (9,142 um2), 58.9%
     - the same
     - 56.7% (9,156 um2), 59.0%
   * - Spares
     - 950 cells in 59 `clk` groups and 1 `pclk` group, 101.3 um2, farthest register 24.4 um
     - the same
     - 950 cells, 59 and 1 groups, 101.3 um2, 25.1 um
   * - Global route, edges over the adjusted capacity
     - 3, all with free tracks
     - the same
     - 53
   * - Wire length, placed cell area
     - 880,186 um, 10,488.4 um2
     - the same
     - 888,940 um, 10,549.1 um2

The change itself is a few gates, but synthesis and placement give a new
draw. The grade's setup is the figure that moved most, from +40.1 to
+28.1 ps, still met. Its worst paths are lane 2's multiply from its gain
register and update lane 0. This draw was not studied further. Insertion,
skew, hold buffers and global-route overflow came out lower than in 1.5,
and the pair's hold at FF fell from +99.2 to +77.0 ps, inside what the
integration notes give for the skew between abutted copies.

Worst paths
-----------

Functional mode, setup at SS, 1.0 GHz: from the `evt_tready` port, at 55%
of the period, into the packer, as in 1.5: +111.8 ps to the output clock
gate, +125.0 ps to the read clock gate and +139.1 ps to `level[12]`.

Functional mode, setup at SS, the grade:

- +28.1 ps, lane 2, `gain[2]` to `product_low[20]`
- +29.5 ps, the same to `product_low[21]`
- +30.8 ps, update lane 0, `k_2[3]` to `offset_new[0]`
- +34.8 ps, lane 3, `gain[2]` to `product_low[21]`
- +35.4 ps, `u_event_resolver.columns[31]` to `event_word[99]`

Shift mode, setup at SS, both grades: the 833 ps crossing bound from
`shadow_frames[2]` to the core's batch counter, +222.9 ps.

Hold at FF, both modes and grades: +10.2 ps, lane 2, `product_low[4]` to
`product_high[0]`.

Not run
-------

The bench cannot override `EVENT_FIFO_DEPTH`, so `beats_before_commit` ran
at the released depth of 16 words alone; it has no event beyond the
trailer, and the report does not depend on the FIFO. No further DRC draws
were made on this layout, and neither the power breakdown by unit nor the
rebuild of an earlier release was run.
