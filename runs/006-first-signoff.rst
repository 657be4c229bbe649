006 First whole sign-off run
============================

`signoff run signoff/lambarene_ecp.toml -j 8` on the routed layout of
commit c86b46c, both modes, 41 minutes.

::

   PASS  placement, size, design, grid, equiv, electrical, parasitics,
         corners, slack, lvs, coverage, macros, bench, exceptions,
         constrained, clocks, sdc, routing, power, rtl, mutants, drc, goals
   FAIL  structure    fail unread_input: 24 unread inputs not listed
   FAIL  crossings    fail unlisted/func: 1125 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 22 items passed
   FAIL  ir           fail drop/VDD: 2.677 % (at most 1.25)
                      fail drop/VSS: 2.7903 % (at most 1.25)
   FAIL  record       (no runs/signoff.csv yet)
   SIGNOFF FAIL lambarene_ecp (not signed off): 24 passed

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +37.9 / +202.4 / +247.9 ps
   * - Setup slack, shift, SS
     - +507.8 ps
   * - Hold slack, FF / TT / SS
     - +4.6 / +8.4 / +15.7 ps
   * - Clock latency, skew, port skew, clock slew
     - 264 ps, 27 ps, 14 ps, 43 ps
   * - Cells placed, registers, cell area
     - 53,430, 11,429, 8,457 um2
   * - Utilization (cells, taps and macros over the bounding box)
     - 48.1%
   * - Power at TT (SRAMs with their 3 mW and 1 mW added)
     - 74.7 mW, of which 54.5 mW macros
   * - Router violations, DRC violations
     - 0, 0 (63,014 markers in 12 rules that stock blocks break too)
   * - Lines and branches covered, mutants caught (all, control)
     - 99.3%, 98.5%, 96.7%, 90.0%

Causes and fixes
----------------

- `structure`: paddr[1:0], pstrb[3:2] and pwdata[31:12] are unread because no
  register uses them, as the interface guide says. They are now listed under
  `[[allow]]` with that reason.
- `crossings`: the configuration listed only the reset pins. The commit
  request, its acknowledge, CORE_READY, CONFIGURED and the status toggles are
  now listed as synchronizers, and the shadow set as data qualified by the
  synchronized request.
- `gatesim`: every run failed at time 0 with an empty message. Gate-level
  simulation starts the bench's own variables at random, and the failure
  flags of the bench's drivers were bits without a start value. The bench
  now clears them at time 0 and waits one step before it watches them. The
  bench with every variable started at random now passes on the RTL.
- `ir`: the feed points on every second M6 strap pair send the current of the
  unfed rows and of the SRAMs through the thin M5 straps and their two-cut
  V5 vias (run 007).
- `record`: written with `--record` once the run passes.

The utilization figure counts the bounding box, notch included; inside the L
it is 55.9% (cells, taps and macros over 61,076 um2).
