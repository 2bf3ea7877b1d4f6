Floorplan
=========

The design is placed by nextpnr without region constraints. The pre-place
script binds the flops and LUTs that drive the receive delay controls
(Receive delay controllers below) and the three block RAMs of the trace
record FIFO (Region constraints). On the committed seed of release 1.4 run J
(commit f7d5ace, seed 1) each port's MAC sits at its own bank, ports 0 to 3
on the left side (columns 2 to 41) and ports 4 to 7 on the right (columns 84
to 123). The central box of MAC 1 alone reaches column 114, because 284 LUTs
that yosys named after port 1's ``stopping`` net lie right of column 60 (Unit
assignment). Each lane lies beside its MAC, towards the centre (columns 5 to
54 and 52 to 109). The dispatcher and the crossbar fill columns 35 to 63, and
the four deep engines lie over them and to their right between columns 38
and 92, engine 3 furthest left (centroid at column 55) and engine 2 furthest
right (column 75). The eight header FIFOs spread through the middle of the
die (columns 25 to 106), ports 0 to 3 with their centroids at columns 55 to
59 and ports 4 to 7 at columns 70 to 78. The rejoin and the trace unit
stretch across the upper part of the die (columns 5 to 105, rows 2 to 36),
and the SDRAM controller sits at the top right (columns 79 to 110, rows 2 to
13).

The host bridge, the registers and the statistics take the right half and
reach into the middle, columns 28 to 122 (68% of the die). The clock monitor
belongs to the same group, and its counters run on the receive clocks. Of
the 80 cells named after it, 48 lie in columns 0 to 29, beside the left
ports, and 8 in columns 96 to 126. MDIO master 1 sits at the right edge,
while the cells of master 0 spread from column 14 to 119 between rows 48 and
74. The central boxes of seven receive delay controllers lie at their edges,
columns 2 to 7 on the left and 118 to 124 on the right. That of controller 5
spans columns 2 to 124, because 114 of its 222 cells lie at columns 2 to 6
beside the left ports (Unit assignment).

.. figure:: ../runs/release_1_4_run_j_units.png

   Placed cells of release 1.4 run J, commit f7d5ace, seed 1, coloured by
   unit. Labels mark each unit's centroid, the black-edged squares are block
   RAMs and the grey cells are I/O, clocks and reset. The picture of release
   1.4 run H (commit 3c8ba60, seed 1) is ``runs/release_1_4_run_h_units.png``,
   that of release 1.4 run F (commit b3daadf, seed 1)
   ``runs/release_1_4_run_f_units.png``, that of release 1.3 run E (commit
   a86971e, seed 1) ``runs/release_1_3_run_e_units.png``, that of release 1.2
   run D (commit 5b418a8, seed 1) ``runs/release_1_2_run_d_units.png``, and
   that of release 1.2 run A (commit e0a75e4, without the binding)
   ``runs/release_1_2_units.png``.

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

.. list-table:: Unit regions, release 1.4 run J, commit f7d5ace, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Die
     - All cells
     - Centroid
   * - mac 0
     - 2,753
     - 3 to 41
     - 61 to 88
     - 9%
     - 2 to 115, 38 to 93
     - 20, 79
   * - mac 1
     - 3,024
     - 4 to 114
     - 50 to 91
     - 38%
     - 2 to 120, 17 to 93
     - 25, 77
   * - mac 2
     - 2,717
     - 3 to 29
     - 3 to 72
     - 16%
     - 2 to 113, 2 to 83
     - 15, 41
   * - mac 3
     - 2,721
     - 2 to 28
     - 9 to 71
     - 14%
     - 2 to 113, 5 to 79
     - 9, 44
   * - mac 4
     - 2,691
     - 95 to 123
     - 14 to 65
     - 12%
     - 78 to 124, 12 to 93
     - 110, 40
   * - mac 5
     - 2,697
     - 94 to 123
     - 3 to 68
     - 16%
     - 80 to 124, 2 to 72
     - 110, 40
   * - mac 6
     - 2,765
     - 84 to 122
     - 57 to 88
     - 10%
     - 14 to 124, 47 to 93
     - 107, 77
   * - mac 7
     - 2,739
     - 94 to 123
     - 53 to 91
     - 10%
     - 65 to 124, 17 to 93
     - 110, 80
   * - lane 0
     - 2,263
     - 26 to 54
     - 40 to 93
     - 13%
     - 15 to 57, 37 to 93
     - 39, 78
   * - lane 1
     - 2,305
     - 21 to 49
     - 41 to 91
     - 12%
     - 13 to 50, 33 to 93
     - 33, 73
   * - lane 2
     - 2,306
     - 11 to 43
     - 36 to 73
     - 10%
     - 3 to 44, 33 to 75
     - 25, 55
   * - lane 3
     - 2,490
     - 5 to 38
     - 39 to 68
     - 8%
     - 2 to 90, 7 to 88
     - 19, 52
   * - lane 4
     - 2,355
     - 74 to 109
     - 7 to 74
     - 20%
     - 68 to 117, 3 to 76
     - 96, 37
   * - lane 5
     - 2,333
     - 74 to 96
     - 4 to 79
     - 14%
     - 67 to 116, 2 to 80
     - 87, 57
   * - lane 6
     - 2,262
     - 65 to 94
     - 8 to 93
     - 21%
     - 61 to 97, 2 to 93
     - 84, 75
   * - lane 7
     - 2,297
     - 52 to 97
     - 14 to 87
     - 28%
     - 49 to 99, 9 to 91
     - 85, 68
   * - header fifo 0
     - 1,337
     - 33 to 91
     - 16 to 86
     - 34%
     - 6 to 96, 11 to 88
     - 59, 51
   * - header fifo 1
     - 1,341
     - 31 to 90
     - 19 to 85
     - 33%
     - 23 to 93, 15 to 88
     - 55, 52
   * - header fifo 2
     - 1,344
     - 28 to 96
     - 16 to 74
     - 33%
     - 22 to 99, 12 to 77
     - 56, 44
   * - header fifo 3
     - 1,321
     - 25 to 104
     - 20 to 71
     - 34%
     - 10 to 106, 11 to 76
     - 55, 47
   * - header fifo 4
     - 1,336
     - 46 to 104
     - 8 to 75
     - 33%
     - 43 to 106, 6 to 78
     - 77, 43
   * - header fifo 5
     - 1,426
     - 43 to 106
     - 7 to 81
     - 39%
     - 41 to 109, 5 to 83
     - 78, 46
   * - header fifo 6
     - 1,351
     - 44 to 95
     - 16 to 88
     - 31%
     - 42 to 97, 13 to 89
     - 70, 55
   * - header fifo 7
     - 1,312
     - 39 to 104
     - 9 to 80
     - 39%
     - 12 to 106, 8 to 85
     - 70, 51
   * - dispatcher and crossbar
     - 4,664
     - 35 to 63
     - 13 to 80
     - 16%
     - 30 to 84, 9 to 85
     - 49, 50
   * - engine 0
     - 4,175
     - 49 to 71
     - 16 to 60
     - 8%
     - 39 to 95, 6 to 65
     - 62, 37
   * - engine 1
     - 4,072
     - 57 to 80
     - 16 to 67
     - 10%
     - 45 to 91, 9 to 72
     - 70, 42
   * - engine 2
     - 4,064
     - 49 to 92
     - 15 to 69
     - 20%
     - 40 to 95, 9 to 76
     - 75, 44
   * - engine 3
     - 4,086
     - 38 to 79
     - 16 to 51
     - 12%
     - 35 to 92, 6 to 66
     - 55, 36
   * - rejoin
     - 5,854
     - 5 to 99
     - 2 to 36
     - 27%
     - 2 to 116, 2 to 50
     - 51, 16
   * - trace
     - 6,826
     - 11 to 105
     - 4 to 32
     - 23%
     - 7 to 116, 2 to 51
     - 41, 17
   * - sdram controller
     - 1,015
     - 79 to 110
     - 2 to 13
     - 3%
     - 78 to 120, 2 to 14
     - 101, 7
   * - host bridge, registers, statistics
     - 9,069
     - 28 to 122
     - 6 to 92
     - 68%
     - 2 to 124, 2 to 93
     - 92, 43
   * - mdio 0
     - 204
     - 14 to 119
     - 48 to 74
     - 23%
     - 6 to 121, 47 to 76
     - 74, 60
   * - mdio 1
     - 146
     - 111 to 124
     - 53 to 69
     - 2%
     - 111 to 124, 52 to 75
     - 120, 61
   * - rx delay 0
     - 39
     - 2 to 5
     - 47 to 53
     - 0%
     - 2 to 54, 42 to 53
     - 4, 52
   * - rx delay 1
     - 40
     - 2 to 7
     - 47 to 52
     - 0%
     - 2 to 40, 47 to 52
     - 4, 50
   * - rx delay 2
     - 94
     - 2 to 6
     - 38 to 51
     - 1%
     - 2 to 107, 21 to 52
     - 6, 44
   * - rx delay 3
     - 87
     - 2 to 6
     - 37 to 51
     - 1%
     - 2 to 7, 37 to 53
     - 4, 46
   * - rx delay 4
     - 87
     - 120 to 124
     - 42 to 52
     - 0%
     - 119 to 124, 38 to 53
     - 122, 50
   * - rx delay 5
     - 222
     - 2 to 124
     - 47 to 53
     - 7%
     - 2 to 124, 37 to 54
     - 61, 50
   * - rx delay 6
     - 106
     - 119 to 124
     - 50 to 57
     - 0%
     - 105 to 124, 50 to 57
     - 121, 54
   * - rx delay 7
     - 83
     - 118 to 123
     - 50 to 55
     - 0%
     - 30 to 124, 50 to 55
     - 120, 52
   * - i/o, clocks, reset
     - 971
     - 0 to 126
     - 0 to 93
     - 98%
     - 0 to 126, 0 to 95
     - 72, 61

.. list-table:: Block RAM sites, release 1.4 run J, commit f7d5ace, seed 1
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
     - row 70: 13, 15; row 82: 8, 10
   * - mac 3
     - 4
     - row 70: 4, 6, 8, 10
   * - mac 4
     - 4
     - row 46: 96, 98, 100, 102
   * - mac 5
     - 4
     - row 46: 105, 107, 109, 111
   * - mac 6
     - 4
     - row 70: 102, 105, 107; row 82: 102
   * - mac 7
     - 4
     - row 70: 109, 111, 114, 116
   * - header fifo 0
     - 9
     - row 22: 6, 93, 96; row 70: 51, 53, 62, 64; row 82: 53, 62
   * - header fifo 1
     - 9
     - row 46: 37, 42, 44; row 70: 31, 33, 35; row 82: 46, 49, 51
   * - header fifo 2
     - 9
     - row 22: 22, 24, 28; row 70: 37, 40, 42, 44, 46, 49
   * - header fifo 3
     - 9
     - row 22: 33, 89; row 46: 35; row 70: 17, 19, 22, 24, 26, 28
   * - header fifo 4
     - 9
     - row 22: 73, 75, 98; row 70: 87, 89, 91, 93, 96, 98
   * - header fifo 5
     - 9
     - row 22: 60; row 46: 71, 73; row 70: 80, 82, 84; row 82: 78, 80, 82
   * - header fifo 6
     - 9
     - row 46: 60, 62, 64; row 70: 75, 78; row 82: 69, 71, 73, 75
   * - header fifo 7
     - 9
     - row 22: 42, 44, 46; row 70: 55, 58, 60, 69, 71, 73
   * - engine 0
     - 1
     - row 46: 40
   * - engine 1
     - 1
     - row 46: 69
   * - engine 2
     - 1
     - row 22: 40
   * - engine 3
     - 1
     - row 22: 37
   * - rejoin
     - 24
     - row 22: 4, 13, 17, 19, 26, 49, 51, 58, 62, 69, 71, 84, 100, 102, 105, 107, 109, 111, 114, 116; row 46: 8, 13, 15, 22
   * - trace
     - 11
     - row 22: 8, 10, 15, 35, 53, 55, 78, 80, 82, 87, 91
   * - host bridge, registers, statistics
     - 4
     - row 22: 31, 64, 118, 120

Other seeds
-----------

The other three seeds of release 1.4 run J keep the arrangement of seed 1
for every group, and the centroids of each group lie within 7 columns of
each other on the four seeds. The header FIFOs of ports 0 to 3 have their
centroid at column 52 on seed 3 and at 59 on seed 2, and the engines theirs
at column 60 on seeds 2 and 4 against 65 and 66 on seeds 1 and 3. The central
box of the host group starts at columns 24 to 31. On every seed the central
boxes of MACs 0 to 3 reach column 113 or 114 and those of receive delay
controllers 4 to 7 start at column 2 or 3, from the cells of MAC 1 and of
controller 5 that Unit assignment describes, and the centroid of controllers
4 to 7 lies at column 93 or 94 for the same reason. The table gives the
column of each group's centroid and, in parentheses, the columns that the
central boxes of its units cover. It is printed by::

    python3 flow/floorplan_png.py <run>/seed_1/routed.json --rst "<run>" \
        --compare <run>/seed_2/routed.json <run>/seed_3/routed.json <run>/seed_4/routed.json

.. list-table:: Columns by seed, release 1.4 run J, commit f7d5ace
   :header-rows: 1

   * - Group
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - MACs 0 to 3
     - 18 (2 to 114)
     - 16 (2 to 114)
     - 17 (2 to 114)
     - 17 (2 to 113)
   * - MACs 4 to 7
     - 109 (84 to 123)
     - 109 (85 to 123)
     - 109 (85 to 123)
     - 110 (89 to 123)
   * - lanes 0 to 3
     - 29 (5 to 54)
     - 30 (8 to 51)
     - 29 (4 to 56)
     - 30 (7 to 52)
   * - lanes 4 to 7
     - 88 (52 to 109)
     - 88 (52 to 109)
     - 89 (60 to 109)
     - 91 (67 to 109)
   * - header FIFOs 0 to 3
     - 56 (25 to 104)
     - 59 (31 to 106)
     - 52 (24 to 83)
     - 55 (28 to 94)
   * - header FIFOs 4 to 7
     - 74 (39 to 106)
     - 79 (41 to 109)
     - 72 (42 to 94)
     - 76 (43 to 96)
   * - dispatcher and crossbar
     - 49 (35 to 63)
     - 53 (34 to 76)
     - 49 (36 to 63)
     - 53 (35 to 71)
   * - engines
     - 65 (38 to 92)
     - 60 (40 to 83)
     - 66 (42 to 94)
     - 60 (37 to 87)
   * - rejoin
     - 51 (5 to 99)
     - 53 (4 to 100)
     - 55 (5 to 102)
     - 50 (5 to 100)
   * - trace
     - 41 (11 to 105)
     - 41 (10 to 102)
     - 43 (11 to 106)
     - 42 (11 to 101)
   * - SDRAM controller
     - 101 (79 to 110)
     - 103 (81 to 112)
     - 104 (83 to 115)
     - 102 (81 to 111)
   * - host bridge, registers, statistics
     - 92 (28 to 122)
     - 94 (28 to 122)
     - 93 (24 to 123)
     - 94 (31 to 122)
   * - receive delay controllers 0 to 3
     - 5 (2 to 7)
     - 6 (2 to 15)
     - 5 (2 to 10)
     - 6 (2 to 10)
   * - receive delay controllers 4 to 7
     - 94 (2 to 124)
     - 94 (3 to 124)
     - 94 (2 to 124)
     - 93 (3 to 124)

Against release 1.4 run H (commit 3c8ba60, seed 1) every group keeps its
place, and apart from receive delay controllers 4 to 7 no group centroid
moved by more than 3 columns (the dispatcher and the crossbar, from column
52 to 49). The central boxes of the header FIFOs span columns 25 to 106
against 29 to 94. The central box of the host group starts at column 28
instead of 31 and covers 68% of the die instead of 63%, with 48 clock monitor
cells beside the left ports instead of 32. In the block RAM rows the trace
unit holds row 22 alone, at columns 8, 10, 15, 35, 53, 55, 78 to 82, 87 and
91, where run H had row 22 at columns 6, 13, 17, 78 to 82 and 96 to 102 and
one block RAM in row 46. MAC 4 holds row 46 at columns 96 to 102, where run H
had row 70 (columns 114 to 118) and row 82 (column 102). Release 1.3 run E
(commit a86971e) had arranged the middle of the die differently, with the
trace unit's centroid at column 82, the engines' centroid at column 49 and
the host group's central box from column 70 (32% of the die).

Comparison with the planned floorplan
-------------------------------------

The floorplan planned before the first full run put each port's MAC, lane
and header FIFO at its own edge, each receive delay controller beside its
port's bank, the dispatcher, crossbar, engines and rejoin in the middle
between two groups of header FIFOs, the trace unit and SDRAM controller at
the top, and the host bridge and statistics at the bottom beside bank 4 and
PLL C. The placed design keeps the first part for the MACs and lanes, and
since the binding of release 1.2 run D for the receive delay controls.

.. list-table:: Planned and placed regions, release 1.4 run J, commit f7d5ace, seed 1
   :header-rows: 1

   * - Unit
     - Planned
     - Placed
   * - MACs
     - at their own bank
     - at their own bank, columns 2 to 41 and 84 to 123 (MAC 1 to column 114 by its named LUTs)
   * - lanes
     - at their own edge
     - beside their MAC, towards the centre, columns 5 to 54 and 52 to 109
   * - header FIFOs
     - at their own edge, left and right of the middle
     - in the middle, columns 25 to 106, ports 0 to 3 centred left of ports 4 to 7
   * - dispatcher, crossbar, engines
     - middle
     - middle, columns 35 to 92, the engines over the crossbar and right of it
   * - rejoin
     - middle, block RAM rows 46 and 70
     - upper part from column 5 to column 99, block RAM rows 22 and 46
   * - trace, SDRAM controller
     - top
     - top, columns 11 to 110, rows 2 to 32
   * - host bridge, registers, statistics
     - bottom
     - right half and middle, columns 28 to 122, clock monitor also beside the ports on the left
   * - receive delay controllers
     - beside their bank
     - bound flops beside their pins on every port; central boxes at the edge on every port but port 5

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

.. list-table:: Worst paths, release 1.4 run J, commit f7d5ace, seed 1
   :header-rows: 1

   * - Clock
     - Delay
     - Routing
     - Logic cells
     - Unit
     - Columns
     - Rows
   * - core clock
     - 19.40 ns
     - 14.70 ns
     - 22
     - lane 7, MAC 7
     - 87 to 95
     - 28 to 87
   * - ``fast_clk``
     - 7.11 ns
     - 5.41 ns
     - 6
     - SDRAM controller
     - 103 to 106
     - 7 to 12
   * - ``usb_clk``
     - 12.55 ns
     - 8.76 ns
     - 16
     - host bridge
     - 111 to 116
     - 39 to 48
   * - ``tx_clk``
     - 5.13 ns
     - 3.63 ns
     - 5
     - MAC 4
     - 123 to 124
     - 14 to 18
   * - receive clocks, ports 0 to 3
     - 4.83 to 5.74 ns
     - 2.79 to 4.41 ns
     - 4 to 6
     - own MAC
     - 0 to 18
     - 35 to 89
   * - receive clocks, ports 4 to 7
     - 4.92 to 5.40 ns
     - 3.59 to 4.15 ns
     - 3 to 4
     - own MAC
     - 103 to 126
     - 41 to 74

The core clock's worst path on seed 1 (51.54 MHz) lies in lane 7. It starts
at a ``header_words`` flop at column 95, row 87, passes the walk's decision
LUTs and the carry chain of the decide compare (``bytes`` against
``walk_need``), goes through two LUTs named after the lane's ``sequenced``
net at column 87, row 74 and column 92, row 49, and ends at the synchronous
clear (``LSR``) of a ``decided_flags`` flop at column 91, row 28. Its three
longest routes run between rows 74 and 28 (2.84 ns), 74 and 49 (2.11 ns) and
49 and 74 (1.87 ns), and 14.70 ns of its 19.40 ns are routing. The RTL
registers only the walk's fields and gives them no clear, but synthesis
drives the flop's ``LSR`` from the decision logic. One LUT on the path is
named after port 7's ``port_rejoin_open`` net and counts with MAC 7. Seeds 2
to 4 have the same kind of path in lane 7, lane 0 and lane 7, 19.09 to
20.10 ns. On seed 2 it takes 20.10 ns (49.74 MHz), which misses the 20 ns
period by 0.10 ns, with 15.61 ns of routing and a 3.36 ns route from row 87
to the ``decided_flags`` flop at row 33. Seeds 1, 3 and 4 meet the core clock
at 51.54, 52.38 and 52.11 MHz. No statistics path is a worst core path on
any seed of run J.

Each receive-clock path stays in the receive logic of its own MAC. On seed 1
the paths of ports 1, 2, 3, 5, 6 and 7 start at the input register of a
receive pin and end at the ``line_sfd`` flop along the edge, with 4 logic
cells. That of port 0 stays within its ``room`` count and that of port 4
runs from the frame control's ``line_dv_ctl`` flop to the clock enable of
``pack_count``. The lowest receive figure of seeds 1 and 4 is port 1's, from
the input register to ``line_sfd`` (5.74 and 5.47 ns), and that of seed 1
(174.13 MHz, 4.41 ns of routing) is the lowest of the run. On seed 2 it is
port 6,
from ``line_byte`` into the ``crc`` register (5.24 ns, 190.80 MHz), and on
seed 3 port 7 within its ``room`` count (5.32 ns, 188.11 MHz). Port 0 runs at
190.44 to 205.38 MHz over the four seeds.

Release run G (commit dbc9bc4, whose reports were not kept) missed
``rgmii_rxc_1`` on seeds 1 and 3 on port 1's path from the data-valid flop
beside the pins into the frame control (8.32 ns, 6.61 ns of routing).
Commit 782a3bc gives the frame control its own kept copy of the data valid
and a registered ``word_last`` flag. In run J ``rgmii_rxc_1`` runs at 174.13
to 206.61 MHz on the four seeds, and each of its worst paths starts at the
input register of a receive pin.

The worst ``tx_clk`` path of seed 1 lies in MAC 4's transmit side at the
right edge. The ``usb_clk_launch`` path of seed 1 is 2.54 ns from the host
bridge's ``drive_q`` flop through one LUT to a ``usb_d`` pad register at the
bottom edge.

The worst ``usb_clk`` path of every seed is the bridge's opcode decode, 16
logic cells from an ``opcode`` flop through the ``is_write`` and ``address``
decode to the data input of a flop from ``host_bridge.sv``, inside columns
111 to 122 and rows 35 to 51. It takes 12.55 to 14.21 ns over the four seeds,
and seed 3 gives the lowest ``usb_clk`` figure of the run (70.37 MHz). Yosys
names 14 of the 16 logic cells of each path, and the end flop on seeds 2 to
4, after the ``core_clk_locked`` net, and the end flop of seed 1 after
``fast_rst_n``. The assignment gives these LUTs to the host group by their
neighbours. The path is not a reset route, because its flops come from
``host_bridge.sv`` and it ends at a data input.

No reset route is the worst ``fast_clk`` path on any seed of run J. On seeds
1, 2 and 4 the worst path lies in the SDRAM controller, from a
``write_index``, ``candidate_index`` or ``write_valid`` flop through 6 logic
cells into the ``readback_room`` flops at the top right (6.43 to 7.11 ns).
On seed 3 it is the record FIFO's read, from the block RAM at column 80,
row 22 into the FIFO's entry register at row 15 (6.73 ns, 1.88 ns of
routing, no logic cell). Seed 1 gives the lowest ``fast_clk`` figure of the
run (140.55 MHz).

.. list-table:: Worst core, fast and usb paths by seed, release 1.4 run J, commit f7d5ace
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
     - 19.40 ns
     - 14.70 ns
     - 22
     - lane 7, MAC 7
     - 87 to 95
     - 28 to 87
   * - 2
     - core clock
     - 20.10 ns
     - 15.61 ns
     - 21
     - lane 7
     - 84 to 88
     - 33 to 93
   * - 3
     - core clock
     - 19.09 ns
     - 14.45 ns
     - 20
     - lane 0
     - 32 to 37
     - 51 to 92
   * - 4
     - core clock
     - 19.19 ns
     - 14.49 ns
     - 23
     - lane 7
     - 86 to 92
     - 41 to 93
   * - 1
     - ``fast_clk``
     - 7.11 ns
     - 5.41 ns
     - 6
     - SDRAM controller
     - 103 to 106
     - 7 to 12
   * - 2
     - ``fast_clk``
     - 7.02 ns
     - 5.31 ns
     - 6
     - SDRAM controller
     - 107 to 110
     - 7 to 12
   * - 3
     - ``fast_clk``
     - 6.73 ns
     - 1.88 ns
     - 0
     - trace record FIFO
     - 80
     - 15 to 22
   * - 4
     - ``fast_clk``
     - 6.43 ns
     - 4.73 ns
     - 6
     - SDRAM controller
     - 90 to 106
     - 8 to 13
   * - 1
     - ``usb_clk``
     - 12.55 ns
     - 8.76 ns
     - 16
     - host bridge
     - 111 to 116
     - 39 to 48
   * - 2
     - ``usb_clk``
     - 13.02 ns
     - 9.23 ns
     - 16
     - host bridge
     - 112 to 120
     - 38 to 42
   * - 3
     - ``usb_clk``
     - 14.21 ns
     - 10.42 ns
     - 16
     - host bridge
     - 117 to 122
     - 40 to 51
   * - 4
     - ``usb_clk``
     - 12.91 ns
     - 9.12 ns
     - 16
     - host bridge
     - 111 to 115
     - 35 to 40

The per-port PAUSE and MAC address settings are kept as eight copies of 90
flops each. In release 1.2 run A each set was placed beside its own MAC
(columns 3 to 29 on the left, 98 to 123 on the right). Their placement was
not measured on runs E, F, H or J. No worst core path of the four seeds of
run J starts at these flops.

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

Release 1.4 run J (commit f7d5ace) places with the binding on every seed,
and on every seed the routed netlist has the bound flops in the tiles of the
run C table. The worst ``MOVE`` or ``DIRECTION`` arrival of seed 1 is
1.99 ns. The other controller flops are not bound. On seed 1 the script
puts the controller flops of ports 0 to 3 in columns 2 to 5 and those of
ports 4, 6 and 7 in columns 119 to 124, while the 30 that it gives to port 5
lie on both sides (Unit assignment). The central boxes of all controllers but
that of port 5 lie at their edges. The ``delay_rst_n`` flop was placed at
column 102, row 51, so ``LOADN`` is longest on the left side. The table gives
the pins of each port and the worst arrivals of its control pins from the
crossing check of seed 1.

.. list-table:: Receive delay controls, release 1.4 run J, commit f7d5ace, seed 1
   :header-rows: 1

   * - Port
     - Pins, column and rows
     - ``MOVE`` and ``DIRECTION``, worst
     - ``LOADN``, worst
   * - 0
     - 0, 50 to 56
     - 1.64 ns
     - 6.00 ns
   * - 1
     - 0, 50 to 56
     - 1.94 ns
     - 6.01 ns
   * - 2
     - 0, 35 to 41
     - 1.81 ns
     - 6.50 ns
   * - 3
     - 0, 35 to 41
     - 1.94 ns
     - 6.56 ns
   * - 4
     - 126, 35 to 41
     - 1.98 ns
     - 3.17 ns
   * - 5
     - 126, 35 to 41
     - 1.99 ns
     - 3.17 ns
   * - 6
     - 126, 50 to 56
     - 1.65 ns
     - 2.69 ns
   * - 7
     - 126, 50 to 56
     - 1.61 ns
     - 2.62 ns

Over the four seeds of run J the worst ``MOVE`` or ``DIRECTION`` arrival is
1.99 ns (seeds 1 to 3) and the worst ``LOADN`` arrival 6.80 ns (seed 2,
port 3). The ``delay_rst_n`` flop lies in the right half on every seed
(columns 102 to 109), so ``LOADN`` is longest on the left (5.91 to 6.80 ns)
and at most 3.17 ns on the right. Every arrival stays inside the bounds of
the clock and reset plan (9.6 ns, ``LOADN`` 49.6 ns) on every seed. Release
1.4 run H gave 2.19 ns and 7.54 ns, run F 2.18 ns and 7.29 ns, and release
1.3 run E 1.99 ns and 8.10 ns.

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

In release 1.4 run J every clock, hold included, meets its target on seeds
1, 3 and 4 with the tool's own placement and these bindings. On seed 2 the
core clock runs at 49.74 MHz, 0.10 ns short of the 20 ns period on the lane 7
path of Worst paths, and every other clock and hold meet. The crossing check
passes on every seed (2,019 paths, 0 failed). Release 1.4 run F had missed
the core clock on seed 4 on the statistics fold path, whose routes crossed from column 115 to column 54 and back to column
101. Its seed 3 had failed the crossing check on the ``usb_clk`` reset into
the launch-phase flops of ``usb_oe_n`` and ``usb_wr_n`` (0.29 ns short of
the 5.0 ns between the phases, ``runs/release_1_4.md``). Neither was fixed
with a region. The statistics now registers its fold select and class select
a cycle ahead, and the crossing check times the reset release of the
launch-phase flops to the second launch edge (21.67 ns), because the capture
registers they copy keep their reset values until the ``usb_clk`` edge after
the release. In run J the latest of these releases arrives at 1.66 to 2.14 ns
on the four seeds, with 18.77 to 19.25 ns of slack. A region is added only where a run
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
path. In release 1.4 run J the routed netlist of every seed has the three
RAMs at row 22, columns 78, 80 and 82. No fetch path is a worst ``fast_clk``
path on any seed. The only record FIFO path among the worst is the FIFO's
read from the RAM at column 80 into its entry register on seed 3 (6.73 ns,
1.88 ns of routing), and in release 1.4 run F the same read was the worst
path of seed 2 (6.73 ns, 1.68 ns of routing).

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
   * - release 1.4 run J, commit f7d5ace
     - 140.55 MHz
     - 142.53 MHz
     - 148.61 MHz
     - 155.42 MHz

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
paths of 6.41 to 6.73 ns. In run J it runs at 140.55 to 155.42 MHz, and its
worst paths are 6.43 to 7.11 ns (Worst paths).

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

.. list-table:: Assignment of the 97,390 cells, release 1.4 run J, commit f7d5ace, seed 1
   :header-rows: 1

   * - Rule
     - Cells
   * - hierarchical name
     - 89,958
   * - neighbours
     - 4,943
   * - source file
     - 1,984
   * - cell type
     - 334
   * - neighbours, against the source file
     - 171

For 2,083 cells the name's unit did not contain the cell's source file, and
such cells are assigned from the source file or by their neighbours. The 171
cells whose neighbours all belong to units other than those of their source
take the neighbours' unit (yosys keeps one source of logic that it merges).
In 29 votes two units had the same count, and the first unit in legend
order was taken. A name that passes the check can still point at another
port's unit of the same kind, so single cells in the figure can belong
elsewhere, which is why regions use the central nine tenths. A name can
also spread a unit across the die. On seed 1 of run J, 295 LUTs with only a
library source are named after port 1's ``stopping`` net and count with MAC
1, and 284 of them lie right of column 60, so the central box of MAC 1
reaches column 114 on every seed. A cell whose
source names files of two units stops the script; the SDRAM controller,
mapped on its own and flattened into the design after mapping, carried the
source line of its instance in ``parser_core`` on every cell until that
attribute was dropped (release 1.2 run C, ``runs/release_1_2.md``).

Each receive delay controller is a unit of its own (``rx delay 0`` to ``rx
delay 7``, cells named after ``g_delay[p]``). Yosys can name register block
LUTs after nets that start in a controller, and the script gives those with
only a library source to that controller. In release 1.4 run J each
controller has 39 to 222 cells on seed 1, 39 to 185 of them by name and 0 to
37 by their neighbours, against 73 (52 LUTs and 21 flops) for one controller
synthesized alone. Ports 0 and 1 have only 20 LUTs each and port 5 has 90.
Of the LUTs that read port 0's flops, 12 are counted with port 5 and 13 with
port 0, and of those that read port 1's flops, 16 with port 5 and 13 with
port 1. The other seeds give the same cell counts. Controller 5 has 114
cells at columns 2 to 6 beside the left ports, 90 of them by name (88 after
its ``direction`` net) and 24 by their neighbours, so its central box spans
the die. No other controller has more than 3 cells outside its own quarter
(port 2, columns 44 to 107, all by name). In release 1.4 run H the
controllers had 40 to 155 cells, in run F 88 to 103, and in release 1.3 run
E 78 to 487, of which 389 of the 487 of port 0 lay outside the left quarter
of the die, among the register block. The 168 controller flops all come from
``rx_delay_ctrl.sv``. On seed 1 of run J the script puts 17 to 30 of them
with each controller. Those of ports 0 to 4, 6 and 7 lie on their own port's
side, while 9 of the 30 of port 5, named after its ``direction`` net, lie in
the left columns.
