021 Hold buffers: scan steps by shared clock stages, and clock groups
=====================================================================

Release 1.1 (run 019) routed with 5,542 hold buffers: 2,305 on scan inputs,
135 on SRAM inputs and 3,102 on functional paths. This run measured where
the scan buffers sit, made one attempt at their cause and one at the cause of
the functional buffers, and took the first one through routing. Every run
started from the placed database of run 019 and used 4 threads; counts by
class come from the clock report's stage listing (`checks/hold_buffers.tcl`).

Scan steps
----------

`make scan-steps` (new) follows each step of each chain on the routed layout
with the FF parasitics and the shift constraints. On the run 019 layout all
scan hold buffers sat on steps between leaves whose clock paths part three or
more stages above the flops. Capture and launch arrivals differed by 0.0 ps
on average in every class, so skew was not the cause. The derates of each
side's own clock path were. A step that parts near the root carries about
130 ps of unshared path on each side, and the 5% derates turn that into
about 13 ps of hold on top of the 8 ps uncertainty.

.. list-table:: Scan steps by the clock stages that launch and capture do not share
   :header-rows: 1

   * - Unshared stages
     - Steps, 1.1
     - Buffers, 1.1
     - Steps, this run
     - Buffers, this run
   * - 0 (same leaf)
     - 14,754
     - 0
     - 14,754
     - 0
   * - 1 and 2
     - 205
     - 1
     - 1,050
     - 41
   * - 3 and 4
     - 366
     - 228
     - 329
     - 204
   * - 5 to 8
     - 1,241
     - 2,101
     - 433
     - 569
   * - All
     - 16,566
     - 2,330
     - 16,566
     - 814

The count includes the few functional hold buffers that lie on a scan step
where the chain runs through a functional inverter, which is why it differs
from the 2,305 that the clock report files under scan inputs.

The scan order (`flow/scan_order.tcl`) used to pick the next leaf by wire
length, with 50 um added for a leaf clocked later at FF. Each stage beyond
the first that the two leaves' clock paths do not share now adds
`SCAN_ORDER_FORK_PENALTY` (25 um), so a chain takes the sibling leaves of the
tree one after another before it moves on. The chains' step wire grew from
61.4 mm to 66.7 mm; the tree itself did not change.

Clock groups
------------

Run 017 measured the functional cause as the same unshared clock path,
between registers of consecutive stages under different clock gates, and
named a second attempt at grouping: treat gates that already share a tree
net, and near-critical pairs, as joined. The script for this run took every
clock gate and free leaf of `clk` as a node, joined the nodes of every path
with less than 15 ps of hold slack at FF before repair (24,513 paths, 1,358
pairs), then the neighbours of a joined node on its tree net. A group had to
stay within 30 um of its first node and its registers within 8 ps of each
other's lag behind the node. The 33 groups were hung on buffers of their
own, each tuned to the mean register arrival like the SRAM groups.

It made things worse. Tuning to the mean arrival hung several groups high in
the tree (one on the root net), so the grouped nodes parted from every
neighbour outside the group near the root. Before repair, 1,506 endpoints
failed hold against 1,338. Two SRAM leads fell outside 20 to 40 ps (45.6 and
14.4 ps at SS), so it was not routed, and it was not kept. The script is not
in the repository.

A clock tree built with the tree builder's option to copy clock gates
(`-clone_clock_gates`) came out identical to the stock one: the report of
the tree step had the same checksum, so that option was not pursued.

Results at the clock tree
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Scan order (kept)
     - Clock groups
   * - Endpoints failing hold at FF before repair
     - 1,338
     - 712
     - 1,506
   * - Hold buffers (scan, SRAM, functional)
     - 2,998 (1,449, 120, 1,429)
     - 1,985 (441, 129, 1,415)
     - 3,350 (1,658, 65, 1,627)
   * - Worst hold after repair at FF, with the 5 ps margin
     - +6.56 ps
     - +6.44 ps
     - +6.19 ps
   * - Register insertion at SS, skew (with SRAMs)
     - 271.7 to 304.4 ps, 32.6 ps (46.9 ps)
     - the same
     - 255.5 to 312.0 ps, 56.5 ps (70.4 ps)
   * - SRAM leads at SS
     - 20.4 to 33.6 ps
     - the same
     - 14.4 to 45.6 ps, 2 outside 20 to 40 ps

Results routed
--------------

The scan order was taken through routing and the ECO (`make final`), and the
sign-off command's `slack`, `clocks`, `electrical` and `power` checks ran on
the result; all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Scan order
   * - Hold buffers (scan, SRAM, functional)
     - 5,542 (2,305, 135, 3,102)
     - 4,116 (828, 146, 3,142)
   * - Worst setup, func at SS
     - +106.5 ps
     - +103.0 ps
   * - Worst setup, shift at SS
     - +391.8 ps
     - +396.6 ps
   * - Worst hold at FF
     - +7.9 ps
     - +5.7 ps
   * - Power at TT
     - 77.2 mW
     - 77.2 mW
   * - Clock insertion and skew at SS (clock report)
     - 321.3 ps, 62.0 ps
     - 324.0 ps, 66.5 ps
   * - SRAM leads at SS
     - 20.3 to 38.1 ps
     - 21.0 to 36.9 ps
   * - Global route overflow
     - 3 tracks on 3 gcell edges
     - 5 tracks on 5 gcell edges, none short of tracks

Detailed routing ended with 0 violations. The clock report, the boundary
check and the hand-off check passed on the routed result. Insertion stays
under 332.5 ps and skew under 76 ps, the limits less 5%.

Open
----

The functional hold buffers did not fall: 3,142 against 3,102. Their cause
stands as run 017 measured it, and the one attempt here at that cause was
worse. The worst hold slack at FF fell from 7.9 to 5.7 ps, below the 6 ps
that the specification keeps for flat timing of abutted copies; the pair
timing of the release run covers that. The two added gcell edges over the
adjusted capacity join the open global-route row.
