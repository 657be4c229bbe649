Revision B patches
==================

Revision B adds the statistics hold (HOLD at 0x024) to the frozen design. The
function is given in the specification, section Statistics hold (revision B),
and the register in the interface guide, section Revisions. The frozen RTL,
testbench, cases and model stay as they are, so that make still rebuilds
revision A. Revision B lives here as patches, which make applies to a copy of
those sources under ``build/eco1/src``.

Patches
-------

Make applies the patches in this order, each with ``patch -p1`` in the copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Patch
     - Changes
   * - ``revb_rtl.patch``
     - ``apb_regfile`` gets ``shadow_hold`` at word 9, a shadow register with
       the commit rules of the others. ``core_config`` gets ``work_hold``,
       loaded with the working set. ``event_resolver`` gets ``frame_hold``,
       loaded while a beat of frame row 0 or 1 is at the decide stage, and
       clears the quiet bits of its own and overlap decisions while it is set.
       ``lambarene_ecp`` only wires them. These are the three new flip-flops.
   * - ``revb_model.patch``
     - The reference model learns HOLD and keeps revision A's register map
       behind ``System(revision="A")``. Its self-test gains three tests, and
       the case generator gains the ``hold`` run.
   * - ``revb_hold_case.patch``
     - The files of ``tests/cases/hold``, written by the patched
       ``model/make_cases.py``, and the rows of the ``hold`` run in the case
       index and the testbench guide. The testbench itself needs no change.

After patching, ``design_paths.py`` rewrites the copy's ``design.json`` so
that every path in it is given from the project's root and points into the
copy, and each bench run reads the copy's cases (``+cases=``). The bench
takes twelve runs at most, so ``hold`` is an extra bench run of the ECO's
sign-off configuration, beside ``event_burst``. The sign-off
configuration of the ECO reads that file. Make redoes the copy when the
content of a patch or of a frozen source changes, and not for a new
timestamp alone.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``make eco-sources``
     - The patched copy under ``build/eco1/src``.
   * - ``make eco-bench``
     - Runs the twelve bench runs of the copy's ``design.json``, ``hold``,
       ``event_burst`` and the pair bench on revision B, in the
       simulator that ``tools/`` describes. Logs go to
       ``build/eco1/bench/logs``. It fails when a run does not end with
       ``BENCH PASS``.
   * - ``make eco-bench-reva``
     - Runs ``hold`` on the frozen RTL with the patched testbench and cases.
       It passes only when the run fails at its first read of 0x024 with
       ``pslverr``, which revision A answers there.
   * - ``make eco-model``
     - Runs the patched model's self-test, writes the ``hold`` case again with
       the patched generator and compares it with the files of
       ``revb_hold_case.patch``.

To change a patch, apply the patches to a scratch copy of the frozen
sources, edit it there and write the patch again with ``git diff`` against
the frozen files. Write the ``hold`` case with the patched generator, never
by hand.

Results
-------

These figures come from the runs of the targets above on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``eco-bench``
     - 15 of 15 runs pass (the twelve runs, ``hold``, ``event_burst`` and
       ``pair``)
   * - ``eco-bench-reva``
     - ``hold`` fails on revision A at cycle 51, APB command 0 (read of 0x024
       with ``pslverr``)
   * - ``eco-model``
     - 35 of 35 model tests pass, and the generated ``hold`` case equals the
       patched one
   * - ``hold`` without HOLD in the model
     - 124 of the 144 event words after the held frame and 369 of 2,186 halo
       values differ, and the count beats agree
