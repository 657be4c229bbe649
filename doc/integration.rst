Integration notes
=================

LAMBARENE-ECP is delivered as a hard macro for ASAP7 that you array sixteen
times, four copies a row in four rows, abutted east to west, with a routing
channel between the rows. This page says what the chip must provide around
each copy. Ports and registers are in the interface guide.

Abutment
--------

Copies in a row abut directly. Each copy's east edge meets the west edge of
the next copy, and the halo and scan pins meet by position:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - East edge of copy n
     - West edge of copy n+1
   * - `halo_e_out[i]`
     - `halo_w_in[i]`
   * - `halo_e_in[i]`
     - `halo_w_out[i]`
   * - `scan_out[j]`
     - `scan_in[j]`

All of these pins lie in the band of the west edge above the notch, at the
same offsets on both edges. Tie `halo_w_in` of the first copy in a row and
`halo_e_in` of the last copy to zero. The value reads as a quiet column of
residual 0.

The scan chains of a row run through its four copies in series, from
`scan_in` of the west copy to `scan_out` of the east copy. Drive `scan_in` of
the west copy and observe `scan_out` of the east copy.

Every copy must receive each pixel beat at the same clock edge. The halo
protocol has no handshake, and it relies on that.

Timing budgets
--------------

The block is signed off against these budgets, counted from the mean clock
arrival at its registers:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Budget
     - Chip side
   * - Halo and scan, west and east
     - 500 ps in, 500 ps out, minimum 0
     - Abutted copy, one register-to-register cycle through the pins
   * - Pixel input
     - 400 ps in
     - Lane receiver in the notch
   * - Events and counts
     - 550 ps in and out
     - Chip's collector
   * - APB
     - 2.0 ns in and out on `pclk`
     - Chip's APB bridge

Keep the clock skew between abutted copies within the halo budget. Because
each copy repairs hold at its own halo and scan pins against a minimum delay
of 0, an abutted pair meets hold without chip-level buffers.

Hand-off views
--------------

You receive the GDS, the LEF abstract, the routed netlist, Liberty models and
SPEF at SS, TT and FF, constraints for each mode at each corner, and a pin
order file that gives every signal pin's edge, order, direction and offset.

The abstract gives the bounding box as ``SIZE`` and the L as a polygon on the
``OVERLAP`` layer. The ASAP7 technology LEF has no such layer, so add one to
your copy before you read the abstract::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

Without it OpenROAD drops the polygon with warning ODB-0176 and treats the
whole bounding box as the block. With it, OpenROAD's detailed placer accepts
cells in the notch. Its ``cut_rows`` still removes every row under the
bounding box, so create the rows of the notch again after you cut them.

The Liberty models hold the functional mode only. To time the block in scan
shift, or to time it alone, read the routed netlist with the SPEF and the
constraints of the same corner. The port delays in those constraints already
hold the block's clock arrival at that corner, as each file's header explains,
so they are correct only with propagated clocks on the routed tree.

Notch
-----

The southwest notch holds the lane receiver of the copy's sector, which the
sensor-interface team owns. The block puts no cells, rows, supply wires or
signal wires there. The pixel input pins lie on the notch's two inner edges.

Power
-----

The block's supply pins are its M6 straps, 0.416 um wide. VDD and VSS
straps alternate every 5.4 um over the whole height of the block, so each net
has a strap every 10.8 um, 22 in all. The 13 straps of each net above the
notch run the full width of the block, and the 9 beside the notch run the
width of the east leg (x = 106.272 to 304.128 um). The chip feeds the block
only from above, through via stacks from its M8 straps onto these straps,
and the block's drop is signed off with its current entering at those stacks
alone. The chip must provide:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - M8 straps
     - One over every block M6 strap, on the same net: VSS centred at
       y = 0.513 + 10.8k um and VDD at y = 5.913 + 10.8k um from the block's
       origin, for k = 0 to 21
   * - Via stacks, M8 to M6
     - One on every M6 strap at each of the 13 columns that the strap
       crosses: x = 10.640, 31.888, 53.136, 74.384 and 95.632 um (above the
       notch only), and 118.608, 143.376, 168.080, 192.848, 217.552,
       242.320, 267.024 and 291.792 um. That is 241 stacks a net, at most
       24.8 um apart along a strap
   * - Stack landing on M7
     - 0.288 um wide, centred on the M7 track at the column, and no longer
       than the M6 strap is wide
   * - M7 over the block
     - The landings only. Signals of the chip may use all other M7 tracks
       over the block
   * - Drop from the bumps to the stacks
     - At most 1.25% of the supply on each rail

The static drop limit of 2.5% of the supply per rail is shared because the
drops add. The block is signed off at 1.25%, from the via stacks down, and
the chip's grid takes the other 1.25%. The block holds its own drop to at
most 1.0% with the feed above, which leaves 0.25% (1.75 mV at 0.7 V) for
changes that the sign-off power does not yet show. The SRAM power in the
analysis is the specification's estimate (3 mW a bank, 1 mW a line buffer),
and the worst points lie in the rows beside the macro edges and along the
notch, where the clock and SRAM feeder buffers that later ECOs move or add
are placed. A sparser feed than the table asks for is not covered by the
block's sign-off.

.. list-table:: Static drop with the required feed (typical corner, 0.7 V)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 0.871% (6.10 mV)
     - Row above the notch, x = 89.7 um, y = 95.9 um
   * - VSS
     - 0.921% (6.45 mV)
     - West end of a row in the corridor under line buffer 1, x = 173.7 um,
       y = 82.6 um

M7 runs north to south on a 64 nm pitch, with tracks at x = 0.016 + 0.064n
um, 4,752 across a copy. A stack needs no M7 enclosure at its cuts. The
kit's M6 to M7 power via for a 0.288 um wire uses bar cuts of 288 x 32 nm
with no enclosure on either metal, and its M7 to M8 via leaves the M7
enclosure at 0, because only M8 encloses the cut (by 11 nm on two sides). An
M7 wire of minimum width (32 nm) must keep 72 nm from a wire wider than
32 nm. A landing centred on a track therefore closes that track and the
three on each side. The same columns serve both nets and every strap, so the
landings of a copy stand on few tracks:

.. list-table:: M7 tracks taken by the feed, per copy
   :header-rows: 1

   * - Feed
     - Stacks
     - Columns
     - M7 tracks
   * - Required feed
     - 482
     - 13
     - 91 of 4,752 (1.9%)
   * - Previous feed (every strap, stacks at most 8 um apart, placed per strap)
     - 1,464
     - 64
     - 448 of 4,752 (9.4%)

Each column closes its 7 tracks only over the landings, which are 0.416 um
long and 5.4 um apart, but a chip route that crosses the whole copy on M7
cannot use them. A landing placed off the track grid closes 8 tracks.

Clocks and resets
-----------------

`clk` (1.0 GHz) and `pclk` (200 MHz) are asynchronous to each other. Each
reset pin is asynchronous at the pin and synchronized inside. Hold `rst_n`
low for at least 4 `clk` cycles and `presetn` for at least 4 `pclk` cycles.
After `rst_n` wait for STATUS.CORE_READY before the first commit. In scan
shift, drive both clocks at 100 MHz and hold `scan_en` high.
