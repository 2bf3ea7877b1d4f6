Floorplan
=========

The design is placed by nextpnr without region constraints. The pre-place
script binds the flops and LUTs that drive the receive delay controls
(Receive delay controllers below) and the three block RAMs of the trace
record FIFO (Region constraints). On the committed seed of release 1.3 run E
(commit a86971e, seed 1) each port's MAC sits at its own bank, ports 0 to 3
on the left side (columns 2 to 29) and ports 4 to 7 on the right (columns 95
to 124), and each lane lies beside its MAC, towards the centre. The
dispatcher and the crossbar fill columns 27 to 57, and the four deep engines
lie in the middle of the die between columns 29 and 64. The eight header
FIFOs spread through the middle, ports 0 to 3 around the engines and ports 4
to 7 right of them. The trace unit and the SDRAM controller sit at the top
right of the centre (columns 63 to 113, rows 2 to 28), and the rejoin
stretches across the upper half from column 33 to column 106.

The host bridge, the registers and the statistics occupy the right half,
columns 70 to 118. The clock monitor belongs to the same group, and its
counters run on the receive clocks; 13 of the 80 cells named after it lie in
columns 0 to 29, beside the left ports, and 33 in columns 96 to 126. MDIO
master 1 sits at the right edge, while the cells of master 0 spread from
column 3 to 110 between rows 56 and 73. The receive delay controllers of
ports 1, 2 and 4 to 7 sit beside their banks. The central boxes of ports 0
and 3 reach columns 109 and 103 because register block LUTs named after
their nets are counted with them (see Unit assignment), while their bound
flops are beside their pins.

.. figure:: ../runs/release_1_3_run_e_units.png

   Placed cells of release 1.3 run E, commit a86971e, seed 1, coloured by
   unit. Labels mark each unit's centroid, the black-edged squares are block
   RAMs and the grey cells are I/O, clocks and reset. The label ``C0`` sits
   among the register block because most cells counted with the receive
   delay controller of port 0 are register block LUTs. The picture of
   release 1.2 run D (commit 5b418a8, seed 1) is
   ``runs/release_1_2_run_d_units.png``, and that of release 1.2 run A
   (commit e0a75e4, without the binding) is ``runs/release_1_2_units.png``.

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

.. list-table:: Unit regions, release 1.3 run E, commit a86971e, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Die
     - All cells
     - Centroid
   * - mac 0
     - 2,536
     - 4 to 27
     - 45 to 92
     - 9%
     - 2 to 85, 29 to 93
     - 16, 79
   * - mac 1
     - 2,607
     - 3 to 25
     - 49 to 92
     - 8%
     - 2 to 41, 38 to 93
     - 14, 81
   * - mac 2
     - 2,516
     - 3 to 29
     - 3 to 43
     - 9%
     - 2 to 38, 2 to 56
     - 12, 23
   * - mac 3
     - 2,540
     - 2 to 26
     - 11 to 43
     - 7%
     - 2 to 31, 6 to 56
     - 8, 25
   * - mac 4
     - 2,526
     - 103 to 123
     - 16 to 54
     - 7%
     - 6 to 124, 13 to 59
     - 114, 34
   * - mac 5
     - 2,543
     - 107 to 124
     - 3 to 65
     - 9%
     - 91 to 124, 2 to 69
     - 118, 33
   * - mac 6
     - 2,516
     - 95 to 122
     - 66 to 90
     - 6%
     - 93 to 124, 53 to 93
     - 109, 82
   * - mac 7
     - 2,528
     - 96 to 123
     - 61 to 84
     - 6%
     - 93 to 124, 50 to 90
     - 111, 75
   * - lane 0
     - 2,407
     - 6 to 34
     - 28 to 68
     - 10%
     - 4 to 39, 17 to 71
     - 17, 56
   * - lane 1
     - 2,411
     - 2 to 32
     - 36 to 77
     - 11%
     - 2 to 69, 25 to 81
     - 15, 56
   * - lane 2
     - 2,444
     - 17 to 39
     - 2 to 33
     - 6%
     - 12 to 42, 2 to 44
     - 26, 13
   * - lane 3
     - 2,447
     - 12 to 34
     - 8 to 37
     - 6%
     - 2 to 39, 3 to 45
     - 21, 20
   * - lane 4
     - 2,422
     - 71 to 110
     - 27 to 55
     - 10%
     - 68 to 113, 19 to 57
     - 94, 40
   * - lane 5
     - 2,482
     - 70 to 123
     - 24 to 57
     - 15%
     - 67 to 124, 18 to 67
     - 101, 37
   * - lane 6
     - 2,436
     - 69 to 96
     - 51 to 91
     - 9%
     - 64 to 97, 45 to 92
     - 88, 78
   * - lane 7
     - 2,423
     - 66 to 96
     - 50 to 77
     - 7%
     - 57 to 99, 45 to 79
     - 87, 65
   * - header fifo 0
     - 1,313
     - 18 to 77
     - 14 to 80
     - 33%
     - 16 to 78, 12 to 83
     - 44, 55
   * - header fifo 1
     - 1,346
     - 18 to 75
     - 13 to 88
     - 36%
     - 15 to 81, 12 to 89
     - 47, 61
   * - header fifo 2
     - 1,372
     - 24 to 75
     - 2 to 72
     - 30%
     - 19 to 92, 2 to 75
     - 48, 42
   * - header fifo 3
     - 1,342
     - 14 to 75
     - 5 to 77
     - 37%
     - 4 to 80, 4 to 79
     - 44, 45
   * - header fifo 4
     - 1,349
     - 61 to 82
     - 5 to 70
     - 12%
     - 29 to 108, 3 to 74
     - 72, 49
   * - header fifo 5
     - 1,356
     - 60 to 87
     - 9 to 69
     - 14%
     - 42 to 100, 7 to 75
     - 72, 51
   * - header fifo 6
     - 1,353
     - 57 to 81
     - 7 to 91
     - 17%
     - 41 to 92, 5 to 93
     - 69, 69
   * - header fifo 7
     - 1,359
     - 55 to 82
     - 3 to 91
     - 20%
     - 41 to 92, 2 to 93
     - 69, 67
   * - dispatcher and crossbar
     - 4,684
     - 27 to 57
     - 6 to 89
     - 21%
     - 23 to 81, 3 to 93
     - 43, 54
   * - engine 0
     - 4,213
     - 33 to 62
     - 21 to 92
     - 18%
     - 26 to 73, 13 to 93
     - 44, 65
   * - engine 1
     - 4,029
     - 29 to 62
     - 29 to 78
     - 14%
     - 24 to 75, 16 to 88
     - 46, 60
   * - engine 2
     - 4,161
     - 32 to 62
     - 20 to 77
     - 15%
     - 29 to 75, 12 to 87
     - 48, 44
   * - engine 3
     - 4,063
     - 38 to 64
     - 28 to 91
     - 14%
     - 28 to 73, 15 to 93
     - 56, 59
   * - rejoin
     - 5,771
     - 33 to 106
     - 4 to 47
     - 27%
     - 13 to 122, 2 to 54
     - 74, 26
   * - trace
     - 6,828
     - 63 to 108
     - 3 to 28
     - 10%
     - 31 to 120, 2 to 67
     - 82, 15
   * - sdram controller
     - 1,016
     - 70 to 113
     - 2 to 8
     - 3%
     - 69 to 116, 2 to 11
     - 87, 5
   * - host bridge, registers, statistics
     - 8,467
     - 70 to 118
     - 13 to 92
     - 32%
     - 2 to 124, 4 to 93
     - 97, 50
   * - mdio 0
     - 200
     - 3 to 110
     - 56 to 73
     - 16%
     - 3 to 114, 55 to 80
     - 65, 65
   * - mdio 1
     - 142
     - 106 to 124
     - 54 to 73
     - 3%
     - 104 to 124, 53 to 78
     - 116, 66
   * - rx delay 0
     - 487
     - 10 to 109
     - 39 to 65
     - 22%
     - 2 to 115, 4 to 67
     - 87, 53
   * - rx delay 1
     - 101
     - 2 to 16
     - 47 to 51
     - 1%
     - 2 to 104, 45 to 52
     - 9, 48
   * - rx delay 2
     - 78
     - 2 to 14
     - 38 to 47
     - 1%
     - 2 to 100, 38 to 51
     - 8, 44
   * - rx delay 3
     - 111
     - 2 to 103
     - 39 to 51
     - 11%
     - 2 to 107, 21 to 52
     - 16, 45
   * - rx delay 4
     - 84
     - 111 to 124
     - 38 to 53
     - 2%
     - 109 to 124, 38 to 54
     - 120, 48
   * - rx delay 5
     - 107
     - 103 to 124
     - 35 to 54
     - 4%
     - 13 to 124, 17 to 56
     - 114, 49
   * - rx delay 6
     - 95
     - 104 to 124
     - 50 to 56
     - 1%
     - 13 to 124, 37 to 56
     - 116, 53
   * - rx delay 7
     - 87
     - 109 to 124
     - 50 to 57
     - 1%
     - 15 to 124, 43 to 57
     - 117, 54
   * - i/o, clocks, reset
     - 586
     - 0 to 126
     - 0 to 93
     - 98%
     - 0 to 126, 0 to 95
     - 68, 46

.. list-table:: Block RAM sites, release 1.3 run E, commit a86971e, seed 1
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
     - row 46: 10, 13, 15, 17
   * - mac 3
     - 4
     - row 22: 4; row 46: 6, 8, 19
   * - mac 4
     - 4
     - row 22: 6, 44, 46, 111
   * - mac 5
     - 4
     - row 46: 111, 114, 116, 118
   * - mac 6
     - 4
     - row 70: 102, 105, 107; row 82: 100
   * - mac 7
     - 4
     - row 70: 109, 111, 114, 116
   * - header fifo 0
     - 9
     - row 22: 17; row 46: 22, 24; row 70: 17, 26, 28, 31, 33, 35
   * - header fifo 1
     - 9
     - row 70: 37, 46, 49, 51; row 82: 28, 31, 33, 35, 37
   * - header fifo 2
     - 9
     - row 22: 19, 40, 71; row 70: 19, 22, 24, 40, 42, 44
   * - header fifo 3
     - 9
     - row 22: 8, 10, 69; row 70: 4, 6, 8, 10, 13, 15
   * - header fifo 4
     - 9
     - row 46: 71, 73, 75; row 70: 75, 78, 80, 82, 84, 87
   * - header fifo 5
     - 9
     - row 22: 51, 53; row 46: 69; row 70: 89, 91, 93, 96, 98, 100
   * - header fifo 6
     - 9
     - row 70: 60, 62, 69; row 82: 73, 75, 78, 80, 82, 84
   * - header fifo 7
     - 9
     - row 70: 53, 55, 58, 64, 71, 73; row 82: 64, 69, 71
   * - engine 0
     - 1
     - row 46: 46
   * - engine 1
     - 1
     - row 46: 44
   * - engine 2
     - 1
     - row 22: 75
   * - engine 3
     - 1
     - row 22: 73
   * - rejoin
     - 24
     - row 22: 13, 15, 22, 24, 26, 28, 42, 55, 60, 64, 78, 80, 82, 84, 87, 89, 91, 96, 102, 105, 107, 109; row 46: 35, 37
   * - trace
     - 11
     - row 22: 31, 33, 35, 37, 49, 58, 62, 93, 98, 100; row 46: 64
   * - host bridge, registers, statistics
     - 4
     - row 22: 114, 116, 118, 120

Other seeds
-----------

The other three seeds of release 1.3 run E keep the arrangement of seed 1
for every group. The centroids of each group lie within 5 columns of each
other on the four seeds, except those of the dispatcher and crossbar
(columns 43 to 51), the trace unit (78 to 84) and the host group (90 to 97).
The central box of the host group starts at column 16 on seed 2 and 25 on
seed 3, against 70 on seed 1 and 57 on seed 4. The centroid of receive delay
controllers 0 to 3 lies at columns 59 to 62 on every seed because of the
register block LUTs counted with port 0, while the controller flops named
after ports 0 to 3 lie in columns 2 to 30 on every seed. The table gives the
column of each group's centroid and, in parentheses, the columns that the
central boxes of its units cover. It is printed by::

    python3 flow/floorplan_png.py <run>/seed_1/routed.json --rst "<run>" \
        --compare <run>/seed_2/routed.json <run>/seed_3/routed.json <run>/seed_4/routed.json

.. list-table:: Columns by seed, release 1.3 run E, commit a86971e
   :header-rows: 1

   * - Group
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - MACs 0 to 3
     - 12 (2 to 29)
     - 11 (2 to 28)
     - 12 (2 to 27)
     - 11 (3 to 27)
   * - MACs 4 to 7
     - 113 (95 to 124)
     - 113 (97 to 123)
     - 113 (96 to 123)
     - 113 (97 to 123)
   * - lanes 0 to 3
     - 20 (2 to 39)
     - 22 (2 to 37)
     - 21 (3 to 54)
     - 20 (3 to 36)
   * - lanes 4 to 7
     - 92 (66 to 123)
     - 90 (66 to 113)
     - 89 (65 to 111)
     - 92 (67 to 116)
   * - header FIFOs 0 to 3
     - 46 (14 to 77)
     - 47 (9 to 91)
     - 47 (18 to 91)
     - 51 (9 to 95)
   * - header FIFOs 4 to 7
     - 71 (55 to 87)
     - 72 (46 to 95)
     - 72 (52 to 95)
     - 75 (59 to 96)
   * - dispatcher and crossbar
     - 43 (27 to 57)
     - 47 (30 to 64)
     - 46 (28 to 64)
     - 51 (29 to 66)
   * - engines
     - 49 (29 to 64)
     - 49 (30 to 66)
     - 48 (31 to 65)
     - 47 (30 to 65)
   * - rejoin
     - 74 (33 to 106)
     - 77 (35 to 121)
     - 77 (30 to 121)
     - 76 (30 to 121)
   * - trace
     - 82 (63 to 108)
     - 83 (63 to 107)
     - 84 (62 to 106)
     - 78 (49 to 103)
   * - SDRAM controller
     - 87 (70 to 113)
     - 84 (64 to 112)
     - 84 (65 to 112)
     - 85 (68 to 113)
   * - host bridge, registers, statistics
     - 97 (70 to 118)
     - 92 (16 to 121)
     - 94 (25 to 120)
     - 90 (57 to 118)
   * - receive delay controllers 0 to 3
     - 59 (2 to 109)
     - 60 (2 to 109)
     - 62 (2 to 111)
     - 59 (2 to 110)
   * - receive delay controllers 4 to 7
     - 117 (103 to 124)
     - 117 (102 to 124)
     - 119 (113 to 124)
     - 119 (103 to 124)

Against release 1.2 run D (commit 5b418a8, seed 1) the arrangement is the
same. The dispatcher and crossbar lie further left (centroid at column 43
against 51), the central box of the rejoin ends at column 106 instead of
122, and that of the host group starts at column 70 instead of 27, with 13
clock monitor cells beside the left ports instead of 33. Three of the four
block RAMs of MAC 4 lie in row 22 at columns 6, 44 and 46, where run D had
one on the left half, at column 31. They hold the MAC's frame buffer, which runs on the core
clock, and no worst path of seed 1 reaches them.

Comparison with the planned floorplan
-------------------------------------

The floorplan planned before the first full run put each port's MAC, lane
and header FIFO at its own edge, each receive delay controller beside its
port's bank, the dispatcher, crossbar, engines and rejoin in the middle
between two groups of header FIFOs, the trace unit and SDRAM controller at
the top, and the host bridge and statistics at the bottom beside bank 4 and
PLL C. The placed design keeps the first part for the MACs and lanes, and
since the binding of release 1.2 run D for the receive delay controls.

.. list-table:: Planned and placed regions, release 1.3 run E, commit a86971e, seed 1
   :header-rows: 1

   * - Unit
     - Planned
     - Placed
   * - MACs
     - at their own bank
     - at their own bank, columns 2 to 29 and 95 to 124
   * - lanes
     - at their own edge
     - beside their MAC, columns 2 to 39 and 66 to 123
   * - header FIFOs
     - at their own edge, left and right of the middle
     - in the middle, columns 14 to 87, ports 0 to 3 left of ports 4 to 7
   * - dispatcher, crossbar, engines
     - middle
     - middle, columns 27 to 64
   * - rejoin
     - middle, block RAM rows 46 and 70
     - upper half from column 33 to column 106, block RAM rows 22 and 46
   * - trace, SDRAM controller
     - top
     - top, right of the centre, columns 63 to 113, rows 2 to 28
   * - host bridge, registers, statistics
     - bottom
     - right half, columns 70 to 118, clock monitor also beside the ports on the left
   * - receive delay controllers
     - beside their bank
     - bound flops beside their pins on every port; central boxes at the edge for ports 1, 2 and 4 to 7

The placer puts the header FIFOs next to the engines that read them rather
than next to the lanes that write them, so the long wires are on the lane
write side instead of the crossbar read side. Both sides run on the core
clock at 50 MHz.

Worst paths
-----------

The worst path of each clock was read from the critical path reports in the
nextpnr log of each seed, and each cell's unit was taken from the assignment
of ``flow/floorplan_png.py``. Logic cells are the logic steps of the report,
carry halves included. Because a LUT keeps the name of a net, the unit of a
LUT whose only source is a yosys library follows its name.

.. list-table:: Worst paths, release 1.3 run E, commit a86971e, seed 1
   :header-rows: 1

   * - Clock
     - Delay
     - Routing
     - Logic cells
     - Unit
     - Columns
     - Rows
   * - core clock
     - 17.39 ns
     - 13.79 ns
     - 15
     - rejoin, deep engine 0
     - 54 to 93
     - 9 to 47
   * - ``fast_clk``
     - 9.19 ns
     - 8.17 ns
     - 1
     - board reset filter, host bridge
     - 29 to 106
     - 44 to 93
   * - ``usb_clk``
     - 11.37 ns
     - 8.00 ns
     - 14
     - host bridge
     - 113 to 118
     - 62 to 69
   * - ``tx_clk``
     - 4.98 ns
     - 3.48 ns
     - 5
     - MAC 0
     - 2 to 3
     - 75 to 76
   * - receive clocks, ports 0 to 3
     - 5.48 to 5.77 ns
     - 3.03 to 3.32 ns
     - 7
     - own MAC
     - 2 to 18
     - 36 to 93
   * - receive clocks, ports 4 to 7
     - 5.36 to 5.89 ns
     - 2.89 to 3.44 ns
     - 6 to 8
     - own MAC
     - 106 to 124
     - 48 to 86

The core clock's worst path on seed 1 (57.51 MHz) starts at a rejoin flop
that holds an engine result (named after a net of deep engine 0). It passes
LUTs named after deep engine 0 and after the reorder store of port 7, then
the write address of port 2, and ends through that port's lap compare
(``lap``, a carry chain) at a flop of its mark table, between rows 9 and 47
of columns 54 to 93, with 13.79 ns of its 17.39 ns in routing. On run D the
worst core path of seed 1 ran from a header FIFO code word into deep engine
0 (17.12 ns). The worst paths of seeds 2 and 3 stay inside deep engines 0
and 1, from the byte register to the walk register. That of seed 4
(53.53 MHz, the lowest core figure of the run) lies in the statistics, from
the fold's ``first_pass`` flop through the counter read address and the
class select to the ``sample`` register. Its last LUT and the register were
placed at column 52, row 5, while the rest of the path lies in columns 87 to
111, and 15.73 ns of its 18.68 ns are routing. No worst core path of run D
lay in the statistics, where those of seeds 1 and 4 of run A lay.

Each receive-clock path of seed 1 stays in the receive logic of its own MAC.
The worst of them, port 6 (169.84 MHz), spans columns 106 to 109 and rows 85
to 86. On seeds 3 and 4 the worst path of port 0 runs from the ``line_dv``
flop to the preamble state through 5 logic cells, with 6.14 and 5.39 ns of
routing (7.64 and 6.89 ns, 130.91 MHz at the least). The ``usb_clk_launch``
path is 2.70 ns from a host bridge flop through one LUT to a ``usb_d`` pad
register at the bottom edge.

The worst ``usb_clk`` path of every seed is the bridge's opcode decode, 14
logic cells from an ``opcode`` flop to a flop of the bridge's source or
write state (``source_busy``, ``write_age``), inside columns 111 to 119 and
rows 62 to 73. It takes 11.37 to 13.24 ns over the four seeds, against
12.25 ns on seed 1 of run D.

The worst ``fast_clk`` path of seeds 1 to 3 is the board reset into the host
readback: from the ``core_board_rst_n`` flop of the FPGA top (named after
``board_state``, the net at its input) through one LUT to the reset input
of the readback's board reset synchronizer, with 7.68 to 8.88 ns of routing
across the die. On seed 1 the flop lies at column 29, row 44, the LUT at
column 106, row 93, and the synchronizer at column 106, row 63. Seed 2 meets
with 0.10 ns of slack (9.90 ns), the smallest margin of any clock in run E.
On seed 4 the worst path lies in the trace unit's record FIFO, from a fetch
pointer flop through the fetch decision to the clock enable of one of the
FIFO's block RAMs. That block RAM was placed at column 46, row 22, while the
rest of the path lies in columns 92 to 94, so the last route alone takes
3.23 ns. The SDRAM controller's command decision, which set the worst
``fast_clk`` path of seeds 1, 3 and 4 in release 1.2 run A, is not the worst
path on any seed (Region constraints below).

.. list-table:: Worst core, fast and usb paths by seed, release 1.3 run E, commit a86971e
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
     - 17.39 ns
     - 13.79 ns
     - 15
     - rejoin, deep engine 0
     - 54 to 93
     - 9 to 47
   * - 2
     - core clock
     - 17.25 ns
     - 14.30 ns
     - 12
     - deep engine 0
     - 33 to 49
     - 5 to 83
   * - 3
     - core clock
     - 17.32 ns
     - 13.94 ns
     - 14
     - deep engine 1
     - 44 to 50
     - 6 to 87
   * - 4
     - core clock
     - 18.68 ns
     - 15.73 ns
     - 12
     - statistics
     - 52 to 111
     - 5 to 78
   * - 1
     - ``fast_clk``
     - 9.19 ns
     - 8.17 ns
     - 1
     - board reset filter, host bridge
     - 29 to 106
     - 44 to 93
   * - 2
     - ``fast_clk``
     - 9.90 ns
     - 8.88 ns
     - 1
     - board reset filter, host bridge
     - 21 to 124
     - 44 to 93
   * - 3
     - ``fast_clk``
     - 8.71 ns
     - 7.68 ns
     - 1
     - board reset filter, host bridge
     - 31 to 115
     - 49 to 93
   * - 4
     - ``fast_clk``
     - 8.70 ns
     - 6.69 ns
     - 6
     - trace record FIFO
     - 46 to 94
     - 6 to 22
   * - 1
     - ``usb_clk``
     - 11.37 ns
     - 8.00 ns
     - 14
     - host bridge
     - 113 to 118
     - 62 to 69
   * - 2
     - ``usb_clk``
     - 12.44 ns
     - 9.07 ns
     - 14
     - host bridge
     - 111 to 118
     - 65 to 69
   * - 3
     - ``usb_clk``
     - 12.73 ns
     - 9.35 ns
     - 14
     - host bridge
     - 112 to 118
     - 64 to 73
   * - 4
     - ``usb_clk``
     - 13.24 ns
     - 9.87 ns
     - 14
     - host bridge
     - 112 to 119
     - 62 to 69

The per-port PAUSE and MAC address settings are kept as eight copies of 90
flops each. In release 1.2 run A each set was placed beside its own MAC
(columns 3 to 29 on the left, 98 to 123 on the right); their placement was
not measured on run E. No worst core path of the four seeds of run E starts
at these flops.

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

Release 1.3 run E (commit a86971e) places with the binding on every seed,
and the binding log of every seed gives the tiles of the run C table. The
worst ``MOVE`` or ``DIRECTION`` arrival is 1.99 ns. The other controller
flops are not bound. On seed 1 the flops named after ports 0 to 3 lie in
columns 2 to 14 and those named after ports 4 to 7 in columns 103 to 124,
except one named after port 6 at column 14. The central boxes of the
controllers of ports 1, 2 and 4 to 7 lie at their edges, and those of ports
0 and 3 reach columns 109 and 103 because register block LUTs named after
their nets are counted with them (Unit assignment). The ``delay_rst_n`` flop
was placed at column 43, row 47, so ``LOADN`` is longest on the right side.
The table gives the pins of each port and the worst arrivals of its control
pins from the crossing check of seed 1.

.. list-table:: Receive delay controls, release 1.3 run E, commit a86971e, seed 1
   :header-rows: 1

   * - Port
     - Pins, column and rows
     - ``MOVE`` and ``DIRECTION``, worst
     - ``LOADN``, worst
   * - 0
     - 0, 50 to 56
     - 1.64 ns
     - 3.46 ns
   * - 1
     - 0, 50 to 56
     - 1.94 ns
     - 3.46 ns
   * - 2
     - 0, 35 to 41
     - 1.93 ns
     - 3.72 ns
   * - 3
     - 0, 35 to 41
     - 1.79 ns
     - 3.72 ns
   * - 4
     - 126, 35 to 41
     - 1.98 ns
     - 5.37 ns
   * - 5
     - 126, 35 to 41
     - 1.98 ns
     - 5.37 ns
   * - 6
     - 126, 50 to 56
     - 1.65 ns
     - 5.18 ns
   * - 7
     - 126, 50 to 56
     - 1.99 ns
     - 5.36 ns

Over the four seeds of run E the worst ``MOVE`` or ``DIRECTION`` arrival is
1.99 ns (seeds 1 and 2) and the worst ``LOADN`` arrival 8.10 ns (seed 2,
port 4). The ``delay_rst_n`` flop lies in the left half on every seed
(columns 4 to 43), so ``LOADN`` is longest on the right side on every seed
and at most 3.72 ns on the left. Every arrival stays inside the bounds of the
clock and reset plan (9.6 ns, ``LOADN`` 49.6 ns), and every clock meets its
target on every seed. Release 1.2 run D gave 1.99 ns and 8.01 ns.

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

No region constraint is used. The flow passes ``flow/floorplan.py`` to
nextpnr with ``--pre-place`` when that file exists, and the committed script
binds the 32 cells of the receive delay controls described above and the
three block RAMs of the trace record FIFO. A
region script would create rectangular regions
(``ctx.createRectangularRegion``) and constrain cells to them by hierarchy
name (``ctx.constrainCellToRegion``).

Every clock, hold included, meets its target on all four seeds of release
1.3 run E with the tool's own placement and the binding of the receive
delay controls, so no failure calls for a region. A region is added only
where a run shows a failure that placement causes, such as a receive-domain
path pulled away from its bank or a core clock path across the die, and the
run after it records the effect.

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
path.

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
   * - reset route run, commit 80999c1
     - 142.25 MHz
     - 150.44 MHz
     - not run
     - not run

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

In run E the worst ``fast_clk`` path of seeds 1 to 3 is the board reset into
the host readback's board reset synchronizer, one LUT and 7.68 to 8.88 ns of
routing across the die (Worst paths). It met with 0.10 ns of slack on seed 2,
against 0.81 ns at the least in release 1.2 run D. A region would only move
that route. The readback's fast side now has its own synchronizers, fed from
``usb_clk`` copies of the board reset (clock and reset plan, Resets), so the
route into them is a crossing and the filter's only ``fast_clk`` load is the
synchronizer of the top region. In the reset route run of commit 80999c1 the
worst ``fast_clk`` paths of seeds 1 and 2 lie in the SDRAM controller (7.03
and 6.65 ns, 6 cells), and the longest ``fast_clk`` reset route arrives at
5.32 ns.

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

.. list-table:: Assignment of the 95,884 cells, release 1.3 run E, commit a86971e, seed 1
   :header-rows: 1

   * - Rule
     - Cells
   * - hierarchical name
     - 88,954
   * - neighbours
     - 4,633
   * - source file
     - 1,890
   * - cell type
     - 334
   * - neighbours, against the source file
     - 73

For 1,041 cells the name's unit did not contain the cell's source file, and
such cells are assigned from the source file or by their neighbours. The 73
cells whose neighbours all belong to units other than those of their source
take the neighbours' unit (yosys keeps one source of logic that it merges).
In 17 votes two units had the same count, and the first unit in legend
order was taken. A name that passes the check can still point at another
port's unit of the same kind, so single cells in the figure can belong
elsewhere, which is why regions use the central nine tenths. A cell whose
source names files of two units stops the script; the SDRAM controller,
mapped on its own and flattened into the design after mapping, carried the
source line of its instance in ``parser_core`` on every cell until that
attribute was dropped (release 1.2 run C, ``runs/release_1_2.md``).

Each receive delay controller is a unit of its own (``rx delay 0`` to
``rx delay 7``, cells named after ``g_delay[p]``). Yosys names some register
block LUTs after nets that start in a controller, and the script gives those
with only a library source to that controller. Each controller therefore
has 78 to 487 cells in release 1.3 run E, against 73 (52 LUTs and 21 flops)
for one controller synthesized alone. On seed 1, port 0 has 487 (99 in release 1.2
run D), and 389 of them lie outside the left quarter of the die, 387 in
columns 100 to 119 among the register block. Of those 389, 330 are named
after nets of the controller and 59 take the unit of their neighbours. The
168 controller flops all come from ``rx_delay_ctrl.sv``, but their names do
not give the port exactly either. On seed 1 of run E the script puts 13 to
27 of them with each controller, and one named after port 6 lies at column
14 among the left controllers.
