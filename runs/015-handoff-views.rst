015 Hand-off views that stand alone
===================================

The SDC views had been copies of the constraints of each mode, which take the
mean clock arrival from the sign-off command's own Tcl procedures, and the
abstract had been a rectangle with its obstructions cut at the notch. This
run rebuilt the views from the routed database of commit 6412f20 with
``make handoff``, wrote hand-off constraints of each mode and corner with the
port delays as plain numbers, described the L by a polygon on the overlap
layer, and checked the views with ``make handoff-check``.

Cause
-----

The first hand-off constraints added the mean arrival to each input delay and
subtracted it from each output delay. Their port slacks were compared in
OpenSTA with those of the sign-off constraints, both read with the hand-off
netlist and the SPEF of the corner. They were up to 32.8 ps apart, for two
reasons:

- The mean had been measured in the session that writes the Liberty model,
  whose constraints have no ``set_driving_cell``, so the driver of ``clk`` was
  missing from the clock path. The mean of ``clk`` at SS read 299.0 ps there
  and 308.1 ps under the constraints of the mode.
- The sign-off timing refers a budget to the register nearest the mean, at its
  late arrival for ``-max`` and its early arrival for ``-min``. At SS these are
  284.5 and 331.8 ps for ``clk``, 23 ps either side of the mean.

With the late and early arrivals measured in the layout tool under each mode's
own constraints, the functional mode matched within 1.3 ps, but scan shift
stayed up to 8.1 ps apart. The layout tool's mean of ``clk`` at SS was
308.1 ps in both modes, while OpenSTA gave 301.7 ps in scan shift, where
``scan_en`` holds the clock gates' scan enable high.

Fix
---

``flow/handoff_arrivals.tcl`` reads each mode's constraints in OpenSTA with the
hand-off netlist and the corner's SPEF, and writes the mean and the early and
late arrival of the register nearest it. ``flow/handoff_sdc.py`` shifts each
budget by the late arrival for ``-max`` and the early arrival for ``-min``.

.. list-table:: Largest port slack difference against the sign-off constraints, setup / hold, ps
   :header-rows: 1

   * - Constraints
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Mean from the model session
     - 32.8 / 14.5
     - 18.7 / 9.9
     - 23.5 / 18.2
     - 14.9 / 11.8
   * - Late and early, layout tool
     - 1.3 / 1.2
     - 0.2 / 0.2
     - 8.1 / 4.9
     - 4.0 / 1.7
   * - Late and early, OpenSTA
     - 0.05 / 0.04
     - 0.04 / 0.02
     - 0.05 / 0.04
     - 0.05 / 0.04

The remaining difference is the rounding of the delays to 0.1 ps.

Abstract and models
-------------------

OpenROAD reads the abstract without a warning once the technology LEF defines
an ``OVERLAP`` layer, and keeps one polygon of 61,076.4 um2, the area of the
L. Its detailed placer accepts a probe cell in the notch and refuses one in
the block above it. Without the overlap layer it warns (ODB-0176), drops the
polygon and refuses the cell in the notch. ``cut_rows`` cuts at the bounding
box and leaves no row in the notch.

No port of the functional mode has a path to or from an SRAM at any corner.
The ``minimum_period`` of ``clk`` comes from a register path at SS (the worst
SRAM path has 55.2 ps more slack) and at TT (7.7 ps), and from a path to or
from an SRAM at FF, where the model marks it as an estimate.

Not checked
-----------

The Liberty boundary check and the pair timing were not run again on these
views. The models changed only in their comments, but their SPEF and netlist
were written afresh. The GDS is copied as the flow streamed it and is not
checked here.
