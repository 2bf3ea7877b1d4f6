Floorplan
=========

The design is placed by nextpnr without region constraints. On the committed
seed of the release run (release 1.0, commit 637e2bb, seed 1) each port's MAC
sits at its own bank, ports 0 to 3 on the left side and ports 4 to 7 on the
right, and each lane lies beside its MAC, towards the centre. The dispatcher,
the crossbar and the four deep engines fill columns 32 to 64, left of the
centre, and the eight header FIFOs spread through the middle of the die,
ports 0 to 3 around the engines and ports 4 to 7 right of them. The trace
unit and the SDRAM controller sit at the top, right of the centre. The rejoin
stretches across the upper half, from the engines to the right side. The host
bridge and the statistics occupy the right half. The clock monitor belongs to
the same group, and its counters run on the receive clocks, so part of it is
placed beside the ports on both sides.

.. figure:: ../runs/release_1_0_units.png

   Placed cells of the release run, release 1.0, commit 637e2bb, seed 1,
   coloured by unit. Labels mark each unit's centroid, the black-edged squares
   are block RAMs and the grey cells are I/O, clocks and reset.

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

    python3 flow/floorplan_png.py <run>/seed_1/routed.json runs/<name>_units.png --title "<run>, seed 1"
    python3 flow/floorplan_png.py <run>/seed_1/routed.json --rst "<run>, seed 1"

.. list-table:: Unit regions, release 1.0, commit 637e2bb, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Die
     - All cells
     - Centroid
   * - mac 0
     - 2,552
     - 4 to 26
     - 53 to 90
     - 7%
     - 2 to 87, 28 to 92
     - 16, 78
   * - mac 1
     - 2,582
     - 3 to 22
     - 49 to 91
     - 7%
     - 2 to 29, 41 to 93
     - 11, 76
   * - mac 2
     - 2,567
     - 3 to 26
     - 3 to 42
     - 8%
     - 2 to 29, 2 to 60
     - 12, 22
   * - mac 3
     - 2,570
     - 2 to 22
     - 13 to 40
     - 5%
     - 2 to 31, 7 to 60
     - 9, 24
   * - mac 4
     - 2,574
     - 99 to 124
     - 15 to 63
     - 10%
     - 81 to 124, 13 to 66
     - 114, 39
   * - mac 5
     - 2,614
     - 99 to 123
     - 3 to 53
     - 10%
     - 44 to 124, 2 to 57
     - 115, 30
   * - mac 6
     - 2,508
     - 100 to 122
     - 62 to 90
     - 5%
     - 84 to 124, 50 to 93
     - 111, 80
   * - mac 7
     - 2,607
     - 92 to 123
     - 60 to 91
     - 8%
     - 83 to 124, 53 to 93
     - 109, 79
   * - lane 0
     - 2,415
     - 14 to 67
     - 39 to 80
     - 19%
     - 9 to 77, 3 to 83
     - 27, 63
   * - lane 1
     - 2,294
     - 2 to 29
     - 41 to 67
     - 6%
     - 2 to 85, 2 to 69
     - 12, 55
   * - lane 2
     - 2,266
     - 18 to 33
     - 2 to 40
     - 5%
     - 17 to 49, 2 to 50
     - 25, 17
   * - lane 3
     - 2,262
     - 13 to 31
     - 13 to 41
     - 5%
     - 7 to 48, 3 to 49
     - 21, 24
   * - lane 4
     - 2,262
     - 73 to 112
     - 33 to 71
     - 13%
     - 62 to 114, 21 to 73
     - 96, 46
   * - lane 5
     - 2,251
     - 69 to 113
     - 26 to 57
     - 12%
     - 65 to 116, 21 to 65
     - 95, 38
   * - lane 6
     - 2,295
     - 66 to 100
     - 52 to 84
     - 9%
     - 64 to 102, 44 to 86
     - 89, 67
   * - lane 7
     - 2,238
     - 75 to 97
     - 49 to 91
     - 8%
     - 72 to 99, 43 to 92
     - 90, 77
   * - header fifo 0
     - 1,141
     - 24 to 76
     - 19 to 86
     - 30%
     - 20 to 78, 15 to 88
     - 45, 62
   * - header fifo 1
     - 1,351
     - 16 to 74
     - 18 to 80
     - 30%
     - 13 to 80, 15 to 83
     - 47, 57
   * - header fifo 2
     - 1,301
     - 19 to 74
     - 7 to 69
     - 29%
     - 13 to 79, 7 to 73
     - 46, 46
   * - header fifo 3
     - 1,288
     - 9 to 73
     - 6 to 73
     - 36%
     - 4 to 87, 5 to 74
     - 44, 45
   * - header fifo 4
     - 1,333
     - 58 to 81
     - 11 to 74
     - 13%
     - 43 to 83, 8 to 78
     - 70, 56
   * - header fifo 5
     - 1,273
     - 60 to 82
     - 11 to 69
     - 11%
     - 39 to 87, 8 to 74
     - 71, 52
   * - header fifo 6
     - 1,314
     - 61 to 85
     - 16 to 88
     - 15%
     - 48 to 93, 14 to 89
     - 73, 70
   * - header fifo 7
     - 1,329
     - 56 to 84
     - 9 to 91
     - 20%
     - 54 to 100, 7 to 92
     - 74, 73
   * - dispatcher and crossbar
     - 4,679
     - 32 to 64
     - 14 to 91
     - 21%
     - 27 to 82, 9 to 93
     - 53, 58
   * - engine 0
     - 3,892
     - 34 to 61
     - 29 to 91
     - 14%
     - 32 to 77, 20 to 93
     - 48, 61
   * - engine 1
     - 3,810
     - 33 to 57
     - 23 to 85
     - 13%
     - 31 to 74, 14 to 90
     - 43, 53
   * - engine 2
     - 3,844
     - 33 to 60
     - 6 to 71
     - 15%
     - 31 to 77, 4 to 81
     - 44, 39
   * - engine 3
     - 3,874
     - 36 to 62
     - 26 to 79
     - 12%
     - 33 to 83, 18 to 89
     - 49, 55
   * - rejoin
     - 6,040
     - 32 to 121
     - 3 to 52
     - 37%
     - 10 to 124, 2 to 88
     - 75, 27
   * - trace
     - 6,784
     - 65 to 101
     - 3 to 33
     - 9%
     - 40 to 117, 2 to 47
     - 83, 16
   * - sdram controller
     - 941
     - 61 to 111
     - 2 to 9
     - 3%
     - 54 to 115, 2 to 12
     - 82, 5
   * - host bridge, registers, statistics
     - 8,474
     - 17 to 121
     - 8 to 90
     - 71%
     - 2 to 124, 2 to 93
     - 92, 43
   * - mdio 0
     - 201
     - 6 to 110
     - 54 to 73
     - 17%
     - 5 to 114, 52 to 78
     - 66, 63
   * - mdio 1
     - 142
     - 103 to 116
     - 55 to 74
     - 2%
     - 102 to 123, 54 to 75
     - 111, 65
   * - i/o, clocks, reset
     - 582
     - 0 to 126
     - 0 to 93
     - 98%
     - 0 to 126, 0 to 95
     - 61, 46

.. list-table:: Block RAM sites, release 1.0, commit 637e2bb, seed 1
   :header-rows: 1

   * - Unit
     - Block RAMs
     - Columns by row
   * - mac 0
     - 4
     - row 82: 17, 19, 22, 24
   * - mac 1
     - 4
     - row 82: 8, 10, 13, 15
   * - mac 2
     - 4
     - row 46: 15, 17, 19, 22
   * - mac 3
     - 4
     - row 22: 4, 6, 8; row 46: 8
   * - mac 4
     - 4
     - row 46: 105, 107, 109, 111
   * - mac 5
     - 4
     - row 22: 44, 109, 111, 116
   * - mac 6
     - 4
     - row 70: 111, 114, 116, 118
   * - mac 7
     - 4
     - row 70: 102, 105, 107, 109
   * - header fifo 0
     - 9
     - row 70: 40, 42, 44, 46; row 82: 28, 31, 33, 35, 37
   * - header fifo 1
     - 9
     - row 22: 22; row 46: 28, 31; row 70: 26, 28, 31, 33, 35, 37
   * - header fifo 2
     - 9
     - row 22: 13, 15, 69; row 70: 13, 15, 17, 19, 22, 24
   * - header fifo 3
     - 9
     - row 22: 24, 84, 87; row 46: 10, 13; row 70: 4, 6, 8, 10
   * - header fifo 4
     - 9
     - row 70: 49, 51, 53, 55, 58, 69, 71, 73, 75
   * - header fifo 5
     - 9
     - row 46: 62, 69, 71, 73; row 70: 78, 80, 82, 84, 87
   * - header fifo 6
     - 9
     - row 70: 60, 62, 64, 89, 91, 93; row 82: 71, 73, 75
   * - header fifo 7
     - 9
     - row 70: 96, 98, 100; row 82: 78, 80, 82, 84, 87, 89
   * - engine 0
     - 1
     - row 22: 37
   * - engine 1
     - 1
     - row 22: 71
   * - engine 2
     - 1
     - row 22: 73
   * - engine 3
     - 1
     - row 46: 60
   * - rejoin
     - 24
     - row 22: 10, 17, 19, 26, 28, 31, 33, 35, 46, 51, 53, 55, 58, 78, 80, 82, 89, 91, 102, 105; row 46: 35, 37, 58, 64
   * - trace
     - 11
     - row 22: 40, 42, 49, 60, 62, 75, 93, 96, 98, 100, 107
   * - host bridge, registers, statistics
     - 4
     - row 22: 64, 114, 118, 120

A port's MAC takes four block RAMs (its frame buffer) and its header FIFO
nine (six for header data with ECC and three for arrival cycles). The
statistics take two of the four in the host group and the trace readback
FIFO the other two. One frame buffer RAM of port 5 was placed at column 44 of
row 22, left of the centre, while its MAC lies on the right. The arrival cycle
RAMs of header FIFO 3 lie at columns 24, 84 and 87 of row 22, apart from its
data RAMs at columns 4 to 13. Both memories are read and written on the core
clock, so no receive-domain path crosses the die, and the core clock still
meets its target on this seed.

Other seeds
-----------

The other three seeds of the release run keep the arrangement of seed 1 for
the MACs, the header FIFOs, the engines and the rejoin. On seeds 2 to 4 the
trace unit and the SDRAM controller sit further left (centroids at columns
64 to 76), and the engines reach columns 77 to 79. The
table gives the column of each group's centroid and, in parentheses, the
columns that the central boxes of its units cover. It is printed by::

    python3 flow/floorplan_png.py <run>/seed_1/routed.json --rst "<run>" \
        --compare <run>/seed_2/routed.json <run>/seed_3/routed.json <run>/seed_4/routed.json

.. list-table:: Columns by seed, release 1.0, commit 637e2bb
   :header-rows: 1

   * - Group
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - MACs 0 to 3
     - 12 (2 to 26)
     - 12 (2 to 29)
     - 11 (3 to 28)
     - 12 (3 to 25)
   * - MACs 4 to 7
     - 112 (92 to 124)
     - 110 (95 to 123)
     - 111 (94 to 123)
     - 112 (98 to 123)
   * - lanes 0 to 3
     - 21 (2 to 67)
     - 23 (3 to 84)
     - 23 (2 to 68)
     - 21 (3 to 76)
   * - lanes 4 to 7
     - 93 (66 to 113)
     - 96 (70 to 120)
     - 94 (71 to 114)
     - 91 (67 to 109)
   * - header FIFOs 0 to 3
     - 45 (9 to 76)
     - 49 (9 to 88)
     - 48 (14 to 90)
     - 47 (19 to 82)
   * - header FIFOs 4 to 7
     - 72 (56 to 85)
     - 77 (42 to 96)
     - 74 (36 to 91)
     - 75 (46 to 91)
   * - dispatcher and crossbar
     - 53 (32 to 64)
     - 52 (33 to 73)
     - 52 (40 to 65)
     - 47 (29 to 65)
   * - engines
     - 46 (33 to 62)
     - 54 (31 to 78)
     - 51 (33 to 77)
     - 51 (30 to 79)
   * - rejoin
     - 75 (32 to 121)
     - 71 (28 to 114)
     - 70 (20 to 120)
     - 74 (32 to 120)
   * - trace
     - 83 (65 to 101)
     - 64 (36 to 102)
     - 75 (33 to 105)
     - 76 (48 to 104)
   * - SDRAM controller
     - 82 (61 to 111)
     - 67 (41 to 108)
     - 71 (42 to 114)
     - 72 (44 to 110)
   * - host bridge, registers, statistics
     - 92 (17 to 121)
     - 90 (15 to 122)
     - 91 (10 to 122)
     - 92 (17 to 121)

Comparison with the planned floorplan
-------------------------------------

The floorplan planned before the first full run put each port's MAC, lane
and header FIFO at its own edge, the dispatcher, crossbar, engines and
rejoin in the middle between two groups of header FIFOs, the trace unit and
SDRAM controller at the top, and the host bridge and statistics at the
bottom beside bank 4 and PLL C. The placed design keeps the first part for
the MACs and lanes only.

.. list-table:: Planned and placed regions, release 1.0, commit 637e2bb, seed 1
   :header-rows: 1

   * - Unit
     - Planned
     - Placed
   * - MACs
     - at their own bank
     - at their own bank, columns 2 to 26 and 92 to 124
   * - lanes
     - at their own edge
     - beside their MAC, columns 2 to 67 and 66 to 113
   * - header FIFOs
     - at their own edge, left and right of the middle
     - in the middle, columns 9 to 85, ports 0 to 3 left of ports 4 to 7
   * - dispatcher, crossbar, engines
     - middle
     - columns 32 to 64, left of the centre
   * - rejoin
     - middle, block RAM rows 46 and 70
     - upper half from column 32 to column 121, rows 22 and 46
   * - trace, SDRAM controller
     - top
     - top right, rows 2 to 33
   * - host bridge, registers, statistics
     - bottom
     - right half, clock monitor also beside the ports on the left

The placer puts the header FIFOs next to the engines that read them rather
than next to the lanes that write them, so the long wires are on the lane
write side instead of the crossbar read side. Both sides run on the core
clock at 50 MHz. The worst path of each receive domain on seed 1 lies within
columns 2 to 19 on the left side and 107 to 124 on the right.

The core clock's worst path in the report of seed 1 (17.30 ns against the
20 ns period, 13.23 ns of it routing) lies within deep engine 2. It starts at
the engine's extracted header bytes (``b``) at column 35, row 59, climbs to
the step decode at columns 36 to 42, rows 11 to 13, and returns through
``step_done`` to the enable of a context register at column 57, row 44. The
engine's central box spans rows 6 to 71, and the two long routes of the path
(3.34 ns up and 2.88 ns down) come from that spread. On seeds 2 to 4 the worst
core path lies within one front lane, from its header word register to its
decision or frame state flops (16.17, 17.22 and 16.22 ns).

In complete-design run B (RTL d19d0e6) synthesis had merged the eight per-port
copies of the PAUSE and MAC address settings into one set of 90 flops, and the
worst core path started there. The release keeps the copies with a keep
attribute on their process, and its netlist holds all 8 x 90 flops, each set
placed beside its own MAC (columns 8 to 23 on the left, 99 to 122 on the
right). No worst core path of the four release seeds starts at these flops.

Region constraints
------------------

No region constraint is used. The flow passes ``flow/floorplan.py`` to
nextpnr with ``--pre-place`` when that file exists, and no such file is
committed. Such a script would create rectangular regions
(``ctx.createRectangularRegion``) and constrain cells to them by hierarchy
name (``ctx.constrainCellToRegion``).

Every clock, hold included, meets its target on all four seeds of the
release run with the tool's own placement, so no failure calls for a region.
A region is added only where a run shows a failure that placement causes,
such as a receive-domain path pulled away from its bank or a core clock path
across the die, and the run after it records the effect.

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

.. list-table:: Assignment of the 92,450 cells, release 1.0, commit 637e2bb, seed 1
   :header-rows: 1

   * - Rule
     - Cells
   * - hierarchical name
     - 85,536
   * - neighbours
     - 4,656
   * - source file
     - 1,748
   * - cell type
     - 334
   * - neighbours, against the source file
     - 176

For 1,322 cells the name's unit did not contain the cell's source file, and
such cells are assigned from the source file or by their neighbours. The 176
cells whose neighbours all belong to units other than those of their source
take the neighbours' unit (yosys keeps one source of logic that it merges).
In 14 votes two units had the same count, and the first unit in legend
order was taken. A name that passes the check can still point at another
port's unit of the same kind, so single cells in the figure can belong
elsewhere, which is why regions use the central nine tenths.
