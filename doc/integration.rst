Integration notes
=================

LAMBARENE-ECP is delivered as a hard macro for ASAP7 that you array sixteen
times, four copies a row in four rows, abutted east to west, with a routing
channel between the rows. This page says what the chip must provide around
each copy and how to time it. Ports and registers are in the interface guide.
The figures come from the release run of release 1.6 (run 033), at 1.0 GHz,
unless a table or section says otherwise; section Grades says what differs
at the 1.2 GHz grade.

Abutment and pin order
----------------------

Copies in a row abut directly. Each copy's east edge meets the west edge of
the next copy, and the halo and scan pins meet by position. All signal pins
are M4 stubs on the west and east edges, M5 stubs on the north edge and the
notch's upper edge, and M4 stubs on the notch's east edge. The pin-order file
gives every pin's edge, order, direction and offset; the groups are:

.. list-table:: West and east edges (offsets in y from the block's origin)
   :header-rows: 1
   :widths: 28 28 22 22

   * - West edge
     - East edge, same offset
     - Offsets
     - Pitch
   * - `halo_w_in[0:13]`
     - `halo_e_out[0:13]`
     - 104.268 to 116.748 um
     - 0.96 um
   * - `halo_w_out[0:13]`
     - `halo_e_in[0:13]`
     - 117.708 to 130.188 um
     - 0.96 um
   * - `scan_in[0:7]`
     - `scan_out[0:7]`
     - 131.148 to 137.868 um
     - 0.96 um

So `halo_e_out[i]` of copy n meets `halo_w_in[i]` of copy n+1,
`halo_e_in[i]` meets `halo_w_out[i]`, and `scan_out[j]` meets `scan_in[j]`.
All of these pins lie in the band of the west edge above the notch. Tie
`halo_w_in` of the first copy in a row and `halo_e_in` of the last copy to
zero; the value reads as a quiet column of residual 0.

.. list-table:: Notch and north edges (offsets in x, or in y on the notch's east edge)
   :header-rows: 1
   :widths: 24 46 30

   * - Edge
     - Pins, west to east or south to north
     - Offsets
   * - Notch, upper edge (y = 92.880 um)
     - `pix_tdata[23:0]`, `pix_tlast`, `pix_tuser`, `pix_tvalid`
     - 74.604 to 102.444 um, 0.96 um pitch
   * - Notch, east edge (x = 106.272 um)
     - `pix_tdata[47:24]`
     - 60.972 to 83.052 um, 0.96 um pitch
   * - North edge, APB
     - `psel`, `penable`, `pwrite`, `paddr`, `pstrb`, `pwdata`, `pready`,
       `pslverr`, `prdata`
     - 21.420 to 67.020 um
   * - North edge, APB clock, resets and scan enable
     - `presetn`, `pclk`, `rst_n`, `scan_en`
     - 68.460 to 69.900 um
   * - North edge, events
     - `evt_tready`, `evt_tvalid`, `evt_tlast`, `evt_tdata`
     - 71.340 to 106.380 um
   * - North edge, counts
     - `cnt_tvalid`, `cnt_tlast`, `cnt_tdata`
     - 107.820 to 126.060 um
   * - North edge, core clock
     - `clk`
     - 179.340 um, at the top of the channel between banks 4 and 5

The north pins sit on a 0.48 um pitch and step over the M5 straps. The lane
receiver in the notch drives the pixel pins, whose input budget of 400 ps
leaves it 600 ps of the cycle.

Every copy must receive each pixel beat at the same clock edge. The halo
protocol has no handshake, and it relies on that.

Notch
-----

The southwest notch (106.272 x 92.880 um) holds the lane receiver of the
copy's sector, which the sensor-interface team owns. The block puts no cells,
rows, supply wires or signal wires there. The abstract gives the bounding box
as ``SIZE`` and the L as a polygon on the ``OVERLAP`` layer. The ASAP7
technology LEF has no such layer, so add one to your copy before you read the
abstract::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

Without it OpenROAD drops the polygon with warning ODB-0176 and treats the
whole bounding box as the block. With it, OpenROAD's detailed placer accepts
cells in the notch. Its ``cut_rows`` still removes every row under the
bounding box, so create the rows of the notch again after you cut them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Functional, shift
     - What the chip must deliver
   * - `clk`
     - 1.0 GHz (1.2 GHz at the grade), 100 MHz
     - The same edge to every copy within the skew that halo timing allows
       (below), with a slew of at most 60 ps at the pin
   * - `pclk`
     - 200 MHz (240 MHz at the grade), 100 MHz
     - Asynchronous to `clk`; any phase
   * - `rst_n`
     - asynchronous
     - Low for at least 4 `clk` cycles; synchronized inside by two flops
   * - `presetn`
     - asynchronous
     - Low for at least 4 `pclk` cycles; synchronized inside by two flops
   * - `scan_en`
     - low, high
     - Held in each mode; it changes only between shifts

`clk` and `pclk` are asynchronous. Every crossing inside the block is a
two-flop synchronizer (the commit request and acknowledge, the configured and
ready levels, and the status toggle), or data held stable and qualified by
one. After `rst_n` wait for STATUS.CORE_READY before the first commit.

The port budgets count from the mean clock arrival at the block's
registers. The hand-off constraints hold them as plain numbers, already
shifted by the arrival that the routed tree gives at each corner:

.. list-table:: Mean register clock arrival from the clock pin, release run (as the hand-off constraints hold it)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - `clk`
     - 277.7 ps
     - 216.5 ps
     - 183.8 ps
   * - `pclk`
     - 126.6 ps
     - 96.4 ps
     - 80.2 ps

Each hand-off SDC states in its header the arrival that it was built from,
measured in OpenSTA on the views' SPEF, and the register that the sign-off
timing refers its budgets to. Counted from the mean register edge of the
copy, the chip's side of each path may take its budget: 400 ps for the
pixel input from the lane receiver, 550 ps for events, counts and
`evt_tready` to and from the collector, 2.0 ns for the APB, and 500 ps each
way for the halo of the abutted copy.

The chip's clock must reach the `clk` pins of abutted copies within the
halo hold margin of the flat timing below. Because each copy repairs hold at
its own halo and scan pins against a minimum delay of 0, an abutted pair
meets hold without chip-level buffers.

Scan
----

Scan is full and muxed, with eight chains and no lockup latch. Chains 0 to 6
hold the `clk` flops, 2,209 each, and chain 7 the 1,111 `pclk`
flops. Each flop drives the next from its inverting output, so a chain
inverts at every flop. The chains of a row run through its four copies in
series by abutment, from `scan_in[j]` of the west copy to `scan_out[j]` of
the east copy, so a row shifts 4 x 2,209 = 8,836 cycles. Drive both clocks
at 100 MHz from the tester and hold `scan_en` high while shifting. The flow
writes the order of every chain, flop by flop, beside the layout
(`scan_chains_cts.txt`), and the project's scan-shift simulation flushes
every chain of the routed netlist.

Shifting leaves every flop with test data, and writes the statistics banks
and line buffers at random addresses, because their enables are decoded from
flops on the chains. After any scan test, assert `rst_n` and `presetn` as at
power-up, so that the clearing sweep restores the banks, and write and commit
the settings again before the first frame.

Power
-----

The block's supply pins are its M6 straps, 0.416 um wide. VDD and VSS
straps alternate every 5.4 um over the whole height of the block, so each net
has a strap every 10.8 um, 22 in all. The 13 straps of each net above the
notch run the full width of the block, and the 9 beside the notch run the
width of the east leg (x = 106.272 to 304.128 um). The grid also has short
VSS straps at y = 144.656 um over the line buffers' band (x = 135.240 to
156.960 um and 183.840 to 227.160 um). The chip feeds the block only from
above, through via stacks from its M8 straps onto these straps, and the
block's drop is signed off with its current entering at those stacks alone.
The chip must provide:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - M8 straps
     - One over every block M6 strap, on the same net: VSS centred at
       y = 0.513 + 10.8k um and VDD at y = 5.913 + 10.8k um from the block's
       origin, for k = 0 to 21, and VSS over the short straps at
       y = 144.656 um
   * - Via stacks, M8 to M6
     - One on every M6 strap at each of the 16 columns that the strap
       crosses: x = 10.640, 31.888, 53.136, 74.384 and 95.632 um (above the
       notch only), and 113.488, 128.016, 146.128, 163.664, 177.104,
       194.640, 216.336, 236.752, 256.016, 275.280 and 294.480 um. That is
       307 stacks on VDD and 310 on VSS, at most 25 um apart along a strap
   * - Stack landing on M7
     - 0.288 um wide, centred on the M7 track at the column, and no longer
       than the M6 strap is wide
   * - M7 over the block
     - The landings only. Signals of the chip may use all other M7 tracks
       over the block
   * - Drop from the bumps to the stacks
     - At most 1.25% of the supply on each rail

`flow/power_sources.py` generates the stacks from the floorplan's straps
(`make power-sources`) into `signoff/lambarene_ecp.power.toml`, which the
sign-off command reads as the feed points.

The static drop limit of 2.5% of the supply per rail is shared because the
drops add. The block is signed off at 1.25%, from the via stacks down, and
the chip's grid takes the other 1.25%. The block holds its own drop to at
most 1.0% with the feed above, which leaves 0.25% (1.75 mV at 0.7 V) for
changes that the sign-off power does not show. The SRAM power in the
analysis is the specification's estimate (3 mW a bank, 1 mW a line buffer),
so the drop is an estimate too. A sparser feed than the table asks for is
not covered by the block's sign-off.

.. list-table:: Static drop with the required feed (release run, typical corner, 0.7 V)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 0.702% (4.9 mV)
     - A clock leaf buffer by the notch's inner corner, x = 79.8 um, y = 93.2 um
   * - VSS
     - 0.608% (4.3 mV)
     - A clock tree buffer in the band between the bank rows, x = 153.5 um, y = 122.0 um

M7 runs north to south on a 64 nm pitch, with tracks at x = 0.016 + 0.064n
um, 4,752 across a copy. The kit's M6 to M7 power via for a 0.288 um wire
uses bar cuts of 288 x 32 nm with no enclosure on either metal, and its M7
to M8 via leaves the M7 enclosure at 0, because only M8 encloses the cut (by
11 nm on two sides). An M7 wire of minimum width (32 nm) must keep 72 nm from
a wire wider than 32 nm. A landing centred on a track therefore closes that
track and the three on each side. The same columns serve both nets and every
strap, so the landings of a copy stand on few tracks:

.. list-table:: M7 tracks taken by the feed, per copy
   :header-rows: 1

   * - Feed
     - Stacks
     - Columns
     - M7 tracks
   * - Required feed
     - 617
     - 16
     - 112 of 4,752 (2.4%)
   * - Feed of run 011 (every strap, stacks at most 8 um apart, placed per strap)
     - 1,464
     - 64
     - 448 of 4,752 (9.4%)

Each column closes its 7 tracks only over the landings, which are 0.416 um
long and 5.4 um apart, but a chip route that crosses the whole copy on M7
cannot use them. A landing placed off the track grid closes 8 tracks.

Hand-off views
--------------

`make handoff` writes every view from the final routed database into
`build/views/`:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - `lambarene_ecp.gds`
     - The layout, for the chip's GDS merge, DRC and LVS
   * - `lambarene_ecp.lef`
     - The abstract for floorplanning, placement and routing: pins, the L as
       an overlap polygon, routing obstructions cut at the notch, and the M6
       straps as supply pins
   * - `lambarene_ecp.pins`
     - Every signal pin's edge, order, direction and offset
   * - `lambarene_ecp.v`
     - The routed netlist, for flat timing, gate-level simulation and the
       chip's LVS
   * - `lambarene_ecp_func_{ss,tt,ff}.lib`
     - Timing models of the functional mode (`scan_en` low, `clk` at 1.0 GHz,
       `pclk` at 200 MHz), for timing the chip with the block as a cell
   * - `lambarene_ecp_shift_{ss,tt,ff}.lib`
     - Timing models of the scan shift mode (`scan_en` high, both clocks at
       100 MHz), for timing the chip's scan shift
   * - `lambarene_ecp_{ss,tt,ff}.spef`
     - Extracted parasitics of each corner, for flat timing
   * - `lambarene_ecp_{func,shift}_{ss,tt,ff}.sdc`
     - Constraints of each mode at each corner, for timing the block alone
       or flat; they need propagated clocks on the routed tree

Each model holds one mode at one corner, and its header comment and library
``comment`` say which. Read the functional models in the chip's functional
scenarios and the shift models in its shift scenarios, never both in one
scenario, because both define the cell `lambarene_ecp`. Every model is
written from the same routed database and SPEF as the netlist, with the
mode's constraints and without input drivers, so the chip's own drivers
count once. No port arc passes through an SRAM, and the minimum period of
every model comes from a register path. The typical-only SRAM views enter
only as load on the clock tree. The setup and hold arcs hold the block's 5%
derates, while the clock-to-output arcs are nominal, so set the same derates
on cell delays at the chip. Time the models with propagated clocks, as the
next section explains.

Revisions
~~~~~~~~~

Releases 1.4 to 1.6 carry revision C: the statistics hold (the HOLD
register at 0x024 of the interface guide) is an ordinary register of the APB
register file, synthesized, placed and routed with the rest of the block.
Its function is that of revision B, the metal-only ECO of release 1.3, and
software tells both from revision A by an access to 0x024, which revision A
answers with `pslverr`. Release 1.5 adds the SRAM clock gates and two
register groups behind gates of their own, with the same function and the
same cycles at the ports. Release 1.6 stops a beat outside a frame from
setting STATUS.FRAME_ERROR before the first commit after `rst_n` has been
applied, as the interface guide states. Each release is a new layout: its GDS, netlist,
SPEF and models are its own and replace the earlier ones. The outline, the
pins and their order, the supply pins and the grid are those of 1.3.

The layout holds 59 spare groups on `clk` and one of four flops on `pclk`
(specification, Spare cells), all unused and tied, for the next metal-only
change. Each spare flop is on a scan chain, so the scan chain lengths count
them.

Grades
~~~~~~

One layout is signed off at two grades: at the specification's 1.0 GHz
(`clk` 1.0 ns, `pclk` 5.0 ns) and at the 1.2 GHz grade (`clk` 0.833 ns,
`pclk` 4.165 ns, 240 MHz). The grade keeps every port's share of the period
(halo and scan ports 50%, pixel input 40%, events and counts 55%), the APB
budget of 2.0 ns and the shift mode. `make handoff` writes the 1.0 GHz views
into `build/views/` and the grade's into `build/g12/views/`:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Grades
   * - `lambarene_ecp.gds`, `.lef`, `.pins`, `.v`, `{ss,tt,ff}.spef`
     - One for both; the grade's folder links them
   * - `lambarene_ecp_{func,shift}_{ss,tt,ff}.lib`
     - One set for both; the grade's folder links them (see below)
   * - `lambarene_ecp_func_{ss,tt,ff}.sdc`
     - One for each grade, with that grade's periods and port budgets
   * - `lambarene_ecp_shift_{ss,tt,ff}.sdc`
     - One for both; the shift mode is the same at both grades

The Liberty models hold timing arcs, which do not depend on the period or on
the port budgets. The boundary check, run at each grade with the grade's
constraints against the same models, found every time within 0.8 ps at
both grades (run 033), so one set serves both. Time the chip at the
grade with the grade's constraints and the same models.

At the grade the functional setup slack is +28.1 ps at SS (+111.8 ps at
1.0 GHz); hold, the shift mode, the clock tree and the SRAM leads are those
of the one layout. The power at TT rises to 60.7 mW (55.2 mW at 1.0 GHz), an
estimate as below, and the static drop with it to 0.841% on VDD and 0.728%
on VSS, inside the block's 1.25% (run 033).

Scan shift across an abutment
-----------------------------

In shift the east copy's `scan_in[j]` is driven by the west copy's
`scan_out[j]` through the abutted pins, with no wire between them. The chip
times this path from the two shift models of the corner:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Copy
     - Pin
     - Arcs read
   * - West
     - `scan_out[j]`
     - Clock to output from `clk` (rising edge) for chains 0 to 6 and from
       `pclk` for chain 7, late for setup and early for hold, at the load of
       the east copy's `scan_in[j]` pin capacitance
   * - East
     - `scan_in[j]`
     - `setup_rising` and `hold_rising` against the same clock

Setup slack is the shift period less the setup uncertainty, the late
clock-to-output delay and the setup arc. Hold slack is the early
clock-to-output delay less the hold arc and the 8 ps hold uncertainty. Both
arcs count from the clock pins, so any skew that the chip's tree puts
between the two copies' clock pins adds to or takes from these slacks.

Set propagated clocks on the chip even before its own clock tree exists.
Each model carries its clock insertion as clock tree path arcs, and with
ideal clocks the timer removes that insertion from both ends. On the shift
models of run 024 that made the worst hold at SS 316.9 ps instead of
241.1 ps, which is 75.7 ps too optimistic, and moved the worst setup by
20.4 ps.

The figures below come from the shift models of release 1.2 (run 024) and
were not measured again on releases 1.3 to 1.6 (each is a new layout, whose
boundary check is in its release run; this measurement was not repeated on
their models). A netlist
`abut.v` instantiated the block twice, as `u_west` and `u_east`, with shared
`clk`, `pclk` and `scan_en`, and `u_west/scan_out[j]` joined to
`u_east/scan_in[j]`. OpenSTA timed it on the shift model of each corner, with
zero slew at the clock pins:

.. code-block:: tcl

    read_liberty lambarene_ecp_shift_ss.lib
    read_verilog abut.v
    link_design abut
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_clock_uncertainty -setup 30 [get_clocks clk]
    set_clock_uncertainty -setup 150 [get_clocks pclk]
    set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_case_analysis 1 [get_ports scan_en]
    set_propagated_clock [all_clocks]
    report_checks -through [get_pins u_east/scan_in[*]] -path_delay min_max

.. list-table:: Worst scan path across the abutment in shift, from the models and flat (run 024)
   :header-rows: 1
   :widths: 12 10 12 18 16 16 16

   * - Corner
     - Check
     - Chain
     - West `scan_out`
     - East `scan_in` arc
     - Slack, models
     - Slack, flat
   * - SS
     - Setup
     - 7 (`pclk`)
     - 453.7 ps late
     - setup -4.1 ps
     - +9,400.4 ps
     - +9,401.0 ps
   * - SS
     - Hold
     - 1 (`clk`)
     - 427.0 ps early
     - hold 177.9 ps
     - +241.1 ps
     - +241.2 ps
   * - FF
     - Setup
     - 7 (`pclk`)
     - 267.0 ps late
     - setup -13.0 ps
     - +9,596.0 ps
     - +9,596.0 ps
   * - FF
     - Hold
     - 1 (`clk`)
     - 274.9 ps early
     - hold 131.8 ps
     - +135.1 ps
     - +135.1 ps

The flat column is the worst scan path of two copies timed flat with both
netlists and their SPEF, as described below, on the same views. The models
agree with it to within 1 ps. Setup in shift has more than 9 ns to spare,
so hold and the skew between the copies' clock pins are what the chip must
watch. Hold at FF leaves 135.1 ps for that skew.

What the chip must time flat
----------------------------

The halo and scan paths cross the abutment in one register-to-register
cycle, and no single Liberty model holds both ends. Besides timing them from
two models as above, time every pair of abutted copies flat, with both
netlists and their SPEF, at SS and FF, in both modes, with the clock arrival
that the chip gives each copy's `clk` pin. The project does this for two
copies with equal arrivals (`make pair-timing`):

.. list-table:: Two copies timed flat, release run (worst slack of each kind)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Halo, west copy to east, functional
     - +631.0 ps
     - +173.1 ps
     - +793.1 ps
     - +77.0 ps
   * - Halo, east copy to west, functional
     - +569.4 ps
     - +174.9 ps
     - +762.4 ps
     - +80.5 ps
   * - Scan, west copy to east, functional constraints
     - +467.1 ps
     - +188.9 ps
     - +678.9 ps
     - +85.4 ps
   * - Halo and scan, scan shift
     - +9,381 ps or more
     - +173.1 ps or more
     - +9,572 ps or more
     - +77.0 ps or more

The pair is timed with both copies' `clk` pins at the same arrival. A later
arrival at the capturing copy eats its hold slack, so keep the skew between
the `clk` pins of abutted copies well under the 77.0 ps of the worst halo
hold path at FF. At the grade the functional setup slacks are smaller by
the shorter period (section Grades); hold does not change.

Hold inside the block is repaired to 7 ps beyond the 8 ps uncertainty, and
to 8 ps more into the SRAMs, on the block's own extracted wires. Flat timing
of the whole chip moves a block's hold by a few picoseconds, and those 7 ps
are meant to cover that. In this release the sign-off parasitics leave every
path at +10.2 ps or more at FF, at both grades.

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Status
   * - SRAM clock lead
     - Every SRAM leads each of its input registers by 23.1 to 39.1 ps at
       SS, through its clock gate and buffer, inside the 20 to 40 ps window.
       Hold at every SRAM input is met at FF by 17.1 ps or more in the
       clock report, and every path by 10.2 ps or more in the sign-off
       timing.
   * - Starting utilization
     - 56.6% of the L at the floorplan against 53% without the spares
       (9,142 um2 of cells), and 56.8% with them (open); the outline is the
       frozen one that your array is planned on.
   * - Global routing
     - 3 gcell edges over the capacity left after the pin-access reserve
       before detailed routing, by 3 tracks, each with free tracks;
       detailed routing ends with no violation.
   * - Liberty models
     - One model per mode and corner. Figures that rest on the SRAM views
       are estimates, because the SRAM views are typical only.
   * - Power and drop
     - The SRAM power is the specification's estimate, so the total power
       and the drop are estimates.
   * - Abstract
     - The ``OVERLAP`` layer must be added to your copy of the technology
       LEF, and the rows of the notch created again after ``cut_rows``.

The open items and the attempts made on them are listed in the README and in
the run records.
