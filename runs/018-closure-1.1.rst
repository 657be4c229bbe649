018 Closure of the release 1.1 netlist
======================================

The netlist of run 017 (44,902 cells after synthesis, 16,574 registers) went
through the flow of release 1.0 unchanged, first at 4 threads in the working
build, then as a release candidate from a clean clone of commit b67d7b5 at 8
threads. Both builds gave the same layout: the global-route and ECO lines
matched to the last digit. This record covers what that layout needed: a
fault in the ECO stage, the SRAM clock leads and the global-route overflow.

ECO stage left nets without wires
---------------------------------

The first build stopped in the final report, whose extraction found 17 nets
whose metal did not reach all their pins, `sram_group_1_gate_4_clock` among
them, and kept no parasitics (Tools, section Log excerpts).

The ECO sizes the SRAM input leaves and each SRAM's clock buffer in two
passes, takes the wires off the nets whose pins moved, and leaves their
routing to the repair round that follows. On this netlist the second round
found no hold or setup to mend and routed nothing, so 17 nets kept no wires.
Release 1.0 never met this, because its second round always repaired
something. The ECO now routes each sizing pass itself, in an incremental
global-route session followed by detailed routing, before its repair round.
Detailed routing then ended with 0 violations after each pass, and the final
report extracted every net.

SRAM clock leads
----------------

The clock report reads the leads at SS on the hand-off views' parasitics.
On the release candidate three banks left the 20 to 40 ps window:

::

   clock-report: FAIL SS g_bank[1].u_stat_bank.u_ram: lead 26.2 to 40.2 ps, outside 20 to 40
   clock-report: FAIL SS g_bank[3].u_stat_bank.u_ram: lead 28.1 to 42.1 ps, outside 20 to 40
   clock-report: FAIL SS g_bank[5].u_stat_bank.u_ram: lead 27.6 to 41.7 ps, outside 20 to 40

The ECO aimed the middle of each SRAM's register range at 30 ps, on its own
extraction. Timed again on the final database with that extraction, the
leads had their middles at 28.0 to 31.8 ps, while the views' parasitics put
them 1.1 to 3.8 ps higher (bank 1 30.2 against 33.6 ps, bank 3 31.7 against
35.5 ps). The figures on the routed database before fill were the same as on
the final one, so the difference lies in the two extractions, not in the
fill. The banks' 305 input registers spread by about 14 ps, which leaves
6 ps of the window for the aim's error, the size steps of the SRAM's clock
buffer and this difference.

The ECO's aim is now its own setting, `ECO_SRAM_LEAD`, 3 ps under the
tree's 30 ps. Each trial ran the ECO, the final stage and the clock report
on a copy of the routed database:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - ECO aim
     - SRAM leads at SS, views' parasitics
     - Clock report
   * - 30 ps
     - 23.9 to 42.1 ps, banks 1, 3 and 5 outside
     - FAIL
   * - 28 ps
     - 21.3 to 40.2 ps, bank 1 outside
     - FAIL
   * - 27 ps
     - 20.3 to 38.1 ps
     - PASS

At 27 ps the earliest register of bank 1 leads by 20.3 ps, so the margin at
the low end is 0.3 ps. Insertion and skew barely moved (321.3 ps, and 62.0 to
64.4 ps at SS over every sink), and neither did setup or hold.

Global-route overflow
---------------------

Global routing ends with three gcell edges one track over, and no edge short
of tracks (Tools, section Log excerpts).

The capacity is the one left after the quarter of M2 to M4 that the flow
keeps for pin access, and every one of these edges still has free tracks.
They lie at the notch corner (x 102.6 um, y 96.3 um, horizontal) and in the
channel between banks 0 and 1 (x 181 to 184 um, y 75 to 76 um, vertical).
The repairs after the first route end with incremental routes of three
passes each. These changes were tried on the netlist of the global-route
stage, each as one more route of the whole netlist, and the last one also in
the whole flow:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Edges over the adjusted capacity
   * - one more incremental route with 50 passes
     - 3 (the incremental route keeps its three passes)
   * - the whole netlist routed again, with 50, 100 or 200 passes
     - 3
   * - routing without timing weights
     - 1
   * - 0.22 or 0.20 of M2 and M3 kept
     - 1 or 2
   * - 0.15 or 0.10 of M4 kept
     - 1 or 2
   * - 0.20 of M2 to M4 kept
     - 0; in the whole flow from the clock tree 1, with 9 violations in the
       first detailed-routing pass, which it cleared

.. image:: images/congestion_1.1.png
   :alt: Global-route congestion of the release 1.1 layout, with the three edges marked

None removed the last edge, and none was kept. Detailed routing of the
release layout ends with 0 violations.

Hold buffers
------------

The layout has 5,542 hold buffers: 2,305 on scan inputs, 135 on SRAM inputs
and 3,102 functional, against 8,270 (2,773, 128 and 5,369) in release 1.0.
The fall follows the 2,927 registers that run 017 removed, most of them in
pipeline stages under their own clock gates. The hold-buffer attempt of run
017 was not kept.

Not run
-------

The release candidate's sign-off run was stopped by hand once the lead fix
was found. It had passed 24 checks, `gatesim` among them; the stop killed
the static drop run of VSS, which reported an error for that reason, and
`drc` and `mutants` did not finish. The layout of the release run (run 019)
differs from it only in the SRAM clock buffers that the ECO sized.
