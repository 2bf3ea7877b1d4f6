Parser prototype interface
==========================

This manual defines what is seen at the FPGA pins, at the boundary of every
core unit, in the registers and in the host command protocol. The core
(``parser_core``) is the silicon's RTL. The FPGA top (``fpga_top``) adds the
pads, the DDR I/O cells, the PLLs and the board reset. The types named here
are declared in ``rtl/core/parser_pkg.sv``.

Conventions
-----------

Bytes are numbered in wire order from the first byte of the destination
address, which is byte 0. In every data word the lowest-numbered byte sits in
the most significant bits, so byte 0 of a 32-bit bridge word is
``data[31:24]`` and byte 0 of a 64-bit window word is ``data[63:56]``.
Multi-byte fields are big-endian, as on the wire.

Every signal in the core is active high unless its name ends in ``_n``.
Handshakes use ``valid`` and ``ready``: a transfer happens in each cycle in
which both are high, ``valid`` never waits for ``ready``, and the payload is
held while ``valid`` is high and ``ready`` is low. Streams without a ready
signal transfer in every cycle in which ``valid`` is high.

``core_cycle`` is a free-running 16-bit count of core clock cycles, cleared
by the core reset. Arrival cycles and header cycles are values of this count.

The start stamp is a 32-bit count of 8 ns transmit clock ticks. It is cleared
only by the board reset and wraps.

Sequence numbers are 6 bits wide and per port. A port never has more than 64
frames in flight, so a sequence number is never reused while its frame is in
flight.

FPGA pins
---------

Each RGMII port uses 12 pins. Port ``p`` uses the names below with the suffix
``_p``. Ball, bank and I/O standard of every pin are given in the pin and bank
plan.

.. list-table:: RGMII port pins
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Function
   * - ``rgmii_rxc``
     - in
     - 1
     - receive clock, 125 MHz, on a PCLK pin
   * - ``rgmii_rxd``
     - in
     - 4
     - receive data, both edges
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_txc``
     - out
     - 1
     - transmit clock, 125 MHz
   * - ``rgmii_txd``
     - out
     - 4
     - transmit data, both edges
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge

The PHYs run in RGMII-ID mode and delay both clocks themselves. RXD and
RX_CTL must be valid at the FPGA pins from 1.0 ns before to 1.0 ns after each
RXC edge. TXC leaves the FPGA edge-aligned with TXD and TX_CTL, each data
change within 0.5 ns of a TXC edge. The clock and reset plan derives both
from the routed design.

.. list-table:: Other pins
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Function
   * - ``ref_clk``
     - in
     - 1
     - 25 MHz board oscillator
   * - ``board_rst_n``
     - in
     - 1
     - board reset, asynchronous
   * - ``led``
     - out
     - 4
     - LED 0 core alive (toggles every 32,768 core cycles, a 1.31 ms period, and low during a core reset), LED 1 any port down, LED 2 trace armed, LED 3 trace triggered
   * - ``mdc_left``, ``mdc_right``
     - out
     - 1 each
     - MDIO clock, ports 0 to 3 and 4 to 7
   * - ``mdio_left``, ``mdio_right``
     - inout
     - 1 each
     - MDIO data
   * - ``phy_rst_n``
     - out
     - 8
     - PHY resets, one per port
   * - ``phy_int_n``
     - in
     - 8
     - PHY interrupts, one per port
   * - ``sdram_clk``
     - out
     - 1
     - SDRAM clock, 100 MHz, shifted
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - SDRAM control
   * - ``sdram_ba``
     - out
     - 2
     - SDRAM bank address
   * - ``sdram_a``
     - out
     - 13
     - SDRAM address
   * - ``sdram_dqm``
     - out
     - 2
     - SDRAM byte masks
   * - ``sdram_dq``
     - inout
     - 16
     - SDRAM data
   * - ``usb_clkout``
     - in
     - 1
     - USB FIFO clock, 60 MHz
   * - ``usb_d``
     - inout
     - 8
     - USB FIFO data
   * - ``usb_rxf_n``
     - in
     - 1
     - receive FIFO has data
   * - ``usb_txe_n``
     - in
     - 1
     - transmit FIFO has room
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1 each
     - USB FIFO read strobe, write strobe and data output enable

Core ports
----------

``parser_core`` receives the board reset and the clocks that the FPGA top or
the ASIC clock tree provides. It makes ``core_clk`` itself from ``fast_clk``
through its divider cell and drives it out, ungated, only for the receive
delay controllers of the FPGA top.

.. list-table:: parser_core ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``board_rst_n``
     - in
     - 1
     - asynchronous board reset, already filtered by the top
   * - ``fast_clk``
     - in
     - 1
     - 100 MHz, also the divider input for ``core_clk``
   * - ``core_clk``
     - out
     - 1
     - 50 MHz core clock, before any clock gate
   * - ``tx_clk``
     - in
     - 1
     - 125 MHz transmit clock
   * - ``usb_clk``
     - in
     - 1
     - 60 MHz host bridge clock, capture phase
   * - ``usb_clk_launch``
     - in
     - 1
     - 60 MHz host bridge clock, launch phase
   * - ``rx_clk``
     - in
     - 8
     - receive clocks
   * - ``rx_rise[p]``
     - in
     - 5
     - ``{rx_ctl, rxd[3:0]}`` captured on the rising edge of ``rx_clk[p]``
   * - ``rx_fall[p]``
     - in
     - 5
     - ``{rx_ctl, rxd[3:0]}`` captured on the following falling edge
   * - ``tx_rise[p]``, ``tx_fall[p]``
     - out
     - 5 each
     - ``{tx_ctl, txd[3:0]}`` for the rising and the falling half of each ``tx_clk`` cycle
   * - ``rx_delay_write``, ``rx_delay_write_port``, ``rx_delay_write_target``
     - out
     - 1, 3, 7
     - a host write of ``RX_DELAY[p]``, one ``core_clk`` cycle: port and bits 6:0 of the data
   * - ``rx_delay_count[p]``, ``rx_delay_target[p]``
     - in
     - 7 each
     - current tap count and target of port ``p``'s receive delay controller
   * - ``rx_delay_busy``
     - in
     - 8
     - bit ``p`` set while port ``p``'s controller is moving or has a pulse in flight
   * - ``mdc``, ``mdio_out``, ``mdio_oe``, ``mdio_in``
     - out, out, out, in
     - 2 each
     - MDIO masters, index 0 left and 1 right
   * - ``phy_rst_n``, ``phy_int_n``
     - out, in
     - 8 each
     - PHY resets and interrupts
   * - ``sdram_cke`` to ``sdram_dqm``
     - out
     - as the pins
     - SDRAM control, address and masks, registered on ``fast_clk``
   * - ``sdram_dq_out``, ``sdram_dq_oe``, ``sdram_dq_in``
     - out, out, in
     - 16, 1, 16
     - SDRAM data
   * - ``usb_d_out``, ``usb_d_oe``, ``usb_d_in``
     - out, out, in
     - 8, 1, 8
     - USB FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - USB FIFO status, from the capture registers on ``usb_clk``
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1 each
     - USB FIFO strobes, from flops on ``usb_clk_launch``
   * - ``led``
     - out
     - 4
     - as the pins

The byte received in one ``rx_clk`` cycle is
``{rx_fall[p][3:0], rx_rise[p][3:0]}``, its RX_DV is ``rx_rise[p][4]`` and
its RX_ER is ``rx_rise[p][4] ^ rx_fall[p][4]``. The transmit side is coded
the same way.

Pad registers
~~~~~~~~~~~~~

Every SDRAM and USB pin passes through a pad register in the FPGA top. The
SDRAM outputs, the data output enable included, are registered on
``fast_clk`` and ``sdram_dq`` is captured on ``fast_clk``. The USB inputs are
captured on ``usb_clk`` and the USB outputs are registered on
``usb_clk_launch``. Every pad register is in the pin's I/O logic except the
capture flops of ``usb_d``, which sit in the fabric beside their pins,
because an ECP5 I/O logic cell has one clock and ``usb_d`` already launches
on ``usb_clk_launch``. The core's SDRAM and USB ports connect to those
registers, so a value that the core drives in cycle ``n`` is at the pin in
cycle ``n + 1``, and a value captured at the pin edge ending cycle ``n`` is
at the core's input in cycle ``n + 1``. The core drives each of these
outputs straight from a flop on the pad register's clock.

Receive delay control
~~~~~~~~~~~~~~~~~~~~~

The 40 receive data and control pins pass through DELAYF cells in their I/O
logic before the IDDRX1F, with ``DEL_MODE`` ``USER_DEFINED`` and
``DEL_VALUE`` 64. Each port has its own controller (``rx_delay_ctrl``) in
the FPGA top, which steps the port's five cells together, one tap per
``MOVE`` pulse, until the count reaches the target written through
``RX_DELAY[p]``. The controllers run on the ungated ``core_clk`` and are
reset only by ``delay_rst_n``, the board reset and PLL B's lock through its
own synchronizer on ``core_clk``. ``LOADN`` is ``delay_rst_n``, so the cells
return to 64 while the board reset is asserted or PLL B is not locked, and at
no other time.

.. list-table:: rx_delay_ctrl ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - ``core_clk`` and ``delay_rst_n``
   * - ``write``, ``write_target``
     - in
     - 1, 7
     - a new target, taken at once, also while a move is in progress
   * - ``count``, ``target``
     - out
     - 7 each
     - tap count of the cells and the target, 64 after the board reset or a loss of PLL B's lock
   * - ``busy``
     - out
     - 1
     - set while ``count`` differs from ``target`` or a step is in progress, which includes the 4 cycles after ``MOVE`` falls
   * - ``loadn``, ``move``, ``direction``
     - out
     - 1 each
     - the ``LOADN``, ``MOVE`` and ``DIRECTION`` inputs of the port's five DELAYF cells

A DELAYF cell moves on the falling edge of ``MOVE``, one tap later with
``DIRECTION`` low and one tap earlier with it high, holds at 0 and 127, and
returns to ``DEL_VALUE`` while ``LOADN`` is low. These rules are taken from
the vendor's simulation model of DELAYF. Neither that model nor the parts of
the technical note (ECP5 and ECP5-5G High-Speed I/O Interface) that were read
give a pulse width, a spacing or a ``DIRECTION`` setup and hold. The
controller's pulse is therefore set against assumed needs of the cell, each
half of what the controller gives.

.. list-table:: Delay step
   :header-rows: 1

   * - Figure
     - Controller
     - Assumed need of the cell
   * - ``DIRECTION`` stable before ``MOVE`` rises
     - 1 cycle, 20 ns
     - 10 ns
   * - ``MOVE`` high
     - 2 cycles, 40 ns
     - 20 ns
   * - ``DIRECTION`` stable after ``MOVE`` falls
     - 5 cycles, 100 ns
     - 10 ns
   * - ``MOVE`` low between pulses
     - 6 cycles, 120 ns
     - 40 ns

A step takes 8 cycles (160 ns), so a move across the whole range of 127 taps
takes 20.3 us. ``count`` changes in the cycle in which ``MOVE`` falls, which
is when the cells move. The cells' control inputs change asynchronously to
the port's receive clock, so a step can change the sampling point at any
point of a frame.

Observation points
~~~~~~~~~~~~~~~~~~

The testbench observes the core through the following signals of
``parser_core``, whose names are fixed. The top instantiates the core as
``u_core``.

.. list-table:: Observation signals in parser_core
   :header-rows: 1

   * - Signal
     - Type
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - logic
     - core clock and its synchronized reset
   * - ``core_cycle``
     - ``cycle_t``
     - core cycle count
   * - ``stamp_count``
     - ``stamp_t``
     - start stamp counter, binary, ``tx_clk`` domain
   * - ``bw_valid[p]``, ``bw_ready[p]``, ``bw[p]``
     - logic, logic, ``bridge_word_t``
     - bridge words into lane ``p``
   * - ``result_valid[p]``, ``result[p]``
     - logic, ``result_t``
     - port ``p``'s released results
   * - ``end_valid[p]``, ``end_rec[p]``
     - logic, ``end_record_t``
     - port ``p``'s released end records
   * - ``mac_events[p]``
     - ``mac_events_t``
     - MAC event pulses
   * - ``runt_event[p]``
     - logic
     - a runt was discarded by lane ``p``
   * - ``unit_run[p]``, ``unit_clocked[p]``
     - logic, logic
     - gate flop of lane ``p`` and of its MAC's core side, and the same one cycle later; a frame event or runt pulse is one event only while ``unit_clocked[p]`` is high (Clock gates)
   * - ``port_down``
     - logic [7:0]
     - receive clock monitor decision, core domain
   * - ``host_reset_request``
     - logic [11:0]
     - domain reset requests from the register block (``RESET_*`` bit order)

Bridge word
-----------

The MAC of each port hands its frames to the front lane one 32-bit bridge
word at a time, with ``bw_valid`` and ``bw_ready``. The bytes are those from
the destination address to the end of the payload. The MAC holds the last
four received bytes back, so the FCS never reaches the lane.

.. list-table:: bridge_word_t
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``sof``
     - 1
     - first word of a frame
   * - ``eof``
     - 1
     - last word of a frame, carries the end status
   * - ``count``
     - 3
     - valid bytes in ``data``, 1 to 4, and 0 only on an ``eof`` word that carries status alone
   * - ``data``
     - 32
     - frame bytes, the first in ``data[31:24]``
   * - ``stamp``
     - 32
     - start stamp at the SFD, valid on ``sof``
   * - ``status``
     - 15
     - ``end_status_t``, valid on ``eof``

.. list-table:: end_status_t
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``length``
     - 11
     - bytes received from the destination address to the end of the FCS, at most 2,000, and for an aborted frame the bytes delivered
   * - ``fcs_error``
     - 1
     - the frame ended normally and its FCS did not match; never set with ``giant`` or ``abort``
   * - ``rx_error``
     - 1
     - RX_ER was seen during the frame
   * - ``giant``
     - 1
     - the frame passed 2,000 bytes and was ended at 2,000
   * - ``abort``
     - 1
     - the receive clock was lost, the receive domain was reset, or the crossing FIFO was full during the frame (a defensive path, see below)

Only frames that the MAC admitted reach the lane, and every admitted frame
ends with exactly one ``eof`` word. A giant delivers 1,996 bytes and an
``eof`` with ``length`` 2,000 and ``giant`` set. An aborted frame delivers
whole words only, so its delivered byte count is a multiple of four. Its last
word carries ``eof``, ``abort`` and that count in ``length``, and a frame
aborted before its first word ends with an ``eof`` word of ``count`` 0 and
``length`` 0. A frame with fewer than 60 delivered bytes is a runt whatever
its status.

A frame is cut by a full crossing FIFO when the receive side completes a
word and the FIFO has no room for it. No register setting reaches this from
release 1.4 on, because a port stops admission at the receive side before
its gate closes (Parser prototype specification, Release 1.4). The check is
kept as a defensive path, and the rules below hold wherever it is reached,
as on the MAC unit bench. Word ``w`` of a frame, counted from 0, holds bytes 4 ``w`` to
4 ``w`` + 3 from the destination address and is completed by byte
4 ``w`` + 7, because the last four bytes received are held back. When word ``w`` does not fit,
the MAC takes no byte from byte 4 ``w`` + 7 on, and the frame delivers its
first ``w`` words. Its end status is:

.. list-table:: End status of a frame cut by a full crossing FIFO
   :header-rows: 1

   * - Field
     - Value
   * - ``length``
     - 4 ``w``, the bytes delivered to the lane, equal to the window length below 256
   * - ``abort``
     - 1
   * - ``rx_error``
     - 1 when RX_ER was seen on one of bytes 0 to ``length`` + 6
   * - ``fcs_error``, ``giant``
     - 0

The frame pulses ``abort``, and ``rx_error`` when it is set, and never
``frame_ok``. With 60 or more bytes delivered it gets a result and an end
record like any aborted frame, counted in ``STAT`` counters 4 (and 2 with
``rx_error``), 9, 10 and the counter of its class, and its ``length`` is
added to counter 19. With fewer it is a runt, counted in counters 4 and 6
with no result and no end record. A frame that ends, or reaches 2,000
bytes, before a word fails to fit keeps its normal end status, because the
FIFO always keeps an entry for the end. A frame whose SFD arrives while the
FIFO is full pulses no event and is not counted.

MAC events and PAUSE
--------------------

Each MAC pulses one bit of ``mac_events_t`` for one core cycle per event.

.. list-table:: mac_events_t
   :header-rows: 1

   * - Bit
     - Pulsed when
   * - ``frame_ok``
     - a frame ended with no error flag
   * - ``fcs_error``
     - a frame ended with ``fcs_error``
   * - ``rx_error``
     - a frame ended with ``rx_error``
   * - ``giant``
     - a frame was cut at 2,000 bytes
   * - ``abort``
     - a frame was aborted
   * - ``admission_drop``
     - a frame was dropped whole because the buffer had less than 2,000 bytes free at its start
   * - ``pause_sent``
     - a PAUSE frame with the configured quanta left the transmit side
   * - ``zero_pause_sent``
     - a PAUSE frame with quanta zero left the transmit side
   * - ``lost_start``
     - a receive start was lost before its SFD
   * - ``disabled_drop``
     - a frame was dropped whole at its SFD because the port's admission request was low (Gate stop sequence)

A frame with several error flags pulses each of them once. The bits
``frame_ok`` to ``admission_drop`` come from the port's gated core side, and
a pulse is one event only in a cycle in which ``unit_clocked[p]`` is high
(Clock gates). ``pause_sent``, ``zero_pause_sent``, ``lost_start`` and
``disabled_drop`` are made on the ungated core clock and are never held by
the gate. A start is lost
when the MAC, waiting for a frame, sees a byte with RX_DV high that is
neither preamble (0x55) nor SFD (0xD5), or sees RX_DV fall after preamble
bytes and before an SFD. The MAC then discards the bytes up to the next
RX_DV low, and nothing reaches the lane. A byte with RX_ER in the preamble
also loses the start. ``mac_rx`` counts lost starts in a 4-bit Gray count on
``rx_clk``, reset with the crossing FIFO's pointers, and the core side pulses
``lost_start`` once for every step of that count. Frames dropped while
disabled are counted in a second such count and pulse ``disabled_drop`` in
the same way. The frame buffer
fill level, in bytes, is compared with ``PAUSE_HIGH`` and ``PAUSE_LOW``. A
rise above the high mark requests a PAUSE frame, and a fall below the low
mark after a PAUSE requests a zero-quanta PAUSE frame. A request that meets a
PAUSE frame in progress waits for its end. The PAUSE frame is 64 bytes with
destination 01-80-C2-00-00-01, source ``MAC_ADDRESS`` except that byte 5 is
``MAC_ADDRESS_LOW`` bits 7:0 plus the port number, modulo 256, EtherType
0x8808, opcode 0x0001, the quanta, zero padding and its FCS.

Window write, lane to header FIFO
---------------------------------

A lane writes the first 256 delivered bytes of each Deep frame into its
port's header FIFO as a window. A window occupies one slot of 32 words of
64 bits; a port has 48 slots used as a ring.

.. list-table:: Lane to header FIFO, per port
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``hf_slot_free``
     - to lane
     - a free slot exists for a new window
   * - ``hf_write``
     - from lane
     - write one window word
   * - ``hf_word``
     - from lane
     - ``window_word_t``: ``first`` opens the next slot and carries ``seq``; ``data``; ``cycle_high`` and ``cycle_low``, the arrival cycles at the lane of the word's bytes 0 to 3 and 4 to 7
   * - ``hf_close``
     - from lane
     - close the open window
   * - ``hf_status``
     - from lane
     - ``window_status_t``: ``length`` in bytes, 1 to 256, and ``abort``

Words are written in order and never refused. A lane writes a window word
only when all its bytes have arrived, or the frame has ended. Bytes past the
frame's end are written as zero. The lane closes the window when it has
written 256 bytes or the frame ends, whichever is first. A window is closed
with ``abort`` set when its frame is aborted after fewer than 256 delivered
bytes, with the length written so far, which is a multiple of four. A frame
aborted after exactly 256 bytes fills its window, so the window is closed
with ``abort`` clear, and only the end record carries the abort. A close may come in the same cycle as the last word. The lane
opens a window only while ``hf_slot_free`` is high.

Window tickets, read port and release
-------------------------------------

The header FIFO presents, for each port, the oldest window that no context
has taken yet as a ``window_ticket_t`` with ``ticket_valid[p]``. The
dispatcher takes it with ``ticket_take[p]``. A ticket appears in the cycle
after the window's first word is written. ``open_cycle`` is the core cycle
in which that word was written. After a take, the port's next ticket, if
there is one, is presented from the following cycle. Ticket and take both
leave from flops.

Each engine has one read port into all eight header FIFOs, through the
8-to-4 crossbar.

.. list-table:: Engine read port, per engine
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``rd_valid``
     - from engine
     - read request
   * - ``rd_request``
     - from engine
     - ``window_read_t``: port, slot and word index 0 to 31
   * - ``rd_grant``
     - to engine
     - the request was accepted in this cycle; a request not granted must be repeated
   * - ``rsp_valid``
     - to engine
     - the response to a granted request, exactly four cycles after the grant
   * - ``rsp``
     - to engine
     - ``window_response_t``

.. list-table:: window_response_t
   :header-rows: 1

   * - Field
     - Meaning
   * - ``state``
     - ``READ_DATA`` the word is present; ``READ_WAIT`` it is not written yet and the window is open; ``READ_END`` the window is closed and the word lies past its length; ``READ_ABORT`` the window was closed with abort and the word lies past its length
   * - ``data``
     - the corrected word, valid with ``READ_DATA``. With ``ecc_fatal`` it is the stored data bits as read, with no bit flipped
   * - ``cycle_high``, ``cycle_low``
     - the arrival cycles written with the word, valid with ``READ_DATA``
   * - ``length``, ``closed``
     - the window length and whether it is closed, as known in the grant cycle
   * - ``aborted``
     - the window was closed with abort, as known in the grant cycle, and 0 while the window is open
   * - ``ecc_fixed``, ``ecc_fatal``
     - a single-bit error was corrected, or a double-bit error was detected, in this word

The state is decided in the grant cycle from what was written by the end of
the previous cycle. A word written in the grant cycle reads as
``READ_WAIT``. A window closed with abort at 252 bytes has no word past its
length, so none of its reads returns ``READ_ABORT``, and ``aborted`` is the
only sign of the abort. A port's header FIFO serves one read per cycle. When several
engines request the same port in one cycle, the lowest-numbered engine among
those not served in the previous cycle wins. The order is otherwise free.

An engine returns a slot with ``release_valid`` and ``release`` (port and
slot) when its context has finished with it. The header FIFO frees the slot
when it is both released and closed, and advances its ring over freed slots
in order. A slot may be released before its window is closed.

Results, end records and the rejoin
-----------------------------------

.. list-table:: Lane to rejoin, per port
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``alloc_valid``, ``alloc``
     - from lane
     - ``alloc_t``: a sequence number was allocated, with the frame's start stamp
   * - ``lane_res_valid``, ``lane_res``, ``lane_res_ready``
     - handshake
     - ``parse_result_t`` for a frame of a short class or Error
   * - ``lane_end_valid``, ``lane_end``
     - from lane
     - ``end_record_t`` of a sequenced frame, in frame order
   * - ``credit``
     - to lane
     - one end record of this port was released, so its sequence number is free

.. list-table:: Engine to rejoin, per engine
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``eng_res_valid``, ``eng_res``, ``eng_res_ready``
     - handshake
     - ``parse_result_t`` of a Deep frame

The lane allocates sequence numbers in frame order, and gives an allocation
only to a frame that is not a runt. Each allocation is followed by exactly one
result, from the lane or from an engine, and by exactly one end record from
the lane. The allocation of a sequence number comes no later than its lane
result. A lane end record may come before the frame's result.

The rejoin releases, per port, at most one result and at most one end record
per cycle, with no backpressure:

.. list-table:: Rejoin outputs, per port
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``result_valid``, ``result``
     - ``result_t``, in sequence order
   * - ``end_valid``, ``end_rec``
     - ``end_record_t``, in sequence order, never before the result with the same sequence number

``result.frame_number`` counts the port's released results from zero after a
core reset. ``result.stamp`` is the allocation's stamp.

Clock gates
-----------

Every gate flop runs on the ungated core clock, and the signals below cross
the unit boundaries for the gates of the ports and the rejoin. A unit's
clocked flag is its gate flop one cycle late. It is high in a cycle whose
starting edge clocked the unit, and a pulse from a gated unit is one event
only in such a cycle. The conditions under which each gate closes are given
in the Parser prototype specification (Release 1.4).

.. list-table:: Gate signals, per port unless named otherwise
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``unit_run``
     - ``mac_port``, lane and core
     - the port's gate flop; it enables the clocks of the MAC core side and of the lane
   * - ``unit_clocked``
     - ``mac_port``, rejoin and statistics
     - ``unit_run`` one cycle late
   * - ``stopping``
     - ``mac_port``, registers
     - ``!enable && unit_run``: the port's bit is clear and its gate is still open
   * - ``lane_idle``
     - lane, ``mac_port``
     - the lane holds no frame, window, allocation, decision, result, end record or runt pulse and has no frame in flight
   * - ``sequence_busy``
     - lane, rejoin
     - a frame is started and not yet sequenced, a frame is in flight, or an allocation, decision, result or end record is in the lane's output registers
   * - ``run``
     - rejoin, lanes and registers
     - the rejoin's gate flop
   * - ``rejoin_clocked``
     - rejoin, lanes and statistics
     - ``run`` one cycle late

The rejoin takes ``alloc_valid`` and ``lane_end_valid`` of port ``p`` only
with ``unit_clocked[p]``, and a lane result only with ``unit_run[p]``. A lane
sees its result taken only with ``lane_res_ready`` and ``run``, and counts a
credit only with ``rejoin_clocked``. The statistics take the frame events
and ``runt_event`` of port ``p`` with ``unit_clocked[p]``, and
``result_valid`` and ``end_valid`` with ``rejoin_clocked``.

Parse result
------------

.. list-table:: parse_t
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``cls``
     - 3
     - ``frame_class_t``
   * - ``flags``
     - 8
     - ``FLAG_*`` bits
   * - ``header_cycle``
     - 16
     - core cycle in which the last header byte entered the lane
   * - ``header_last``
     - 8
     - offset of the last header byte
   * - ``vlan_count``
     - 2
     - VLAN tags before the outer EtherType, 3 meaning three or more
   * - ``tunnel``
     - 3
     - ``tunnel_t`` of the outermost tunnel walked
   * - ``outer_l3``, ``outer_l4``
     - 12 each
     - ``layer_t`` (kind, byte offset) of the outermost network and transport headers
   * - ``inner_l3``, ``inner_l4``
     - 12 each
     - the innermost network and transport headers behind a tunnel, ``LAYER_NONE`` without one

.. list-table:: Class codes
   :header-rows: 1

   * - Code
     - Class
   * - 0
     - L2
   * - 1
     - ARP
   * - 2
     - IPv4
   * - 3
     - IPv6
   * - 4
     - PTP event
   * - 5
     - Deep
   * - 6
     - Error
   * - 7
     - L2 control

.. list-table:: Flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``FLAG_PTP_EVENT``
     - a PTP event message (message type 0 to 3) was found
   * - 1
     - ``FLAG_TRUNCATED``
     - the walk ended at a header that does not fit in a window not closed with abort (Parse rules, Header bytes)
   * - 2
     - ``FLAG_ECC_FIXED``
     - a corrected header FIFO word was read
   * - 3
     - ``FLAG_ECC_FATAL``
     - an uncorrectable header FIFO word was read; the class is Error
   * - 4
     - ``FLAG_ABORT``
     - the walk ended at a header that does not fit in a window closed with abort (Parse rules, Header bytes)
   * - 5
     - ``FLAG_IPV6_EXT``
     - at least one IPv6 extension header was walked
   * - 6
     - ``FLAG_FRAGMENT``
     - an IPv4 or IPv6 fragment was seen
   * - 7
     - ``FLAG_CRITICAL_OPTIONS``
     - a GENEVE header of version 0 with the critical bit set was walked

.. list-table:: Tunnel codes
   :header-rows: 1

   * - Code
     - Name
     - Tunnel
   * - 0
     - ``TUNNEL_NONE``
     - none walked
   * - 1
     - ``TUNNEL_MPLS``
     - MPLS label stack
   * - 2
     - ``TUNNEL_GRE``
     - GRE
   * - 3
     - ``TUNNEL_IPIP``
     - IPv4 or IPv6 in IP
   * - 4
     - ``TUNNEL_VXLAN``
     - VXLAN, UDP port 4789
   * - 5
     - ``TUNNEL_GENEVE``
     - GENEVE, UDP port 6081

The parse rules that fill these fields are given in the specification, and
the reference model implements them.

Trace record
------------

.. list-table:: trace_record_t, 64 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:32
     - ``stamp``
     - start stamp
   * - 31:29
     - ``port``
     - port
   * - 28:26
     - ``cls``
     - class code
   * - 25:15
     - ``length``
     - end record length
   * - 14:8
     - ``latency``
     - release cycle minus header cycle, 127 meaning 127 or more
   * - 7:0
     - ``flags``
     - ``TRACE_*`` bits

.. list-table:: Trace flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - FCS error
   * - 1
     - receive error
   * - 2
     - giant
   * - 3
     - abort
   * - 4
     - PTP event
   * - 5
     - truncated
   * - 6
     - header ECC error, corrected or not
   * - 7
     - this record fired the trigger

The record is stored little-endian in SDRAM, bits 15:0 at the lowest
address.

Trace capture
-------------

The trace unit builds one record per sequenced frame when the rejoin has
released the frame's end record, and offers it to the record FIFO four cycles
after that release. The record takes ``stamp``, ``port``
and ``cls`` from the frame's result, ``length`` and the end flags from its end
record, and ``latency`` from the cycle in which the rejoin released the
result. Records of one port keep their release order. The order between
ports is free, and the host matches records to frames by port and start
stamp.

Capture is controlled by the ``TRACE_*`` registers. The ring holds
``2^TRACE_DEPTH`` records, at most 4,194,304, from record index 0 at SDRAM
byte address 0. Record ``i`` of the ring lies at byte address ``8 i``.

.. list-table:: Capture rules
   :header-rows: 1

   * - Event
     - Effect
   * - write to ``TRACE_CONTROL`` with bit 0 set
     - a new capture starts: write index, trigger index, drop count and valid count are cleared, triggered, stopped, wrapped and memory reset are cleared, and armed is set
   * - write with bit 0 clear
     - armed is cleared and the capture stops with stopped left clear; the other status bits and the indices keep their values
   * - a record while armed
     - it is stored at the write index, which then advances by one modulo the ring size; an advance to 0 sets wrapped, and the valid count advances by one unless it equals the ring size
   * - a record that cannot be stored
     - it is counted in ``TRACE_DROPS`` as the table of dropped records below states
   * - trigger
     - the first stored record after arming that matches ``TRACE_MATCH``, or the first after a write with bit 1 set, gets flag bit 7; ``TRACE_TRIGGER_INDEX`` takes its index and triggered is set
   * - after the trigger
     - capture continues for ``2^TRACE_DEPTH - TRACE_PRETRIGGER - 1`` more stored records and then stops, so the ring ends with at most ``TRACE_PRETRIGGER`` records before the trigger record
   * - stop when full
     - with bit 2 set, capture stops after the record at index ``2^TRACE_DEPTH - 1``, the write index reads 0 and wrapped is never set
   * - stop
     - stopped is set and armed is cleared
   * - records while not armed
     - ignored and not counted
   * - the core side sees the ``fast_clk`` domain in reset, armed or not
     - memory reset is set and the valid count is cleared; it stays 0 until the record FIFO is linked again
   * - core reset
     - every register of the trace unit returns to its reset value, so the capture is lost

Flag bit 7 of ``TRACE_MATCH``'s flag mask never matches.
``TRACE_CONTROL`` reads back bits 2:0 as written. ``TRACE_PRETRIGGER`` is used modulo the ring size. ``TRACE_DEPTH`` must be
changed only while the trace is not armed.

The record FIFO between the trace unit and the SDRAM controller holds 512
entries. Each entry carries the record and its ring index. The controller
writes records in entry order.

Every record released while the trace is armed is either taken by the SDRAM
controller or counted in ``TRACE_DROPS``, never both and never neither. A
dropped record counts for the capture when the trace is armed in the cycle in
which it is counted, except a record cut from the record FIFO, which counts
when it was stored since the last arming. Cycles are core cycles from the
release of the end record.

.. list-table:: Dropped records
   :header-rows: 1

   * - Cause
     - Counted in
     - Ring index
   * - the port's end queue in the trace unit is full, which cannot happen at the stated rates
     - release + 3
     - none
   * - the record FIFO is full, or the core side sees the ``fast_clk`` domain in reset or is linking the FIFO again after it
     - the cycle in which the record would be stored, release + 4 or later
     - none, and the record cannot fire the trigger
   * - the end record is released in a cycle whose edge the gated trace clock misses (``UNIT_ENABLE`` bit 14 clear), or its result was
     - release + 1
     - none
   * - the record waits in the record FIFO when ``fast_clk`` enters reset, including a record written in the two or three cycles before the core side sees the reset
     - at most 9 cycles after the reset is asserted
     - kept, and its slot is not written

A record cut from the record FIFO keeps the index, the trigger and the stop
that it caused when it was stored. Indices are never given back, so no two
records of one capture share an index, and ``TRACE_WRITE_INDEX`` exceeds the
records written by the number cut. The records that the controller had
already taken, one of which may still be in its write path, are lost with the
SDRAM contents and are not counted. The FIFO takes a ``fast_clk`` reset of any
length.

Valid records
~~~~~~~~~~~~~

``TRACE_VALID`` counts the records stored into the record FIFO since the
later of the last arming and the last relink of the record FIFO after a
``fast_clk`` reset, up to the ring size. The valid records are the
``TRACE_VALID`` records before the write index, from ring index
``(TRACE_WRITE_INDEX - TRACE_VALID) mod 2^TRACE_DEPTH`` up to
``TRACE_WRITE_INDEX - 1``. Every other slot of the ring holds either a
record of an earlier capture, a record that the SDRAM lost in a ``fast_clk``
reset, or the contents that the memory had after its initialization, and
must not be decoded. A stored record stays in the record FIFO for at most a
few microseconds before it reaches the SDRAM, so a valid record can be read
back once the capture has stopped and the FIFO has drained.

The count and the memory reset bit live in the core beside the write index,
so they need no crossing of their own. The core side sees a ``fast_clk``
reset as the flush of the record FIFO, at most 9 cycles after the reset is
asserted, and the relink once both sides are out of reset. Records that
waited in the FIFO at the flush were counted as stored and keep their
indices, but the count restarts at 0, so they fall outside the valid range.
A reset after the capture has stopped clears the count and sets memory reset
as well, because the SDRAM contents are lost either way. A ``fast_clk`` reset
that the core side still sees in the first cycle after a core reset ends, as
after a board reset, does not set memory reset, because the core reset has
already lost the capture. The count still stays 0 until the relink.

``TRACE_TRIGGER_INDEX`` and triggered keep their values when the trigger
record is lost. The trigger record is in the memory only while its index is
within the valid range. The stop that the trigger started still comes after
``2^TRACE_DEPTH - TRACE_PRETRIGGER - 1`` more stored records, counted across
the reset.

A core reset clears the write index, the valid count and the status bits,
so the host can no longer find the capture in the SDRAM, and it is lost even
though the memory keeps being refreshed.

While the trace clock is gated, the records inside the trace unit wait, and
none of them is lost. An end record whose result was released before the gap
joins it normally after the gap. A rejoin whose own clock is stopped repeats
its outputs, and an entry repeated in consecutive cycles is taken once.

SDRAM use
---------

The trace memory is a 16-bit SDR SDRAM of 256 Mbit, organised as 4 banks of
8,192 rows of 512 columns. The controller runs it at 100 MHz with CAS latency
2. The part figures below are assumed, from the class of part the board
carries, and the SDRAM model of the testbench checks every one of them.

.. list-table:: SDRAM figures (assumed part figures)
   :header-rows: 1

   * - Figure
     - Value
   * - ``tRCD``, activate to read or write
     - 20 ns
   * - ``tRP``, precharge to activate or refresh
     - 20 ns
   * - ``tRAS``, activate to precharge
     - 42 ns to 100,000 ns
   * - ``tRC``, activate to activate in one bank, refresh to refresh or activate
     - 63 ns
   * - ``tRFC``, refresh to any command
     - 70 ns
   * - ``tWR``, last write data to precharge
     - 2 clock cycles
   * - ``tMRD``, mode register to any command
     - 2 clock cycles
   * - refresh
     - 8,192 rows in 64 ms, at most 7,812 ns from one refresh command to the next
   * - initialization
     - 100 us of NOP or inhibit with the clock running, precharge all, two refreshes, then the mode register
   * - CAS latency
     - 2 cycles at 100 MHz

A record is written as one burst of four beats, bits 15:0 first. Ring index
``i`` lies in bank ``i[8:7]``, row ``i[21:9]``, columns ``4 i[6:0]`` to
``4 i[6:0] + 3``, so consecutive records fill a row of one bank and the next
row is opened in the next bank while the current one is written. The mode
register is 0x022 (burst length 4, sequential, CAS latency 2). Read data of
a READ command that the core drives in ``fast_clk`` cycle ``n`` is at
``sdram_dq_in`` in cycle ``n + 4``: the output pad register (1), the CAS
latency (2) and the input pad register (1). Write data goes with the WRITE
command and the beats that follow it, in consecutive cycles. While the
``fast_clk`` domain is in reset, ``sdram_cke`` is low, commands are inhibited
and DQM is high, so a write burst that the reset cuts has its remaining beats
masked.

Readback reads records from a ring index given by the host, wrapping at the
end of the memory (index 4,194,304 is index 0). Readback data passes to the
host bridge through a FIFO of 512 records.

Registers
---------

The register bus has 16-bit word addresses and 32-bit data. Reads of
undefined addresses return zero with status ``BAD_ADDRESS``. Writes to
read-only registers are ignored with status ``BAD_ADDRESS``.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x50415253
     - design identifier
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00010004
     - release number, major in bits 31:16 and minor in bits 15:0. Releases 1.0 and 1.1 both read 0x00010000, release 1.2 reads 0x00010002 and release 1.3 0x00010003.
   * - 0x0002
     - ``SCRATCH``
     - RW
     - 0
     - free for the host, cleared by a usb reset
   * - 0x0003
     - ``HOST_CONTROL``
     - RW
     - 0
     - bit 0 paced writing (one response byte every three usb cycles); only the board reset and a loss of PLL C's lock clear it
   * - 0x0004
     - ``DOMAIN_RESET``
     - RW
     - 0
     - bits 0 to 7 receive domains, 8 core, 9 transmit, 10 fast; a set bit holds that domain in reset. Bit 11 resets the usb domain for 16 of its cycles and reads 0. The register lives in the usb domain and only the board reset and a loss of PLL C's lock clear it.
   * - 0x0005
     - ``PORT_STATUS``
     - RO
     - 0
     - bits 7:0 port down, bits 15:8 port held in reset by the host
   * - 0x0006
     - ``UNIT_ENABLE``
     - RW
     - 0x7FFF
     - clock gate enables: bits 0 to 7 port units, 8 header FIFOs, 9 to 12 engines, 13 rejoin, 14 trace. A clear port bit is a stop request: the receive side drops every frame whose SFD arrives from then on, counting it in ``STAT[p][23]``, and the gate of the MAC core side and the lane closes once the port is idle (Gate stop sequence). A clear bit 8 holds ``hf_slot_free`` low on every port, and the header FIFO clock stops once no slot is in use and no read is in flight. An engine's clock stops once its bit is clear and the engine is idle. A clear bit 13 stops every lane at its next frame start, and the rejoin clock stops once every started frame has been released. A clear bit 14 stops the trace clock at once. Setting a bit opens its gate. ``GATE_STATUS`` shows each gate.
   * - 0x0007
     - ``ORDER_ERRORS``
     - RO, write clears
     - 0
     - bits 15:0, response bytes that the USB FIFO chip took out of order (see Response streaming), saturating at 65,535; a write of any value clears it, and only the board reset and a loss of PLL C's lock clear it otherwise
   * - 0x0008
     - ``MAC_ADDRESS_HIGH``
     - RW
     - 0x00000200
     - PAUSE source address bytes 0 to 1
   * - 0x0009
     - ``MAC_ADDRESS_LOW``
     - RW
     - 0x00000000
     - PAUSE source address bytes 2 to 5, except that byte 5 is ``MAC_ADDRESS_LOW`` bits 7:0 plus the port number, modulo 256
   * - 0x000A
     - ``GATE_STATUS``
     - RO
     - 0
     - clock gates closed and stopping; see below
   * - 0x0010
     - ``PAUSE_QUANTA``
     - RW
     - 0xFFFF
     - quanta of the PAUSE frame
   * - 0x0011
     - ``PAUSE_HIGH``
     - RW
     - 3072
     - high watermark, bytes of frame buffer fill
   * - 0x0012
     - ``PAUSE_LOW``
     - RW
     - 1024
     - low watermark, bytes of frame buffer fill
   * - 0x0020
     - ``ECC_INJECT``
     - RW
     - 0
     - bits 2:0 port, bit 3 double error, bit 4 arm; the next window word written on that port gets one or two flipped bits and the arm bit clears
   * - 0x0021
     - ``ECC_FIXED_COUNT``
     - RO
     - 0
     - corrected header FIFO words, saturating
   * - 0x0022
     - ``ECC_FATAL_COUNT``
     - RO
     - 0
     - uncorrectable header FIFO words, saturating
   * - 0x0030
     - ``MDIO_LEFT``
     - RW
     - 0
     - MDIO master of ports 0 to 3; see MDIO
   * - 0x0031
     - ``MDIO_RIGHT``
     - RW
     - 0
     - MDIO master of ports 4 to 7
   * - 0x0032
     - ``PHY_RESET``
     - RW
     - 0
     - bit ``p`` set holds the PHY of port ``p`` in reset (``phy_rst_n[p]`` low)
   * - 0x0033
     - ``PHY_INTERRUPT``
     - RO
     - 0
     - bit ``p`` is ``phy_int_n[p]`` inverted, synchronized to the core clock
   * - 0x0040
     - ``TRACE_CONTROL``
     - RW
     - 0
     - bit 0 arm, bit 1 trigger now, bit 2 stop when full
   * - 0x0041
     - ``TRACE_MATCH``
     - RW
     - 0
     - bits 7:0 port mask, bits 15:8 class mask, bits 23:16 flag mask; a record fires the trigger when its port and class are in the masks and it has a flag in the flag mask, or the flag mask is zero
   * - 0x0042
     - ``TRACE_PRETRIGGER``
     - RW
     - 1024
     - bits 31:0, read back as written, records kept before the trigger
   * - 0x0043
     - ``TRACE_STATUS``
     - RO
     - 0
     - bit 0 armed, bit 1 triggered, bit 2 stopped, bit 3 wrapped, bit 4 memory reset; a ``fast_clk`` reset sets bit 4 and changes none of the others, and a gated trace clock changes none of them
   * - 0x0044
     - ``TRACE_WRITE_INDEX``
     - RO
     - 0
     - index of the next record to be written
   * - 0x0045
     - ``TRACE_TRIGGER_INDEX``
     - RO
     - 0
     - index of the record that fired the trigger
   * - 0x0046
     - ``TRACE_DROPS``
     - RO
     - 0
     - records of the capture that were never taken by the SDRAM controller (full queue or record FIFO, ``fast_clk`` reset, gated trace clock), saturating; see Trace capture
   * - 0x0047
     - ``TRACE_DEPTH``
     - RW
     - 22
     - bits 4:0, the ring holds ``2^TRACE_DEPTH`` records; values below 4 are taken as 4 and above 22 as 22, and read back as taken
   * - 0x0048
     - ``TRACE_VALID``
     - RO
     - 0
     - bits 22:0, records of the ring that hold this capture's data (see Valid records)
   * - 0x0050 + p
     - ``RX_DELAY[p]``
     - RW
     - 0x00004040
     - receive data delay of port ``p`` (p = 0 to 7); see below
   * - 0x1000 + 64 p + n
     - ``STAT[p][n]``
     - RO, write clears
     - 0
     - statistics counter ``n`` of port ``p``, 32 bits, saturating

.. list-table:: Statistics counters
   :header-rows: 1

   * - n
     - Counts
   * - 0
     - frames received without error
   * - 1
     - FCS errors
   * - 2
     - receive errors
   * - 3
     - giants
   * - 4
     - aborted frames
   * - 5
     - admission drops
   * - 6
     - runts
   * - 7
     - PAUSE frames sent
   * - 8
     - zero-quanta PAUSE frames sent
   * - 9
     - results released
   * - 10
     - end records released
   * - 11 to 18
     - results of class 0 to 7
   * - 19
     - bytes received, low 32 bits of the end record lengths
   * - 20
     - results with latency over 100 cycles
   * - 21
     - largest latency seen, write clears
   * - 22
     - receive starts lost before the SFD
   * - 23
     - frames dropped whole while the port's ``UNIT_ENABLE`` bit was clear

Counters 0 to 8, 22 and 23 count the MAC events and ``runt_event`` of the
port, one per event (MAC events and PAUSE). Counters 0 to 6 come from the
port's gated units and are counted only in a cycle in which
``unit_clocked[p]`` is high, and counters 7, 8, 22 and 23 from the ungated
core clock. Counters 9 to 18, 20 and 21 are updated when the rejoin releases a
result and counter 10 and 19 when it releases an end record. The latency of
a result is the release cycle minus ``header_cycle``, modulo 2^16. Every
counter saturates at 2^32 - 1 except counter 19, which wraps.

The counters are in block RAM in the core domain, 24 per port. A core reset
clears them all. The clearing takes at most 256 cycles after the reset ends, a request
that arrives meanwhile is answered when it ends, and events of those cycles
are counted. A read returns the value that includes every event
released up to a cycle between the request and the response, and a write of
any value clears the counter without losing an event that comes after it.

.. list-table:: GATE_STATUS fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - closed
     - bit ``u`` set: the clock of unit ``u``, numbered as in ``UNIT_ENABLE``, is stopped now
   * - 23:16
     - port stopping
     - bit 16 + ``p`` set: the ``UNIT_ENABLE`` bit of port ``p`` is clear and its gate has not closed yet
   * - 24
     - rejoin stopping
     - ``UNIT_ENABLE`` bit 13 is clear and the rejoin gate has not closed yet
   * - 15, 31:25
     - none
     - read as zero

A core reset sets ``UNIT_ENABLE`` to 0x7FFF and opens every gate, so
``GATE_STATUS`` reads 0 after it. A port whose frames cannot complete, with
bit 8, bit 13 or every engine bit clear while its frames wait, reads as
stopping until they complete.

``RX_DELAY[p]`` sets and reads the tap count of port ``p``'s five receive
delay cells. A write takes bits 6:0 as the new target (0 to 127) and ignores
the other bits. The target is replaced at once, also while the controller
is busy, and the controller then steps toward the new target after the pulse
in flight has ended. Reads return the controller's own state.

.. list-table:: RX_DELAY[p] fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - count
     - current tap count of the port's cells, RO
   * - 14:8
     - target
     - last target written, RW through bits 6:0 of a write
   * - 16
     - busy
     - count differs from target or a step is in progress, RO; it clears 4 ``core_clk`` cycles after the last ``MOVE`` pulse falls
   * - 7, 15, 31:17
     - none
     - read as zero

Only the board reset and a loss of PLL B's lock return count and target to
64. No domain reset (receive, core, transmit, fast or usb) changes them or
stops a move, so a tuned count survives the reset of any single domain. While the core domain is in reset the
register answers ``BUSY`` like every core register, and afterwards it reads
the controller's unchanged values. ``register_block`` holds no copy of them.

A move changes the sampling point of the port's pins while frames arrive, so
a frame in flight on that port can be garbled. Garbled preamble or SFD bytes
lose the start, which counts in counter 22 of the port and produces no result
and no end record. A frame garbled after its SFD is an ordinary bad-FCS
frame: its result is released from the bytes as received, and its end record
carries ``fcs_error`` (counter 1). A garbled RX_CTL can also end a frame
early, set ``rx_error`` (counter 2) or start a frame inside another, as the
Parser prototype specification gives (MAC and speed bridge). Other ports are
not affected.

Gate stop sequence
~~~~~~~~~~~~~~~~~~

Edges are core clock edges, counted from edge ``W`` at which ``UNIT_ENABLE``
takes the host's write. The steps below are those of an idle port whose
admission handshake is at rest. ``GATE_STATUS`` is a register of the gate
flops, so it shows each change one edge after the step that gives it. With frames in the port, the gate closes
one cycle after the later of the idle point and the echo.

.. list-table:: Stop of port p
   :header-rows: 1

   * - Edge
     - Step
   * - ``W``
     - bit ``p`` of ``UNIT_ENABLE`` clears
   * - ``W`` + 1
     - ``enable`` falls, and the port is stopping (``GATE_STATUS`` bit 16 + ``p``)
   * - ``W`` + 2
     - ``admit`` falls
   * - second or third ``rx_clk(p)`` edge after ``W`` + 2
     - the receive side's synchronized request falls, and every frame whose SFD it takes from then on is dropped whole and counted in ``STAT[p][23]``
   * - three ``rx_clk(p)`` edges later
     - ``admit_echo`` falls
   * - second or third edge after that
     - ``echo_sync`` falls, at edge ``W`` + 5 to ``W`` + 7
   * - next edge
     - ``stop_ready`` is set
   * - next edge, ``W`` + 7 to ``W`` + 9
     - ``unit_run`` falls and the clock stops; the port is closed (``GATE_STATUS`` bit ``p``) and no longer stopping
   * - next edge
     - ``unit_clocked`` falls

.. list-table:: Opening of port p
   :header-rows: 1

   * - Edge
     - Step
   * - ``W``
     - bit ``p`` of ``UNIT_ENABLE`` is set
   * - ``W`` + 1
     - ``enable`` rises
   * - ``W`` + 2
     - ``unit_run`` rises and the port is open
   * - ``W`` + 3
     - the first edge through the gate; ``unit_clocked`` and ``admit`` rise
   * - second or third ``rx_clk(p)`` edge after ``W`` + 3
     - the synchronized request rises, and frames whose SFD the receive side takes from then on are admitted

The receive side's state machine takes the byte on the pins at ``rx_clk``
edge ``n`` at its edge ``n`` + 3 (Parser prototype specification, Resets).
While a handshake is in progress, ``admit`` waits until ``echo_sync`` equals
it, three to five edges after its last change, so a bit that is
cleared and set again within a few cycles still drops the frames whose SFD
arrives in between.

.. list-table:: Outcomes of a gate write
   :header-rows: 1
   :widths: 40 60

   * - The write meets
     - Outcome
   * - a frame whose SFD the receive side takes near the edge at which ``admit`` falls
     - taken at the first ``rx_clk(p)`` edge after that core edge, the frame is admitted and received whole; at the second, it is either admitted or dropped and counted in ``STAT[p][23]``, because the synchronizer's first flop may resolve either way; from the third on, it is dropped and counted
   * - a frame whose SFD is taken near the edge at which ``admit`` rises
     - the same with admitted and dropped exchanged
   * - a frame in progress when the bit clears
     - received whole, with its events, result and end record as usual; the gate closes after it
   * - its own bit set again before the gate closed
     - the gate never closes; frames whose SFD the receive side takes while its synchronized request is low are dropped and counted, and admission resumes when the handshake allows
   * - a credit returned to the port
     - counted once by the lane: the gate stays open while the port has a frame in flight, and the lane takes a credit only with ``rejoin_clocked``
   * - a frame event or ``runt_event`` pulse
     - counted once: the gate stays open while a frame event is high, and the statistics take the pulse only with ``unit_clocked[p]``
   * - a lost start or a PAUSE frame sent at the gate's last edge or while it is closed
     - counted once, on the ungated core clock
   * - a result transfer between the lane and the rejoin
     - counted only at an edge that clocks both; the gate stays open while the lane holds a result
   * - a port that is down or whose receive domain is in reset
     - the gate closes once the core side and the lane are idle; once the clock returns, every frame is counted in ``STAT[p][23]`` until the bit is set, and the port receives again after it
   * - bit 8, bit 13 or every engine bit clear, with frames of the port waiting
     - the port stays stopping until the unit is enabled and the frames complete; other ports are not affected
   * - bit 13 cleared in the cycle in which a lane accepts a frame start
     - the frame is sequenced, its result and end record are released in order and its credit returns, and the rejoin clock then stops
   * - bit 13 cleared while allocations, results, releases or credits are in flight
     - each completes before the rejoin clock stops; no result is released twice or lost
   * - bit 13 set
     - the rejoin clock runs a cycle before any lane can accept a frame start
   * - a core reset while a port is stopping or gated
     - ``UNIT_ENABLE`` reads 0x7FFF, every gate is open, ``GATE_STATUS`` reads 0 and every port receives
   * - a read of ``GATE_STATUS``
     - the state of one cycle between the request and the response

MDIO
----

Each MDIO master runs clause 22 frames at 2.08 MHz (the core clock divided
by 24, a 480 ns period against the 400 ns minimum): 32 preamble bits, start, opcode, PHY address, register address,
turnaround and 16 data bits. A write to ``MDIO_LEFT`` or ``MDIO_RIGHT``
starts a frame while the master is idle and is ignored while it is busy.

.. list-table:: MDIO_LEFT and MDIO_RIGHT
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 15:0
     - data to write
     - data of the last read frame
   * - 20:16
     - register address
     - as written
   * - 25:21
     - PHY address
     - as written
   * - 26
     - 1 read, 0 write
     - as written
   * - 31
     -
     - busy

``MDC`` idles low. The master changes ``MDIO`` on the falling edge of
``MDC`` and samples it on the rising edge, so a PHY output that is valid
within 300 ns of the rising edge is read on the next one.

A core reset does not cut a frame on the pins. The frame runs to its end and
busy reads 1 until then, so a write frame reaches the PHY whole. A read
frame's data is dropped, and bits 26:0 read 0 after the reset.

Host command protocol
---------------------

The host sends commands as bytes through the USB FIFO. Each command gets
exactly one response, in command order. Multi-byte fields are big-endian.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command bytes after the opcode
     - Response
   * - 0x01
     - write: address (2), data (4)
     - 0x81, status (1)
   * - 0x02
     - read: address (2)
     - 0x82, status (1), data (4)
   * - 0x03
     - trace read: first record index (4), record count (2), 1 to 4,096
     - 0x83, status (1), then 8 bytes per record when the status is OK
   * - 0x04
     - echo: one byte
     - 0x84, the byte
   * - any other
     -
     - the opcode with bit 7 set (0x80 | opcode), status ``BAD_OPCODE``

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x00
     - OK
   * - 0x01
     - BUSY, the domain behind the register was in reset; a write had no effect
   * - 0x02
     - BAD_ADDRESS
   * - 0x03
     - BAD_OPCODE; the bridge then discards bytes until the receive FIFO is empty

Trace read returns the records in index order, each as 8 bytes with bits
63:56 first. The first index is taken modulo 2^22. A count of 0 or above
4,096 gives status ``BAD_ADDRESS`` and no records, and otherwise the status
is ``BUSY``, with no records, while the ``fast_clk`` domain is in reset. When
the fast domain is reset after an ``OK`` status, the records still owed are
sent as zeros, so the response keeps its length. A trace read that arrives
while the SDRAM is initialized again after a ``fast_clk`` reset gets its
``OK`` status at once, and its records follow when the initialization ends,
about 100 us after the release.

Reads of a command's bytes never run ahead of that command, so bytes queued
behind a reset request are not lost.

Statistics writes and clears answer with data 0, and counters 24 to 63 of a
port answer ``BAD_ADDRESS``. Registers that the register block does not
define answer ``BAD_ADDRESS``, unused bits of defined registers read 0, and
writes to them are ignored.

``ID``, ``VERSION``, ``SCRATCH``, ``HOST_CONTROL``, ``DOMAIN_RESET`` and
``ORDER_ERRORS`` are in the usb domain and always answer. Every other register is behind the core domain and
answers ``BUSY`` while the core is in reset.

USB FIFO protocol
~~~~~~~~~~~~~~~~~

The USB FIFO chip is a synchronous FIFO of the FT232H class in its
synchronous FIFO mode. It drives ``usb_clkout`` and samples ``usb_rd_n``,
``usb_wr_n``, ``usb_oe_n`` and ``usb_d`` on its rising edge, and it changes
``usb_d``, ``usb_rxf_n`` and ``usb_txe_n`` between 1.0 and 7.15 ns after that
edge (assumed part figures, with 8.0 ns setup and 0 ns hold on its inputs).

``usb_clkout`` may start late or stop and start again. The usb domain is held
in reset until PLL C has locked to it, and commands in flight are lost, so
the host sends its commands again once the clock runs. No strobe reaches the
chip while PLL C is not locked. A loss of PLL C's lock clears ``DOMAIN_RESET``,
``HOST_CONTROL`` and ``ORDER_ERRORS`` as the board reset does, so a domain that
the host held in reset is released.

.. list-table:: What the chip does at a rising edge
   :header-rows: 1

   * - Sampled at the edge
     - Effect
   * - ``usb_oe_n`` low
     - the chip drives ``usb_d`` after the edge with the byte at the head of its receive FIFO; with ``usb_oe_n`` high it releases ``usb_d``
   * - ``usb_rd_n`` low, ``usb_oe_n`` low, ``usb_rxf_n`` low before the edge
     - the byte on ``usb_d`` before the edge is read and the head advances
   * - ``usb_wr_n`` low, ``usb_txe_n`` low before the edge
     - the byte on ``usb_d`` is written into the transmit FIFO
   * - ``usb_rd_n`` or ``usb_wr_n`` low while the matching flag was high
     - nothing is transferred
   * - receive FIFO empty after the edge
     - ``usb_rxf_n`` goes high
   * - transmit FIFO full after the edge
     - ``usb_txe_n`` goes high

The bridge must never drive ``usb_d`` while ``usb_oe_n`` is low at the chip,
nor hold ``usb_oe_n`` low while it drives, and it must count a byte only
when the chip transferred it. Because of the pad registers and the phase of
``usb_clk_launch``, several cycles pass between a flag change and the
bridge's reaction, so it must keep unread and unwritten bytes and try them
again. Response streaming gives the write rules.

Response streaming
~~~~~~~~~~~~~~~~~~

The bridge learns whether the chip took a byte from ``usb_txe_n`` as
captured at the edge that sampled the write, which reaches the bridge three
edges after it launched the write. By then two later writes are already on
their way and cannot be recalled. Streaming therefore rests on an assumed
part figure: once ``usb_txe_n`` goes high it stays high for at least three
rising edges of ``usb_clkout`` (assumed, as a chip that frees its transmit
buffer one USB packet at a time behaves). Under it, the two writes that
follow a refused byte are refused as well.

.. list-table:: Write modes
   :header-rows: 1

   * - Mode
     - Writes
   * - streaming, no refusal seen
     - a new byte at every usb cycle while ``usb_txe_n`` was low at the last edge the bridge saw
   * - after a refusal
     - only the first refused byte, with one write in flight, until that byte is seen taken; then streaming again from the next byte
   * - paced (``HOST_CONTROL`` bit 0)
     - one write in flight at any time, a byte every three usb cycles at most (20 MB/s)

A refusal run of n edges costs n + 5 edges, because the refused byte reaches
the chip at the fourth edge after the run and the next byte three edges
later. A take seen for a
byte while an earlier byte of the same response has been seen refused and
not yet seen taken is an order error: the chip holds the bytes in a
different order from the response. Each such take adds one to
``ORDER_ERRORS``. The byte counts as written and is never sent again, and
the refused byte is still sent, so the response keeps its length with its
bytes in the order in which the chip took them. Paced
writing never has more than one write in flight and cannot make an order
error. The host reads ``ORDER_ERRORS`` after every trace read, and when it
has changed it reads that range again paced and keeps paced writing for the
rest of the session. A write to ``HOST_CONTROL`` applies from its own
response on, and a read of ``ORDER_ERRORS`` returns the count before its own
response is sent.

A trace read of 4,096 records while the trace is not armed sends its 32,770
bytes in at most 34,000 usb cycles, counted from the edge at which the chip
takes the first byte of the response to the edge at which it takes the
last, as long as ``usb_txe_n`` stays low. While the trace is armed, record
writes keep their priority in the SDRAM and no record is lost to readback,
and the readback rate is the one that the specification derives from the
controller's rules.

A usb reset discards the bytes in the bridge, those in flight and those not
yet written, together with the rest of the response, as for every command
in flight. A ``fast_clk`` reset during a trace read leaves the bytes already
in the bridge unchanged and the record being sent whole, and every record
still owed after it is sent as eight zero bytes, so the response keeps its
length. A stored record is never all zero, because its length is at least
60, so the host treats every zero record of a response as lost.

Core register bus
~~~~~~~~~~~~~~~~~

Inside the core, requests to registers behind the core domain reach
``register_block`` on a core-domain bus, and the trace unit and the
statistics answer their own address ranges on the same bus.

.. list-table:: Register bus, core domain
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``req_valid``, ``req``
     - to target
     - ``reg_request_t``: write, 16-bit word address, 32-bit data; one cycle per request
   * - ``rsp_valid``, ``rsp``
     - from target
     - ``reg_response_t``: status and read data; one cycle, exactly once per request, 1 to 300 cycles after it

A requester has at most one request outstanding. The trace unit answers
0x0040 to 0x004F and the statistics 0x1000 to 0x11FF. Other addresses in
those ranges answer ``BAD_ADDRESS``.

Where requests meet
-------------------

.. list-table:: Outcomes of colliding requests
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - rejoin slot of one port
     - a lane result and engine results for the same port in one cycle
     - one is written per cycle, the others wait on ``ready``; the order between them is free because they carry different sequence numbers
   * - rejoin slot
     - a second result for a sequence number already written
     - never happens; an assertion fails
   * - header FIFO word
     - a lane write and an engine read of the same word in one cycle
     - the read returns ``READ_WAIT``
   * - header FIFO port
     - two engines reading one port in one cycle
     - one grant per port per cycle, the priority rule above
   * - header FIFO slot
     - a release and a close of one slot in one cycle
     - the slot is freed in the next cycle
   * - window ticket
     - two ports with the same ``open_cycle``
     - the lower port is dispatched first
   * - header FIFO clock
     - ``UNIT_ENABLE`` bit 8 cleared while a window is open, tickets wait, or takes, reads or releases are in flight
     - no new window opens, everything in flight completes, and the clock stops when no slot is in use; no ticket is taken twice and no word or release is lost
   * - port clock
     - ``UNIT_ENABLE`` bit ``p`` cleared or set while frames arrive, credits return or events pulse
     - as the outcomes of a gate write give: every frame is received whole or dropped whole and counted once, and no credit, result or event is lost or repeated
   * - rejoin clock
     - ``UNIT_ENABLE`` bit 13 cleared while lanes start frames, allocate, or results, releases and credits are in flight
     - every started frame completes in order before the clock stops; the clock runs again before any lane can start a frame
   * - SDRAM bank
     - a trace write burst and a readback burst
     - the write burst goes first: a readback burst starts only while the controller holds no record and the record FIFO held none in the previous cycle
   * - SDRAM bank
     - refresh and a pending burst
     - refresh goes first when it is due
   * - SDRAM ring slot
     - a trace read of a slot that a record write of the armed capture is about to fill
     - the order is free: the read returns either the slot's old contents or the new record; the slot lies outside the valid range until the write index has passed it, which the host reads after the trace read
   * - trace read
     - a ``fast_clk`` reset while the response is sent
     - the record being sent when the bridge sees the reset is sent whole, every record after it is sent as eight zero bytes, and memory reset is set in ``TRACE_STATUS``
   * - trace read
     - a ``fast_clk`` reset before the response has started
     - status ``BUSY`` and no records, when the bridge sees the reset before it starts the read; otherwise as above
   * - response byte
     - a refusal shorter than three edges
     - the chip may take a later byte first; the take is counted in ``ORDER_ERRORS`` and the response keeps its length, with its bytes in the order the chip took them
   * - ``ORDER_ERRORS``
     - a host write and an order error
     - never in one cycle, because the bridge executes a command only after every byte of the previous response has been seen taken
   * - statistics counter
     - increments of one counter in consecutive cycles
     - each is counted
   * - statistics counter
     - a host read or clear and an increment in one cycle
     - the read returns the value before the increment, and a clear loses no later increment
   * - any register
     - a host access while the domain behind it is in reset
     - status BUSY, and a write has no effect
   * - any port
     - a transfer in the first cycle after its domain leaves reset
     - accepted normally
   * - ``DOMAIN_RESET``
     - a write that resets the usb domain
     - the response is sent before the reset takes effect
   * - ``ECC_INJECT``
     - a host write in the cycle in which the header FIFO uses the injection
     - the arm bit clears
   * - ``RX_DELAY[p]``
     - a write while the controller is busy
     - the target is replaced at once; a pulse in flight completes, then the controller steps toward the new target
   * - ``RX_DELAY[p]``
     - a write while a frame arrives on port ``p``
     - the frame is received whole, counted as a lost start, or received as a bad-FCS frame from the bytes as captured; no other port is affected
   * - ``RX_DELAY[p]``
     - a core or other domain reset during a move
     - the move continues to the target, and the register reads the controller's values after the reset
   * - trace registers
     - a host write in the cycle in which a record is stored
     - the record is handled with the settings before the write
   * - a register behind the core
     - a usb reset while its request is in the core
     - the request completes in the core and its response is discarded
