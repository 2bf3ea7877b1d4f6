Floorplan
=========

The design is placed by nextpnr without region constraints. On the committed
seed of complete-design run B (RTL d19d0e6, seed 1) each port's MAC sits at
its own bank, ports 0 to 3 on the left side and ports 4 to 7 on the right,
and each lane lies just inside its MAC. The dispatcher, the crossbar and the
four deep engines fill the columns left of the centre, and the eight header
FIFOs spread through the middle of the die, around and right of the engines.
The trace unit and the SDRAM controller sit at the top, right of the centre.
The rejoin stretches across the upper half, from the engines to the
right side, and the host bridge with the register block and the statistics
occupies most of the right half.

.. figure:: ../runs/pnr_complete_b_units.png

   Placed cells of complete-design run B, RTL d19d0e6, seed 1, coloured by
   unit. Labels mark each unit's centroid, the black-edged squares are block
   RAMs and the grey cells are I/O, clocks and reset.

Device
------

The LFE5U-85F fabric spans tile columns 0 to 126 and rows 0 to 95 in
nextpnr coordinates, with row 0 at the top. Its 208 block RAMs lie in four
rows of 52 (rows 22, 46, 70 and 82), each from column 4 to column 120. The
PLLs are at the four corners. PLL A is the upper-left one (column 1, row 4)
and PLL C the lower-right one (column 124, row 94), and PLL B, the core clock
divider, takes one of the other two.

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

A unit's region is the box that holds the central nine tenths of its cells
in each direction, because a few cells placed far from their unit would
otherwise stretch the box across the die. The die fraction is the area of
that box over the 127 by 96 tile grid. The box of all cells and the centroid
are given as well. The ``i/o, clocks, reset`` group holds the pads, the I/O
registers, the clock buffers and PLLs, the reset controller, the core clock
divider, the stamp counter, the core cycle counter and the clock gate
enables.

The tables are printed by ``flow/floorplan_png.py``, which also draws the
figure. They are regenerated for another run with::

    python3 flow/floorplan_png.py <run>/routed.json runs/<name>_units.png --title "<run>"
    python3 flow/floorplan_png.py <run>/routed.json --rst "<run>"

.. list-table:: Unit regions, complete-design run B, RTL d19d0e6, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Die
     - All cells
     - Centroid
   * - mac 0
     - 2,452
     - 5 to 23
     - 47 to 91
     - 7%
     - 2 to 90, 27 to 93
     - 15, 79
   * - mac 1
     - 2,467
     - 2 to 16
     - 49 to 90
     - 5%
     - 2 to 112, 30 to 93
     - 9, 71
   * - mac 2
     - 2,411
     - 3 to 15
     - 3 to 49
     - 5%
     - 2 to 113, 2 to 68
     - 9, 25
   * - mac 3
     - 2,406
     - 3 to 16
     - 14 to 41
     - 3%
     - 2 to 112, 4 to 81
     - 8, 26
   * - mac 4
     - 2,385
     - 105 to 123
     - 4 to 54
     - 8%
     - 10 to 124, 2 to 60
     - 113, 30
   * - mac 5
     - 2,473
     - 100 to 124
     - 15 to 61
     - 10%
     - 76 to 124, 11 to 67
     - 114, 38
   * - mac 6
     - 2,425
     - 96 to 123
     - 62 to 89
     - 6%
     - 80 to 124, 55 to 92
     - 110, 79
   * - mac 7
     - 2,507
     - 93 to 123
     - 56 to 90
     - 9%
     - 63 to 124, 43 to 93
     - 108, 79
   * - lane 0
     - 2,286
     - 17 to 44
     - 28 to 86
     - 14%
     - 15 to 46, 24 to 92
     - 25, 67
   * - lane 1
     - 2,323
     - 3 to 43
     - 42 to 65
     - 8%
     - 2 to 69, 31 to 67
     - 16, 55
   * - lane 2
     - 2,350
     - 14 to 34
     - 6 to 40
     - 6%
     - 11 to 92, 4 to 62
     - 24, 20
   * - lane 3
     - 2,315
     - 14 to 38
     - 2 to 36
     - 7%
     - 3 to 85, 2 to 60
     - 23, 15
   * - lane 4
     - 2,320
     - 68 to 109
     - 25 to 53
     - 10%
     - 63 to 114, 20 to 65
     - 95, 38
   * - lane 5
     - 2,265
     - 69 to 101
     - 23 to 55
     - 9%
     - 62 to 112, 18 to 59
     - 88, 39
   * - lane 6
     - 2,322
     - 69 to 96
     - 53 to 92
     - 9%
     - 66 to 98, 47 to 92
     - 85, 81
   * - lane 7
     - 2,314
     - 69 to 97
     - 49 to 87
     - 9%
     - 67 to 99, 45 to 88
     - 84, 74
   * - header fifo 0
     - 1,259
     - 23 to 81
     - 18 to 84
     - 32%
     - 20 to 87, 16 to 88
     - 49, 59
   * - header fifo 1
     - 1,257
     - 20 to 75
     - 24 to 72
     - 23%
     - 18 to 77, 15 to 82
     - 47, 57
   * - header fifo 2
     - 1,267
     - 23 to 77
     - 5 to 67
     - 28%
     - 19 to 85, 4 to 71
     - 46, 41
   * - header fifo 3
     - 1,119
     - 9 to 92
     - 3 to 69
     - 46%
     - 6 to 95, 2 to 71
     - 43, 39
   * - header fifo 4
     - 1,137
     - 56 to 93
     - 8 to 72
     - 20%
     - 42 to 97, 5 to 74
     - 70, 48
   * - header fifo 5
     - 1,222
     - 50 to 95
     - 6 to 68
     - 24%
     - 47 to 96, 4 to 71
     - 71, 47
   * - header fifo 6
     - 1,178
     - 41 to 82
     - 16 to 88
     - 25%
     - 39 to 87, 14 to 91
     - 69, 66
   * - header fifo 7
     - 1,138
     - 51 to 83
     - 3 to 85
     - 22%
     - 49 to 100, 2 to 89
     - 70, 63
   * - dispatcher and crossbar
     - 4,686
     - 29 to 64
     - 7 to 91
     - 25%
     - 25 to 72, 5 to 92
     - 49, 52
   * - engine 0
     - 4,088
     - 28 to 62
     - 25 to 73
     - 14%
     - 24 to 82, 13 to 93
     - 39, 45
   * - engine 1
     - 3,739
     - 32 to 55
     - 31 to 88
     - 11%
     - 30 to 68, 17 to 92
     - 39, 61
   * - engine 2
     - 4,017
     - 45 to 64
     - 27 to 90
     - 10%
     - 41 to 86, 14 to 92
     - 55, 64
   * - engine 3
     - 3,620
     - 47 to 61
     - 25 to 78
     - 7%
     - 43 to 86, 13 to 87
     - 54, 50
   * - rejoin
     - 6,820
     - 32 to 121
     - 4 to 68
     - 48%
     - 18 to 124, 2 to 83
     - 77, 31
   * - trace
     - 6,507
     - 66 to 109
     - 3 to 29
     - 10%
     - 33 to 124, 2 to 48
     - 85, 14
   * - sdram controller
     - 964
     - 64 to 114
     - 2 to 19
     - 8%
     - 60 to 124, 2 to 21
     - 84, 5
   * - host bridge, registers, statistics
     - 8,426
     - 41 to 122
     - 9 to 91
     - 56%
     - 2 to 124, 2 to 93
     - 97, 46
   * - mdio 0
     - 201
     - 4 to 116
     - 60 to 71
     - 11%
     - 3 to 120, 59 to 80
     - 69, 65
   * - mdio 1
     - 144
     - 106 to 124
     - 59 to 75
     - 3%
     - 100 to 124, 54 to 80
     - 118, 69
   * - i/o, clocks, reset
     - 593
     - 0 to 126
     - 0 to 93
     - 98%
     - 0 to 126, 0 to 95
     - 63, 45

.. list-table:: Block RAM sites, complete-design run B, RTL d19d0e6, seed 1
   :header-rows: 1

   * - Unit
     - Block RAMs
     - Columns by row
   * - mac 0
     - 4
     - row 82: 15, 17, 19, 22
   * - mac 1
     - 4
     - row 70: 4; row 82: 8, 10, 13
   * - mac 2
     - 4
     - row 46: 8, 10, 13, 15
   * - mac 3
     - 4
     - row 22: 4; row 46: 6, 17, 19
   * - mac 4
     - 4
     - row 22: 10, 13, 15, 114
   * - mac 5
     - 4
     - row 46: 107, 109, 111, 114
   * - mac 6
     - 4
     - row 70: 111, 114, 116, 118
   * - mac 7
     - 4
     - row 70: 102, 105, 107, 109
   * - header fifo 0
     - 9
     - row 70: 42, 44, 53, 55, 58; row 82: 31, 33, 35, 37
   * - header fifo 1
     - 9
     - row 70: 31, 33, 35, 37, 40, 46, 49, 51; row 82: 28
   * - header fifo 2
     - 9
     - row 22: 19, 22, 28; row 46: 28; row 70: 19, 22, 24, 26, 28
   * - header fifo 3
     - 9
     - row 22: 6, 8, 17; row 70: 6, 8, 10, 13, 15, 17
   * - header fifo 4
     - 9
     - row 22: 42, 44, 78; row 70: 62, 73, 75, 80, 89, 91
   * - header fifo 5
     - 9
     - row 22: 60, 84, 87; row 46: 60, 62; row 70: 60, 64, 69, 71
   * - header fifo 6
     - 9
     - row 70: 78; row 82: 62, 64, 69, 75, 78, 80, 82, 84
   * - header fifo 7
     - 9
     - row 70: 82, 84, 87, 93, 96, 98, 100; row 82: 71, 73
   * - engine 0
     - 1
     - row 22: 69
   * - engine 1
     - 1
     - row 22: 51
   * - engine 2
     - 1
     - row 22: 71
   * - engine 3
     - 1
     - row 22: 55
   * - rejoin
     - 24
     - row 22: 24, 26, 31, 35, 53, 58, 75, 80, 82, 89, 91, 93, 105, 107, 109, 111; row 46: 33, 44, 46, 55, 58, 64, 96, 98
   * - trace
     - 11
     - row 22: 33, 37, 40, 46, 62, 64, 73, 96, 98, 100, 102
   * - host bridge, registers, statistics
     - 4
     - row 22: 49, 116, 118, 120

A port's MAC takes four block RAMs (its frame buffer) and its header FIFO
nine (six for header data with ECC and three for arrival cycles). The
statistics take two of the four in the host group and the trace readback
FIFO the other two. Three of the four frame buffer RAMs of port 4 were
placed at columns 10 to 15 of row 22, on the left side, while its MAC lies
on the right. The frame buffer is read and written on the core clock, so no
receive-domain path crosses the die, and the core clock still meets its
target on this seed.

Other seeds
-----------

The other three seeds of run B give the same arrangement. The table gives
the column of each group's centroid and, in parentheses, the columns that
the central boxes of its units cover.

.. list-table:: Columns by seed, complete-design run B, RTL d19d0e6
   :header-rows: 1

   * - Group
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - MACs 0 to 3
     - 10 (2 to 23)
     - 11 (2 to 24)
     - 12 (2 to 27)
     - 12 (2 to 29)
   * - MACs 4 to 7
     - 111 (93 to 124)
     - 112 (94 to 123)
     - 110 (94 to 123)
     - 111 (95 to 123)
   * - lanes 0 to 3
     - 22 (3 to 44)
     - 21 (3 to 48)
     - 20 (3 to 50)
     - 19 (3 to 41)
   * - lanes 4 to 7
     - 88 (68 to 109)
     - 88 (59 to 111)
     - 90 (65 to 109)
     - 89 (63 to 109)
   * - header FIFOs 0 to 3
     - 46 (9 to 92)
     - 49 (13 to 81)
     - 49 (20 to 82)
     - 48 (18 to 81)
   * - header FIFOs 4 to 7
     - 70 (41 to 95)
     - 71 (51 to 89)
     - 74 (51 to 90)
     - 72 (53 to 87)
   * - dispatcher and crossbar
     - 49 (29 to 64)
     - 46 (27 to 66)
     - 55 (41 to 65)
     - 52 (37 to 64)
   * - engines
     - 47 (28 to 64)
     - 48 (32 to 71)
     - 48 (33 to 65)
     - 48 (32 to 64)
   * - rejoin
     - 77 (32 to 121)
     - 80 (28 to 120)
     - 74 (21 to 119)
     - 75 (25 to 120)
   * - trace
     - 85 (66 to 109)
     - 84 (66 to 108)
     - 82 (59 to 108)
     - 84 (66 to 108)
   * - SDRAM controller
     - 84 (64 to 114)
     - 77 (54 to 110)
     - 81 (51 to 113)
     - 86 (67 to 112)
   * - host bridge, registers, statistics
     - 97 (41 to 122)
     - 93 (24 to 122)
     - 91 (12 to 123)
     - 93 (24 to 123)

Comparison with the planned floorplan
-------------------------------------

The floorplan planned before the first full run put each port's MAC, lane
and header FIFO at its own edge, the dispatcher, crossbar, engines and
rejoin in the middle between two groups of header FIFOs, the trace unit and
SDRAM controller at the top, and the host bridge and statistics at the
bottom beside bank 4 and PLL C. The placed design keeps the first part for
the MACs and lanes only.

.. list-table:: Planned and placed regions, seed 1
   :header-rows: 1

   * - Unit
     - Planned
     - Placed
   * - MACs
     - at their own bank
     - at their own bank, columns 2 to 23 and 93 to 124
   * - lanes
     - at their own edge
     - inside their MAC, columns 3 to 44 and 68 to 109
   * - header FIFOs
     - at their own edge, left and right of the middle
     - in the middle, columns 9 to 95, ports 0 to 3 left of ports 4 to 7
   * - dispatcher, crossbar, engines
     - middle
     - columns 28 to 64, left of the centre
   * - rejoin
     - middle, block RAM rows 46 and 70
     - upper half from column 32 to column 121, rows 22 and 46
   * - trace, SDRAM controller
     - top
     - top right, rows 2 to 29
   * - host bridge, registers, statistics
     - bottom
     - right half, columns 41 to 122

The placer puts the header FIFOs next to the engines that read them rather
than next to the lanes that write them, so the long wires are on the lane
write side instead of the crossbar read side. Both sides run on the core
clock at 50 MHz. The worst path of each receive domain on seed 1 lies within
columns 2 to 16 on the left side and 105 to 124 on the right.

The core clock's worst path on seed 1 (18.55 ns, 15.64 ns of it routing)
starts at the PAUSE and MAC address settings flops at column 113, row 65,
reaches port 5's PAUSE image at column 112, row 18 and ends in port 1's MAC
at column 6, row 81. Synthesis kept one set of these settings flops (90 of
them, named for port 7) in place of a registered copy per port, so the
settings still fan out across the die.

Region constraints
------------------

No region constraint is used. The flow passes ``flow/floorplan.py`` to
nextpnr with ``--pre-place`` when that file exists, and no such file is
committed. Such a script would create rectangular regions
(``ctx.createRectangularRegion``) and constrain cells to them by hierarchy
name (``ctx.constrainCellToRegion``).

Every clock, hold included, meets its target on all four seeds of run B
with the tool's own placement, so no failure calls for a region. A region
is added only where a run shows a failure that placement causes, such as a
receive-domain path pulled away from its bank or a core clock path across
the die, and the run after it records the effect.

Unit assignment
---------------

Synthesis flattens the design, and yosys names most cells after a net they
drive or read, so a name gives the hierarchy of that net and not always of
the cell. ``flow/floorplan_png.py`` takes a cell's unit from its hierarchical
name when the name's unit contains the RTL file of the cell's ``src``
attribute, and otherwise from that file alone. Cells that neither decides,
such as LUTs that keep only a yosys library source and the carry cells that
nextpnr adds, take the unit of most of their neighbours on nets of at most
32 cells, among the units that contain their source. Pads, I/O registers,
clock buffers and PLLs are grey by type. A cell that no rule assigns, a
source file that no unit contains, a cell without a placement or an
unparsed bel stops the script with an error.

.. list-table:: Assignment of the 91,403 cells, run B, seed 1
   :header-rows: 1

   * - Rule
     - Cells
   * - hierarchical name
     - 85,095
   * - neighbours
     - 4,551
   * - source file
     - 1,301
   * - cell type
     - 334
   * - neighbours, against the source file
     - 122

For 947 cells the name's unit did not contain the cell's source file. Such
cells are assigned from the source file, and 122 of them whose neighbours
all belong to other units take the neighbours' unit (yosys keeps one source
of logic that it merges). A name that passes the check can still point at
another port's unit of the same kind, so single cells in the figure can
belong elsewhere, which is why regions use the central nine tenths.
