026 Revision B as a metal-only ECO
==================================

Revision B adds the statistics hold (specification, Statistics hold). Its
RTL, model, case and bench changes are patches in `eco/`, and this run made
it a metal-only change on the spare cells of the base of run 025 (build
exp25), then checked the result against the base. The figures below come
from that build. The release layouts of run 027 are the same, and run 027
gives their sign-off.

Bench
-----

`make eco-bench` ran the twelve locked runs, `hold`, `event_burst` and the
pair bench on revision B, and all 15 passed. `make eco-bench-reva` ran `hold`
on revision A, which failed as it must:

::

   BENCH FAIL test=hold cycle 51: APB command 0 (read 024) expected 00000000 under mask ffffffff with pslverr 0, received 00000000 with pslverr 1

The case was also run with HOLD written as 0, against the same expected
files: 124 of its 144 event words and 369 of its 2,186 halo values then
differ, so the held statistics show at the ports.

Changed registers
-----------------

The revision B synthesis was compared with the base's register by register
(`tools/eco_registers.py`, two equivalence jobs: one pairs the registers by
name, one lists every register whose data differs, each with a
counterexample, and fails on any point left open). It found 14 changed and
3 added registers, which is what the RTL patch states:

- `prdata[0]` and `pslverr` of the APB register file;
- `quiet[1:5]`, `partial_quiet[1:5]`, `zero_quiet` and `zero_partial_quiet`
  of the resolver;
- `shadow_hold` (on `pclk`), `work_hold` and `frame_hold` (on `clk`).

Their new next states are written against the base's own nets in
`eco/eco1_patch.v`. `zero_quiet` and `zero_partial_quiet` hold their value
when they do not load, so their rectification takes the enable of their clock
gate as a tap. A changed-register list short by one is refused by
`make eco1-registers-bad`.

Spares and routing
------------------

The patch was mapped onto the spare masters alone (58 gates) and placed on
the nearest free spares. 25 gates sit on a larger spare with an input tied or
repeated where that spare lay more than 8 um nearer. Gates lie 17.0 um from
the pins that they serve on average and 48.3 um at most, all three flops
within 14 um.

.. list-table:: Spares used
   :header-rows: 1

   * - Cell
     - Used
     - Of
   * - SDFHx1 (`shadow_hold` on `spare_pclk_flop_2`, `work_hold` on `spare_01_flop_0`, `frame_hold` on `spare_27_flop_0`)
     - 3
     - 62
   * - AND2x2, AO21x1, OA332x1
     - 11, 9, 9
     - 58 each
   * - INVx1
     - 7
     - 116
   * - AO32x1, AO332x1, NOR2x1
     - 5, 5, 4
     - 58 each
   * - OR2x2, NAND2x1, OAI22x1
     - 3, 3, 2
     - 58 each
   * - BUFx2, HB1xp67
     - 0
     - 58 each

The 120 touched nets (62 of the base and 58 new) were routed in a scratch
session in which every other net, 60,918 of them, was held as special wiring
with its own shapes, and their wiring was spliced into the layout:

::

   eco route: 60918 nets held as 1526124 special shapes, 120 nets to route
   eco route: 0 violations after routing
   eco final: 0 wiring faults
   eco final: 0 violations in the whole layout
   eco final: 0 nets break the antenna rules
   eco check: 180858 cells, 0 added, removed or moved
   eco check: 61038 nets, 62 of the base rerouted, 58 new, 0 held nets changed, 0 removed
   eco check: PASS only the 120 touched nets differ from the base

`make eco1-check-bad` sees the comparison refuse a touched list short by one
net.

Timing before and after
-----------------------

Both layouts were extracted and timed in each mode (`make eco1-timing`):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at SS, functional / shift
     - +91.0 / +365.3 ps
     - +90.7 / +364.9 ps
   * - Hold at FF, functional / shift
     - +11.9 / +11.9 ps
     - +11.7 / +11.7 ps
   * - Setup at the 17 changed or added registers, SS
     - +439.1 ps (the 14 of the base)
     - +357.0 ps
   * - Hold at the 17 changed or added registers, FF
     - +24.8 ps
     - +36.9 ps

No hold repair was needed, so no spare buffer or delay cell was used. The
step from `frame_hold` on the free clock into the quiet registers behind the
entry clock gate holds by 57.0 ps at FF. These figures use the layout tool's
extraction; the sign-off command's are in run 027.

Layers and proof
----------------

`make gds-xor-eco1` compared the two GDS files layer by layer (four
minutes). Only M2 to M6 and V1 to V5 differ (layers 20, 21, 25, 30, 35, 40,
45, 50, 55 and 60, datatype 0): 2,959, 598, 729, 2,363, 524, 1,919, 688,
1,783, 290 and 437 shapes. Every other layer, M1, the vias below it and every
base layer included, is the same. `make gds-xor-eco1-bad` sees it refuse a
GDS with one inverter moved (well, fin, gate, active, select, local
interconnect and VT layers then differ).

`make eco1-equivalence` proved the ECO's netlist equal to the synthesis of
the patched RTL, with `scan_en` low and `scan_out` left out (EQUIVALENT, exit
0, about 2 minutes), and `make eco1-equivalence-bad` sees the same proof
refuse the base. A proof of the ECO's netlist against the RTL itself, the
project's `equivalence-final`, ran out of its 1,490 s budget undecided, so
revision B uses the proof against its synthesis, and the sign-off command's
own `equiv` and `rtl` checks compare the layout with the synthesis and the
patched RTL.

The sign-off command on this layout, before the release, passed `frozen`
(nets rerouted 120, no cell added, removed, resized or moved), `crossings`
with `shadow_hold` on its `pclk` spare, `equiv`, `lvs` and `slack`. Its
`coverage` check failed to start an extra bench run whose case folder stood
in an argument of its own. The configuration now gives each extra run one
argument.
