Floorplan
=========

The design is placed by nextpnr without region constraints. The pre-place
script binds only the flops and LUTs that drive the receive delay controls
(Receive delay controllers below). On the committed seed of release 1.2 run D
(commit 5b418a8, seed 1) each port's MAC sits at its own bank, ports 0 to 3
on the left side (columns 2 to 28) and ports 4 to 7 on the right (columns 96
to 123), and each lane lies beside its MAC, towards the centre. The
dispatcher and the crossbar fill columns 30 to 64, and the four deep engines
lie in the middle of the die between columns 29 and 64. The eight header
FIFOs spread through the middle, ports 0 to 3 around the engines and ports 4
to 7 right of them. The trace unit and the SDRAM controller sit at the top
right of the centre (columns 66 to 112, rows 2 to 30), and the rejoin
stretches across the upper half from column 33 to the right side.

The host bridge, the registers and the statistics occupy most of the right
half, and the group's central box reaches left to column 27. The clock
monitor belongs to the same group, and its counters run on the receive
clocks; 33 of the 80 cells named after it lie in columns 0 to 29, beside the
left ports. MDIO master 1 sits
at the right edge, while the cells of master 0 spread from column 12 to 123
between rows 54 and 72. The receive delay controllers of ports 4 to 7 and of
ports 0 and 3 sit beside their banks; the central boxes of ports 1 and 2
reach column 107 because register block LUTs named after their nets are
counted with them (see Unit assignment), while their bound flops are beside
their pins.

.. figure:: ../runs/release_1_2_run_d_units.png

   Placed cells of release 1.2 run D, commit 5b418a8, seed 1, coloured by
   unit. Labels mark each unit's centroid, the black-edged squares are block
   RAMs and the grey cells are I/O, clocks and reset. The picture of release
   1.2 run A (commit e0a75e4, without the binding) is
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

.. list-table:: Unit regions, release 1.2 run D, commit 5b418a8, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Die
     - All cells
     - Centroid
   * - mac 0
     - 2,539
     - 4 to 28
     - 54 to 92
     - 8%
     - 2 to 108, 37 to 93
     - 17, 83
   * - mac 1
     - 2,550
     - 3 to 20
     - 54 to 86
     - 5%
     - 2 to 104, 42 to 91
     - 12, 75
   * - mac 2
     - 2,568
     - 2 to 24
     - 9 to 45
     - 7%
     - 2 to 103, 6 to 70
     - 10, 28
   * - mac 3
     - 2,604
     - 3 to 25
     - 3 to 42
     - 8%
     - 2 to 32, 2 to 51
     - 11, 20
   * - mac 4
     - 2,386
     - 110 to 123
     - 4 to 43
     - 5%
     - 31 to 124, 2 to 54
     - 118, 24
   * - mac 5
     - 2,595
     - 105 to 123
     - 16 to 53
     - 6%
     - 78 to 124, 6 to 61
     - 116, 34
   * - mac 6
     - 2,610
     - 96 to 122
     - 57 to 93
     - 8%
     - 69 to 124, 51 to 93
     - 107, 85
   * - mac 7
     - 2,524
     - 100 to 123
     - 57 to 88
     - 6%
     - 88 to 124, 52 to 92
     - 111, 78
   * - lane 0
     - 2,426
     - 3 to 32
     - 33 to 77
     - 11%
     - 2 to 50, 7 to 81
     - 17, 59
   * - lane 1
     - 2,477
     - 3 to 33
     - 39 to 67
     - 7%
     - 2 to 76, 25 to 90
     - 16, 52
   * - lane 2
     - 2,381
     - 6 to 41
     - 12 to 39
     - 8%
     - 2 to 76, 4 to 64
     - 19, 24
   * - lane 3
     - 2,380
     - 18 to 40
     - 2 to 33
     - 6%
     - 16 to 50, 2 to 53
     - 25, 12
   * - lane 4
     - 2,563
     - 69 to 111
     - 25 to 50
     - 9%
     - 64 to 124, 20 to 65
     - 89, 35
   * - lane 5
     - 2,427
     - 75 to 110
     - 28 to 60
     - 10%
     - 70 to 113, 23 to 67
     - 95, 44
   * - lane 6
     - 2,335
     - 66 to 96
     - 49 to 92
     - 11%
     - 63 to 102, 44 to 93
     - 87, 77
   * - lane 7
     - 2,427
     - 69 to 106
     - 52 to 86
     - 11%
     - 66 to 108, 44 to 88
     - 93, 68
   * - header fifo 0
     - 1,396
     - 21 to 77
     - 8 to 84
     - 36%
     - 6 to 79, 7 to 85
     - 48, 59
   * - header fifo 1
     - 1,282
     - 18 to 75
     - 14 to 86
     - 35%
     - 10 to 76, 12 to 90
     - 44, 58
   * - header fifo 2
     - 1,309
     - 18 to 78
     - 6 to 69
     - 32%
     - 13 to 80, 5 to 72
     - 46, 42
   * - header fifo 3
     - 1,353
     - 28 to 74
     - 3 to 73
     - 27%
     - 24 to 80, 2 to 79
     - 50, 43
   * - header fifo 4
     - 1,359
     - 60 to 84
     - 5 to 69
     - 13%
     - 44 to 89, 2 to 79
     - 70, 46
   * - header fifo 5
     - 1,267
     - 65 to 96
     - 12 to 71
     - 16%
     - 53 to 105, 9 to 74
     - 77, 55
   * - header fifo 6
     - 1,413
     - 58 to 83
     - 3 to 91
     - 19%
     - 31 to 90, 2 to 93
     - 70, 70
   * - header fifo 7
     - 1,327
     - 57 to 83
     - 3 to 88
     - 19%
     - 46 to 96, 2 to 90
     - 72, 66
   * - dispatcher and crossbar
     - 4,695
     - 30 to 64
     - 6 to 90
     - 24%
     - 27 to 84, 4 to 93
     - 51, 54
   * - engine 0
     - 4,163
     - 34 to 63
     - 19 to 91
     - 18%
     - 31 to 72, 7 to 93
     - 45, 51
   * - engine 1
     - 4,072
     - 29 to 62
     - 25 to 84
     - 17%
     - 27 to 75, 21 to 90
     - 41, 59
   * - engine 2
     - 4,080
     - 37 to 56
     - 23 to 79
     - 9%
     - 33 to 74, 18 to 83
     - 46, 53
   * - engine 3
     - 4,176
     - 48 to 64
     - 21 to 91
     - 10%
     - 40 to 75, 15 to 93
     - 56, 59
   * - rejoin
     - 5,795
     - 33 to 122
     - 4 to 51
     - 35%
     - 4 to 124, 2 to 57
     - 76, 26
   * - trace
     - 6,755
     - 67 to 108
     - 3 to 30
     - 10%
     - 31 to 118, 2 to 65
     - 86, 14
   * - sdram controller
     - 1,016
     - 66 to 112
     - 2 to 12
     - 4%
     - 65 to 114, 2 to 14
     - 85, 6
   * - host bridge, registers, statistics
     - 8,496
     - 27 to 119
     - 11 to 91
     - 62%
     - 2 to 124, 2 to 93
     - 92, 53
   * - mdio 0
     - 199
     - 12 to 123
     - 54 to 72
     - 17%
     - 3 to 124, 53 to 73
     - 73, 65
   * - mdio 1
     - 153
     - 105 to 124
     - 53 to 74
     - 4%
     - 103 to 124, 53 to 74
     - 117, 66
   * - rx delay 0
     - 99
     - 2 to 26
     - 48 to 55
     - 2%
     - 2 to 27, 48 to 55
     - 17, 52
   * - rx delay 1
     - 107
     - 2 to 106
     - 48 to 56
     - 8%
     - 2 to 119, 48 to 61
     - 36, 54
   * - rx delay 2
     - 100
     - 3 to 107
     - 38 to 55
     - 16%
     - 2 to 119, 38 to 56
     - 29, 49
   * - rx delay 3
     - 99
     - 2 to 29
     - 37 to 54
     - 4%
     - 2 to 117, 37 to 55
     - 23, 49
   * - rx delay 4
     - 107
     - 107 to 124
     - 38 to 59
     - 3%
     - 22 to 124, 37 to 60
     - 120, 52
   * - rx delay 5
     - 131
     - 102 to 124
     - 41 to 64
     - 5%
     - 28 to 124, 37 to 66
     - 116, 53
   * - rx delay 6
     - 112
     - 104 to 124
     - 53 to 61
     - 2%
     - 28 to 124, 42 to 61
     - 118, 58
   * - rx delay 7
     - 83
     - 120 to 124
     - 52 to 61
     - 0%
     - 118 to 124, 52 to 61
     - 122, 57
   * - i/o, clocks, reset
     - 578
     - 0 to 126
     - 0 to 94
     - 99%
     - 0 to 126, 0 to 95
     - 62, 45

.. list-table:: Block RAM sites, release 1.2 run D, commit 5b418a8, seed 1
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
     - row 46: 15; row 70: 4, 6, 8
   * - mac 3
     - 4
     - row 46: 8, 10, 13, 17
   * - mac 4
     - 4
     - row 22: 31, 116, 118; row 46: 111
   * - mac 5
     - 4
     - row 22: 120; row 46: 96, 98, 114
   * - mac 6
     - 4
     - row 82: 96, 98, 100, 102
   * - mac 7
     - 4
     - row 70: 107, 109, 111, 114
   * - header fifo 0
     - 9
     - row 22: 6, 8, 10; row 70: 37; row 82: 28, 31, 33, 35, 37
   * - header fifo 1
     - 9
     - row 46: 19, 22, 24; row 70: 10, 13, 28, 31, 33, 35
   * - header fifo 2
     - 9
     - row 22: 13, 15, 17; row 70: 15, 17, 19, 22, 24, 26
   * - header fifo 3
     - 9
     - row 22: 24, 26, 80; row 70: 40, 42, 44, 46, 49, 51
   * - header fifo 4
     - 9
     - row 22: 44, 46, 75, 78; row 46: 62, 69, 71; row 70: 60, 62
   * - header fifo 5
     - 9
     - row 46: 75; row 70: 89, 91, 93, 96, 98, 100, 102, 105
   * - header fifo 6
     - 9
     - row 70: 53, 55, 58, 69; row 82: 60, 62, 64, 69, 71
   * - header fifo 7
     - 9
     - row 70: 64, 71, 73, 75, 78, 80, 82, 84, 87
   * - engine 0
     - 1
     - row 22: 35
   * - engine 1
     - 1
     - row 22: 69
   * - engine 2
     - 1
     - row 22: 49
   * - engine 3
     - 1
     - row 22: 51
   * - rejoin
     - 24
     - row 22: 4, 19, 22, 28, 37, 40, 53, 55, 60, 82, 84, 87, 89, 91, 105, 109, 111, 114; row 46: 46, 49, 51, 58, 64, 100
   * - trace
     - 11
     - row 22: 33, 42, 58, 71, 73, 93, 96, 98, 100, 102, 107
   * - host bridge, registers, statistics
     - 4
     - row 22: 62, 64; row 70: 116, 118

Other seeds
-----------

The other three seeds of release 1.2 run D keep the arrangement of seed 1
for every group. The centroids of each group lie within 5 columns of each
other on the four seeds, except those of the receive delay controllers of
ports 0 to 3 (columns 17 to 26). The engines' central boxes reach column 78
on seed 3 and 64 to 68 on the others, and on seed 3 the central box of the
host group starts at column 62 instead of 27 to 29. The table gives the column of each group's centroid and,
in parentheses, the columns that the central boxes of its
units cover. It is printed by::

    python3 flow/floorplan_png.py <run>/seed_1/routed.json --rst "<run>" \
        --compare <run>/seed_2/routed.json <run>/seed_3/routed.json <run>/seed_4/routed.json

.. list-table:: Columns by seed, release 1.2 run D, commit 5b418a8
   :header-rows: 1

   * - Group
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - MACs 0 to 3
     - 13 (2 to 28)
     - 12 (2 to 28)
     - 12 (2 to 28)
     - 11 (2 to 24)
   * - MACs 4 to 7
     - 113 (96 to 123)
     - 113 (98 to 124)
     - 113 (98 to 124)
     - 113 (97 to 123)
   * - lanes 0 to 3
     - 19 (3 to 41)
     - 21 (3 to 38)
     - 20 (3 to 44)
     - 21 (3 to 41)
   * - lanes 4 to 7
     - 91 (66 to 111)
     - 90 (63 to 109)
     - 90 (62 to 111)
     - 90 (66 to 116)
   * - header FIFOs 0 to 3
     - 47 (18 to 78)
     - 46 (17 to 81)
     - 46 (17 to 79)
     - 46 (19 to 80)
   * - header FIFOs 4 to 7
     - 72 (57 to 96)
     - 71 (42 to 91)
     - 70 (49 to 88)
     - 71 (49 to 95)
   * - dispatcher and crossbar
     - 51 (30 to 64)
     - 49 (33 to 61)
     - 48 (33 to 62)
     - 49 (28 to 64)
   * - engines
     - 47 (29 to 64)
     - 47 (28 to 68)
     - 47 (27 to 78)
     - 48 (31 to 64)
   * - rejoin
     - 76 (33 to 122)
     - 79 (33 to 121)
     - 80 (44 to 122)
     - 78 (33 to 121)
   * - trace
     - 86 (67 to 108)
     - 84 (66 to 106)
     - 85 (67 to 106)
     - 86 (66 to 107)
   * - SDRAM controller
     - 85 (66 to 112)
     - 83 (66 to 111)
     - 86 (68 to 113)
     - 88 (67 to 112)
   * - host bridge, registers, statistics
     - 92 (27 to 119)
     - 92 (27 to 120)
     - 94 (62 to 120)
     - 93 (29 to 120)
   * - receive delay controllers 0 to 3
     - 26 (2 to 107)
     - 20 (2 to 108)
     - 17 (2 to 107)
     - 21 (2 to 103)
   * - receive delay controllers 4 to 7
     - 119 (102 to 124)
     - 118 (105 to 124)
     - 116 (103 to 124)
     - 114 (99 to 124)

Comparison with the planned floorplan
-------------------------------------

The floorplan planned before the first full run put each port's MAC, lane
and header FIFO at its own edge, each receive delay controller beside its
port's bank, the dispatcher, crossbar, engines and rejoin in the middle
between two groups of header FIFOs, the trace unit and SDRAM controller at
the top, and the host bridge and statistics at the bottom beside bank 4 and
PLL C. The placed design keeps the first part for the MACs and lanes, and
since the binding of release 1.2 run D for the receive delay controls.

.. list-table:: Planned and placed regions, release 1.2 run D, commit 5b418a8, seed 1
   :header-rows: 1

   * - Unit
     - Planned
     - Placed
   * - MACs
     - at their own bank
     - at their own bank, columns 2 to 28 and 96 to 123
   * - lanes
     - at their own edge
     - beside their MAC, columns 3 to 41 and 66 to 111
   * - header FIFOs
     - at their own edge, left and right of the middle
     - in the middle, columns 18 to 96, ports 0 to 3 left of ports 4 to 7
   * - dispatcher, crossbar, engines
     - middle
     - middle, columns 29 to 64
   * - rejoin
     - middle, block RAM rows 46 and 70
     - upper half from column 33 to column 122, block RAM rows 22 and 46
   * - trace, SDRAM controller
     - top
     - top, right of the centre, columns 66 to 112, rows 2 to 30
   * - host bridge, registers, statistics
     - bottom
     - right half, clock monitor also beside the ports on the left
   * - receive delay controllers
     - beside their bank
     - bound flops beside their pins on every port; central boxes at the edge for ports 0, 3 and 4 to 7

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

.. list-table:: Worst paths, release 1.2 run D, commit 5b418a8, seed 1
   :header-rows: 1

   * - Clock
     - Delay
     - Routing
     - Logic cells
     - Unit
     - Columns
     - Rows
   * - core clock
     - 17.12 ns
     - 13.75 ns
     - 14
     - header FIFOs, deep engine 0
     - 43 to 63
     - 35 to 87
   * - ``fast_clk``
     - 8.67 ns
     - 7.65 ns
     - 1
     - board reset filter, host bridge
     - 35 to 120
     - 57 to 93
   * - ``usb_clk``
     - 12.25 ns
     - 8.88 ns
     - 14
     - host bridge
     - 112 to 119
     - 67 to 74
   * - ``tx_clk``
     - 4.66 ns
     - 3.16 ns
     - 5
     - MAC 0
     - 2 to 4
     - 85 to 87
   * - receive clocks, ports 0 to 3
     - 5.26 to 6.12 ns
     - 2.81 to 3.67 ns
     - 7
     - own MAC
     - 2 to 19
     - 28 to 93
   * - receive clocks, ports 4 to 7
     - 5.38 to 6.77 ns
     - 2.93 to 5.27 ns
     - 5 to 8
     - own MAC
     - 104 to 123
     - 43 to 91

The core clock's worst path (58.41 MHz) starts at a header FIFO flop that
holds the 72-bit code word of a window word read for an engine
(``engine_code``), passes the SECDED decoder, and ends at the clock enable of
a flop of deep engine 0 (``ecc_last``), between rows 35 and 87 of
columns 43 to 63, with 13.75 ns of its 17.12 ns in routing. The worst paths of
seeds 2 and 3 start at a deep engine 1 step flop and end in the rejoin's
release decision of ports 4 and 2, and that of seed 4 stays inside deep
engine 1, from its byte register to its walk register. No worst core path of
run D lies in the statistics, where those of seeds 1 and 4 of run A lay.

Each receive-clock path stays in the receive logic of its own MAC, beside its
bank. The worst of them, port 6 (147.69 MHz), spans columns 104 to 123 and
rows 76 to 87. The ``usb_clk_launch`` path is 2.58 ns from a host bridge flop
to a ``usb_d`` pad register at the bottom edge.

The worst ``fast_clk`` path of every seed of run D is the board reset into the
host readback: from the ``core_board_rst_n`` flop of the FPGA top (named
after ``board_state``, the net at its input) through one LUT to the reset
input of the readback's board reset synchronizer at the right edge, with 7.59
to 8.17 ns of routing across the die. The SDRAM controller's command
decision, which set the worst ``fast_clk`` path of seeds 1, 3 and 4 in run A,
is not the worst path on any seed (Region constraints below).

.. list-table:: Worst core and fast paths by seed, release 1.2 run D, commit 5b418a8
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
     - 17.12 ns
     - 13.75 ns
     - 14
     - header FIFOs, deep engine 0
     - 43 to 63
     - 35 to 87
   * - 2
     - core clock
     - 17.68 ns
     - 14.23 ns
     - 16
     - deep engine 1, rejoin
     - 58 to 107
     - 9 to 55
   * - 3
     - core clock
     - 17.43 ns
     - 13.83 ns
     - 15
     - deep engine 1, rejoin
     - 57 to 83
     - 18 to 53
   * - 4
     - core clock
     - 17.27 ns
     - 13.90 ns
     - 14
     - deep engine 1
     - 43 to 52
     - 16 to 71
   * - 1
     - ``fast_clk``
     - 8.67 ns
     - 7.65 ns
     - 1
     - board reset filter, host bridge
     - 35 to 120
     - 57 to 93
   * - 2
     - ``fast_clk``
     - 8.61 ns
     - 7.59 ns
     - 1
     - board reset filter, host bridge
     - 32 to 118
     - 57 to 93
   * - 3
     - ``fast_clk``
     - 9.19 ns
     - 8.17 ns
     - 1
     - board reset filter, host bridge
     - 38 to 119
     - 50 to 93
   * - 4
     - ``fast_clk``
     - 9.18 ns
     - 8.16 ns
     - 1
     - board reset filter, host bridge
     - 29 to 116
     - 54 to 93

The per-port PAUSE and MAC address settings are kept as eight copies of 90
flops each. In release 1.2 run A each set was placed beside its own MAC
(columns 3 to 29 on the left, 98 to 123 on the right); their placement was
not measured on run D. No worst core path of the four seeds of run D starts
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

Release 1.2 run D (commit 5b418a8) places with the binding on every seed.
The bound flops sit beside their pins on all four seeds, and the worst
``MOVE`` or ``DIRECTION`` arrival is 1.99 ns on every seed. The other
controller flops are not bound; on seed 1 the central boxes of the
controllers of ports 0, 3 and 4 to 7 lie at their edges, and those of ports
1 and 2 reach column 107 because register block LUTs named after their nets
are counted with them (Unit assignment). The ``delay_rst_n`` flop was placed
at column 8, row 69, so ``LOADN`` is longest on the right side. The table
gives the pins of each port and the worst arrivals of its control pins from
the crossing check of seed 1.

.. list-table:: Receive delay controls, release 1.2 run D, commit 5b418a8, seed 1
   :header-rows: 1

   * - Port
     - Pins, column and rows
     - ``MOVE`` and ``DIRECTION``, worst
     - ``LOADN``, worst
   * - 0
     - 0, 50 to 56
     - 1.64 ns
     - 2.46 ns
   * - 1
     - 0, 50 to 56
     - 1.94 ns
     - 2.50 ns
   * - 2
     - 0, 35 to 41
     - 1.93 ns
     - 3.25 ns
   * - 3
     - 0, 35 to 41
     - 1.93 ns
     - 3.25 ns
   * - 4
     - 126, 35 to 41
     - 1.98 ns
     - 7.89 ns
   * - 5
     - 126, 35 to 41
     - 1.65 ns
     - 8.01 ns
   * - 6
     - 126, 50 to 56
     - 1.65 ns
     - 7.29 ns
   * - 7
     - 126, 50 to 56
     - 1.99 ns
     - 7.29 ns

Over the four seeds of run D the worst ``MOVE`` or ``DIRECTION`` arrival is
1.99 ns and the worst ``LOADN`` arrival 8.01 ns (seed 1, port 5); on seed 3
``LOADN`` is longest on the left side (7.88 ns) and at most 2.51 ns on the
right. Every arrival stays inside the bounds of the clock and reset
plan (9.6 ns, ``LOADN`` 49.6 ns), and every clock meets its target on every
seed.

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
binds only the 32 cells of the receive delay controls described above. A
region script would create rectangular regions
(``ctx.createRectangularRegion``) and constrain cells to them by hierarchy
name (``ctx.constrainCellToRegion``).

Every clock, hold included, meets its target on all four seeds of release
1.2 run D with the tool's own placement and the binding of the receive
delay controls, so no failure calls for a region. A region is added only where a run shows a failure that placement
causes, such as a receive-domain path pulled away from its bank or a core
clock path across the die, and the run after it records the effect.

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

In run D the worst ``fast_clk`` path of every seed is the board reset into the
host readback's board reset synchronizer, one LUT and 7.59 to 8.17 ns of
routing across the die (Worst paths), and it met with 0.81 ns of slack at the
least (seed 3). A region would only move that route; a copy of the reset flop
beside the readback would shorten it, and is not made while the path meets.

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

.. list-table:: Assignment of the 95,514 cells, release 1.2 run D, commit 5b418a8, seed 1
   :header-rows: 1

   * - Rule
     - Cells
   * - hierarchical name
     - 88,202
   * - neighbours
     - 5,040
   * - source file
     - 1,842
   * - cell type
     - 334
   * - neighbours, against the source file
     - 96

For 972 cells the name's unit did not contain the cell's source file, and
such cells are assigned from the source file or by their neighbours. The 96
cells whose neighbours all belong to units other than those of their source
take the neighbours' unit (yosys keeps one source of logic that it merges).
In 78 votes two units had the same count, and the first unit in legend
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
has 83 to 131 cells in release 1.2 run D, against 73 (52 LUTs and 21 flops)
for one controller synthesized alone. The 168 controller flops all come from
``rx_delay_ctrl.sv``, but their names do not give the port exactly either,
because in release 1.2 run A the script put 14 to 26 of them with each
controller (not counted on run D).
