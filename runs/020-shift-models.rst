020 Liberty models of the scan shift mode
=========================================

The hand-off had Liberty models of the functional mode only, so a chip could
time the scan chains between its abutted copies only flat. This run added a
model of the scan shift mode at SS, TT and FF and renamed the functional
models after their mode, to ``lambarene_ecp_func_CORNER.lib`` beside
``lambarene_ecp_shift_CORNER.lib``. The views were built with ``make views``
on the working tree of this change (based on commit f3b2241), from the routed
database of run 019 (release 1.1, commit 2993c70), which was only read.

Change
------

``flow/views.tcl`` now writes one model per session, for one mode at one
corner, so that each model holds the delays of its own corner only. The
functional session extracts the parasitics and writes the
corner's SPEF, and the shift session reads that SPEF back, so both models
rest on the same database and the same parasitics. The shift session reads
``lambarene_ecp_shift_model.sdc``, which make derives from
``constraints/shift.sdc`` without ``set_driving_cell``: `scan_en` held high,
and `clk` and `pclk` at 10 ns. Each model's library is named
``lambarene_ecp_MODE_CORNER``, and its header comment and library ``comment``
begin with the mode and its clock periods.

The boundary check now runs for each mode and corner, and its bad target
shifts one setup arc in the slow model of each mode. The hand-off check
reads all six models and refuses a model whose library name or comment
names another mode or corner than its file.

Results
-------

Every model has the 31 ports (314 bits) of the netlist. ``make
handoff-check`` passed with all six models, ``make handoff-check-bad``
refused its three bad inputs, and ``make pair-timing`` passed in both modes
at SS and FF with the figures of run 019. The boundary check timed the 312
ports other than the two clocks on both sides:

.. list-table:: Boundary times against the routed block
   :header-rows: 1

   * - Model
     - Times compared
     - Worst difference
   * - func SS
     - 1,144
     - +0.9 ps at ``scan_out[5]`` late fall
   * - func TT
     - 1,144
     - +0.6 ps at ``scan_out[1]`` late fall
   * - func FF
     - 1,144
     - +0.5 ps at ``halo_w_out[1]`` late fall
   * - shift SS
     - 1,144
     - +0.9 ps at ``scan_out[5]`` late fall
   * - shift TT
     - 1,144
     - +0.6 ps at ``scan_out[1]`` late fall
   * - shift FF
     - 1,144
     - +0.5 ps at ``halo_w_out[1]`` late fall

The functional models hold the same arcs as those of run 019, and differ
only in their header and library name. Apart from the period, the block's
shift times differ from its functional times by at most 7.2 ps (the setup of
``scan_in[5]`` at SS). With 20 ps added to one setup arc, the check refused
each mode::

    liberty-boundary: FAIL func ss halo_w_in[0] setup_rise block 1040.2 ps, model 1020.2 ps, off by -20.0 ps
    liberty-boundary: FAIL shift ss scan_in[0] setup_rise block 10019.7 ps, model 9999.8 ps, off by -20.0 ps

Scan across an abutment
-----------------------

Two instances of each shift model were joined at ``scan_out`` and
``scan_in`` in OpenSTA, as the integration notes show, and compared with the
pair of copies timed flat by ``make pair-timing`` on the same views:

.. list-table:: Worst scan path from the west copy to the east in shift
   :header-rows: 1

   * - Corner
     - Setup, models
     - Setup, flat
     - Hold, models
     - Hold, flat
   * - SS
     - +9,383.7 ps (chain 7)
     - +9,384.0 ps
     - +254.1 ps (chain 6)
     - +254.1 ps
   * - FF
     - +9,595.5 ps (chain 7)
     - +9,596.0 ps
     - +128.7 ps (chain 5)
     - +128.7 ps

These figures need propagated clocks. With ideal clocks the timer takes each
model's clock insertion, which the model holds as clock tree path arcs, out of
both ends, and the worst hold at SS came out at 326.9 ps, 72.8 ps too
optimistic. The integration notes warn of this.

Not checked
-----------

The boundary check compares the tables at zero input slew and at the output
loads of the constraints only, and not the slews at the outputs, pin
capacitances, clock tree or pulse-width arcs. The two-model timing above was
run by hand with zero slew at the clock pins and is no check of the project.
The sign-off command was not run, because the database and its constraints
did not change.
