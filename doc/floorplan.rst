Floorplan
=========

The floorplan follows the pins. Ports 0 to 3 enter on the left side (banks 6
and 7) and ports 4 to 7 on the right (banks 2 and 3), so each port's MAC,
lane and header FIFO sit at its own edge. The deep engines, the dispatcher
and crossbar, the class arbiter and the rejoin sit in the middle, between the
two groups of header FIFOs that they read. The trace unit and the SDRAM
controller sit at the top beside banks 0 and 1, and the host bridge and
statistics at the bottom beside bank 4 and PLL C. Everything in this manual
is intent until a full place-and-route run shows it.

Device
------

The LFE5U-85F fabric spans tile columns 0 to 126 and rows 0 to 95 in
nextpnr coordinates. Its 208 block RAMs lie in four rows of 52 (rows 22, 46,
70 and 82), each from column 4 to column 120. The PLLs are at the four
corners. PLL A is the upper-left one (column 1, row 4) and PLL C the
lower-right one (column 124, row 94), and PLL B, the core clock divider, takes
one of the other two.

.. list-table:: Block RAMs by column range, from nextpnr's bel list
   :header-rows: 1

   * - Columns
     - Per row
     - In four rows
   * - 0 to 41, left
     - 17
     - 68
   * - 42 to 83, middle
     - 18
     - 72
   * - 84 to 126, right
     - 17
     - 68

Regions
-------

.. list-table:: Intended regions
   :header-rows: 1

   * - Region
     - Columns
     - Block RAM rows
     - Contents
     - Block RAMs
   * - left, upper
     - 0 to 41
     - 22, 46
     - ports 2 and 3 (bank 7): MACs, lanes, header FIFOs
     - 26
   * - left, lower
     - 0 to 41
     - 70, 82
     - ports 0 and 1 (bank 6)
     - 26
   * - right, upper
     - 84 to 126
     - 22, 46
     - ports 4 and 5 (bank 2)
     - 26
   * - right, lower
     - 84 to 126
     - 70, 82
     - ports 6 and 7 (bank 3)
     - 26
   * - middle
     - 42 to 83
     - 46, 70, 82
     - dispatcher, crossbar, engines, class arbiter, rejoin
     - 32 to 40
   * - top
     - 42 to 83
     - 22
     - trace and SDRAM controller
     - 14
   * - bottom
     - 42 to 83
     - 82
     - host bridge, register bus, statistics, clock monitor
     - 4

A port takes 13 block RAMs: four for its frame buffer, six for header FIFO
data and three for arrival cycles. Two ports of one bank take 26 of the 34 in
their two rows on that side. The margin of 8 per bank holds the 48-entry
status and ticket memories if they are mapped to block RAM (2 per port, 4 per
bank). The rejoin takes 24 to 32, as derived in the Parser prototype
specification (Resources), and what rows 46 and 70 cannot hold in the middle
goes to the 14 left in row 82 beside the statistics.

Reasoning
---------

The receive domains have little margin at 125 MHz on grade 7. Their DDR
capture sits in the I/O logic of each pin, which fixes it at the edge, and
the logic behind it (SFD detection, packing, stamp capture and the write side
of the crossing FIFO) must stay within a few columns of its bank, so that no
125 MHz path crosses the die. The crossing FIFO's LUT RAM is read by the core
clock, so the frame buffer and the lane can sit further in without touching
a receive-domain path.

The header FIFOs are the largest block RAM group, 72 or more RAMs written by
the lanes at the edges and read by the engines in the middle. Keeping each
port's FIFO on its own side lets the lane write locally and puts the long
wires on the crossbar's read path, which runs at 50 MHz with a response
four cycles after the grant. The read word is registered beside its RAMs and
the granted request beside the arbiter, so the cross-die routes and the
crossbar have cycles of their own. Spreading the FIFOs across the middle
would instead mix them with the engines and push the rejoin, the hardest loop
at 50 MHz, away from the arbiter.

The trace and SDRAM controller run on ``fast_clk`` at 100 MHz and drive the
SDRAM pins in banks 0 and 1 at the top. The host bridge runs on the PLL C
clocks, whose PLL sits at the lower right beside bank 4. Its I/O registers are
in the I/O cells of bank 4, and the rest of the bridge stays at the bottom so
that the paths between the two PLL C phases remain short.

Expression in the flow
----------------------

The flow passes ``flow/floorplan.py`` to nextpnr with ``--pre-place`` when
that file exists. The script would create one rectangular region per row of
the table above (``ctx.createRectangularRegion``) and constrain cells to it
by hierarchy name (``ctx.constrainCellToRegion``).

At first the placement is left to the tool, and no region script is
committed. The first full run records its placement picture and the location
of each group's block RAMs in its run record. A region is added only where a
run shows a failure that placement causes, such as a receive-domain path
pulled away from its bank or a crossbar path that fails at 50 MHz, and the
run after it records the effect.
