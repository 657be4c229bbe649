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

Notch
-----

The southwest notch holds the lane receiver of the copy's sector, which the
sensor-interface team owns. The block puts no cells, rows, supply wires or
signal wires there. The pixel input pins lie on the notch's two inner edges.

Power
-----

The block's supply pins are its M6 straps, 0.416 um wide. VDD and VSS
straps alternate every 5.4 um over the whole height of the block, so each net
has a strap every 10.8 um. Each strap runs the full width of the part above
the notch, or of the east leg beside it. The chip feeds the block only from
above, through via stacks onto these straps, and the block's drop is signed
off with its current entering at those stacks alone. The chip must provide:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - M8 straps
     - One over every block M6 strap, on the same net: VSS centred at
       y = 0.513 + 10.8k um and VDD at y = 5.913 + 10.8k um from the block's
       origin, for k = 0 to 21
   * - Via stacks, M6 to M8
     - Along every M6 strap, at most 8 um apart and at most 4 um from each
       end of the strap
   * - M7 over the block
     - The stacks' landings only. Signals of the chip may use M7 elsewhere
       over the block
   * - Drop from the bumps to the stacks
     - At most 1.25% of the supply on each rail

The static drop limit of 2.5% of the supply per rail is shared because the
drops add. The block is signed off at 1.25%, from the via stacks down, and
the chip's grid takes the other 1.25%. A sparser feed than the table asks
for is not covered by the block's sign-off.

Clocks and resets
-----------------

`clk` (1.0 GHz) and `pclk` (200 MHz) are asynchronous to each other. Each
reset pin is asynchronous at the pin and synchronized inside. Hold `rst_n`
low for at least 4 `clk` cycles and `presetn` for at least 4 `pclk` cycles.
After `rst_n` wait for STATUS.CORE_READY before the first commit. In scan
shift, drive both clocks at 100 MHz and hold `scan_en` high.
