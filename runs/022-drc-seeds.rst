022 DRC beyond the sampled windows
==================================

The sign-off `drc` check runs the kit's deck on a draw of the die's windows:
149 of 744 in the release run of release 1.1 (run 019). This run drew six
more, one `--seed` at a time, on the same release database (the build of
run 019, commit 2993c70), each with its own output folder, at 4 cores beside
other work:

::

   signoff run signoff/lambarene_ecp.toml --only drc --seed N -j 4 --out .../seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Windows
     - Violations
     - Markers in the stock rules (not judged)
     - Time
   * - (run 019)
     - pass
     - 149 of 744
     - 0
     - 92,318
     - 1,815 s at 8 cores
   * - 1
     - pass
     - 149 of 744
     - 0
     - 90,921
     - 1,417 s
   * - 2
     - pass
     - 149 of 744
     - 0
     - 92,651
     - 1,520 s
   * - 3
     - pass
     - 149 of 744
     - 0
     - 95,908
     - 1,595 s
   * - 4
     - pass
     - 149 of 744
     - 0
     - 94,276
     - 1,645 s
   * - 5
     - pass
     - 149 of 744
     - 0
     - 92,837
     - 1,635 s
   * - 6
     - pass
     - 149 of 744
     - 0
     - 93,967
     - 1,477 s

Each seed also found every wire, via and pin of the database in the GDS and
no cell that differs from it. No seed found a marker outside the rules that
stock blocks break too, so nothing in the flow was changed.

The reports give the number of windows that a draw took, not which ones, so
how many distinct windows the seven draws covered together is not known. If
each draw took its windows independently and evenly, seven draws of a fifth
would leave about a fifth of the die (0.8 to the 7th power, 21%) unchecked;
that is an estimate, not a count.

The layout of release 1.2 differs from this one in the scan chains' order
and the hold buffers that go with it (run 021). Its release run drew its
windows with the default seed, and further seeds were drawn on it after that
run (run 024).
