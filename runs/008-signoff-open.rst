008 Whole sign-off run: open on the static drop alone
=====================================================

`signoff run signoff/lambarene_ecp.toml -j 8 --record` at commit 7e5d57e and
its successors up to the run (the layout of run 006; the bench, the crossing
and structure entries and the pending list changed), both modes, 41 minutes.
It wrote `runs/signoff.csv`.

::

   PASS  lock, placement, size, design, structure, grid, equiv, crossings,
         macros, lvs, electrical, parasitics, slack, corners, bench, coverage,
         power, rtl, routing, exceptions, constrained, clocks, sdc, gatesim,
         mutants, drc, goals
   OPEN  ir           fail drop/VDD: 2.677 % (at most 1.25), 18.7 mV
                      fail drop/VSS: 2.7903 % (at most 1.25), 19.5 mV
                      note: VDD at the 118 points of power.sources
   SIGNOFF OPEN lambarene_ecp (not signed off): 27 passed; open: ir

The figures are those of run 006, because the layout is the same: setup
+37.9 ps (func, SS) and +507.8 ps (shift, SS), hold +4.6 ps (FF), clock
latency 264 ps, skew 27 ps, port skew 14 ps, clock slew 43 ps, 74.7 mW at
TT, 53,430 cells, 662 mm of signal wire, no router or DRC violation.

The gate-level runs that failed in run 006 now pass on the synthesized and
the final netlist from three random starts and from all ones (22 of 22).
Crossings pass with 1,129 crossings under three entries, and the 24 unread
APB bits are listed with their reason.

The project's own checks on the same layout (`make -k` of each target):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - `equivalence-final`, `equivalence-placed`
     - EQUIVALENT, scan outputs taken off and `scan_en` held low
   * - `check-floorplan-final`
     - all targets met: 55.5% inside the L, SLVT 7.0% of 53,313 cells, nothing above M6
   * - `reset-xcheck`
     - PASS, 4 runs (X start and three random starts)
   * - `scan-shift`
     - PASS, 8 chains (1,474 or 1,475 `clk` flops, 1,109 `pclk` flops)
   * - `clock-report`
     - clk insertion 224.8 to 284.9 ps and skew 60.2 ps at SS over every sink;
       FAIL on SRAM leads: 19 SRAM and corner pairs leave 20 to 40 ps for
       some input register (8.1 to 51.8 ps)
   * - `liberty-boundary`
     - PASS, worst 0.8 ps (SS), 0.5 ps (TT), 0.3 ps (FF)
   * - `pair-timing`
     - PASS at SS and FF, func and shift; worst setup +556.8 ps, worst hold +81.8 ps
   * - each check's bad input
     - refused

Not run in this record: `make signoff` from a clean checkout as one command
(its stages and checks were run one at a time on this layout).
