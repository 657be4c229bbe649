004 Mutants and better cases
============================

The first mutation run (`signoff run --only mutants,coverage`, commit 8eba3f1)
caught 24 of 30 mutants over all modules (80%, the bar is 85%); control logic
and coverage passed. The survivors showed five gaps in the cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Gap and the case that now catches it
   * - `pixel_input.sv:72` `!gap` stuck at 0
     - No row ever had idle cycles before it. Seven runs now have random
       gaps of 0 to 40 cycles between rows.
   * - `halo_port.sv:67` east capture index inverted
     - Halo inputs were held for a whole row. They are now driven only in
       their capture cycle (E+9), with other values around it.
   * - `event_resolver.sv:338` decided bit inverted in the halo-error term
     - Reserved codes now arrive on both sides, in overlap rows, after
       frame errors and in ignored frames, and the trailer bit and
       STATUS.HALO_ERROR are checked after every frame.
   * - `apb_regfile.sv:82` `ack_seen` stuck at 0
     - Commits now follow each other at once, with COMMIT read back.
   * - `stat_update.sv:78` bit of the variance square stuck at 0
     - Variances were saturated. Short learn frames now put about 60
       pixels one unit from their threshold, tested at eight tau values.

The sixth survivor, the clamp of a new offset to zero (`stat_update.sv:108`),
cannot be reached: for k of at least 1 the new offset is at least
O - ceil(O/2^k), which is never negative. It was left in the RTL as the
specification's saturation.

After the new cases (commit 41cba49):

::

   mutants_percent 96.7 (29 of 30), control_mutants_percent 90.0 (18 of 20)

The two control survivors remove a synchronous reset (`event_packer.sv:346`)
and force a line-buffer read enable (`line_scheduler.sv:48`). Both are within
the bar. The ack mutant is caught only where a COMMIT access starts on the edge
at which COMMIT_PENDING falls, so a change of the synchronizer depth may lose
it.
