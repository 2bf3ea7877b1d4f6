Clock and reset plan
====================

The FPGA top (``fpga_top``) makes every clock of the design except the core
clock. PLL A, the upper-left PLL, takes the 25 MHz board oscillator and makes
the transmit clock, the 100 MHz SDRAM and divider clock and the shifted SDRAM
pin clock. PLL C, the lower-right PLL, takes the USB FIFO clock and makes its
capture and launch phases. PLL B belongs to the core's clock divider cell and
halves ``fast_clk`` into ``core_clk``. Each receive clock comes from its PHY on
a PCLK pin. Ball and pin facts are in the pin and bank plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Constraint
     - Loads
   * - ``ref_clk``
     - 25 MHz
     - board oscillator, dedicated PLL input ``A2``
     - 25 MHz on the port
     - PLL A only
   * - ``rx_clk[p]``
     - 125 MHz, 100 ppm
     - ``rgmii_rxc_p`` on a PCLKT pin
     - 125.0625 MHz on the port
     - DDR capture, crossing FIFO write, clock monitor toggle
   * - ``tx_clk``
     - 125 MHz
     - PLL A CLKOP
     - 125 MHz on the net
     - transmit DDR cells, PAUSE, stamp counter
   * - ``fast_clk``
     - 100 MHz
     - PLL A CLKOS
     - 100 MHz on the net
     - SDRAM controller, PLL B input, board reset filter
   * - ``sdram_clk_shifted``
     - 100 MHz, 6.5 ns after ``fast_clk``
     - PLL A CLKOS2
     - 100 MHz on the net
     - the ``sdram_clk`` ODDRX1F only
   * - ``core_clk``
     - 50 MHz
     - PLL B in the core divider cell
     - derived by nextpnr from ``fast_clk``
     - core
   * - ``usb_clk``
     - 60 MHz, 10.0 ns after ``usb_clkout``
     - PLL C CLKOS
     - 60 MHz on the net
     - host bridge, capture side
   * - ``usb_clk_launch``
     - 60 MHz, 15.0 ns after ``usb_clkout``
     - PLL C CLKOS2
     - 60 MHz on the net
     - host bridge output registers

The receive clocks are constrained at the top of the clock monitor's band,
because the monitor accepts no faster clock.

PLL settings
------------

Both top-level PLLs use internal feedback from CLKOP (``INT_OP``), so CLKOP is
aligned with CLKI at the PLL and needs no routed feedback. The output
frequency of CLKOP is ``f_in x CLKFB_DIV / CLKI_DIV`` and the VCO runs at
``f_CLKOP x CLKOP_DIV``. An output with divider ``D`` runs at ``f_VCO / D``. The
static phase of an output after CLKOP is
``((CPHASE + FPHASE / 8) - (CPHASE_OP + FPHASE_OP / 8))`` VCO periods. Zero
phase is written with ``CPHASE = D - 1``. Phases are only compared between
outputs with the same divider.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV, CLKFB_DIV
     - VCO
     - Output
     - DIV
     - CPHASE, FPHASE
     - Result
   * - A
     - 25 MHz
     - 1, 5
     - 500 MHz
     - CLKOP ``tx_clk``
     - 4
     - 3, 0
     - 125 MHz
   * - A
     -
     -
     -
     - CLKOS ``fast_clk``
     - 5
     - 4, 0
     - 100 MHz, 0 degrees
   * - A
     -
     -
     -
     - CLKOS2 ``sdram_clk_shifted``
     - 5
     - 7, 2
     - 100 MHz, 3.25 x 2 ns = 6.5 ns (234 degrees) after ``fast_clk``
   * - C
     - 60 MHz
     - 1, 1
     - 600 MHz
     - CLKOP, feedback only
     - 10
     - 9, 0
     - 60 MHz
   * - C
     -
     -
     -
     - CLKOS ``usb_clk``
     - 10
     - 15, 0
     - 60 MHz, 6 x 1.667 ns = 10.0 ns (216 degrees)
   * - C
     -
     -
     -
     - CLKOS2 ``usb_clk_launch``
     - 10
     - 18, 0
     - 60 MHz, 9 x 1.667 ns = 15.0 ns (324 degrees)

Both VCOs lie inside the 400 to 800 MHz range and both phase detectors run at
the input frequency. The phase steps are 2 ns and 0.25 ns in PLL A and
1.667 ns and 0.208 ns in PLL C.

``usb_clkout`` has no dedicated path into PLL C, because bank 4 has no clock
pin. It reaches the PLL from ball ``AB26`` through three general routing
wires, and that delay stays outside the PLL loop. It enters the USB budget as
``t_ref`` below and must be read from the routed design.

SDRAM budget
------------

The controller launches commands, addresses and write data from ``fast_clk``
registers and captures read data on ``fast_clk``. The SDRAM clock pin is an
ODDRX1F clocked by ``sdram_clk_shifted``, so the pin clock trails ``fast_clk``
by the phase ``phi``. All times are in ns from a ``fast_clk`` edge at the
registers.

In the routed design every one of these registers sits in the I/O logic of
its pin, the data output enable included, and so does the ODDRX1F of
``sdram_clk``. No fabric route lies between a register and its pad, and the
timing database describes none of the paths that remain. nextpnr gives an
I/O logic register a fixed clock-to-output of 0.5 ns and a setup of 0.1 ns
that are not taken from the database, leaves the connection between the I/O
logic and the pad untimed, models no I/O buffer, and times a global network at
0 ns. The FPGA figures below therefore stay assumed, and ``flow/budgets.py``
checks that the routed design places the registers, clocks and I/O standard as
they presume.

.. list-table:: Figures, all assumed
   :header-rows: 1

   * - Symbol
     - Value, ns
     - Source
     - Meaning
   * - ``t_out``
     - 2.0 to 5.0
     - assumed
     - ``fast_clk`` I/O logic register to the FPGA pin, clock-to-output and LVCMOS33 buffer
   * - ``t_ck``
     - 1.5 to 2.5
     - assumed
     - ``sdram_clk_shifted`` at the ODDRX1F to the ``sdram_clk`` pin, with the skew between the two global networks
   * - ``t_in``
     - 1.0 to 3.0
     - assumed
     - FPGA pin to the I/O logic capture register, LVCMOS33 buffer included
   * - ``t_board``
     - 0.2
     - assumed
     - trace delay each way, equal for clock and data
   * - ``t_su``, ``t_h``
     - 0.2, 0.0
     - assumed
     - capture register setup and hold
   * - ``tAC``, ``tOH``
     - 6.0, 2.7
     - assumed, SDRAM class
     - SDRAM access time from the clock and output hold time
   * - ``tIS``, ``tIH``
     - 1.5, 0.8
     - assumed, SDRAM class
     - SDRAM input setup and hold

Writes and commands reach the SDRAM pins between 2.2 and 5.2 ns, and its
clock edge arrives at ``phi + 1.7`` to ``phi + 2.7``.

- Write setup: ``5.2 <= phi + 1.7 - 1.5`` gives ``phi >= 5.0``.
- Write hold against the previous SDRAM edge: ``2.2 >= phi + 2.7 - 10 + 0.8``
  gives ``phi <= 8.7``.

For a read, data is valid at the capture register from
``phi + 2.7 + 6.0 + 0.2 + 3.0 = phi + 11.9`` to
``phi + 1.7 + 10 + 2.7 + 0.2 + 1.0 = phi + 15.6``, counted from the SDRAM edge
CL - 1 cycles after the command edge. The capture edge is the ``fast_clk``
edge at 20 ns in that count.

- Read setup: ``phi + 11.9 + 0.2 <= 20`` gives ``phi <= 7.9``.
- Read hold: ``phi + 15.6 >= 20`` gives ``phi >= 4.4``.

The window is 5.0 to 7.9 ns, and ``phi`` is set to 6.5 ns (CLKOS2 of PLL A).

.. list-table:: SDRAM margins, every routed seed
   :header-rows: 1

   * - Check
     - Bound on ``phi``, ns
     - Margin at 6.5 ns
     - Met
   * - write setup
     - at least 5.0
     - 1.5
     - yes
   * - write hold
     - at most 8.7
     - 2.2
     - yes
   * - read setup
     - at most 7.9
     - 1.4
     - yes
   * - read hold
     - at least 4.4
     - 2.1
     - yes

Because no figure comes from the routed design, the margins are the same on
every seed. Read data of a READ launched on ``fast_clk`` edge ``n`` must be
captured on edge ``n + CL + 1``.

RGMII receive budget
--------------------

The PHYs run in RGMII-ID mode, so each PHY delays its own RXC and the clock
edge sits near the middle of each data bit at the FPGA pins. Inside the FPGA
the clock reaches the IDDRX1F cells later than the data, through the PCLK
input, its DCC and a global network. The data and control pins therefore
pass through DELAYF cells in the I/O logic (``DEL_MODE`` ``USER_DEFINED``),
because the open flow encodes no calibrated delay mode. The cells start at
``RX_DELAY_TAPS`` (64) in ``fpga_top``, and the host can move each port's
five cells to any count from 0 to 127 through ``RX_DELAY[p]``. Both edges are
captured, and the window below applies to each edge. Times are in ns from an
RXC edge at the FPGA pin.

``flow/budgets.py`` reads both paths from the routed design as sums of the
database's pip delays. The clock path is the route from the ``rgmii_rxc_p``
pad to its DCC (``t_pclk``) and the global network from the DCC to each
IDDRX1F clock pin. The database has no pip at three joints of a global network
(a quadrant clock to its row wire, a spine tap between rows, a branch driver
to the branch wire in each tile), so the script steps across those joints to
the nearest driver of the same network with no delay. The data path is the pad
to the I/O logic (one pip) and the delay cell's output back to the IDDRX1F
input (two pips). nextpnr reports that second route with its fixed 0.5 ns
I/O logic clock-to-output added, and the script fails unless the report less
0.5 ns equals the pip sum. The report gives nothing for the pad-to-DCC route,
and it times every global network at 0 ns.

Every pip on both paths is a database default of 0.05 ns, not a measured
figure. The routed sums are the same on all eight ports and all four seeds of
run B: ``t_pclk`` 0.25 ns (5 pips), DCC to IDDRX1F 0.30 ns (6 pips and 3
bridged joints), data route 0.15 ns (3 pips). The DCC and the global network
are therefore taken as ``t_tree``, the assumed figure of the other budgets,
and the routed 0.30 ns is not added to it.

.. list-table:: Figures
   :header-rows: 1

   * - Symbol
     - Value, ns
     - Source
     - Meaning
   * - ``t_phy``
     - 1.2 before, 1.2 after
     - assumed, RGMII 2.0 figures for a source with internal delay
     - RXD and RX_CTL valid around each RXC edge at the PHY pins
   * - ``t_skew``
     - 0.2
     - assumed
     - board skew between RXC and a data line
   * - ``t_pclk``
     - 0.25
     - routed, database default pips
     - ``rgmii_rxc_p`` pad to the CLKI pin of its DCC
   * - ``t_tree``
     - 1.2 to 2.0
     - assumed
     - DCC input to the IDDRX1F clock pin through a global network
   * - ``t_data``
     - 0.15
     - routed, database default pips
     - data pad to the IDDRX1F input, delay cell excluded
   * - tap
     - 0.020 to 0.030
     - assumed, the vendor's simulation model of DELAYF steps 25 ps
     - DELAYF step, 25 ps with 20% either way, uncalibrated
   * - ``t_su(IOL)``, ``t_h(IOL)``
     - 0.2, 0.0
     - assumed
     - IDDRX1F setup and hold
   * - ``t_ibuf``
     - equal on every pin
     - assumed
     - LVCMOS25 input buffer, cancels between clock and data

With ``n`` taps the clock reaches the IDDRX1F from 1.45 to 2.25 ns and the
data is delayed by ``0.15 + 0.020n`` to ``0.15 + 0.030n``. Data is valid at
the FPGA pin from 1.0 ns before the edge to 1.0 ns after it.

- Setup: ``1.0 + 1.45 - (0.15 + 0.030n) - 0.2 >= 0``, so the margin is
  ``2.10 - 0.030n`` and ``n <= 70``.
- Hold: ``1.0 + 0.15 + 0.020n - 2.25 - 0.0 >= 0``, so the margin is
  ``0.020n - 1.10`` and ``n >= 55``.

Counts from 55 to 70 meet both. The margins are equal at ``n = 64``, which is
the start count of every port, with 0.18 ns of setup and hold margin. Because
the routed figures are the same on every port, no port needs its own count in
this budget. The earlier setting of 80 taps, derived from an assumed 2.5 ns
clock insertion and 0.5 ns data route, fails setup by 0.30 ns in this budget.

.. list-table:: RGMII receive margins, every port of every seed of run B
   :header-rows: 1

   * - Taps
     - Setup, ns
     - Hold, ns
     - Met
   * - 80
     - -0.30
     - 0.50
     - no
   * - 64
     - 0.18
     - 0.18
     - yes

The budget rests on ``t_tree`` and the tap step. An uncertainty of 0.8 ns in
``t_tree`` takes 0.8 ns of the 2.0 ns window, and a tap step outside 20 to
30 ps moves the 64-tap sampling point by 0.32 ns per 5 ps. The delay cell's own
delay at zero taps is taken as zero; a real value ``d0`` moves the best count
down by ``d0`` over 25 ps. Duty-cycle distortion of RXC in the PHY and the
global network is not covered.

On the board the count of each port is therefore chosen by an eye scan
instead of from this budget. With traffic arriving on the port, the host
steps ``RX_DELAY[p]`` over a range of counts and reads the port's counters of
good frames, FCS errors, receive errors, runts and lost starts (counters 0,
1, 2, 6 and 22) over a dwell time at each step. A step is clean when its
good-frame count is at least a stated fraction of the best step's and every
error and lost-start count is zero. The centre of the widest run of clean
steps is written back. Lost starts must be counted, because outside the eye
the MAC loses every frame in its preamble and the error counters stay at
zero. The scan moves only the port under test, and a count written once
survives every domain reset until the next board reset.

RGMII transmit budget
---------------------

TXC leaves the FPGA through an ODDRX1F on ``tx_clk`` with ``D0`` high and
``D1`` low, and TXD and TX_CTL through ODDRX1F cells on the same edges, so
TXC rises and falls with each data change at the pins. In RGMII-ID mode the
PHY delays TXC internally, so the FPGA must hold TXC and the data edge-aligned.
The skew between TXC and any data pin of the port must stay within 0.5 ns
(assumed, the RGMII 2.0 transmitter skew limit). ``flow/budgets.py`` checks
that TXC is launched high on the rising edge and that every transmit pin is
driven by an ODDRX1F on ``tx_clk``, and adds the pip delays from the
``tx_clk`` buffer to each ODDRX1F clock pin and from the ODDRX1F to its pad.

On every port and seed of run B both sums are the same for TXC and for the
data pins (0.30 ns to the clock pin through 6 default pips, 0.10 ns to the
pad through 2), so the routed skew is 0.00 ns. An assumed mismatch of 0.1 ns
between two ODDRX1F cells and their output buffers leaves 0.40 ns of margin.
As on the receive side, the database describes these paths with default pips
only, so the check finds a misplaced or misclocked cell but no real skew.

USB FIFO budget
---------------

The FIFO chip drives its clock (``usb_clkout``) and samples its inputs on the
rising edge. PLL C makes two phases of it. ``usb_clk`` captures the chip's
outputs, and ``usb_clk_launch`` launches the strobes and data. Times are in ns
from a rising edge of ``usb_clkout`` at the chip, and the period is 16.67 ns.

The strobes, ``usb_d`` and its release are launched from I/O logic registers
on ``usb_clk_launch``, and ``usb_rxf_n`` and ``usb_txe_n`` are captured by I/O
logic registers on ``usb_clk``. ``usb_d`` is captured by fabric flip-flops on
``usb_clk``, and nextpnr times their routes from the pads (``t_d``).
``usb_clkout`` reaches PLL C through general routing. nextpnr ignores the
PLL's ports and does not time that net, so ``t_ref`` is the sum of the
database delays of its pips from the pad to CLKI, the same sum that nextpnr
makes for a routed net. ``flow/budgets.py`` adds them up with nextpnr's own
pip delays and fails unless its sum equals the report's delay on every
``usb_d`` route. The database gives the dedicated connections at the pads, at
the PLL and in the global networks a default of 0.05 ns per pip, which is not
a measured figure. Eight of the 11 pips of ``t_ref`` are of that kind.

The script walks each global network from the PLL to its buffer (0.15 ns)
and on to every register clock pin (0.30 to 0.34 ns), across the joints that
the database leaves without a pip (see the RGMII receive budget), and nextpnr
times a global net at 0 ns. Every one of these pips is a database default
but eight on ``usb_clk``, so ``t_tree`` stays assumed, and so do the buffers and the I/O
logic registers, for the reasons given in the SDRAM budget. PLL C's own offset
between CLKI and its outputs is not in the database either and is taken as
zero.

.. list-table:: Figures of seed 1 in release run J (commit f7d5ace), assumed unless routed
   :header-rows: 1

   * - Symbol
     - Value, ns
     - Source
     - Meaning
   * - ``t_co(chip)``
     - 1.0 to 7.15
     - assumed, FT232H class
     - data, RXF# and TXE# valid after the clock
   * - ``t_su(chip)``, ``t_h(chip)``
     - 8.0, 0.0
     - assumed, FT232H class
     - setup and hold of data, RD#, WR# and OE#
   * - ``t_board``
     - 0.2
     - assumed
     - trace delay, equal for ``usb_clkout`` and every other pin
   * - ``t_ibuf``
     - 0.5 to 1.0
     - assumed
     - LVCMOS33 input buffer, one value for every pin of the bank
   * - ``t_ref``
     - 0.97 to 1.14
     - routed
     - ``usb_clkout`` pad to PLL C CLKI, database minimum and maximum
   * - ``t_tree``
     - 1.2 to 2.0
     - assumed
     - PLL output to the register clock pins through a global network
   * - ``t_d``
     - 0.68 to 1.16
     - routed
     - ``usb_d`` pad to its capture flip-flop, over the eight pins
   * - ``t_f``
     - 0.05
     - database default
     - ``usb_rxf_n`` and ``usb_txe_n`` pad to their I/O logic register
   * - ``t_su``, ``t_h``
     - 0.0, 0.0
     - database, assumed
     - ``usb_d`` capture flip-flop setup (port M) and hold
   * - ``t_su(IOL)``, ``t_h(IOL)``
     - 0.2, 0.0
     - assumed
     - I/O logic capture register setup and hold
   * - ``t_out``
     - 2.0 to 5.0
     - assumed
     - I/O logic register to the FPGA pin, clock-to-output and LVCMOS33 buffer

A register on a phase ``phi`` is clocked at
``t_board + t_ibuf + t_ref + phi + t_tree``, that is from ``phi + 2.87`` to
``phi + 4.34``. The chip's outputs pass through the same trace and the same
kind of input buffer as its clock, so ``t_board`` and ``t_ibuf`` cancel from
the capture checks, which are therefore counted from the pads.

- Capture setup: data settles at a ``usb_d`` flip-flop by
  ``7.15 + 1.16 + 0.0 = 8.31`` and at an I/O logic register by
  ``7.15 + 0.05 + 0.2 = 7.40``. The earliest clock is ``phi_c + 0.97 + 1.2``,
  so ``phi_c >= 8.31 - 2.17 = 6.14``.
- Capture hold: data changes no earlier than ``16.67 + 1.0 + 0.05 = 17.72`` at
  an I/O logic register, and later at a ``usb_d`` flip-flop behind its fabric
  route. The latest clock is ``phi_c + 1.14 + 2.0``, so
  ``phi_c <= 17.72 - 3.14 = 14.58``.
- Launch setup: data reaches the chip by ``phi_l + 4.34 + 5.0 + 0.2`` and must
  settle 8.0 before the chip's edge at 33.33, the second after the one that
  the phase counts from, so ``phi_l <= 25.33 - 9.54 = 15.80``.
- Launch hold: data reaches the chip no earlier than
  ``phi_l + 2.87 + 2.0 + 0.2``, after the chip's edge at 16.67, so
  ``phi_l >= 16.667 - 5.072``, that is 11.59.

The capture window is 6.14 to 14.58 ns and the launch window 11.59 to
15.80 ns. ``usb_clk`` is set to 10.0 ns and ``usb_clk_launch`` to 15.0 ns.

.. list-table:: USB margins
   :header-rows: 1

   * - Check
     - Bound, ns
     - Setting, ns
     - Margin, seed 1
     - Met on all four seeds
   * - capture setup
     - ``phi_c >= 6.14``
     - 10.0
     - 3.86
     - yes
   * - capture hold
     - ``phi_c <= 14.58``
     - 10.0
     - 4.58
     - yes
   * - launch setup
     - ``phi_l <= 15.80``
     - 15.0
     - 0.80
     - yes
   * - launch hold
     - ``phi_l >= 11.59``
     - 15.0
     - 3.41
     - yes

The launch setup margin is the smallest. The input buffer of ``usb_clkout``
delays every launch, so the margin holds while ``t_ibuf`` stays within
1.80 ns. ``usb_clk_launch`` is kept late in its window, because every
nanosecond that it moves earlier comes off the 5.0 ns between the two edges,
of which the capture-to-launch paths inside the FPGA need up to 2.28 ns in
release run J (see Crossings). ``usb_clk`` sits near
the middle of its window. What ``usb_clk_launch`` launches is sampled by the
chip on the second edge after the one that the phase counts from.

MDIO budget
-----------

Each MDIO master divides ``core_clk`` by 24 (``HALF_PERIOD`` 12 in
``mdio_master``), changes MDC and MDIO on the same ``core_clk`` edge at the
falling edge of MDC, and samples MDIO through a two-flop ``cell_sync`` whose
first flop takes the pad two ``core_clk`` cycles before the edge that raises
MDC. The core clock is taken 100 ppm fast. The clause 22 limits are an MDC
period of at least 400 ns, high and low times of at least 160 ns, MDIO setup
and hold of 10 ns at the PHY, and a PHY output delay of 0 to 300 ns after the
rising MDC edge. ``flow/budgets.py`` reads the divider and the synchronizer
depth from the RTL and the arrivals at the ``mdc``, ``mdio`` data and
``mdio`` enable pads and from the ``mdio`` pad to the synchronizer from the
nextpnr report. The output buffer (``t_out``, 2.0 to 5.0 ns), input buffer
(0.5 to 1.0 ns) and board trace (0.2 ns) are the assumed figures of the other
budgets, and a difference of 3.0 ns between the rise and fall of the output
buffer is taken off the high and low times.

A core reset never cuts a frame on the pins, because a PHY left inside a cut
frame takes the next preamble for the rest of it. The frame logic is reset
only by ``board_core_rst_n``, so the frame runs to its end with its MDC
levels of 240 ns, and the core reset only drops its result. A board reset
stops ``core_clk`` and clears ``mdc`` at once.

.. list-table:: MDIO margins, smallest over both masters and the four seeds of run B
   :header-rows: 1

   * - Check
     - Figure, ns
     - Limit, ns
     - Margin, ns
   * - MDC period
     - 479.95
     - 400
     - 79.95
   * - MDC high and low
     - 239.98 less 3.0
     - 160
     - 76.98
   * - MDIO setup to the PHY (write)
     - 240 less the pad skew
     - 10
     - 225.71
   * - MDIO hold at the PHY (write)
     - 240 less the pad skew
     - 10
     - 226.60
   * - read setup, PHY output by 300 ns
     - 440 less the pad and route delays
     - 300
     - 128.97
   * - read hold, PHY output after 0 ns
     - 40 and the pad and route delays
     - 0
     - 45.56

Global networks
---------------

The design has 14 clocks on global networks: eight receive clocks, ``tx_clk``,
``fast_clk``, ``sdram_clk_shifted``, ``core_clk``, ``usb_clk`` and
``usb_clk_launch``. ``ref_clk`` and ``usb_clkout`` feed only their PLLs and use
no global. nextpnr gives networks 0 to 7 to globals that drive any load other
than a flip-flop, LUT-RAM or I/O logic clock, such as a block RAM clock. The
receive clocks, ``tx_clk`` and ``sdram_clk_shifted`` must therefore drive only
flip-flops, LUT-RAM and I/O logic, and block RAM is clocked by ``core_clk``,
``fast_clk`` and ``usb_clk`` alone. ``usb_clk_launch`` clocks output registers
only.

Resets
------

The board reset pin is synchronized into ``fast_clk`` and filtered. It must
hold a new level for 16 ``fast_clk`` cycles before the filter takes it, so a
low pulse of 200 ns or more resets the device and a shorter one may be
ignored. While PLL A is not locked the filter output is held low, so the core
sees the board reset until the PLL locks. The filtered reset reaches the core
as ``board_rst_n`` about 190 ns after the pin changes.

The outputs of PLL B and PLL C are not defined until the PLL's ``LOCK``
rises, so every reset released on ``core_clk``, ``usb_clk`` or
``usb_clk_launch`` is also held while that PLL is not locked. PLL B's lock
leaves the clock divider cell as its ``locked`` output (the generic divider
gives its own reset there), and PLL C's enters the core as
``usb_clk_locked``. The lock is ANDed into the asynchronous input of each
synchronizer, so a loss of lock asserts the reset at once, and the release
comes two edges of the domain's clock after ``LOCK`` rises again. PLL B runs
from ``fast_clk`` and locks about 320 ns (16 reference edges in the
simulation model) after the board reset releases it. ``usb_clkout`` may start
late or stop and start again. The usb domain is then held in reset until
PLL C has locked, and commands in flight are lost.

The filtered board reset, and PLL C while it is not locked, also set the USB
strobe and data-release pad registers (``usb_rd_n``, ``usb_wr_n``,
``usb_oe_n`` and the ``usb_d`` output enables) asynchronously through
``usb_pad_rst_n``, so that no strobe reaches the chip before the bridge's own
reset has been applied. Their release is not synchronized to
``usb_clk_launch``. It needs none, because it comes while the usb domain is
still held by its synchronizer, so the bridge's flops that feed these pads
hold the same inactive value as the pads' reset, and a late or early release
loads that same value. ``crossings.py`` lists these eleven
paths from ``fast_clk`` with the data paths, within 10 ns on every seed.

``reset_ctrl`` makes one reset per domain. Each is asserted asynchronously and
released by a two-stage ``cell_reset_sync`` on the domain's own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
   * - ``rx_rst_n[p]``
     - ``rx_clk[p]``
     - board reset, ``host_reset_request[p]``, ``port_down[p]``
   * - ``core_rst_n``
     - ``core_clk``
     - board reset, PLL B unlocked, ``host_reset_request[RESET_CORE]``
   * - ``board_core_rst_n``
     - ``core_clk``
     - board reset, PLL B unlocked, for the MDIO frame logic and the trace FIFO's fast-reset detector
   * - ``tx_rst_n[p]``
     - ``tx_clk``
     - board reset, ``host_reset_request[RESET_TX]``, one synchronizer per port beside its MAC
   * - ``fast_rst_n``
     - ``fast_clk``
     - board reset, ``host_reset_request[RESET_FAST]``, for the SDRAM controller and the record FIFO's read side
   * - ``readback_fast_rst_n``
     - ``fast_clk``
     - board reset and PLL C unlocked through ``usb_clk``, ``host_reset_request[RESET_FAST]``, for the readback's fast side beside the host bridge
   * - ``usb_rst_n``
     - ``usb_clk``
     - board reset, PLL C unlocked, ``host_reset_request[RESET_USB]``
   * - ``stamp_rst_n``
     - ``tx_clk``
     - board reset only, so stamps never run backwards
   * - ``delay_rst_n``
     - ``core_clk``
     - board reset and PLL B unlocked only, in ``fpga_top``, so a tuned receive delay survives every domain reset

The transmit domain has one synchronizer per port because its logic sits at
both side edges, beside the ports' output pins. A single synchronizer drove
all eight MACs' reset pins across the die in the first full placement, a
10.8 ns path against the 8 ns period. Every synchronizer flop carries a keep
attribute, so Yosys does not merge synchronizers that share an input.

The ``fast_clk`` logic lies in two places: the SDRAM controller and the
record FIFO's read side at the top of the die beside the SDRAM pins, and the
readback's fast side beside the host bridge, near the USB pins. nextpnr times
the reset pin of a ``fast_clk`` flop like a data input, so a reset launched by
a ``fast_clk`` register is a ``fast_clk`` path against the 10 ns period,
while a reset launched on another clock is a crossing with the bounds given
under Reset synchronizer inputs. Each region therefore has its own
synchronizers, and every route that crosses the die into one of them is
launched on another clock.

- ``fast_rst_n`` takes the filtered board reset, a ``fast_clk`` register, and
  serves only the top region, so the placer can put the filter beside it.
- ``readback_fast_rst_n`` takes the board reset after a ``usb_clk``
  synchronizer of its own in ``reset_ctrl`` (``u_usb_board_sync``), with the
  held ``RESET_FAST`` request of the host bridge, a ``usb_clk`` register.
- The readback's board-only synchronizer (``u_board_fast_sync``) takes the host
  bridge's ``usb_clk`` copy of the board reset (``board_usb_rst_n``).

The ``fast_clk`` reset routes left run from each synchronizer to the flops of
its own region. In release 1.3 run E the board reset reached the readback's
synchronizer straight from the filter, over 7.68 to 8.88 ns of routing, and it
was the worst ``fast_clk`` path of seeds 1 to 3. In the reset route run of
commit 80999c1 (seeds 1 and 2 only) the longest ``fast_clk`` reset route
arrives at 5.32 ns and no reset route is the worst path of any clock.

A host fast reset asserts both ``fast_clk`` resets together and releases them
two ``fast_clk`` edges after the request falls, within one edge of each
other. A board reset releases the readback's fast side about two ``usb_clk``
edges after PLL C has locked, and not at all while ``usb_clkout`` is missing.
Neither order matters, because the readback starts no read for 16
``fast_clk`` cycles after its own release, and the SDRAM controller touches
the readback only on its start. Recording into the trace memory never
depends on ``usb_clk``. A loss of PLL C's lock resets the readback's fast
side without the SDRAM controller, and a readback in progress is abandoned.
The controller then stops reading for want of room, its reads in flight end
within eight cycles, and it takes the next readback start afresh. The loss
also resets the usb half of the register crossing without its core half. A
request that the core has taken completes there, and the core half drops its
acknowledgement when it sees the request level low. The usb half issues no
request while its synchronized copy of the core half's activity is high, and
that copy is valid two ``usb_clk`` edges after the release, before the bridge
can have read a command from the chip, so no request meets a stale response.

.. list-table:: What the rest of the design does
   :header-rows: 1

   * - Domain in reset
     - Behaviour of the other domains
   * - ``rx_clk(p)``
     - the core side aborts port p's partial frame and the lane closes its window with an abort status
   * - core
     - every MAC drops frames at their start, the host bridge answers BUSY
   * - ``tx_clk``
     - no PAUSE is sent, overload drops whole frames, the stamp counter keeps running
   * - ``fast_clk``
     - trace records are dropped and counted
   * - usb
     - commands in flight are discarded, the core sees no request

``delay_rst_n`` resets the eight receive delay controllers and drives the
``LOADN`` pins of their DELAYF cells. Its synchronizer sits in the FPGA top
on the ungated ``core_clk``, beside and apart from ``core_rst_n``, and its
input is the filtered board reset with PLL B's lock. ``core_clk`` stops while
PLL B is held by the board reset, so the assertion is asynchronous and the
release comes two ``core_clk`` edges after PLL B has locked again.

Note that a usb domain reset also resets any usb-domain register that is
cleared by ``usb_rst_n``. The ``DOMAIN_RESET`` bit that requests it must
therefore be cleared only by the board reset and PLL C's lock, or the request ends itself
after two cycles instead of 16.

Clock monitor
-------------

``clock_monitor`` watches every receive clock from the ungated ``core_clk``.
In each receive domain a free-running 3-bit counter without reset divides the
clock by 8, and its top bit is the activity toggle. The toggle holds each level
for 32 ns at 125 MHz, longer than the 20 ns core period, so every level is
sampled. It is synchronized by ``cell_sync`` and its changes are counted.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - check window
     - 65,536 core cycles, 1.311 ms
   * - toggle changes per window at 125 MHz
     - 65,536 x 2.5 / 4 = 40,960
   * - resolution
     - one change, 24.4 ppm
   * - reading error
     - at most 2 changes (window phase and one late synchronizer sample)
   * - accepted count
     - 40,948 to 40,972, that is 40,960 plus or minus 12
   * - always accepted
     - true count within 10 changes of 40,960, that is within 244 ppm of the core clock, so within 144 ppm of 125 MHz with the core 100 ppm off
   * - always rejected
     - true count beyond 14 changes, that is beyond 342 ppm of the core clock, so beyond 442 ppm of 125 MHz with the core 100 ppm off
   * - stop detector
     - no toggle change for 16 core cycles (320 ns), about 16 times the longest gap of a good clock

The frequency is measured against ``core_clk``, so the band moves with the
board oscillator's own error.

Every port is up after the core reset. A stop marks a port down at once (within
16 core cycles), and a count outside the band marks it down at the window end.
A port that is down comes up at the end of the first check window in which its
count is in the band and its clock never stopped, and at no other time.
``host_hold`` (the host's receive domain resets) is synchronized with
``cell_sync``. While it is high for a port, that port's decision is frozen, and
a window in which it was seen makes no decision. A port whose clock returns
comes up after 1 to 2 windows (1.3 to 2.6 ms), because the windows run freely.

Starting up lets traffic begin a few microseconds after a reset, instead of
after a full window. A clock that is present but out of band passes frames
for up to one window before it is taken down, and its frames may be lost or
cut in that time.

Crossings
---------

Every crossing is treated as asynchronous, except the two USB phases, which
have a fixed relation. A crossing path runs from a register on one clock to a
register on another, and its delay is the routed arrival at the endpoint from
the launching clock edge (clock-to-output, logic and routing), as nextpnr
reports it. A data path is bounded by the smaller period of the two clocks.
Paths into the reset pin of a reset synchronizer, paths between the USB
phases and the controls of the receive delay lines have the bounds derived
below.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound, ns
   * - ``rx_clk(p)``
     - core
     - crossing FIFO write pointer and data
     - Gray code, two flops; LUT-RAM read in the core
     - 7.99
   * - core
     - ``rx_clk(p)``
     - crossing FIFO read pointer
     - Gray code, two flops
     - 7.99
   * - ``rx_clk(p)``
     - core
     - lost-start count
     - Gray code, two flops
     - 7.99
   * - ``rx_clk(p)``
     - core
     - count of frames dropped while disabled
     - Gray code, two flops, caught up on the ungated core clock
     - 7.99
   * - core
     - ``rx_clk(p)``
     - admission request ``admit``
     - level, two flops, four-phase handshake with its echo
     - 7.99
   * - ``rx_clk(p)``
     - core
     - admission echo ``admit_echo``
     - level, two flops; changes at least two ``rx_clk`` cycles after the write-pointer update of the last frame admitted
     - 7.99
   * - ``rx_clk(p)``
     - core
     - activity toggle
     - two flops (``clock_monitor``)
     - 7.99
   * - core
     - ``rx_clk(p)``
     - configuration
     - static with handshake
     - 7.99
   * - ``tx_clk``
     - ``rx_clk(p)``
     - stamp counter
     - Gray code, two flops
     - 7.99
   * - core
     - ``tx_clk``
     - XOFF and XON requests, PAUSE images
     - level, two flops; static with handshake
     - 8.0
   * - core, ``fast_clk``
     - ``fast_clk``, core
     - record FIFO, read requests, readback data
     - dual-clock FIFO
     - 10.0
   * - core, usb
     - usb, core
     - commands, responses, readback stream
     - dual-clock FIFO
     - 16.67
   * - usb
     - core
     - ``host_reset_request`` receive bits as ``host_hold``
     - two flops (``clock_monitor``)
     - 16.67
   * - ``fast_clk``, usb, core, ``tx_clk``
     - every domain
     - board reset and its ``usb_clk`` copies, ``host_reset_request``, ``port_down``, the MAC's image resets
     - asynchronous assertion, released by the domain's reset synchronizer
     - 160 less the destination period
   * - board pin, PLL A lock
     - ``fast_clk``
     - board reset
     - two flops and the 16-cycle filter, cleared while unlocked
     - none
   * - PLL B lock, PLL C lock
     - core, usb, ``usb_clk_launch``
     - ``locked`` of the divider cell, ``usb_clk_locked``, into the reset synchronizers and ``usb_pad_rst_n``
     - asynchronous assertion, released by the domain's reset synchronizer, or on the pad registers' reset value
     - none
   * - ``usb_clk``
     - ``usb_clk_launch``
     - host bridge state to the output registers
     - fixed phase, 5.0 ns between edges
     - 4.04 to 4.14
   * - ``usb_clk_launch``
     - ``usb_clk``
     - output register state back to the bridge
     - fixed phase, 11.67 ns between edges
     - 10.81
   * - core
     - ``rx_clk(p)``
     - ``LOADN``, ``MOVE`` and ``DIRECTION`` of the port's five delay cells
     - asynchronous control of a delay line, one pin changed per core cycle
     - 9.6, ``LOADN`` 49.6

``flow/crossings.py`` checks every endpoint of the routed report that is
reached from another clock, with the routed netlist beside it, and fails on a
path over its bound, on an asynchronous reset pin of any register other than
a reset synchronizer, and on a report it cannot read. nextpnr names the
launching clock of each net's first endpoint only. Where several clocks reach
one endpoint, the script takes the launching clocks from the routed netlist
and gives each of them the worst of the endpoint's arrivals. Paths from or to
pins belong to the interface budgets and are only counted.

The receive delay controls form a class of their own, and every one of its
120 members must be found (see Receive delay controls below).

Reset synchronizer inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset enters its domain through the reset pin of both flops of a
``cell_reset_sync``. Assertion is asynchronous, and the order in which the
domains enter reset is free apart from the ``DOMAIN_RESET`` rule above.
Release is synchronized by the two flops on the destination clock, and each
dual-clock FIFO is reset as one unit, so neither side runs until both have
been in reset together. The routed delay into the reset pin therefore needs
no bound from the destination period. It only shifts the reset pulse at that
domain, and it must stay small enough that the domains one pulse reaches are
in reset at the same time.

The shortest pulse into a synchronizer is the board reset filter's, which
holds each level for at least 16 ``fast_clk`` cycles, so ``W`` = 160 ns.
Host requests last 16 usb cycles (267 ns) or until the host clears the bit,
and a port taken down stays down for at least one check window. The arrival
``d`` at the reset pin, counted from the launching register's clock edge,
must satisfy

   ``d <= W - T_dest``

where ``T_dest`` is the period of the synchronizer's clock. Two domains that
one pulse reaches then see their reset inputs asserted together for at least
``W - max(d_i, d_j)``, which is at least the smaller of their two periods, and
the board reset reaches every synchronizer within 190 + 160 = 350 ns of the
pin edge.

.. list-table::
   :header-rows: 1

   * - Destination clock
     - Period, ns
     - Bound, ns
   * - ``rx_clk(p)``
     - 7.996
     - 152.0
   * - ``tx_clk``
     - 8.0
     - 152.0
   * - ``fast_clk``
     - 10.0
     - 150.0
   * - ``usb_clk``
     - 16.67
     - 143.3
   * - ``core_clk``
     - 20.0
     - 140.0

nextpnr times the reset pin like a data input (0.356 ns setup at LSR) and
names only the cell and the port, for example
``u_core.u_reset_ctrl.g_tx[2].u_sync.stage_TRELLIS_FF_Q`` or, after the net it
drives, ``u_core.g_port[2].u_mac.image_tx_rst_n_TRELLIS_FF_Q``. The script
therefore recognises a synchronizer input in the routed netlist: port LSR of a
``TRELLIS_FF`` with ``SRMODE`` ``ASYNC`` whose ``src`` attribute names
``cell_reset_sync.sv``.

USB phases
~~~~~~~~~~

Every path between ``usb_clk`` and ``usb_clk_launch`` is listed in both
directions and checked against the edge separation ``s`` from the launching
edge to the next capturing edge, with ``T`` = 16.67 ns:

* setup, ``t_co + d + t_su + t_skew <= s``
* hold, ``t_co + d_min >= t_h + t_skew - (T - s)``

``t_co + d`` is the path's arrival in the report and ``t_su`` the report's
setup time at the endpoint's port (0 ns at DI and M, 0.1 ns at TXDATA0 of an
output register in the I/O logic, 0.356 ns at LSR). The script reads ``s``
from the CPHASE, FPHASE and DIV settings of PLL C in the routed netlist, which
give 5.0 ns from capture to launch and 11.67 ns back. nextpnr gives no skew
between two clocks that it does not relate and no hold time for passing
paths, so ``t_skew`` = 0.4 ns (two global networks) and ``t_h`` = 0 ns are
assumed. With the report's 0.46 ns clock-to-output, ``d`` must stay within
4.14 ns from capture to launch (4.04 ns into the I/O logic) and 10.81 ns
back. The hold side requires no more than 0.4 - 11.67 ns and 0.4 - 5.0 ns, so
every path meets it.

One kind of path has a period more. The host bridge's launch flops
(``usb_oe_n``, ``usb_rd_n``, ``usb_wr_n`` and ``usb_d_oe``, the block
``always_ff @(posedge usb_clk_launch or negedge usb_rst_n)``) take the usb
reset at their asynchronous reset pins, so its release from the ``usb_clk``
synchronizer is a capture-to-launch path into LSR. The capture registers that
they copy (``oe_n_q``, ``rd_n_q``, ``wr_n_q``, ``drive_q``) are released by
the same ``usb_rst_n`` and hold the launch flops' reset values (1, 1, 1, 0)
until the ``usb_clk`` edge after the release. The first launch edge after the
release therefore loads the reset value whether the release has reached the
launch flop or not, and the release need only arrive before the second launch
edge: ``s`` is 21.67 ns for these paths, and the hold check stays on the
nearest edges. ``crossings.py`` finds the block by its sensitivity list in
``rtl/core/host_bridge.sv`` and fails if the line is not there exactly once;
its report marks these paths ``launch flop reset release, one launch edge
later``. The premise is an assertion of the host bridge's unit bench (check
``launch_release``: at the first launch edge after every usb reset release the
four capture registers hold 1, 1, 1, 0), which fails on a planted copy with
``drive_q`` reset to 1. Release run J (commit f7d5ace) gives 1.60 to 2.14 ns
on these paths over its four seeds, within either bound.

A reset synchronizer clocked by ``usb_clk_launch`` would be a reset
synchronizer input like any other and is checked against the reset pulse, not
the phase separation. The design has none: a synchronizer of its own on the
launch phase was tried and releases the launch flops two launch edges after
the capture registers, so the first cycle after a usb reset drives ``OE#``
late and the host bridge bench fails 30 of 64 checks.

Receive delay controls
~~~~~~~~~~~~~~~~~~~~~~

Each port's five DELAYF cells (``rgmii_rxd_p[0]`` to ``[3]`` and
``rgmii_rx_ctl_p``) are stepped by the port's ``rx_delay_ctrl`` on the
ungated ``core_clk``. nextpnr merges every DELAYF into the I/O logic of its
IDDRX1F. It treats each input of that I/O logic other than its clock as a
register input on the I/O logic clock, with the fixed 0.1 ns setup of the
SDRAM budget, so the 120 control paths (8 ports, 5 cells, 3 pins) are
reported as crossings from ``core_clk`` into ``rgmii_rxc_p``. On a small
design with one DELAYF and IDDRX1F pair the report reads::

    Info: Critical path report for cross-domain path 'posedge $glbnet$ref_clk' -> 'posedge $glbnet$rgmii_rxc_0':
    Info:   clk-to-q  0.46  0.46 Source control_TRELLIS_FF_Q_1.Q
    Info:    routing  0.79  1.25 Net control[1] (2,50) -> (0,50)
    Info:                          Sink rgmii_rxd_0[1]$tr_io$IOL.MOVE
    Info:      setup  0.10  1.35 Source rgmii_rxd_0[1]$tr_io$IOL.MOVE

No register in the delay cell samples these pins on the receive clock. The
tap count changes on the ``MOVE`` pulse in the direction that ``DIRECTION``
gives, and ``LOADN`` low returns it to ``DEL_VALUE``. The receive clock only
decides in which captured bit a tap change first shows, and a change while a
frame arrives may garble that frame, which the specification accepts on the
moving port. The bound is therefore set by the order of the controller's
changes and not by the receive period.

The controller changes at most one control pin of a port in any core cycle.
``DIRECTION`` changes only in the idle state, one cycle before ``MOVE``
rises, ``MOVE`` stays high for two cycles and low for at least six, and the
next change of ``DIRECTION`` comes five cycles after ``MOVE`` falls.
``LOADN`` is ``delay_rst_n`` itself. It falls with the board reset, when the
same reset clears ``MOVE``, and it stays low for the whole reset, so the
cells end at ``DEL_VALUE`` in either order. It rises while ``MOVE`` is low,
and ``MOVE`` can rise no earlier than three cycles later (a write in the
first cycle out of reset, the idle cycle, then the setup cycle).

A change must therefore reach all five cells early enough to leave the
cell's assumed need of 10 ns (``t_need``, the interface manual's delay step)
before the change that depends on it, ``n`` core cycles later. With
``t_skew`` = 0.4 ns between the controller's flops (assumed, as nextpnr
gives no skew), the arrival ``d`` at a control pin must satisfy

   ``d <= n T_core - t_need - t_skew``

.. list-table::
   :header-rows: 1

   * - Pin
     - Change that depends on it
     - ``n``
     - Bound, ns
   * - ``DIRECTION``
     - ``MOVE`` rising
     - 1
     - 9.6
   * - ``MOVE``
     - the same pair, seen from ``MOVE``
     - 1
     - 9.6
   * - ``LOADN``
     - the first ``MOVE`` rising after the reset
     - 3
     - 49.6

The setup of ``DIRECTION`` before ``MOVE`` depends on the difference of the
two arrivals at a cell, so both pins take the one-cycle bound, and every
other pair of changes is further apart. The five cells of a port need no
bound between them. For less than the spread of their ``MOVE`` arrivals they
differ by one tap, which garbles no more than the move itself.

``crossings.py`` takes a path into ``LOADN``, ``MOVE`` or ``DIRECTION`` of an
I/O logic cell as a member of this class. The check fails on a member over
its pin's bound, on a member that the report does not list, on one launched from
another clock than ``core_clk`` or captured on another port's receive
clock, and on a delay control at a pin of no receive port.

Simulation models
-----------------

``rtl/fpga/sim/ecp5_prims.sv`` models the primitives of the top for Verilator
(``--timing``) and Icarus, with ``timescale 1ps/1ps``.

.. list-table::
   :header-rows: 1

   * - Primitive
     - Model
   * - EHXPLLL
     - measures the reference period, locks after 16 reference edges within 1% of each other, and places every output edge from the last reference edge with the static phase above; LOCK is unknown for the first 1 ps, then low, and falls if the reference stops for 1.5 periods; outputs are low while unlocked, or with ``+pll_unlocked_run`` run 1.37 times too fast in a phase of their own once a reference period has been measured, the reference stopped or not; each output must be a whole multiple of the reference frequency
   * - IDDRX1F
     - ``Q0`` is the sample at a rising edge and ``Q1`` the sample at the falling edge after it, both presented at the next rising edge
   * - ODDRX1F
     - ``D0`` and ``D1`` are sampled at a rising edge; ``Q`` shows ``D0`` from that edge and ``D1`` from the falling edge after it
   * - DELAYF
     - zero delay at every count, because the models have no clock insertion delay for the taps to offset; the model keeps its tap count (``count``, starting at ``DEL_VALUE``), returns it to ``DEL_VALUE`` while ``LOADN`` is low, and at each falling edge of ``MOVE`` moves it up with ``DIRECTION`` low or down with it high, holding at 0 and 127; it counts a violation when ``DIRECTION`` changes with ``MOVE`` high or within 10 ns after ``MOVE`` falls, when ``MOVE`` rises within 10 ns after ``DIRECTION`` changed or within 40 ns after it fell, when ``MOVE`` is high for less than 20 ns (the assumed needs of the interface manual's delay step), when ``MOVE`` rises while ``LOADN`` is low or ``DIRECTION`` is unknown, or when ``LOADN`` rises with ``MOVE`` high
   * - BB
     - ``B`` is driven by ``I`` while ``T`` is low; ``O`` follows ``B``
