Floorplan
=========

The design is placed by nextpnr without region constraints. The pre-place
script binds the flops and LUTs that drive the receive delay controls
(Receive delay controllers below) and the three block RAMs of the trace
record FIFO (Region constraints). On the committed seed of release 1.4 run H
(commit 3c8ba60, seed 1) each port's MAC sits at its own bank, ports 0 to 3
on the left side (columns 2 to 34) and ports 4 to 7 on the right (columns 79
to 123), and each lane lies beside its MAC, towards the centre (columns 4 to
50 and 63 to 109). The dispatcher and the crossbar fill columns 37 to 65.
Deep engine 3 lies over the same columns (36 to 63), and the other three
engines lie right of it between columns 52 and 90. The eight header FIFOs
spread through the middle of the die (columns 29 to 94), ports 0 to 3 with
their centroids at columns 54 to 56 and ports 4 to 7 at columns 72 to 76. The
rejoin and the trace unit stretch across the upper part of the die (columns
5 to 105, rows 2 to 36), and the SDRAM controller sits at the top right
(columns 82 to 110, rows 3 to 23).

The host bridge, the registers and the statistics take the right half and
reach into the middle, columns 31 to 122 (63% of the die). The clock monitor
belongs to the same group, and its counters run on the receive clocks. Of
the 80 cells named after it, 32 lie in columns 0 to 29, beside the left
ports, and 16 in columns 96 to 126. MDIO master 1 sits at the right edge,
while the cells of master 0 spread from column 17 to 119 between rows 49 and
81. The central boxes of all eight receive delay controllers lie at their
edges, columns 2 to 8 on the left and 112 to 124 on the right.

.. figure:: ../runs/release_1_4_run_h_units.png

   Placed cells of release 1.4 run H, commit 3c8ba60, seed 1, coloured by
   unit. Labels mark each unit's centroid, the black-edged squares are block
   RAMs and the grey cells are I/O, clocks and reset. The picture of release
   1.4 run F (commit b3daadf, seed 1) is ``runs/release_1_4_run_f_units.png``,
   that of release 1.3 run E (commit a86971e, seed 1)
   ``runs/release_1_3_run_e_units.png``, that of release 1.2 run D (commit
   5b418a8, seed 1)
   ``runs/release_1_2_run_d_units.png``, and that of release 1.2 run A
   (commit e0a75e4, without the binding) ``runs/release_1_2_units.png``.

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
divider, the stamp counter, the core cycle counter, the clock gate enables
and the ``delay_rst_n`` synchronizer.

The tables are printed by ``flow/floorplan_png.py``, which also draws the
figure. They are regenerated for another run with::

    python3 flow/floorplan_png.py <run>/seed_1/routed.json runs/<name>_units.png --title "<run>, seed 1"
    python3 flow/floorplan_png.py <run>/seed_1/routed.json --rst "<run>, seed 1"

.. list-table:: Unit regions, release 1.4 run H, commit 3c8ba60, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Die
     - All cells
     - Centroid
   * - mac 0
     - 2,683
     - 3 to 34
     - 63 to 92
     - 8%
     - 2 to 118, 25 to 93
     - 19, 80
   * - mac 1
     - 2,751
     - 5 to 32
     - 60 to 92
     - 8%
     - 2 to 113, 36 to 93
     - 17, 81
   * - mac 2
     - 2,695
     - 3 to 30
     - 3 to 75
     - 17%
     - 2 to 114, 2 to 81
     - 12, 41
   * - mac 3
     - 2,553
     - 2 to 28
     - 12 to 79
     - 15%
     - 2 to 114, 7 to 92
     - 10, 47
   * - mac 4
     - 3,151
     - 97 to 123
     - 4 to 69
     - 15%
     - 6 to 124, 2 to 82
     - 109, 40
   * - mac 5
     - 2,827
     - 79 to 123
     - 15 to 72
     - 21%
     - 3 to 124, 7 to 85
     - 110, 45
   * - mac 6
     - 2,770
     - 84 to 122
     - 48 to 87
     - 13%
     - 64 to 124, 39 to 92
     - 107, 76
   * - mac 7
     - 2,700
     - 93 to 123
     - 51 to 91
     - 10%
     - 66 to 124, 40 to 93
     - 107, 82
   * - lane 0
     - 2,363
     - 23 to 48
     - 39 to 93
     - 12%
     - 14 to 92, 36 to 93
     - 36, 75
   * - lane 1
     - 2,297
     - 17 to 50
     - 37 to 87
     - 14%
     - 8 to 53, 23 to 89
     - 30, 62
   * - lane 2
     - 2,362
     - 12 to 41
     - 39 to 68
     - 7%
     - 3 to 96, 32 to 72
     - 26, 52
   * - lane 3
     - 2,514
     - 4 to 42
     - 40 to 76
     - 12%
     - 2 to 46, 25 to 79
     - 19, 54
   * - lane 4
     - 2,327
     - 68 to 108
     - 19 to 79
     - 21%
     - 65 to 110, 14 to 80
     - 91, 51
   * - lane 5
     - 2,252
     - 68 to 109
     - 15 to 74
     - 21%
     - 61 to 117, 7 to 76
     - 94, 44
   * - lane 6
     - 2,278
     - 67 to 95
     - 31 to 87
     - 14%
     - 24 to 108, 4 to 88
     - 85, 70
   * - lane 7
     - 2,383
     - 63 to 95
     - 28 to 93
     - 18%
     - 54 to 108, 7 to 93
     - 84, 77
   * - header fifo 0
     - 1,311
     - 34 to 84
     - 12 to 89
     - 33%
     - 32 to 93, 9 to 92
     - 55, 57
   * - header fifo 1
     - 1,326
     - 34 to 84
     - 17 to 84
     - 28%
     - 30 to 97, 12 to 87
     - 56, 57
   * - header fifo 2
     - 1,333
     - 32 to 88
     - 8 to 73
     - 31%
     - 13 to 95, 7 to 80
     - 54, 51
   * - header fifo 3
     - 1,338
     - 29 to 91
     - 12 to 75
     - 33%
     - 19 to 93, 11 to 81
     - 55, 54
   * - header fifo 4
     - 1,338
     - 55 to 86
     - 9 to 83
     - 20%
     - 51 to 93, 7 to 84
     - 72, 50
   * - header fifo 5
     - 1,347
     - 52 to 94
     - 11 to 75
     - 23%
     - 50 to 96, 8 to 78
     - 76, 54
   * - header fifo 6
     - 1,391
     - 53 to 94
     - 13 to 84
     - 25%
     - 51 to 96, 11 to 86
     - 72, 57
   * - header fifo 7
     - 1,363
     - 50 to 92
     - 13 to 86
     - 26%
     - 31 to 94, 8 to 89
     - 72, 56
   * - dispatcher and crossbar
     - 4,689
     - 37 to 65
     - 13 to 81
     - 16%
     - 33 to 92, 7 to 86
     - 52, 53
   * - engine 0
     - 4,147
     - 60 to 87
     - 3 to 66
     - 15%
     - 33 to 92, 2 to 75
     - 77, 28
   * - engine 1
     - 4,089
     - 55 to 90
     - 7 to 61
     - 16%
     - 32 to 93, 2 to 71
     - 71, 37
   * - engine 2
     - 4,094
     - 52 to 78
     - 7 to 56
     - 11%
     - 29 to 89, 2 to 66
     - 66, 30
   * - engine 3
     - 4,120
     - 36 to 63
     - 8 to 59
     - 12%
     - 31 to 89, 2 to 65
     - 50, 36
   * - rejoin
     - 5,851
     - 5 to 102
     - 2 to 36
     - 28%
     - 2 to 118, 2 to 78
     - 51, 17
   * - trace
     - 6,741
     - 11 to 105
     - 3 to 32
     - 23%
     - 3 to 119, 2 to 46
     - 40, 18
   * - sdram controller
     - 1,015
     - 82 to 110
     - 3 to 23
     - 5%
     - 81 to 117, 2 to 25
     - 103, 10
   * - host bridge, registers, statistics
     - 8,996
     - 31 to 122
     - 9 to 92
     - 63%
     - 2 to 124, 2 to 93
     - 91, 43
   * - mdio 0
     - 201
     - 17 to 119
     - 49 to 81
     - 28%
     - 4 to 119, 48 to 81
     - 77, 64
   * - mdio 1
     - 143
     - 114 to 124
     - 49 to 73
     - 2%
     - 114 to 124, 48 to 76
     - 120, 64
   * - rx delay 0
     - 63
     - 2 to 6
     - 49 to 54
     - 0%
     - 2 to 7, 48 to 54
     - 4, 51
   * - rx delay 1
     - 40
     - 2 to 7
     - 48 to 53
     - 0%
     - 2 to 8, 44 to 53
     - 3, 51
   * - rx delay 2
     - 155
     - 2 to 8
     - 45 to 52
     - 0%
     - 2 to 119, 38 to 56
     - 9, 49
   * - rx delay 3
     - 76
     - 2 to 7
     - 37 to 52
     - 1%
     - 2 to 25, 37 to 53
     - 5, 46
   * - rx delay 4
     - 91
     - 119 to 124
     - 38 to 54
     - 1%
     - 46 to 124, 38 to 54
     - 121, 49
   * - rx delay 5
     - 100
     - 112 to 124
     - 37 to 53
     - 2%
     - 7 to 124, 37 to 54
     - 118, 48
   * - rx delay 6
     - 87
     - 119 to 124
     - 51 to 55
     - 0%
     - 118 to 124, 50 to 55
     - 121, 52
   * - rx delay 7
     - 91
     - 118 to 124
     - 50 to 54
     - 0%
     - 112 to 124, 50 to 55
     - 122, 53
   * - i/o, clocks, reset
     - 1,141
     - 0 to 126
     - 0 to 93
     - 98%
     - 0 to 126, 0 to 95
     - 75, 58

.. list-table:: Block RAM sites, release 1.4 run H, commit 3c8ba60, seed 1
   :header-rows: 1

   * - Unit
     - Block RAMs
     - Columns by row
   * - mac 0
     - 4
     - row 82: 22, 24, 26, 28
   * - mac 1
     - 4
     - row 82: 13, 15, 17, 19
   * - mac 2
     - 4
     - row 46: 10, 13, 15, 17
   * - mac 3
     - 4
     - row 70: 4, 6, 8, 10
   * - mac 4
     - 4
     - row 70: 114, 116, 118; row 82: 102
   * - mac 5
     - 4
     - row 46: 105, 107, 109; row 70: 111
   * - mac 6
     - 4
     - row 70: 102, 105, 107, 109
   * - mac 7
     - 4
     - row 70: 98, 100; row 82: 98, 100
   * - header fifo 0
     - 9
     - row 22: 33, 91; row 46: 35; row 70: 40, 42; row 82: 44, 49, 51, 53
   * - header fifo 1
     - 9
     - row 46: 46, 49, 51; row 70: 44, 46, 49, 51, 53, 55
   * - header fifo 2
     - 9
     - row 22: 35, 69, 89; row 70: 13, 15, 17, 33, 35, 37
   * - header fifo 3
     - 9
     - row 22: 40, 42; row 46: 42; row 70: 19, 22, 24, 26, 28, 31
   * - header fifo 4
     - 9
     - row 22: 60, 62, 93; row 70: 64, 78, 87, 89; row 82: 75, 78
   * - header fifo 5
     - 9
     - row 22: 51, 53; row 46: 55; row 70: 80, 82, 84, 91, 93, 96
   * - header fifo 6
     - 9
     - row 22: 55, 58; row 46: 69; row 70: 60, 62, 69, 71, 73, 75
   * - header fifo 7
     - 9
     - row 46: 58, 60, 62; row 70: 58; row 82: 60, 62, 69, 71, 73
   * - engine 0
     - 1
     - row 22: 37
   * - engine 1
     - 1
     - row 46: 37
   * - engine 2
     - 1
     - row 46: 44
   * - engine 3
     - 1
     - row 46: 40
   * - rejoin
     - 24
     - row 22: 4, 8, 10, 15, 19, 22, 24, 26, 28, 31, 44, 46, 49, 64, 71, 73, 84, 87, 105, 107, 109, 111, 118; row 46: 96
   * - trace
     - 11
     - row 22: 6, 13, 17, 78, 80, 82, 96, 98, 100, 102; row 46: 19
   * - host bridge, registers, statistics
     - 4
     - row 22: 75, 114, 116, 120

Other seeds
-----------

The other three seeds of release 1.4 run H keep the arrangement of seed 1
for every group, and the centroids of each group lie within 3 columns of
each other on the four seeds. The central box of lanes 4 to 7 starts at
column 63 on seed 1 and at columns 47 to 53 on the others, and that of the
SDRAM controller reaches column 119 on seed 2 against 110 on the others. The
central box of the host group starts at columns 31 to 35 on the four seeds.
The table gives the column of each group's centroid and, in parentheses, the
columns that the central boxes of its units cover. It is printed by::

    python3 flow/floorplan_png.py <run>/seed_1/routed.json --rst "<run>" \
        --compare <run>/seed_2/routed.json <run>/seed_3/routed.json <run>/seed_4/routed.json

.. list-table:: Columns by seed, release 1.4 run H, commit 3c8ba60
   :header-rows: 1

   * - Group
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - MACs 0 to 3
     - 15 (2 to 34)
     - 14 (2 to 32)
     - 14 (2 to 35)
     - 16 (2 to 40)
   * - MACs 4 to 7
     - 108 (79 to 123)
     - 109 (86 to 123)
     - 109 (83 to 123)
     - 109 (83 to 123)
   * - lanes 0 to 3
     - 28 (4 to 50)
     - 26 (4 to 47)
     - 25 (3 to 53)
     - 26 (3 to 55)
   * - lanes 4 to 7
     - 89 (63 to 109)
     - 90 (53 to 109)
     - 90 (47 to 110)
     - 87 (51 to 109)
   * - header FIFOs 0 to 3
     - 55 (29 to 91)
     - 56 (23 to 91)
     - 56 (29 to 92)
     - 56 (29 to 94)
   * - header FIFOs 4 to 7
     - 73 (50 to 94)
     - 75 (45 to 97)
     - 75 (44 to 96)
     - 75 (45 to 98)
   * - dispatcher and crossbar
     - 52 (37 to 65)
     - 51 (38 to 63)
     - 51 (37 to 63)
     - 50 (34 to 66)
   * - engines
     - 66 (36 to 90)
     - 66 (42 to 90)
     - 66 (39 to 91)
     - 66 (41 to 92)
   * - rejoin
     - 51 (5 to 102)
     - 52 (8 to 100)
     - 52 (8 to 96)
     - 51 (6 to 101)
   * - trace
     - 40 (11 to 105)
     - 40 (12 to 99)
     - 40 (11 to 99)
     - 40 (10 to 105)
   * - SDRAM controller
     - 103 (82 to 110)
     - 103 (81 to 119)
     - 101 (79 to 110)
     - 102 (79 to 110)
   * - host bridge, registers, statistics
     - 91 (31 to 122)
     - 90 (31 to 123)
     - 91 (35 to 122)
     - 90 (33 to 122)
   * - receive delay controllers 0 to 3
     - 6 (2 to 8)
     - 7 (2 to 10)
     - 7 (2 to 10)
     - 7 (2 to 13)
   * - receive delay controllers 4 to 7
     - 120 (112 to 124)
     - 119 (108 to 124)
     - 120 (111 to 124)
     - 121 (113 to 124)

Against release 1.4 run F (commit b3daadf, seed 1) every group keeps its
place, and no group centroid moved by more than 4 columns (the dispatcher and
the crossbar, from column 48 to 52). The header FIFOs are more compact. Their
central boxes span columns 29 to 94 against 25 to 109, and those of ports 4
to 7 start at column 50 instead of 35. The central box of lanes 0 to 3 ends
at column 50 instead of 58 and that of lanes 4 to 7 at column 109 instead of
100. The central box of the host group starts at column 31 instead of 23 and
covers 63% of the die instead of 70%, with 32 clock monitor cells beside the
left ports instead of 87. In the block RAM rows the trace unit holds row 22
at columns 6, 13, 17, 78 to 82 and 96 to 102 and one block RAM in row 46
(column 19), where run F had row 22 at columns 8, 10, 49, 58 and 78 to 96.
MAC 4 moved from rows 46 and 70 (columns 100 to 105) to row 70 (columns 114
to 118) and row 82 (column 102). Release 1.3 run E (commit a86971e) had
arranged the middle of the die differently, with the trace unit's centroid
at column 82, the engines' centroid at column 49 and the host group's
central box from column 70 (32% of the die).

Comparison with the planned floorplan
-------------------------------------

The floorplan planned before the first full run put each port's MAC, lane
and header FIFO at its own edge, each receive delay controller beside its
port's bank, the dispatcher, crossbar, engines and rejoin in the middle
between two groups of header FIFOs, the trace unit and SDRAM controller at
the top, and the host bridge and statistics at the bottom beside bank 4 and
PLL C. The placed design keeps the first part for the MACs and lanes, and
since the binding of release 1.2 run D for the receive delay controls.

.. list-table:: Planned and placed regions, release 1.4 run H, commit 3c8ba60, seed 1
   :header-rows: 1

   * - Unit
     - Planned
     - Placed
   * - MACs
     - at their own bank
     - at their own bank, columns 2 to 34 and 79 to 123
   * - lanes
     - at their own edge
     - beside their MAC, towards the centre, columns 4 to 50 and 63 to 109
   * - header FIFOs
     - at their own edge, left and right of the middle
     - in the middle, columns 29 to 94, ports 0 to 3 centred left of ports 4 to 7
   * - dispatcher, crossbar, engines
     - middle
     - middle, columns 36 to 90, engine 3 over the crossbar and the other engines right of it
   * - rejoin
     - middle, block RAM rows 46 and 70
     - upper part from column 5 to column 102, block RAM rows 22 and 46
   * - trace, SDRAM controller
     - top
     - top, columns 11 to 110, rows 3 to 32
   * - host bridge, registers, statistics
     - bottom
     - right half and middle, columns 31 to 122, clock monitor also beside the ports on the left
   * - receive delay controllers
     - beside their bank
     - bound flops beside their pins on every port; central boxes at the edge on every port

The placer puts the header FIFOs next to the engines that read them rather
than next to the lanes that write them, so the long wires are on the lane
write side instead of the crossbar read side. Both sides run on the core
clock at 50 MHz.

Worst paths
-----------

The worst path of each clock was read from the critical path reports in the
nextpnr log of each seed, and each cell's unit was taken from the assignment
of ``flow/floorplan_png.py``. Logic cells are the logic steps of the report,
carry halves included, and the delay is the report's total at the endpoint.
Because a LUT keeps the name of a net, the unit of a LUT whose only source is
a yosys library follows its name.

.. list-table:: Worst paths, release 1.4 run H, commit 3c8ba60, seed 1
   :header-rows: 1

   * - Clock
     - Delay
     - Routing
     - Logic cells
     - Unit
     - Columns
     - Rows
   * - core clock
     - 18.47 ns
     - 14.12 ns
     - 23
     - lane 0
     - 34 to 41
     - 48 to 91
   * - ``fast_clk``
     - 6.75 ns
     - 4.74 ns
     - 6
     - trace record FIFO
     - 78 to 93
     - 6 to 22
   * - ``usb_clk``
     - 12.66 ns
     - 9.29 ns
     - 14
     - host bridge
     - 111 to 119
     - 39 to 43
   * - ``tx_clk``
     - 4.97 ns
     - 3.47 ns
     - 5
     - MAC 2
     - 2 to 3
     - 6 to 7
   * - receive clocks, ports 0 to 3
     - 5.18 to 5.81 ns
     - 2.92 to 4.48 ns
     - 4 to 7
     - own MAC
     - 0 to 15
     - 41 to 81
   * - receive clocks, ports 4 to 7
     - 4.87 to 5.41 ns
     - 3.58 to 4.08 ns
     - 4
     - own MAC
     - 101 to 126
     - 41 to 76

The core clock's worst path on seed 1 (54.15 MHz) stays inside lane 0. It
starts at a ``header_words`` flop at column 39, row 91, passes the walk's
decision LUTs and the carry chain of the decide compare (``bytes`` against
``walk_need``), and ends at the synchronous clear (``LSR``) of a
``decided_flags`` flop at column 34, row 53. Its three longest routes run
between rows 91 and 48 (2.74 ns), 48 and 87 (2.46 ns) and 87 and 53
(2.24 ns), and 14.12 ns of its 18.47 ns are routing. Since commit a544522
the RTL registers only the walk's fields and gives them no clear, but
synthesis still drives the flop's ``LSR`` from the decision logic. Seeds 2 to
4 have the same kind of path in lane 6, lane 1 and lane 6, 18.15 to 18.95 ns,
and seed 3 gives the lowest core figure of the run (52.76 MHz). In run F the
worst core path of seeds 1 to 3 ended at the clear of the lane's
``decision`` register (18.08 to 19.93 ns). That of seed 4 (48.20 MHz, below
the 50 MHz target) ran through the statistics from a ``fold_select`` flop at
column 115 to the ``sample`` register at column 101 by way of column 54
(20.75 ns). The statistics now registers its fold select and class select a
cycle ahead (commit 0318ad7), and no statistics path is a worst core path
on any seed of run H.

On seeds 2 and 4 the lane 6 path passes two LUTs that yosys named after the
rejoin's ``end_pipe_valid`` net of port 6 and the carry cell that nextpnr
adds at the end of the decide compare. The assignment gives these three
cells to the rejoin (the carry cell by its neighbours), although they lie
among the lane's cells at columns 86 to 88 and the path begins and ends in
the lane.

Each receive-clock path stays in the receive logic of its own MAC, and on
seed 1 the paths of ports 1, 3, 5 and 7 start at the input register of a
receive pin. The worst path of every seed is of that kind, from the input
register at the edge column to the ``line_sfd`` or ``line_preamble`` flop 19
to 30 rows away, with 4 logic cells. It is port 3 on seed 1 (5.81 ns,
4.48 ns of routing, 172.18 MHz, the lowest receive figure of the run), port 1
on seeds 2 and 4 (5.73 and 5.62 ns) and port 7 on seed 3 (5.43 ns). In run F
the worst receive path was port 0 on every seed, from the ``line_dv`` flop
through the logic named after the admission synchronizer (``admit_sync``) to
the ``room`` or ``line_preamble`` flop, 6.79 to 7.22 ns (138.56 MHz at the
least). In run H port 0 runs at 190.95 to 206.10 MHz.

Release run G (commit dbc9bc4, whose reports were not kept) missed
``rgmii_rxc_1`` on seeds 1 and 3 on port 1's path from the data-valid flop
beside the pins into the frame control (8.32 ns, 6.61 ns of routing).
Commit 782a3bc gives the frame control its own kept copy of the data valid
and a registered ``word_last`` flag. In run H ``rgmii_rxc_1`` runs at 174.40
to 188.71 MHz on the four seeds, and none of its worst paths starts at the
data-valid flop.

The worst ``tx_clk`` path of seed 1 lies in MAC 2's transmit side at the left
edge. The ``usb_clk_launch`` path of seed 1 is 2.77 ns from the host bridge's
``drive_q`` flop through one LUT to a ``usb_d`` pad register at the bottom
edge.

The worst ``usb_clk`` path of every seed is the bridge's opcode decode, 13 or
14 logic cells from an ``opcode`` flop through the ``is_write``, ``address``
and ``control_write`` decode to a flop of the bridge's command state process
(the data input on seeds 1 to 3, the clock enable on seed 4), inside columns
111 to 123 and rows 37 to 44. It takes 11.78 to 12.99 ns over the four seeds,
against 11.90 to 13.31 ns in run F. Two LUTs on each of these paths are named
after the core reset (``core_rst_n``) or a USB status pad and so count with
the ``i/o, clocks, reset`` group. The path is not a reset route, because its
flops come from ``host_bridge.sv`` and it ends at a data or enable input.

No reset route is the worst ``fast_clk`` path on any seed of run H. On seed 1
the worst path is the record FIFO's fetch enable, from a ``fetch_pointer``
flop at column 93, row 12 through 6 logic cells into the block RAM at column
78, row 22, with 1.87 ns on its last route. On seeds 2 to 4 it lies in the
SDRAM controller, into the ``sdram_cs_n`` flop (seed 2) or the bank state
(seeds 3 and 4). On seed 4, the lowest ``fast_clk`` figure of the run
(133.73 MHz), the path leaves the controller's corner for an ``issue_write``
LUT at column 81, row 8 and comes back to column 110, with 2.05 and 2.17 ns
on those two routes. In run F the worst paths were 6.41 to 6.73 ns, in the
SDRAM controller on seeds 1, 3 and 4 and the record FIFO's read into its
entry register on seed 2.

.. list-table:: Worst core, fast and usb paths by seed, release 1.4 run H, commit 3c8ba60
   :header-rows: 1

   * - Seed
     - Clock
     - Delay
     - Routing
     - Logic cells
     - Unit
     - Columns
     - Rows
   * - 1
     - core clock
     - 18.47 ns
     - 14.12 ns
     - 23
     - lane 0
     - 34 to 41
     - 48 to 91
   * - 2
     - core clock
     - 18.16 ns
     - 14.02 ns
     - 22
     - lane 6, rejoin
     - 87 to 95
     - 50 to 91
   * - 3
     - core clock
     - 18.95 ns
     - 14.46 ns
     - 21
     - lane 1
     - 32 to 37
     - 47 to 90
   * - 4
     - core clock
     - 18.15 ns
     - 13.86 ns
     - 20
     - lane 6, rejoin
     - 86 to 93
     - 52 to 91
   * - 1
     - ``fast_clk``
     - 6.75 ns
     - 4.74 ns
     - 6
     - trace record FIFO
     - 78 to 93
     - 6 to 22
   * - 2
     - ``fast_clk``
     - 6.73 ns
     - 5.02 ns
     - 6
     - SDRAM controller
     - 94 to 107
     - 3 to 6
   * - 3
     - ``fast_clk``
     - 6.63 ns
     - 4.92 ns
     - 6
     - SDRAM controller
     - 107 to 110
     - 3 to 7
   * - 4
     - ``fast_clk``
     - 7.48 ns
     - 5.98 ns
     - 5
     - SDRAM controller
     - 81 to 110
     - 4 to 8
   * - 1
     - ``usb_clk``
     - 12.66 ns
     - 9.29 ns
     - 14
     - host bridge
     - 111 to 119
     - 39 to 43
   * - 2
     - ``usb_clk``
     - 12.93 ns
     - 9.56 ns
     - 14
     - host bridge
     - 113 to 123
     - 38 to 42
   * - 3
     - ``usb_clk``
     - 12.99 ns
     - 9.62 ns
     - 14
     - host bridge
     - 111 to 120
     - 37 to 41
   * - 4
     - ``usb_clk``
     - 11.78 ns
     - 8.61 ns
     - 13
     - host bridge
     - 115 to 121
     - 39 to 44

The per-port PAUSE and MAC address settings are kept as eight copies of 90
flops each. In release 1.2 run A each set was placed beside its own MAC
(columns 3 to 29 on the left, 98 to 123 on the right). Their placement was
not measured on runs E, F or H. No worst core path of the four seeds of run H
starts at these flops.

Receive delay controllers
-------------------------

Each port's ``rx_delay_ctrl`` drives the ``MOVE`` and ``DIRECTION`` pins of
its port's five DELAYF cells, and the one ``delay_rst_n`` flop drives the
``LOADN`` pins of all 40. The pre-place script ``flow/floorplan.py`` binds
the two flops that drive ``MOVE`` and ``DIRECTION`` of each port, and the LUT
at each flop's ``DI``, to slices A and B of one slice tile beside the port's
pins. The tile is in column 2 on the left and column 124 on the right, at
the median row of the port's five delay cells, and the second port of a bank
takes the tile one row away. The cells are found from the nets at the
``MOVE`` and ``DIRECTION`` pins of the I/O logic, not by name. The script
stops nextpnr when a port does not have exactly five delay cells, when the
five are driven from different nets, or when the driver is not a flop.

The LUT is bound with its flop because nextpnr packs a flop with the LUT at
its ``DI`` and places the pair by the LUT, so a bel given to the flop alone
is dropped. The other 19 flops of each controller are not bound. In routed
run C the placer put them beside the bound pair, while in run A, without
binding, it put the left controllers near the register block at columns 60
to 69 and the right ones 15 to 20 columns from their pins. ``LOADN`` is left
to the placer, because one flop serves both sides and its bound is 49.6 ns.
The table gives the flops that come from ``rx_delay_ctrl.sv``, found by
their connections in the routed netlist, and the worst arrivals of the
crossing check.

.. list-table:: Receive delay controllers, routed run C, commit 5985296, seed 1
   :header-rows: 1

   * - Port
     - Pins, column and rows
     - Bound tile, column and row
     - Controller flops, columns and rows
     - ``MOVE`` and ``DIRECTION``, worst
     - ``LOADN``, worst
   * - 0
     - 0, 50 to 56
     - 2, 53
     - 2 to 21, 52 to 54
     - 1.79 ns
     - 2.65 ns
   * - 1
     - 0, 50 to 56
     - 2, 52
     - 2 to 21, 47 to 53
     - 1.94 ns
     - 2.65 ns
   * - 2
     - 0, 35 to 41
     - 2, 38
     - 2 to 19, 37 to 51
     - 1.69 ns
     - 3.19 ns
   * - 3
     - 0, 35 to 41
     - 2, 37
     - 2 to 18, 37 to 52
     - 1.94 ns
     - 3.24 ns
   * - 4
     - 126, 35 to 41
     - 124, 38
     - 120 to 124, 38 to 54
     - 1.86 ns
     - 6.51 ns
   * - 5
     - 126, 35 to 41
     - 124, 37
     - 120 to 124, 37 to 55
     - 1.99 ns
     - 6.45 ns
   * - 6
     - 126, 50 to 56
     - 124, 53
     - 122 to 124, 53 to 59
     - 1.66 ns
     - 5.91 ns
   * - 7
     - 126, 50 to 56
     - 124, 52
     - 121 to 124, 52 to 62
     - 1.99 ns
     - 5.85 ns

The ``delay_rst_n`` flop was placed at column 24, row 53, so ``LOADN`` of
the right ports is the longest control path. Every arrival stays inside the
bounds of the clock and reset plan (9.6 ns, ``LOADN`` 49.6 ns), and every
clock met its target on that run. Without binding (run A) the worst
``MOVE`` or ``DIRECTION`` arrival was 5.74 ns. Run C is not a release run,
and the other seeds have not been placed with the bound cells.

Release 1.2 run A (commit e0a75e4) had no binding, and the placer pulled
the controllers towards the register block, which reads 15 bits of each
controller and writes its target, while only three nets lead to the pins. On
its seed 1 the left controllers lay in the middle of the die and the right
ones 15 to 29 columns from their pins, and over its four seeds the worst
``MOVE`` or ``DIRECTION`` arrival was 5.92 ns and the worst ``LOADN``
arrival 8.63 ns (``runs/release_1_2.md``).

Release 1.4 run H (commit 3c8ba60) places with the binding on every seed,
and on every seed the routed netlist has the bound flops in the tiles of the
run C table. The worst ``MOVE`` or ``DIRECTION`` arrival of seed 1 is
1.99 ns. The other controller flops are not bound. On seed 1 the flops named
after ports 0 to 3 lie in columns 2 to 7 and those named after ports 4 to 7
in columns 119 to 124, and the central boxes of all eight controllers lie at
their edges. The ``delay_rst_n`` flop was placed at column 6, row 59, so
``LOADN`` is longest on the right side. The table gives the pins of each
port and the worst arrivals of its control pins from the crossing check of
seed 1.

.. list-table:: Receive delay controls, release 1.4 run H, commit 3c8ba60, seed 1
   :header-rows: 1

   * - Port
     - Pins, column and rows
     - ``MOVE`` and ``DIRECTION``, worst
     - ``LOADN``, worst
   * - 0
     - 0, 50 to 56
     - 1.63 ns
     - 2.14 ns
   * - 1
     - 0, 50 to 56
     - 1.91 ns
     - 2.14 ns
   * - 2
     - 0, 35 to 41
     - 1.93 ns
     - 2.72 ns
   * - 3
     - 0, 35 to 41
     - 1.94 ns
     - 2.72 ns
   * - 4
     - 126, 35 to 41
     - 1.76 ns
     - 7.54 ns
   * - 5
     - 126, 35 to 41
     - 1.99 ns
     - 7.54 ns
   * - 6
     - 126, 50 to 56
     - 1.63 ns
     - 6.90 ns
   * - 7
     - 126, 50 to 56
     - 1.61 ns
     - 6.96 ns

Over the four seeds of run H the worst ``MOVE`` or ``DIRECTION`` arrival is
2.19 ns (seed 2, port 4) and the worst ``LOADN`` arrival 7.54 ns (seed 1,
ports 4 and 5). The ``delay_rst_n`` flop lies in the left half on seeds 1 to
3 (columns 6 to 24) and at column 118 on seed 4, so ``LOADN`` is longest on
the side away from it (7.39 ns on the left on seed 4) and at most 3.24 ns on
its own side. Every arrival stays inside the bounds of the clock and reset
plan (9.6 ns, ``LOADN`` 49.6 ns) on every seed. Release 1.4 run F gave
2.18 ns and 7.29 ns, and release 1.3 run E 1.99 ns and 8.10 ns.

Regions were tried all the same on routed run A of the receive delay RTL
(commit 6dac8f6, seed 1, not a release run), with a pre-place script that
boxed each controller within 10 columns of its side edge and 4 rows of its
pins. The heap placer did not complete with any of the three versions. With
the controller's carry cells in the region, whether or not the carry cells
that nextpnr adds at the ends of each chain were included, it stopped with no
legal site for the first cell of a chain. With the flops alone, its second
legalisation had not finished after 15 minutes, against 12 s without a
region, and the run was stopped (``runs/flow_rx_delay.md``). No region is
committed, and the crossing check bounds the control paths on every run.

Region constraints
------------------

No rectangular region is used. The flow passes ``flow/floorplan.py`` to
nextpnr with ``--pre-place`` when that file exists, and the committed script
fixes two groups of cells to bels before placement: the 32 cells that drive
the receive delay controls (two flops and their ``DI`` LUTs per port,
described above) and the three block RAMs of the trace record FIFO. A region
script would create rectangular regions (``ctx.createRectangularRegion``)
and constrain cells to them by hierarchy name
(``ctx.constrainCellToRegion``).

In release 1.4 run H every clock, hold included, meets its target on all
four seeds with the tool's own placement and these bindings, and the
crossing check passes on every seed (2,017 paths, 0 failed). Release 1.4
run F had missed the core clock on seed 4 on the statistics fold path (Worst
paths), whose routes crossed from column 115 to column 54 and back to column
101. Its seed 3 had failed the crossing check on the ``usb_clk`` reset into
the launch-phase flops of ``usb_oe_n`` and ``usb_wr_n`` (0.29 ns short of
the 5.0 ns between the phases, ``runs/release_1_4.md``). Neither was fixed
with a region. The statistics now registers its fold select and class select
a cycle ahead, and the crossing check times the reset release of the
launch-phase flops to the second launch edge (21.67 ns), because the capture
registers they copy keep their reset values until the ``usb_clk`` edge after
the release. In run H that release arrives at 2.82 to 4.01 ns over the four
seeds, with 16.91 to 18.09 ns of slack. A region is added only where a run
shows a failure that placement causes, such as a receive-domain path pulled
away from its bank or a core clock path across the die, and the run after it
records the effect.

The record FIFO (``trace_fifo``) keeps 512 entries of 86 bits in three block
RAMs, written on the core clock by the trace unit and read on ``fast_clk`` by
the fetch logic beside the SDRAM controller. In release 1.3 run E the placer
put two of them in row 22 beside the fetch logic and the third 40 to 60
columns away (columns 49, 35, 37 and 46 on seeds 1 to 4). On seed 4 the fetch
enable into that RAM was the worst ``fast_clk`` path, 8.70 ns with 3.23 ns on
its last route from column 92 to column 46. The script therefore binds the
three RAMs, found by the hierarchy name of the FIFO's memory, to the free
sites of the block RAM row nearest the SDRAM pins whose columns lie closest
to the median column of those pins, which gives row 22, columns 78, 80 and
82. It stops nextpnr when the FIFO has another number of block RAMs, when no
SDRAM pin is placed or when the row has too few free sites. In the reset
route run of commit 80999c1 (``runs/reset_route.md``) the fetch pointer lay
at columns 91 to 93 on seeds 1 and 2, and no record FIFO path was a worst
path. In release 1.4 run H the routed netlist of every seed has the three
RAMs at row 22, columns 78, 80 and 82. The fetch enable into the RAM at
column 78 is the worst ``fast_clk`` path of seed 1 only (6.75 ns, 4.74 ns of
routing, 1.87 ns on its last route from column 92, row 7), against 8.70 ns
in run E with the RAM at column 46. In release 1.4 run F the only record
FIFO path among the worst was the FIFO's read into its entry register on
seed 2 (6.73 ns, 1.68 ns of routing).

Release run A of release 1.1 (commit 2722c13, same placement flow) missed
``fast_clk`` on seed 1 at 96.55 MHz. Its worst path ran through 11 LUTs from
the record FIFO's output register through the SDRAM controller's command
decision, spread over columns 56 to 70 of rows 2 to 4, with 2.75 ns of logic
and 7.61 ns of routing. The cause was the depth of the path and not its
placement. On seed 3 of the same run the same path from the record FIFO to
the command met at 8.83 ns, and on seed 4 of the release 1.0 run at 9.90 ns,
each through 10 LUTs. At that depth the routing of each seed decides whether
the 10 ns period is met, and a region would only move the routing. The
command decision of the SDRAM controller was therefore rewritten to a depth
of 9 LUTs rather than given a region, and release 1.1 (commit fe9b2aa) met
``fast_clk`` on every seed.

.. list-table:: ``fast_clk`` by seed, target 100 MHz
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - release 1.0, commit 637e2bb
     - 114.34 MHz
     - 110.22 MHz
     - 109.72 MHz
     - 101.02 MHz
   * - release 1.1 run A, commit 2722c13
     - 96.55 MHz
     - 117.61 MHz
     - 113.20 MHz
     - 105.08 MHz
   * - release 1.1, commit fe9b2aa
     - 119.47 MHz
     - 121.11 MHz
     - 112.88 MHz
     - 115.04 MHz
   * - release 1.2 run A, commit e0a75e4
     - 108.44 MHz
     - 107.37 MHz
     - 104.88 MHz
     - 103.36 MHz
   * - release 1.2 seeds run B, commit fb7a8f3
     - 103.20 MHz
     - 99.61 MHz
     - 102.18 MHz
     - 112.04 MHz
   * - release 1.2 run D, commit 5b418a8
     - 115.34 MHz
     - 116.06 MHz
     - 108.77 MHz
     - 108.92 MHz
   * - release 1.3 run E, commit a86971e
     - 108.75 MHz
     - 101.02 MHz
     - 114.86 MHz
     - 114.97 MHz
   * - release 1.4 run F, commit b3daadf
     - 156.05 MHz
     - 148.65 MHz
     - 152.11 MHz
     - 153.59 MHz
   * - reset route run, commit 80999c1
     - 142.25 MHz
     - 150.44 MHz
     - not run
     - not run
   * - release 1.4 run H, commit 3c8ba60
     - 148.21 MHz
     - 148.65 MHz
     - 150.90 MHz
     - 133.73 MHz

In release 1.2 run A the ``fast_clk`` margin was smaller than in release
1.1, and its slack was the smallest of any clock on every seed. On seed 1 the
critical path was 9.22 ns through 11 LUTs (2.75 ns of logic, 6.47 ns of
routing), from a readback control flop of the host bridge through the SDRAM
controller's command decision to the ``sdram_we_n`` flop, and seeds 3 and 4
had the same kind of path (9.53 and 9.68 ns). The controller had not changed.
Counting LUT levels in the synthesized netlist (``flow/logic_depth.py``)
showed that ABC maps the flat design against the depth of its deepest core
path, so the twice faster ``fast_clk`` logic was mapped up to 11 levels deep
against 6 for the controller synthesized alone. The command decision was
written without the masks of its priority chain, proven equal to it by
induction, and the controller is now mapped on its own and inserted after the
design's mapping, which brings its command flops to 5 and 6 levels
(``runs/sdram_decision.md``). Seeds run B, with the binding of the receive
delay controls and the old decision, missed ``fast_clk`` on seed 2.

In run E the worst ``fast_clk`` path of seeds 1 to 3 was the board reset
into the host readback's board reset synchronizer, one LUT and 7.68 to
8.88 ns of routing across the die, and it met with 0.10 ns of slack on
seed 2. A region would only have moved that route. The readback's fast side
now has its own synchronizers, fed from ``usb_clk`` copies of the board
reset (clock and reset plan, Resets), so the route into them is a crossing
and the filter's only ``fast_clk`` load is the synchronizer of the top
region. In the reset route run of commit 80999c1 the worst ``fast_clk`` paths
of seeds 1 and 2 lie in the SDRAM controller (7.03 and 6.65 ns, 6 cells),
and the longest ``fast_clk`` reset route arrives at 5.32 ns. In release 1.4
run F ``fast_clk`` ran at 148.65 to 156.05 MHz on the four seeds, with worst
paths of 6.41 to 6.73 ns. In run H it runs at 133.73 to 150.90 MHz, and its
worst paths are 6.63 to 7.48 ns (Worst paths). The lowest figure, seed 4's,
comes from one SDRAM controller LUT placed at column 81, 24 to 29 columns
from the rest of its path.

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

.. list-table:: Assignment of the 97,583 cells, release 1.4 run H, commit 3c8ba60, seed 1
   :header-rows: 1

   * - Rule
     - Cells
   * - hierarchical name
     - 90,557
   * - neighbours
     - 4,886
   * - source file
     - 1,597
   * - cell type
     - 334
   * - neighbours, against the source file
     - 209

For 1,935 cells the name's unit did not contain the cell's source file, and
such cells are assigned from the source file or by their neighbours. The 209
cells whose neighbours all belong to units other than those of their source
take the neighbours' unit (yosys keeps one source of logic that it merges).
In 76 votes two units had the same count, and the first unit in legend
order was taken. A name that passes the check can still point at another
port's unit of the same kind, so single cells in the figure can belong
elsewhere, which is why regions use the central nine tenths. A cell whose
source names files of two units stops the script; the SDRAM controller,
mapped on its own and flattened into the design after mapping, carried the
source line of its instance in ``parser_core`` on every cell until that
attribute was dropped (release 1.2 run C, ``runs/release_1_2.md``).

Each receive delay controller is a unit of its own (``rx delay 0`` to ``rx
delay 7``, cells named after ``g_delay[p]``). Yosys can name register block
LUTs after nets that start in a controller, and the script gives those with
only a library source to that controller. In release 1.4 run H each
controller has 40 to 155 cells on seed 1, 34 to 92 of them by name and 4 to
63 by their neighbours, against 73 (52 LUTs and 21 flops) for one controller
synthesized alone. Port 1 has only 19 LUTs and port 2 has 122. Of the LUTs
that read port 1's flops, 21 are counted with port 2 and 14 with port 1, and
the other seeds give the same cell counts. In release 1.4 run F the
controllers had 88 to 103 cells, and in release 1.3 run E 78 to 487, of
which 389 of the 487 of port 0 lay outside the left quarter of the die,
among the register block. On seed 1 of run H port 0 has 63 cells, all in the
left quarter, and no controller has more than 7 cells outside its own
quarter (port 2, columns 36 to 119, all by name). The 168 controller flops
all come from ``rx_delay_ctrl.sv``. On seed 1 of run H the script puts 13 to
33 of them with each controller, and each lies on its own port's side.
