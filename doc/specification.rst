Parser prototype specification
==============================

The prototype carries the switch ASIC's two-stage packet parser on an
LFE5U-85F, speed grade 7, in the CABGA554 package. Eight RGMII ports at
1 Gb/s feed a 50 MHz core. Each port has a MAC with a speed bridge and a
front parser lane. The lane classifies every frame start and completes short
headers itself. Long or nested headers go through the port's header FIFO to a
pool of four deep parser engines. A class arbiter and an in-order rejoin
release each port's results and end records in frame order. Statistics count
them, and the trace unit writes one 8-byte record per sequenced frame into
SDR SDRAM. A host bridge on a synchronous USB FIFO carries register accesses
and trace readback.

The core (``parser_core``) is the silicon's RTL, cycle for cycle. It
instantiates generic cells for memories, clock gates, the clock divider,
synchronizers and reset synchronizers. The ECP5 cell library maps them to
block RAM, LUT RAM, clock enables and a PLL with the same ports and read
latency. Pads, DDR I/O cells, PLLs A and C and the board reset filter are in
the FPGA top (``fpga_top``). Ports, formats, registers and the host protocol
are defined in the Parser prototype interface, and the walk and the class
table in the Parse rules.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clocks
     - Function
   * - RGMII MAC with speed bridge
     - 8
     - rx_clk(p), core, tx_clk
     - DDR capture, SFD and start stamp, admission gate, crossing FIFO, frame buffer with admission, FCS and length check, 2,000-byte cut, clock-loss abort, PAUSE
   * - Front parser lane
     - 8
     - core
     - hold to 60 delivered bytes, outer walk, class, sequence number, short-class result, end record, deep window write
   * - Header FIFOs with ECC
     - 1
     - core
     - eight rings of 48 window slots with arrival cycles, status and tickets, read through an 8-to-4 crossbar
   * - Deep parser engine
     - 4
     - core
     - two walk contexts on one datapath, 8 bytes per cycle, full walk over a 256-byte window
   * - Class arbiter and in-order rejoin
     - 1
     - core
     - per-port merge of lane and engine results, reorder store of 64 entries per port, in-order release
   * - Trace trigger and capture
     - 1
     - core, fast_clk
     - record build, trigger, pre-trigger ring, record FIFO to SDRAM, readback
   * - SDR SDRAM controller
     - 1
     - fast_clk
     - 16-bit SDR, record writes, readback, refresh
   * - Host bridge, register bus, statistics
     - 1
     - usb, core
     - host command protocol, registers, RAM-based counters, two MDIO masters
   * - Clock monitor and reset control
     - 1
     - core, all
     - receive clock checks, domain reset synchronizers

MAC and speed bridge
~~~~~~~~~~~~~~~~~~~~

The receive side captures RXD and RX_CTL in IDDRX1F cells on the port's own
receive clock, strips the preamble at the SFD and samples the start stamp
there. Bytes are packed into 32-bit entries of a 16-entry LUT-RAM crossing
FIFO, whose read side is in the core domain. The core side writes each frame
into a frame buffer of 2,048 words of 36 bits, checks its FCS and length, and
hands it to the lane as bridge words. The last four received bytes are held
back, so the FCS never reaches the lane and a 64-byte frame delivers 60
bytes.

The start stamp is the count that the first of two synchronizer flops on
the receive clock samples from the Gray-coded stamp counter at the edge after
the one that takes the SFD's first nibble at the pins. The IDDRX1F cell, the
SFD compare and the capture register need three edges, over which the
synchronizer passes that value on. A frame whose SFD is taken at the pins at
time ``t`` is therefore stamped ``floor((t - t0) / 8 ns) + 1``, where ``t0``
is the counter's zero. The stamp is one tick after the SFD, within +/- 1
tick, because a transmit clock edge near the sampling edge can resolve either
way in the first flop.

The counter reads 0 from the board reset until the first ``tx_clk`` edge
after its reset synchronizer releases and counts every ``tx_clk`` edge from
there, so ``t0`` is the release edge, the second ``tx_clk`` edge after the
FPGA top releases the filtered board reset. The filter releases it at the
19th ``fast_clk`` edge from the first that samples ``board_rst_n`` high (two
synchronizer flops, 16 cycles of filter and its output register), so ``t0``
falls 190 to 206 ns after the pin rises, with no route delay.

A frame is admitted only when the buffer has room for a frame of 2,000
bytes at its start. Otherwise it is dropped whole and counted
(``admission_drop``). Every frame is ended at 2,000 bytes with the giant flag
and the rest of it is discarded until the line goes idle. A frame is
therefore delivered whole or dropped whole, and an admitted frame never
overruns the buffer. Fill level, watermarks and PAUSE frames follow the
Parser prototype interface (MAC events and PAUSE). The transmit side sends
nothing but PAUSE frames, which it streams from precomputed images.

A frame that loses its receive clock, or whose receive domain is reset,
ends with an ``eof`` word that carries ``abort`` and the bytes received so
far. Only whole words of an aborted frame are delivered.

The core side reads the crossing FIFO on the port's gated core clock and
takes an entry in every core cycle, faster than the receive side writes
them, and the frame buffer never refuses a word of an admitted frame. A
cleared port bit of ``UNIT_ENABLE`` stops admission at the receive side
before the port's gate closes (Release 1.4, Port gate), and a core reset, a
port marked down and a receive reset hold the receive side in reset instead,
so no register setting fills the FIFO. The receive side still writes a data
word only while the FIFO has room for it and keeps an entry for the frame's
end. This check is kept as a defensive path, which the MAC unit bench
(``tests/units/mac_fifo_full``) reaches below the register level. When a
word does not fit, the MAC ends the frame with an aborted end entry in its
place and discards the rest of the frame up to RX_DV low, and the frame ends
like any other aborted frame, with the whole words that crossed. A frame
whose SFD arrives while the FIFO is full is discarded whole, with no event.
The end status of a cut frame is defined in the Parser prototype interface
(Bridge word).

The receive data and control pins of each port pass through DELAYF cells
that start at 64 taps. The host sets each port's count at run time through
``RX_DELAY[p]``, and a controller in the FPGA top steps the port's five
cells together (Parser prototype interface, Receive delay control). The
count is chosen on the board by an eye scan, because the 64-tap setting
rests on assumed figures (Clock and reset plan, RGMII receive budget).

A move on port ``p`` while a frame arrives can garble that frame, because the
sampling point moves under it. The other ports are not affected. Outside a
move, a count outside the eye garbles every frame of the port in the same
way. A garbled data nibble changes the byte, and a frame garbled after its SFD
is an ordinary frame with a bad FCS: its result is released from the bytes as
received, and its end record carries ``fcs_error``. A garbled preamble or SFD
byte makes the MAC discard the start up to the next byte with RX_DV low, and
the start is counted as a lost start (``lost_start``, counter 22), with no
result and no end record.

RX_CTL passes through the port's fifth delay cell and is garbled in the same
way. The MAC takes RX_DV from the sample at the rising edge and RX_ER as the
exclusive or of the two samples of a byte, so a garbled RX_CTL gives the
outcomes below. They are those of the same fault on the line.

.. list-table:: Outcomes of a garbled RX_CTL
   :header-rows: 1

   * - RX_CTL as sampled
     - Outcome
   * - RX_DV low inside a frame
     - the frame ends at that byte with the bytes received so far as its length and ``fcs_error`` (counter 1), unless its last four bytes happen to be a right FCS. A frame that ends below 64 bytes is a runt (counter 6) with no result and no end record
   * - the two samples of a byte inside a frame differ
     - the frame carries ``rx_error`` (counter 2)
   * - RX_DV high between frames on a byte that is neither preamble nor SFD, or low inside the preamble
     - a lost start (counter 22), and the MAC discards bytes up to the next byte with RX_DV low
   * - RX_DV high again inside a frame, on a byte 0xD5 or on bytes 0x55 followed by 0xD5
     - a frame starts there and carries the rest of the frame, with ``fcs_error`` unless its last four bytes happen to be a right FCS

A sample near an edge of the eye may read either way, so any row can occur
on any byte of a frame that arrives during a move, and a frame can show
several of them. A count far outside the eye garbles every byte, so the MAC
loses every start (Clock and reset plan, RGMII receive budget).

Front parser lane
~~~~~~~~~~~~~~~~~

The lane accepts one bridge word per cycle. It holds a frame until 60 bytes
and every byte that the class rules read have arrived, or the frame has
ended. It then decides the class, allocates the port's next sequence number
and, for every class but Deep, sends the result. For a Deep frame it writes
the first 256 delivered bytes as a window into the port's header FIFO, each
word with the arrival cycles of its bytes. The end record of every sequenced
frame follows from the ``eof`` word in frame order.

The lane stalls, and the stall backs up into the frame buffer, when it needs
a window slot and none is free, when its port has 64 frames in flight in
the rejoin, or at a frame start while ``UNIT_ENABLE`` bit 13 is clear
(Release 1.4, Rejoin gate).

Header FIFOs
~~~~~~~~~~~~

Each port's header FIFO is a ring of 48 slots of 32 words. A word holds 64
data bits and 8 SECDED check bits, and a memory beside it holds the two
16-bit arrival cycles of the word. Each slot has a status entry (length, end
or abort) written when the lane closes the window, and a ticket that offers
the oldest untaken window to the dispatcher. The engines read through an
8-to-4 crossbar with one read per port per cycle. Single-bit errors are
corrected and counted, double-bit errors end the walk with class Error. The
read states, grant priority and slot release are given in the Parser
prototype interface (Window tickets, read port and release).

The header FIFOs have one clock gate, controlled by ``UNIT_ENABLE`` bit 8,
which reaches the ports through two flops, two core cycles after the
register changes. While the bit is clear, ``hf_slot_free`` is low on every
port. No lane opens a window, and no lane accepts the first word of a new
frame, because a lane starts a frame only while a slot is free. A window
that is already open is written to its close. A Deep frame that was
accepted before the bit cleared waits for its slot, and its lane stalls once
its ring is full. The stall backs up into the frame buffers, with PAUSE
frames and admission drops as for any other lane stall. Windows already in
the header FIFOs go on as usual: their tickets are offered and taken, their
words are read and their slots are released and freed.

The unit clock stops only when the bit is clear and the unit is idle, that
is no slot of any port is in use, no window word is written, no read is in
flight and the ECC event outputs are zero. The bit and the idle flags reach
the gate through flops, so the clock stops a few cycles after both hold. A
ticket, take, read or release therefore never meets a stopped clock, and
gating the header FIFOs at any cycle never repeats, loses or changes a
ticket, a window word or a result. With the engines gated as well, waiting
tickets keep the header FIFO clock running until the engines take them.
When the bit is set again, slots are offered as soon as it reaches the
ports, and the clock already runs when the first word arrives.

Deep parser engines
~~~~~~~~~~~~~~~~~~~

The dispatcher gives a window to a free walk context in the cycle after its
ticket appears, oldest ``open_cycle`` first and the lower port first on a tie. Each
engine has two contexts sharing one datapath that consumes 8 bytes per cycle.
A context whose next word reads ``READ_WAIT`` yields the datapath to the
other. A context walks from byte 0 to the end of the header chain, sends its
result, releases the slot and is free again, so a context is held until the
header ends, not the frame. A walk that stops at a header that does not fit
is released with ``FLAG_ABORT`` or ``FLAG_TRUNCATED`` as the Parse rules
give them (Header bytes). A context takes the abort from the ``aborted`` bit
of the first response that shows its window closed, because a window cut
inside its last word never reads ``READ_ABORT``.

Class arbiter and rejoin
~~~~~~~~~~~~~~~~~~~~~~~~

For each port the arbiter writes one result per cycle into the port's
reorder store at its sequence number. The rejoin releases results in
sequence order, and each end record after the result with the same sequence
number, at most one of each per port per cycle, with no backpressure. Every
end record released returns a credit to the lane, so a sequence number is
free only when both its result and its end record have left. A frame lost after its result was
released gets an aborted end record and never a second result.

Trace and SDRAM controller
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace unit joins each released result to its end record, builds the
64-bit record of the Parser prototype interface (Trace record), tests it
against ``TRACE_MATCH`` and passes it through a record FIFO into the SDRAM
ring. Pre-trigger depth, stop-when-full and readback are controlled by the
``TRACE_*`` registers. The SDRAM controller writes records in bursts with
priority over readback and refreshes on time.

Host bridge, registers and statistics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host bridge decodes the host command protocol, drives the register bus
and returns one response per command in order. Statistics counters live in
block RAM and are updated from the MAC events, the runt signal and the
released results and end records. Each port has 24 counters, so the fold
sweep has 192 slots, and the fold interval and pending-count width are
derived under Release 1.4 (Statistics fold). Two MDIO masters serve the left
and right PHYs.

Classes
-------

Every frame that is not a runt gets exactly one class. The lane decides it
from the outer walk by the first rule that applies in the Parse rules (The
front lane's class), and an engine replaces it only for Deep frames.

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Decided by
   * - 0 to 3
     - L2, ARP, IPv4, IPv6
     - the lane, at most one VLAN tag, no tunnel, no IPv4 options or IPv6 extension header
   * - 4
     - PTP event
     - the lane, message type 0 to 3 at EtherType 0x88F7 or UDP port 319, behind at most two tags
   * - 5
     - Deep
     - the lane, then the engines walk the whole chain
   * - 6
     - Error
     - a bad version or an IHL below 5 at any level, or an uncorrectable header FIFO word
   * - 7
     - L2 control
     - the lane, a bridge-filtered group address (01-80-C2-00-00-00 to 0F) or EtherType 0x8808, 0x8809, 0x888E or 0x88CC, with at most one VLAN tag and none of the Deep conditions

An IPv4 header with an IHL below 5 is class Error in the lane and at every
nesting level in the engines, and the walk ends there with a result (Parse
rules, The walk). Without this rule an engine would advance by
IHL x 4 = 0 bytes and never end. Eight such frames, one per port, would hold
all eight contexts and stop the pool.

Runts
-----

A frame with fewer than 60 delivered bytes (64 bytes on the wire with its
FCS) is a runt, whatever its end status. The lane counts it on
``runt_event`` and gives it no sequence number, no result, no end record and
no trace record. Only a frame with an allocated sequence number gets an end
record. If a runt produced an end record, the trace and statistics would
join it to the next frame's result, since it has no sequence number of its
own.

Rates
-----

Every rate is derived from the minimum frame slot on the wire and the 20 ns
core cycle.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Arithmetic
   * - minimum frame slot
     - 84 bytes, 672 ns
     - 64 frame + 8 preamble and SFD + 12 gap, at 8 ns per byte
   * - frame rate, one port
     - 1.488 Mframes/s
     - 1 / 672 ns
   * - frame rate, eight ports
     - 11.90 Mframes/s
     - 8 x 1.488
   * - core cycles per start, one port
     - 33.6
     - 672 ns / 20 ns
   * - starts per core cycle, eight ports
     - 0.238
     - 8 / 33.6
   * - bridge rate, one port
     - 200 MB/s
     - 4 bytes x 50 MHz, against 125 MB/s on the wire
   * - core datapath, eight ports
     - 12.8 Gb/s
     - 8 x 200 MB/s, against the 8 Gb/s of the ports
   * - lane cycles, minimum frame
     - 16 of 33.6
     - 60 delivered bytes in 15 words, plus at most one status-only ``eof`` word
   * - deep frames at a quarter deep
     - 2.98 Mframes/s
     - 11.90 / 4, one per engine every 67.2 cycles
   * - engine cycles, deep window of 64 bytes
     - 16, at most 25
     - four MPLS labels or ten VLAN tags, measured with two windows on an engine or one alone

The receive clocks may run 100 ppm fast and the core clock 100 ppm slow,
which raises every frame rate by 0.02% (33.6 cycles become 33.59). Every
margin in this manual covers it.

The lane takes one word per cycle, so a frame of ``n`` delivered bytes needs
at most ``n / 4 + 2`` cycles against its slot of ``(n + 24) x 0.4`` cycles.
The lane therefore keeps up with any frame size, runts included.

An engine walks each of its two contexts one step every second cycle. A step
takes two VLAN tags, one tag and the EtherType behind it, or the EtherType
alone, two MPLS labels, an IPv6 header or extension header, a UDP header with
the VXLAN header behind it, a GRE or GENEVE header with its options, or half
of an IPv4 header. The window arrives at 2.5 bytes per cycle. Tag stacks,
label stacks and chains of 8-byte extension headers take 8 bytes per step, 4
bytes per cycle. The shorter steps (the EtherType behind an even number of
tags, the last label of a stack, a GRE header without options and the PTP
byte) come at most once per header, and the shortest chain that repeats, an
MPLS label, an IPv4 header and a GRE header without options in turn, takes
28 bytes in 4 steps. Every chain therefore keeps up with the arrival of its
bytes, and a context is held about as long as its header bytes take to
arrive. The longest walk that a window can hold is any chain that reaches
its last bytes, and tag stacks, label stacks and extension chains of one
frame size load an engine within 2 cycles of each other. A GENEVE chain
takes one step more than the same chain in VXLAN (a 96-byte frame with
inner Ethernet, IPv4 and UDP kept an engine 31.4 cycles against 29.4).

The pool load is the engine cycles per deep window times the deep windows
per cycle. With every frame of ``n`` bytes and a quarter of them deep, the
pool receives 8 / (0.4 x (n + 20)) / 4 windows per cycle. The engine cycles
are the busy cycles of the pool occupancy monitor divided by the windows
started, measured with each window alone in its engine (no overlap) and with
the eight windows of a lockstep burst on the four engines, two to an engine
(overlapped).

.. list-table::
   :header-rows: 1

   * - Frame size
     - Longest walk
     - Engine cycles per window, overlapped and alone
     - Deep windows per cycle
     - Engines busy, overlapped
     - Engines busy, no overlap
   * - 64
     - 4 MPLS labels or 10 tags
     - 15.7, 24.4
     - 0.0595
     - 0.93
     - 1.45
   * - 126
     - 20 MPLS labels or 26 tags
     - 23.8, 42.5
     - 0.0342
     - 0.81
     - 1.45
   * - 190
     - 36 MPLS labels or 42 tags
     - 34.7, 64.6
     - 0.0238
     - 0.83
     - 1.54
   * - 262 and above
     - 60 tags or 54 MPLS labels
     - 48.0, 94.9
     - 0.0177 or less
     - 0.85 or less
     - 1.68 or less

Each figure is the larger of the two walks named in its row. Chains of
extension headers of nearly the same size take no more (22.6 and 39.0
cycles at 122 bytes, 33.2 and 62.5 at 186 bytes). A frame longer than 262
bytes has the same 256-byte window and no longer walk, so its load falls
with its rate. A stack of 61 tags cut at the window end (266 bytes) gives
the same load within 1%. Release 1.0 sized the pool with the shortest deep
kinds at 64 bytes (three tags with IPv4 and UDP), which take 15.0 and 22.3
cycles and load the pool with 0.89 and 1.33 engines.

The worst case at a quarter deep mixes sizes. With the short frames at the
minimum size and every deep frame at ``n`` bytes, the pool receives
8 / (3 x 33.6 + 0.4 x (n + 20)) windows per cycle. The longest walk, 60 tags
in 262 bytes, then comes at 0.0375 windows per cycle and keeps
0.0375 x 48.0 = 1.80 engines busy overlapped and 0.0375 x 94.9 = 3.56 of
the eight contexts. In lockstep bursts the dispatcher puts two windows on
every engine, and each context keeps its own step phase, so a walk loses no
cycle to sharing. This is the traffic of ``pool_quarter_deep``. A stack of
54 MPLS labels cut at the window end loads the pool as much (1.80 engines,
3.49 contexts), and 25 extension headers, GENEVE with options and an inner
Ethernet of 32 tags (248 bytes) and GENEVE over IPv6 with 104 bytes of
options load it with 1.77, 1.73 and 1.57 engines.

The pool keeps up at a quarter deep with any frame size and chain, and with
every engine on it keeps up at any deep share. Each context keeps its own
step phase, so an arriving window needs one free context and no engine
cycle. The pool's capacity is therefore its eight contexts, and the busy
fraction of an engine is not a limit, because an engine with one context in
use starts a window in the other. The contexts in use are the windows per
cycle times the cycles that a context is held, from its start to the cycle
in which its result is taken. The stages below were traced in the RTL on
port 0 under the traffic of ``pool_all_deep_64`` and ``pool_all_deep_262``,
every frame deep on all eight ports at line rate.

.. list-table::
   :header-rows: 1

   * - Stage
     - 64 bytes, 10 tags
     - 262 bytes, 60 tags
     - Set by
   * - first window word to context start
     - 2
     - 2
     - ticket flops at the port, ticket copy beside the dispatcher, plus one cycle for each older ticket
   * - start to the last window word written
     - 4
     - 73
     - the lane writes a held 64-byte frame one word per cycle, and a 262-byte window as its bytes arrive
   * - last word written to its response in the context
     - 15
     - 12
     - one read per engine per cycle shared by two contexts, the 4-cycle response, and a single read in flight while a context polls for an unwritten word
   * - last walk steps
     - 2
     - 8
     - one step every second cycle per context
   * - finish, arrival cycle read, result taken
     - 3
     - 3
     - the slot release leaves in the first of these cycles
   * - held, start to result taken
     - 24 to 26
     - 93 to 98
     -

With every frame deep at ``n`` bytes the pool receives
8 / (0.4 x (n + 20)) windows per cycle. The hold of the longest walk
measured alone (the pool load table) gives the contexts in use.

.. list-table::
   :header-rows: 1

   * - Frame size
     - Deep windows per cycle
     - Cycles held
     - Contexts in use
     - Frame slot of a port
   * - 64
     - 0.238
     - 24.4
     - 0.238 x 24.4 = 5.8
     - 33.6
   * - 262 and above
     - 0.0709 or less
     - 94.9
     - 0.0709 x 94.9 = 6.7 or less
     - 112.8 or more

A context is held for less than its port's frame slot, so it is free before
the port's next window lands, and each port has at most one window in the
pool. Eight contexts therefore serve eight ports at any deep share and any
frame size, no header FIFO fills from the deep load and no PAUSE frame is
needed. The other rows of the pool load table leave the same room (42.5 of
58.4 cycles at 126 bytes, 64.6 of 84.0 at 190 bytes). In
``pool_all_deep_64`` the engines were busy 3.57 of four on average, near the
0.238 x 15.7 = 3.74 that the overlapped engine cycles give, and the pool did
not fall behind.

The frame buffers send PAUSE frames and drop whole frames, each counted,
only when the lanes stall. A lane stalls on the pool when engines or the
header FIFOs are gated off through ``UNIT_ENABLE`` (``pool_one_engine`` runs
one engine at half deep). The header FIFOs then fill, and the stall backs up
into the frame buffers.

Latency
-------

Parser latency is counted in core cycles from ``header_cycle``, the cycle in
which the lane accepts the bridge word holding byte ``header_last``, to the
cycle in which the rejoin releases the result (Parse rules, Header cycle). It
must not exceed 100 cycles at the stated mix: all ports at line rate, frames
of any size, a quarter of them deep. Counter 20 of the statistics counts
results over the limit, and counter 21 keeps the largest latency seen.

The budget holds for a header that ends inside the first 60 bytes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Arithmetic
   * - lane hold to 60 delivered bytes
     - 18
     - ``header_last`` is at least 13, so the word of bytes 12 to 15 is accepted first, and bytes 16 to 59 take 44 x 8 ns = 352 ns = 17.6 cycles
   * - class decision and lane result
     - 3
     - decision register, header cycle fetch, result handshake
   * - wait for a context
     - 37
     - one stored window of 32 words read at one word per cycle, with the 4-cycle response, and one cycle for the ticket copy in the dispatcher
   * - walk tail and context sharing
     - 13
     - last words of the chain with the datapath shared by two contexts, with the 4-cycle response
   * - class arbiter
     - 5
     - per port
   * - rejoin release
     - 4
     - per port

A short frame takes 18 + 3 + 5 + 4 = 30 cycles, and a deep frame at most
18 + 3 + 37 + 13 + 5 + 4 = 80 cycles.

Every walk keeps up with the arrival of its bytes (Rates). A frame whose
header ends after byte 59 therefore has its last window word written within
two cycles of ``header_cycle``, its walk ends a few steps later, and the
budget covers it. A walk also ends a few cycles after its own last header
byte, or when its window closes at 256 bytes, before the next frame of its
port delivers its first byte, so the second of two deep frames in a row on a
port never waits for the first to free a context.

A short frame behind a deep frame on the same port waits only for that frame,
whose header ended at least 34 byte times (13.6 cycles) earlier.

Every path between the header FIFOs at the side edges and the pool in the
middle has a register at both ends, which sets the cycles below.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Registers
   * - read, grant to response
     - 4
     - read command beside the arbiter, block RAM address, read word beside the RAMs, crossbar register beside the engines
   * - first window word to ticket
     - 1
     - ticket flops at the port, filled from LUT RAM
   * - ticket to window start
     - 1
     - ticket copy beside the dispatcher
   * - take to the port's next ticket at the dispatcher
     - 3
     - take flop, ticket flops at the port, ticket copy
   * - walk end to slot release
     - 1
     - release flop in the engine

A port whose ticket was taken is skipped by the dispatcher for the two cycles
in which its copy still shows that ticket. A port can therefore start a
window every third cycle, against at most one deep frame every 33.6 cycles.
The rejoin drives ``lane_res_ready`` from the flop of its lane input buffer,
so a lane hands over at most one result every second cycle, against one
short frame every 16 cycles at most.

The budget rows are allowances, not measurements. In simulation the
largest latency at the stated mix was 46 cycles over 40,000 frames (the case
``line_rate_mix_long``), with the four-cycle header FIFO response and the
ticket copy. The 23 walks measured for the pool load table took at most 44
cycles in lockstep bursts of eight, and the longest walks took 33 cycles in
``pool_quarter_deep`` and 32 in ``pool_deep_pairs``. With every frame deep,
beyond the stated mix, the largest latency was 43 cycles at 64 bytes and 33
at 262 bytes.

Buffers and flow control
------------------------

Frame buffer
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Arithmetic
   * - frame buffer
     - 8 KiB
     - 2,048 words x 4 data bytes, four block RAMs of 512 x 36
   * - longest frame delivered
     - 1,996 bytes
     - 2,000 less the 4 FCS bytes held back
   * - room needed for admission
     - 2,004 bytes
     - 499 data words of a 1,996-byte frame, plus its start and end words, x 4

The admission check reserves room for the longest frame, so a frame that
starts is never cut for lack of room. A giant is delivered as 1,996 bytes
with an ``eof`` of length 2,000 and ``giant`` set.

PAUSE watermarks
~~~~~~~~~~~~~~~~

When the fill level rises above ``PAUSE_HIGH`` the MAC requests a PAUSE
frame. The bytes that can still arrive after that decision are listed below,
at 8 ns per byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Time
     - Bytes
   * - zero-quanta PAUSE frame in progress (64 + 8 + 12)
     - 672 ns
     - 84
   * - the new PAUSE frame up to its last FCS byte (8 + 64)
     - 576 ns
     - 72
   * - decision and crossing to ``tx_clk``, about 10 core cycles
     - 200 ns
     - 25
   * - cable delay of 100 m, both ways, 570 ns each (IEEE 802.3 Clause 40 link segment limit)
     - 1,140 ns
     - 143
   * - PHY pipelines, transmit and receive in both PHYs, 100 ns and 400 ns each (assumed)
     - 1,000 ns
     - 125
   * - partner reaction, 2 quanta of 512 bit times at 1000 Mb/s (IEEE 802.3 Annex 31B)
     - 1,024 ns
     - 128
   * - one partner frame begun just before the reaction ends
     -
     - 2,000
   * - start and end words of that frame, less its FCS
     -
     - 4
   * - total
     -
     - 2,581

The in-flight allowance is therefore 2.6 KiB (2,662 bytes), 81 bytes above
the sum. Bytes that arrive at line rate before the last partner frame are at
most 2,581 - 2,004 = 577, so that frame starts with at most
``PAUSE_HIGH`` + 577 bytes in the buffer and needs 2,004 bytes of room. No
frame is dropped while ``PAUSE_HIGH`` <= 8,192 - 2,662 = 5,530.

The architecture keeps the high watermark at least 4.6 KiB below full,
which is 8,192 - 4,710 = 3,482 bytes. That figure adds a 2,000-byte admission
reserve to an allowance that already contains the last partner frame, so it
is stricter than needed. It is kept as the limit for ``PAUSE_HIGH`` because
it is the stricter of the two. The defaults meet it: ``PAUSE_HIGH`` 3,072 is
410 bytes below 3,482, and ``PAUSE_LOW`` 1,024 gives 2,048 bytes of
hysteresis.

A PAUSE frame is requested only when the fill level rises through the high
mark. A lane stalled for longer than one PAUSE time (65,535 quanta, 33.6 ms)
is therefore not paused again, and the partner's frames are then dropped
whole at admission and counted. A partner that ignores PAUSE loses whole
frames in the same way.

Header FIFOs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Arithmetic
   * - window
     - 256 bytes
     - 32 words of 8 bytes
   * - slots per port
     - 48
     - 12 KiB, 48 x 256 bytes
   * - data memory per port
     - 1,536 x 72 bits
     - six block RAMs of 512 x 36 (two wide, three deep)
   * - arrival-cycle memory per port
     - 1,536 x 32 bits
     - three block RAMs of 512 x 36
   * - status and ticket memories per port
     - 48 x 10 and 48 x 22 bits
     - LUT RAM, 9 and 18 slices of 16 x 4
   * - slots in use at the stated mix
     - 7
     - a slot is held from the Deep decision until the walk ends, at most 103 cycles of arrival (256 x 0.4) and 100 of latency, with a deep frame at most every 33.6 cycles

The 41 slots beyond the stated mix absorb a run of back-to-back deep minimum
frames on one port for 41 x 33.6 = 1,378 cycles (27.6 us) while the pool
serves other ports, before the lane stalls.

Both arrival cycles of every word are kept at their full 16 bits, because
``header_cycle`` must be exact for any frame. At line rate the 256 bytes of
a window arrive within about 103 cycles of its first byte, but the arrival
of a word has no bound in general. The lane stops in the middle of a window
when its 16-pair ring is full while the window ahead of it in its deep queue
waits for a free slot, and that wait lasts as long as every slot of the port
is held. A frame from a receive clock that is slow but not yet taken down,
and the last word of an aborted frame, arrive late as well. An offset from
the open cycle or from the first byte would therefore need a full-width
escape, and no narrower form of the 32 bits is exact.

Window
~~~~~~

The window holds the first 256 delivered bytes of a Deep frame. VXLAN over
IPv6 with one outer tag, carrying IPv6 and TCP, ends at byte
18 + 40 + 8 + 8 + 14 + 40 + 20 - 1 = 147. GENEVE over IPv6 with two outer
tags, carrying inner IPv6 and TCP, needs
22 + 40 + 8 + 8 + 14 + 40 + 20 = 152 bytes before its options, so options of
up to 104 bytes fit. The largest GENEVE option field (63 x 4 = 252 bytes)
would need 404 bytes, and such a chain is released with ``FLAG_TRUNCATED``
like any chain that does not end in the window.

Trace
-----

Each sequenced frame makes one record of 8 bytes when its end record is
released. Runts make none, so the record rate never exceeds the sequenced
frame rate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Arithmetic
   * - record rate, worst case
     - 95.2 MB/s
     - 8 bytes x 11.90 Mframes/s
   * - SDRAM peak rate
     - 200 MB/s
     - 2 bytes x 100 MHz
   * - SDRAM rate at 70% efficiency
     - 140 MB/s
     - records use 68% of it
   * - SDRAM capacity
     - 33,554,432 bytes
     - 256 Mbit, 4,194,304 records
   * - capture window at the worst-case rate
     - 0.352 s
     - 33,554,432 / 95.2 MB/s, against the required 0.25 s
   * - start stamp wrap
     - 34.4 s
     - 2^32 x 8 ns

The 70% efficiency holds only when records are written at consecutive column
addresses with the row left open between bursts. The figures below assume a
part of 4 banks x 8,192 rows x 512 columns of 16 bits, with tRCD and tRP of
20 ns, tWR of 2 cycles, tRFC of 70 ns and 8,192 refreshes in 64 ms (assumed
part figures).

.. list-table::
   :header-rows: 1

   * - Overhead
     - Cycles lost
     - Share
   * - row change every 512 data cycles (1,024 bytes, 128 records)
     - 5 (tWR, precharge, tRP, activate, tRCD)
     - 1.0%
   * - refresh every 781 cycles (7.8 us)
     - 13 (tWR, precharge all, tRP, tRFC, activate, tRCD)
     - 1.7%
   * - efficiency
     -
     - about 97%

Opening and closing the row for every burst of eight beats (two records)
would give 8 data cycles in 13, 62%, below the 70% target. The controller
must therefore keep the row open. Readback bursts start only while no record
waits, one cycle late at most, as the Parser prototype interface states
(Where requests meet).

A stamp wraps after 34.4 s, far beyond the 0.352 s that a full memory holds
at the worst-case rate. At low frame rates a full memory can span more than
one wrap, and the host unwraps stamps in record order. Consecutive starts on
one port differ by at least 82 stamp ticks: 84 ticks less 0.02% for the
clock tolerances is 83.98, and sampling the counter loses up to one tick at
each of the two starts.

A record that cannot be stored is counted in ``TRACE_DROPS`` and is never
lost silently. A record counts as stored once the SDRAM controller has taken
it from the record FIFO, so every record released while the trace is armed is
either stored or counted. The Parser prototype interface (Trace capture)
lists each cause of a drop with the cycle in which it is counted.

A ``fast_clk`` reset empties the record FIFO. The records waiting in it are
counted, including those that the trace unit wrote before the core side saw
the reset, because the FIFO's read side keeps its taken count through the
reset and the write side counts the difference. These records keep the ring
indices they took, so the trigger index and the stop point never move, and
their ring slots stay unwritten. The records already stored are lost with the
SDRAM contents, as under Resets, and are not counted. Records offered while
the FIFO is down are refused, counted and given no index.

Gating the trace clock (``UNIT_ENABLE`` bit 14) stops the trace unit with its
queued records intact. An end record released while the clock is gated is
counted, and so is one whose result was released while it was gated, because
the unit never saw that result. Repeats and gate losses are judged on the
ungated clock, and the unit marks each missed result by its sequence number in
a 64 x 1 LUT RAM per port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Users
   * - ``ref_clk``
     - 25 MHz
     - board oscillator, PLL A input pin
     - PLL A
   * - ``rx_clk(p)``
     - 125 MHz, +/-100 ppm
     - PHY RXC on a PCLKT pin of the port's bank
     - DDR capture, crossing FIFO write side
   * - ``tx_clk``
     - 125 MHz
     - PLL A
     - RGMII transmit, PAUSE, start stamp counter
   * - ``fast_clk``
     - 100 MHz
     - PLL A
     - SDRAM controller, input of the core divider
   * - ``sdram_clk``
     - 100 MHz, shifted
     - PLL A, through an ODDR
     - SDRAM clock pin
   * - ``core_clk``
     - 50 MHz
     - ``fast_clk`` through the generic divider cell (PLL B in the FPGA)
     - the core
   * - ``usb_clk``, ``usb_clk_launch``
     - 60 MHz
     - USB FIFO CLKOUT through PLL C, capture and launch phases
     - host bridge

Pins, PLL inputs and I/O standards are given in the Pin and bank plan. The
core clock is made inside the core, so it never crosses the core boundary,
and the launch phase of the USB clock enters the core as a port of its own.
Block RAM is clocked by ``core_clk``, ``fast_clk`` and ``usb_clk`` alone,
because only global networks 0 to 7 can clock block RAM. The receive and
transmit clocks drive only flip-flops, LUT RAM and I/O logic. Every clock
must be on a global network in the routed design.

The divider cell is reset by the board reset only, so ``core_clk`` keeps
running through a reset of any single domain. Its ``locked`` output is high
while ``core_clk`` is defined (the generic divider gives its own reset, the
FPGA mapping PLL B's lock), and the core input ``usb_clk_locked`` is high
while the two USB phases are defined (PLL C's lock in the FPGA). Every reset
released on one of these clocks is held while its lock is low and asserted
again when the lock is lost.

Resets
------

Each clock has its own reset domain. A reset is asserted asynchronously and
released through a reset synchronizer. The board reset drives every domain,
and the host can hold each domain alone through ``DOMAIN_RESET``. The start
stamp counter is reset by the board reset alone, so stamps never run
backwards. No port accepts a transfer while the logic behind it is in reset,
and a transfer in the first cycle after a reset ends is accepted normally.

Each dual-clock FIFO is reset as one unit. A reset of either side is
carried to the other, and both sides stay not ready until both have been in
reset together.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - What the rest of the design does
   * - ``rx_clk(p)``
     - The core side of port ``p`` aborts the frame in progress, and the lane closes its open window with abort. Frames that start on port ``p`` are lost whole. The monitor's decision for port ``p`` is suspended. Other ports are not affected.
   * - core
     - Every MAC drops frames whole at their start. The transmit side sends no PAUSE frame. The host bridge answers BUSY for registers behind the core. The trace gets no records and the SDRAM keeps being refreshed, but the capture is lost, because the write index and the valid count read 0 afterwards. After the reset ``core_cycle``, sequence numbers and frame numbers start from zero and every port starts up. ``UNIT_ENABLE`` reads 0x7FFF and every clock gate is open. An MDIO frame in progress is not cut. It runs to its end on the pins, so the PHY sees whole frames only and every MDC level lasts 240 ns, and its master reads busy until then. Its result is dropped, and the read data reads 0.
   * - ``tx_clk``
     - No PAUSE frame is sent, and a PAUSE frame in progress is cut, which the partner discards for its FCS. The event that counts a PAUSE frame in counter 7 or 8 is raised two ``tx_clk`` cycles before its last byte reaches the DDR output cells and survives the reset, so a frame that the reset cuts earlier is counted in neither, and one cut within those two cycles is counted and loses its last byte. Overload drops whole frames at admission. The start stamp counter keeps running.
   * - ``fast_clk``
     - Trace records are dropped and counted in ``TRACE_DROPS``. Accesses behind the fast domain answer BUSY. The SDRAM is not refreshed, so the stored trace is lost, and the trace unit sets memory reset and restarts its valid count, armed or not. The core clock keeps running.
   * - usb
     - Commands in flight are discarded, with the response bytes held in the bridge. A request already passed to the core completes there, and its response is discarded. ``HOST_CONTROL`` and ``ORDER_ERRORS`` keep their values. A reset asked for through ``DOMAIN_RESET`` bit 11 is answered before it takes effect. Bits 0 to 10 of ``DOMAIN_RESET`` keep their values, so a domain held by the host stays held. The usb domain is also held while ``usb_clk_locked`` is low, and a loss of that lock clears ``DOMAIN_RESET``, ``HOST_CONTROL`` and ``ORDER_ERRORS`` and drops the readback's link, as the board reset does, so a domain held by the host is released.
   * - board
     - Every domain and the start stamp counter are reset, and every receive delay returns to 64 taps.

The receive delay controllers run on the ungated ``core_clk`` with their own
reset, which only the board reset and a loss of the core clock's lock assert
(``delay_rst_n``). A move in
progress continues through the reset of any single domain, the core domain
included, and every tuned count survives it. While the board reset is
asserted the controllers hold ``LOADN`` low, which returns the cells to 64
taps, and the targets return to 64. The count therefore reads 64 after
every board reset, whatever was written before it.

Edges after a release are counted from the edge of the domain's clock after
which its synchronized reset is high, which is edge 0. Edge 1 is the first
edge at which the logic behind the port runs.

A frame whose preamble starts at edge 1 of ``rx_clk(p)`` after a receive
reset is received whole. The core restarts the crossing FIFO while the
receive domain is still held, so only ``rx_rst_n`` ends at edge 0. The
IDDRX1F registers and the line register of ``mac_rx`` have no reset, and the
state machine, which leaves reset discarding, sees the pins of edge ``n`` at
edge ``n`` + 3. It therefore goes idle at edge 1 and takes the first preamble
byte at edge 4. A frame whose preamble is already on the line at edge -2 is
discarded whole, and one that starts at edge -1 or 0 is received.

A PAUSE request that is pending when a transmit reset ends cannot be taken at
edge 1 of ``tx_clk``. Its synchronizer samples the request from edge 1 and
passes it on at edge 2, but the reset also restarts the PAUSE image handshake
on both sides, and no frame starts without a valid image. Counting
``core_clk`` edges after ``tx_clk`` edge 0 as well, the core side of the
handshake leaves reset at ``core_clk`` edge 2, computes the image FCS in 60
cycles and publishes it at ``core_clk`` edge 63. The publish toggle passes
two synchronizer stages, the image is copied at the third ``tx_clk`` edge
after ``core_clk`` edge 63, and the request is taken at the fourth. A
``tx_clk`` edge at the same time as ``core_clk`` edge 63 is not counted.
This is ``tx_clk`` edge 159, 160 or 161 after the release (1.27 to 1.29 us),
depending on the phase of the two clocks. On the board these crossings are
asynchronous, so two edges that close together can resolve either way and
move the take by one edge. TX_CTL rises three edges after the take, and the
frame is counted in ``pause_sent`` as any other.

Clock loss and return
---------------------

The core measures each receive clock against ``core_clk``. A three-bit
counter on ``rx_clk(p)``, which has no reset, makes an activity toggle that
changes every 4 receive cycles (32 ns), and a synchronizer carries it into
the core. A port that is down has its receive domain held in reset, so its
partial frame takes the abort path above. The rejoin releases its entries,
and the port resumes without a device reset. No other port is involved.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - start
     - after a core reset every port is up
   * - stop detector
     - a port whose clock is stopped is taken down within 16 core cycles, that is 16 cycles with no toggle change
   * - frequency check
     - a window of 65,536 core cycles (1.31 ms) counts toggle changes, 40,960 at 125 MHz, and the port is in band when the count is 40,960 +/- 12
   * - out of band
     - a port is taken down at the end of a window whose count is out of band, so a port out of band from a core reset is down at the first window end
   * - return
     - a port that went down returns only after one full window that is in band and never stopped
   * - host reset
     - while the host holds a receive domain in reset, the monitor keeps that port's decision, and a window that overlaps the hold does not bring it up

Starting with every port up avoids holding all receive domains in reset for
the first 1.31 ms after each core reset. A stopped clock is caught by the
stop detector anyway, and a wrong frequency at the first window end.

The band is set so that a good clock stays up and an accepted clock never
exceeds the receive clock constraint of 125.0625 MHz (+500 ppm). The count
is uncertain by up to 2 (the sampling phase at each window end and the
synchronizer), and the core clock is assumed within +/-100 ppm.

.. list-table::
   :header-rows: 1

   * - Case
     - Arithmetic
     - Result
   * - receive clock +100 ppm, core clock -100 ppm
     - 200 ppm of 40,960 is 8.2, plus 2
     - 10.2 <= 12, kept up
   * - largest accepted clock
     - (12 + 2) / 40,960 = 342 ppm, plus 100 ppm of core error
     - 442 ppm < 500 ppm, within the constraint
   * - receive clock +0.8%
     - 328 changes too many
     - taken down

A running clock changes the toggle every 1.6 core cycles, so the stop
detector never trips on a clock in band.

Crossings
---------

Every crossing between clock domains, its synchronizer and its routed-delay
bound are listed in the Clock and reset plan. All crossings are treated as
asynchronous except the paths between the two phases of PLL C. Release 1.4
adds three per port: the admission request into ``rx_clk(p)``, and its echo
and the Gray count of frames dropped while disabled back into the core.

The capture (``usb_clk``) and launch (``usb_clk_launch``) phases of PLL C
have a fixed phase relation, and the FREQUENCY constraint does not express
it. Every path between them must be listed in both directions. Each routed
delay ``d`` is bounded by the actual edge separation ``s``, from the
launching edge to the next capturing edge, with the clock-to-output time,
setup time, hold time and clock skew of the report, and the period
``T`` = 16.7 ns:

* for setup, ``t_co + d + t_su + t_skew <= s``
* for hold, ``t_co + d >= t_h + t_skew - (T - s)``

When launch follows capture by 90 degrees, a path from the capture phase to
the launch phase has ``s`` = 4.2 ns. A bound of the smaller period (16.7 ns)
would pass a 10 ns route there, which fails by more than 5.8 ns. The same
path in the other direction has ``s`` = 12.5 ns.

Resources
---------

The customer's estimates total 52,400 LUTs, 130 block RAMs and no
multipliers. The block RAM count that follows from the formats is larger.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - From the formats
     - Arithmetic
   * - MACs
     - 32
     - 32
     - 8 x four 512 x 36 for the 8 KiB frame buffer
   * - lanes
     - 8
     - 0
     - the hold ring and the arrival cycles of the lane fit in LUT RAM
   * - header FIFOs
     - 48
     - 72
     - 8 x (6 data + 3 arrival cycles), with the 48-entry status and ticket memories in LUT RAM
   * - engines
     - 8
     - 4
     - one 64 x 32 arrival-cycle store per engine
   * - rejoin
     - 16
     - 32
     - 8 ports x four 36-bit columns for 64 entries of 88-bit ``parse_t`` and 32-bit stamp
   * - trace, SDRAM controller, host bridge
     - 18
     - 18
     - estimates kept
   * - total
     - 130
     - 158
     - of 208, 76%

Every rejoin port writes and reads its store in the same cycle, so two ports
cannot share a block RAM, and 120 bits take four columns of 36. The stamps
stay in block RAM. In LUT RAM they would free 8 block RAMs for about 1,000
LUTs (32 slices of 16 x 4 and a 4-to-1 read select per port), and LUTs are
the scarcer of the two.

The LUTs of the core units follow from their datapaths. The figures below
are LUT4 cells plus two per carry cell in a synthesis of each unit alone with
the project flow, and LUT RAM slices are counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesis
     - Largest parts
   * - front lane
     - 1,100
     - 1,330
     - three class walks for no, one and two tags (670), hold words, ring and result path
   * - header FIFOs
     - 3,200
     - 11,843
     - 8-to-4 crossbar of 116-bit words (2,784), eight port rings with their release bits (2,848), block RAM depth selects (1,712), SECDED with 4 decoders and 8 encoders (1,580), status and ticket reads (560)
   * - deep engine
     - 2,600
     - 2,639
     - two-context walk step and state, byte extraction at the cursor (368), size checks
   * - rejoin
     - 3,000
     - 4,164
     - lane or engine write select and lap marks of 8 ports, engine result bus, end queues (392)

The crossbar and the error correction alone take 4,364 LUTs, more than the
whole header FIFO estimate. The ECP5 block RAM cell adds read-collision logic
to every RAM that the generic cell does not need, because a read of a word
written in the same cycle is undefined there. It accounts for 1,048 LUTs and
1,872 flops of the header FIFOs and 1,072 LUTs and about 2,000 flops of the
rejoin in the figures above.

Release 1.1
-----------

The second release adds GENEVE (UDP port 6081) to the deep engines and the L2
control class (code 7) to the front lanes, as the Parse rules give them. No
other unit changes, and every target of this manual holds unchanged. Each
changed unit may grow by no more than a tenth of its release 1.0 size,
measured by the same out-of-context synthesis on both releases with the same
tools, and gains no block RAM or multiplier.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0, LUTs
     - Limit, LUTs
   * - front parser lane
     - 1,330
     - 1,463
   * - deep parser engine
     - 2,639
     - 2,902

The limit is the release 1.0 figure times 1.1, rounded down (2,639 x 1.1 =
2,902.9). GENEVE takes tunnel code 5 and flag bit 7. Layer kinds 14 and 15
and tunnel codes 6 and 7 stay free. The window limit for GENEVE options is
given under Window. A larger window would double the header FIFO data
memories to 96 block RAMs and does not fit beside the rest of the design.

The deep engine's tag step takes two tags per step, so that a tag stack
keeps up with its window as the other chains do (Rates).

The L2 control rule reads the destination address and the outer EtherType,
which the lane holds when it decides, so the lane's hold and latency do not
change. A frame to a control address that needs more than the lane can walk
meets a Deep rule first.

Release 1.3
-----------

The fourth release reads the trace back at the rate of the USB FIFO chip and
tells the host which records of the ring are valid. Every target of this
manual holds unchanged, no block RAM is added, and ``VERSION`` reads
0x00010003.

Readback rate
~~~~~~~~~~~~~

The bridge streams a response byte at every usb cycle and rests on an
assumed part figure, that the chip's ``usb_txe_n`` stays high for at least
three edges once it rises. The Parser prototype interface (Response
streaming) gives the write rules. The flag that tells the bridge whether a
byte was taken is three edges old, so a refused byte is followed by two more
writes that the assumption makes refused as well. The bridge launches the
refused byte again when it sees the flag low, and that write reaches the chip
at the fourth edge after the refused run. The next byte is launched when
that take is seen and reaches the chip three edges later, so a run of n
refused edges leaves n + 5 edges without a take. A chip that holds its flag
high for one or two edges breaks the assumption, and the order check counts
every byte that it takes early.

The bridge keeps every byte from the oldest one not seen taken in a replay
buffer of four bytes, which holds the three writes in flight and the byte
presented next. A byte seen taken frees its entry for the source in the same
cycle. Each write carries a flag that tells whether it was launched alone,
and while the bridge recovers from a refusal, a take of a write launched
without it is an order error. The taken byte then leaves the buffer, and the
one or two refused bytes ahead of it move up by one entry, so the byte that
is launched alone is still the oldest one not taken. A usb reset empties the
buffer, and a ``fast_clk`` reset leaves it unchanged.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Arithmetic
   * - bytes of a 4,096-record trace read
     - 32,770
     - 2 header bytes and 8 x 4,096
   * - usb cycles allowed, trace not armed
     - 34,000
     - at least 57.8 MB/s at 60 MHz
   * - cycles left for the start and the gaps
     - 1,230
     - 34,000 - 32,770
   * - records needed from the SDRAM
     - 7.5 M/s
     - one record every 8 usb cycles
   * - records the SDRAM gives with no writes
     - up to 25 M/s
     - one burst of four beats per record at 100 MHz

The SDRAM therefore keeps up while the trace is not armed, with rows changed
every 128 records and refreshes every 7.8 us. The usb side must take one
record from the readback FIFO every 8 cycles without a gap between records,
so the next record waits in the FIFO's output register while the bridge sends
the current one. A ``fast_clk`` reset turns that waiting record into eight
zero bytes like every other record still owed.

While the trace is armed at the worst-case packet rate, record writes take
47.6% of the SDRAM data cycles (11.90 M records/s x 4 beats) and keep their
priority. A read burst starts only while no record waits, and a write
follows a read by at least 8 cycles, so each read that a record meets costs
that record up to 8 cycles. Reads and writes also meet in one bank at
different rows, and each such meeting costs a precharge and an activate. The
readback rate therefore depends on how the records of the eight ports are
spread in time. ``scripts/readback_rate.py`` models the controller's command
rules cycle by cycle (bursts, the read-to-write gap, row changes, the
look-ahead activate, refresh and the rule that reads wait for an empty
record FIFO) with reads started far from the write index, and gives the
figures below.

.. list-table::
   :header-rows: 1

   * - Records of the eight ports
     - Readback, records/s
     - Readback, MB/s
     - With the usb side's limit, MB/s
   * - evenly spread, one every 8.4 cycles
     - 5.11 M
     - 40.9
     - 40.9
   * - in pairs of ports
     - 5.33 M
     - 42.6
     - 42.6
   * - in fours
     - 8.82 M
     - 70.6
     - 60.0
   * - all eight together
     - 10.81 M
     - 86.5
     - 60.0
   * - random phases (three draws)
     - 7.16 M to 7.94 M
     - 57.3 to 63.5
     - 55.3 to 57.9

Evenly spread records leave the fewest gaps, so the readback rate while
armed at the worst-case packet rate is at least 40.9 MB/s, and a trace read
of 4,096 records takes at most about 48,100 usb cycles. Ports whose frames
drift against each other, as on a board, give 55 to 58 MB/s. No record is
lost at any of these rates, because reads never delay a record by more than
one read burst and its gap.

Trace validity
~~~~~~~~~~~~~~

The SDRAM is initialized again after a ``fast_clk`` reset, so every record
stored before it is lost, and the slots of records cut from the record FIFO
are never written. The trace unit therefore keeps a valid count beside its
write index in the core, with a memory reset bit in ``TRACE_STATUS``, as the
Parser prototype interface (Valid records) defines them. Both are kept in
the core because the write index is, so a core reset clears both together
and the two can never disagree. The core side already sees the record FIFO's
flush and relink, so no new crossing is needed. A count kept on the fast
side would survive a core reset that clears the write index, and would count
records of an old capture that waited in the record FIFO through the SDRAM's
start-up.

Release 1.4
-----------

The fifth release lets the host turn ports and units off and on through
``UNIT_ENABLE`` while traffic runs. Every gate stops its unit only at an
idle point, so a write of ``UNIT_ENABLE`` in any cycle loses, repeats or
changes no frame, result, credit, event or counter. The only frames that a
gate costs are those that arrive at a stopped port, which are dropped whole
and counted in statistics counter 23 (frames dropped while disabled). Every
target of this manual holds unchanged, no block RAM is added, and
``VERSION`` reads 0x00010004.

.. list-table:: Clock gates
   :header-rows: 1

   * - Unit
     - ``UNIT_ENABLE`` bit
     - The clock stops when
   * - port ``p``, the MAC core side and the lane
     - ``p``
     - the bit is clear, the receive side admits no frame and the port is idle (Port gate)
   * - header FIFOs
     - 8
     - the bit is clear, no slot is in use, no window word is written, no read is in flight and the ECC outputs are zero (Header FIFOs)
   * - engine ``e``
     - 9 + ``e``
     - the bit is clear and neither context of the engine holds a window, and no read is in flight
   * - rejoin
     - 13
     - the bit is clear, no lane holds a frame that is started and not yet sequenced or a frame in flight, and nothing is in flight inside the rejoin (Rejoin gate)
   * - trace
     - 14
     - the bit is clear, at once; records that the stopped unit misses are counted in ``TRACE_DROPS`` (Trace)

Each gate is driven by a flop on the ungated core clock, and each clock
runs again as soon as its bit is set. The Parser prototype interface gives
the cycles (Gate stop sequence) and the register that shows each gate
(``GATE_STATUS``).

Port gate
~~~~~~~~~

Each port has a gate controller in ``mac_port`` on the ungated core clock.
Its gate flop ``unit_run`` enables the clock of the MAC's core side and of
the port's lane, so the bridge words between the two never cross a gate.
``enable`` is the port's registered copy of its ``UNIT_ENABLE`` bit, and
``unit_clocked`` is ``unit_run`` one cycle late, high in every cycle whose
starting edge clocked the port.

A cleared bit is a stop request. The controller passes it to the receive
side as the admission request ``admit``, a core flop that follows
``enable && unit_run``. The receive side takes ``admit`` through a two-flop
synchronizer on ``rx_clk(p)``, reset to 0 by ``link_rst_n``, and looks at it
at each SFD. A frame whose SFD arrives while the synchronized request is low
is discarded whole (state ``DISCARD``) and counted in a 4-bit Gray count
``drop_gray``, which ``link_rst_n`` resets like ``lost_gray``. A frame
already in progress is received to its end. The receive side returns the
request that it uses through three ``rx_clk`` flops (``admit_echo``), and the
core takes the echo through a two-flop synchronizer (``echo_sync``).
``admit`` changes only while ``echo_sync`` equals it or ``link_enable`` is
low. The request and its echo thus form a four-phase handshake, and no
level is missed however briefly a bit is cleared or set. The three echo
flops delay the echo past the write-pointer update of the start entry of
every frame that was admitted under the old request, so a frame admitted
before the stop is visible in the core, as an entry of the crossing FIFO or
as a frame in progress, by the time ``echo_sync`` reads 0.

``stop_ready`` is a flop on the ungated clock. It is set at the edge after a
cycle in which all of the following hold:

* ``enable`` and ``admit`` are low, and ``echo_sync`` or ``link_enable`` is
  low, so the receive side admits no frame;
* the crossing FIFO is empty or ``link_enable`` is low;
* the frame writer waits for a start (``WAIT_START``) with no end pending,
  the frame buffer and the bridge output queue are empty, and no frame event
  of ``mac_buffer`` is high;
* the lane is idle (``lane_idle``).

``lane_idle`` is a combination of the lane's flops. It holds when the lane
has no frame (``frame_valid`` and ``in_frame`` low), its deep queue holds no
window and no window word or close waits in its output flops, its in-flight
count is 0, and no allocation, decision, result (``res_valid`` or the skid
register), end record stage or runt pulse is set. The window terms are
needed because an engine may finish a short header chain, and the frame's
credit return, while the rest of a 256-byte window that waited for a slot is
still being written. An in-flight count of 0 means that every credit has
returned, so no frame of the port is left in the engines or the rejoin.

``unit_run`` follows ``enable || !stop_ready``. The gate therefore closes
one cycle after ``stop_ready`` is set, and the last edge that it lets
through finds the port idle, so the port changes nothing while it is closed.
Setting the bit opens the gate at the next edge, because ``unit_run``
follows ``enable`` directly, and ``admit`` rises a cycle later, once the gate
is open. Admission resumes at the first SFD after the receive side sees it.
A bit set again before the gate has closed cancels the stop. ``unit_run``
never fell, and ``admit`` rises again as soon as its handshake allows, so a
frame whose SFD arrives in between is dropped whole and counted like any
frame that meets a stopped port.

A port that is down, or whose receive domain is held in reset, has
``link_enable`` low, so its receive side admits nothing and the echo and
FIFO terms of the stop condition hold. Its gate closes once the core side
and the lane are idle. The link restart (``rx_seen``, the settle count,
``link_enable`` and their synchronizers), the crossing FIFO's read pointer
(``read_binary``, ``read_gray``) and write-pointer synchronizer, the
synchronizers and catch-up counts of ``lost_gray`` and ``drop_gray``, and the
synchronizers of the PAUSE toggles from ``tx_clk`` run on the ungated core
clock. The read pointer returns to 0 while ``link_enable`` is low and
advances with ``take`` only at an edge that the gate lets through. A port
gated while down therefore restarts its crossing FIFO as soon as its clock
returns, counts every frame that then arrives as dropped while disabled, and
receives again once its bit is set. ``admit`` may change freely while
``link_enable`` is low, because the receive side's synchronizer and echo are
held at 0, and the handshake starts again from 0 after the restart. The
receive side takes a request of 1 two ``rx_clk`` edges after ``link_rst_n``
ends, before it can take the first preamble byte (Resets), so the first
frame after a restart is admitted.

A port whose frames cannot complete stays stopping. With bit 8 clear its
lane starts no frame and a Deep frame waits for a slot, with every engine
gated its Deep windows wait for a context, and with bit 13 clear its lane
starts no frame. The frame buffer, the lane or the in-flight count then keeps
the stop condition false until the unit is enabled again, and
``GATE_STATUS`` shows the port as stopping. Other ports are not affected,
because each controller reads only its own port.

A core reset sets ``UNIT_ENABLE`` to 0x7FFF and resets ``unit_run``,
``unit_clocked`` and ``admit`` to 1, so every gate is open after it, whether
the port was stopping or gated, and ``GATE_STATUS`` reads 0.

Rejoin gate
~~~~~~~~~~~

Each lane takes its own registered copy ``rejoin_open`` of the registered
bit 13 and accepts the first word of a frame only while it is high, besides
``hf_slot_free`` and the in-flight bound. With bit 13 clear the lanes
therefore stall at their next frame start as they do with bit 8 clear, and
the stall backs up into PAUSE frames and counted admission drops. Every
frame already started completes: it is sequenced, its result and end record
are released in order and its credit returns.

A lane allocates a frame's sequence number only once 60 bytes are held, up
to about 24 cycles after the frame's first word, so the rejoin's own state
cannot show that an allocation is coming. Each lane therefore reports
``sequence_busy``, a combination of flops that holds while a frame is
started and not yet sequenced (``frame_valid && !decided``), while its
in-flight count is not 0, and while an allocation, decision, result or end
record is in its output registers. The rejoin's run flop, on the ungated
clock and reset to 1, follows

``run <= gate_enable || on_1 || on_2 || busy_reg``

where ``on_1`` and ``on_2`` are ``gate_enable`` one and two cycles late, and
``busy_reg`` is a flop of any lane's ``sequence_busy`` or of anything in
flight inside the rejoin (held lane or engine results, ``read_valid``,
``result_valid``, a non-empty end queue, ``end_pipe_valid``, ``end_valid``
and ``credit``). ``rejoin_clocked`` is ``run`` one cycle late.

A lane's copy of the bit falls a cycle after ``gate_enable``, so a lane can
accept a frame start in the cycle in which ``gate_enable`` falls. That frame
sets ``sequence_busy`` in the next cycle and reaches the run flop through
``busy_reg`` one cycle later, and ``on_1`` and ``on_2`` keep the clock
running over exactly those two cycles. Once no lane can start a frame and
none holds one, the edges that the closing gate still lets through change
nothing. When the bit is set, ``run`` rises at the next edge, a cycle before
any lane's ``rejoin_open``. A lane needs at least 15 cycles from a frame's
first word to its allocation (15 bridge words for 60 bytes), so the rejoin
clock runs long before anything can reach it. The gate opens from the bit
itself and never from an allocation, because an allocation seen through a
registered enable would come a cycle too late.

Every gate boundary
~~~~~~~~~~~~~~~~~~~

Each signal below leaves a gated unit for logic on another clock or another
gate. A pulse can still rise at the last edge that a closing gate lets
through (a synchronizer's second flop, a toggle from ``tx_clk``), so an idle
check alone cannot keep every pulse low. Each signal is therefore made safe
in one of three ways: it is qualified at its consumer with the clocked flag
of its gate, so that a value held over a closed gate is taken once; it is
made on the ungated clock; or the gate cannot close while the signal can be
high, by a term of the gate's idle condition. ``unit_clocked[p]`` is the
clocked flag of port ``p``, ``rejoin_clocked`` that of the rejoin and
``ticked`` that of the trace unit.

.. list-table:: Signals that leave a gated unit
   :header-rows: 1
   :widths: 24 20 56

   * - Signal
     - From, to
     - Why it is neither held nor lost
   * - ``frame_ok``, ``fcs_error``, ``rx_error``, ``giant``, ``abort``, ``admission_drop``
     - MAC core side (port ``p``), statistics
     - qualified with ``unit_clocked[p]`` at the statistics input, and the stop condition waits until no frame event is high
   * - ``runt_event``
     - lane ``p``, statistics
     - qualified with ``unit_clocked[p]``, and ``lane_idle`` waits for the runt pulse
   * - ``lost_start``
     - ``lost_gray`` from ``rx_clk(p)``, statistics
     - made on the ungated core clock, which synchronizes the Gray count and catches up one event per cycle
   * - ``disabled_drop``
     - ``drop_gray`` from ``rx_clk(p)``, statistics
     - made on the ungated core clock like ``lost_start``, so the count is caught up however long the gate stays closed
   * - ``pause_sent``, ``zero_pause_sent``
     - PAUSE toggles from ``tx_clk``, statistics
     - made on the ungated core clock from the synchronized toggles
   * - ``xoff``
     - frame buffer (port ``p``), transmit side
     - a level; the frame buffer is empty when the gate closes, so the held value is the one that the empty buffer gives
   * - PAUSE image publish and image fields
     - MAC core side (port ``p``), transmit side
     - a toggle handshake; a closed gate only delays the next publish, and the transmit side keeps the last image it copied
   * - ``read_gray``
     - crossing FIFO read pointer, receive side
     - made on the ungated core clock, advanced by ``take`` only at an edge that the gate lets through
   * - bridge words (``bw_valid``, ``bw``, ``bw_ready``)
     - MAC core side, lane
     - both sides are on the same gate (``unit_run[p]``), so every edge clocks both or neither
   * - ``hf_write``, ``hf_word``, ``hf_close``
     - lane ``p``, header FIFOs
     - the port gate cannot close while the lane holds a window (``lane_idle``), and the header FIFO gate cannot close while a slot of the port is in use or a word is written
   * - ``alloc_valid``, ``alloc``
     - lane ``p``, rejoin
     - qualified with ``unit_clocked[p]`` at the rejoin; ``sequence_busy`` holds from the frame's start, so the rejoin runs
   * - ``lane_res_valid``, ``lane_res``, ``lane_res_ready``
     - lane ``p``, rejoin, both ways
     - the transfer counts only when both edges pass: the rejoin takes ``lane_res_valid && unit_run[p]``, the lane sees ``lane_res_ready && run``
   * - ``lane_end_valid``, ``lane_end``
     - lane ``p``, rejoin
     - qualified with ``unit_clocked[p]``; the frame is in flight, so ``sequence_busy`` keeps the rejoin running
   * - ``credit``
     - rejoin, lane ``p``
     - the lane counts it only with ``rejoin_clocked``; ``lane_idle`` needs an in-flight count of 0, so the port gate is open whenever a credit can come, and ``busy_reg`` keeps the rejoin running while one is set
   * - ``ticket_valid``, ``ticket``
     - header FIFOs, dispatcher (ungated)
     - a ticket exists only for a slot in use, and the header FIFO gate cannot close while a slot is in use
   * - ``rd_valid``, ``rd_request``; ``rsp_valid``, ``rsp``
     - engine ``e``, header FIFOs, both ways
     - an engine reads only a window it has taken, whose slot is in use, and the header FIFO gate cannot close while a read is in flight (grant pipeline and held response); the engine gate cannot close while a request or response is outstanding (``busy``)
   * - ``eng_res_valid``, ``eng_res``, ``eng_res_ready``
     - engine ``e``, rejoin, both ways
     - a context that holds a result keeps its engine busy, and its frame is in flight at its lane, so ``sequence_busy`` keeps the rejoin running
   * - ``release_valid``, ``release_slot``
     - engine ``e``, header FIFOs
     - the release leaves while its context is finishing (``busy``), for a slot that is still in use
   * - ``hf_slot_free``
     - header FIFOs, lane ``p``
     - a level from the port's own copy of bit 8 and its ring fill; it is low while the header FIFO clock is stopped, and a freed slot shows as soon as the clock runs
   * - ``result_valid``, ``result``, ``end_valid``, ``end_rec``
     - rejoin, statistics and trace
     - the statistics take them only with ``rejoin_clocked``; the trace unit judges repeats by sequence number on the ungated clock (Trace); ``busy_reg`` keeps the rejoin running while either is set
   * - trace records
     - trace unit, record FIFO write side (ungated)
     - qualified with ``ticked``; a record that the gated unit misses is counted in ``TRACE_DROPS``
   * - ``ecc_fixed_event``, ``ecc_fatal_event``, ``ecc_inject_done``
     - header FIFOs, register block (ungated)
     - the header FIFO gate cannot close while any of them is set

A pulse that the last edge of a closing gate raises is counted in the cycle
after that edge, the one cycle in which the clocked flag is high, and never
again while it is held.

Statistics fold
~~~~~~~~~~~~~~~

Every counter has a free-running pending count, and a sweep folds each into
its block RAM word in turn. The word keeps the pending value seen at the
last fold, so the difference is what was added. Counter 23 takes the sweep
from 184 to 192 slots. Event counts and class counts are kept as LFSR
states, so a count costs one LUT instead of a carry chain, and the
difference is taken modulo the number of states. The pending counts widen
from 8 bits to a 9-bit LFSR (x^9 + x^5 + 1) for every event count and every
class count.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Arithmetic
   * - sweep slots
     - 192
     - 8 ports x 24 counters
   * - host accesses
     - at most one fold slot in four cycles
     - one request outstanding, and each takes one slot
   * - fold interval
     - at most 256 cycles
     - 192 x 4 / 3
   * - events per fold, one count
     - at most 256
     - one event per cycle
   * - 8-bit LFSR, release 1.3
     - resolves 254
     - 255 states, too few
   * - 9-bit LFSR
     - resolves 510
     - 511 states, 254 to spare
   * - bytes per fold
     - at most 512,000
     - 2,000 bytes per cycle x 256, within the 20-bit byte count (1,048,576)
   * - counter words
     - 192 of 256
     - the same block RAM

Lost starts and drops while disabled are caught up at one per cycle, the
fastest any count moves, so they fit the same bound. The clearing pass after
a core reset takes 192 cycles.

The counter to be folded is registered a cycle ahead: the fold select
register takes the selection that the request and sweep registers will make in
the next cycle, and the class count to fold is registered beside it, its three
bits taken from the low bits of the counter index (11 is 3 modulo 8), so that
the counter read address, each port's count select and the class counts' LUT
RAM read all start at a register. The sample, the words written and the
responses are those of the release 1.4 unit in every cycle; the statistics
cycle-equivalence bench compares the two on the same random inputs
(``tests/units/statistics_equiv``).

The full crossing FIFO
~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 cut of a frame by a full crossing FIFO is kept as a
defensive path (MAC and speed bridge) and covered by the MAC unit bench
(``tests/units/mac_fifo_full``). No register setting reaches it now, because
a port stops admission before its gate closes and the gate opens before
admission resumes. The case ``fifo_full_cut`` keeps its traffic, and its
expectation follows this release: the frame in progress when port 2's bit is
cleared completes whole, and later frames of port 2 are dropped and counted
as dropped while disabled until the bit is set again.

Corrections to the architecture
-------------------------------

The figures below differ from the Packet parser prototype architecture. Each
is settled here, and no requirement is eased.

.. list-table::
   :header-rows: 1

   * - Subject
     - Architecture
     - Settled
     - Arithmetic
   * - SDRAM rate
     - 200 MB/s at 100 MHz, 70% efficiency
     - correct, with the row kept open
     - 2 bytes x 100 MHz = 200 MB/s, about 97% with open rows, 62% with a row per burst
   * - start stamp wrap
     - longer than the 0.25 s window
     - correct
     - 2^32 x 8 ns = 34.4 s
   * - stamp spacing on one port
     - at least 84 ticks
     - at least 82 ticks
     - 84 x (1 - 0.0002) = 83.98, less one tick of sampling
   * - monitor band
     - 125 MHz +/- 500 ppm, measured against the core clock
     - 40,960 +/- 12 changes, +/-293 ppm of the core clock
     - 500 ppm measured plus 100 ppm of core error accepts 125.075 MHz, above the 125.0625 MHz constraint
   * - lane cycles per minimum frame
     - 16
     - at most 16
     - 15 data words and one status-only ``eof`` word, against 33.59
   * - lane hold budget
     - 13 cycles with the decision
     - 21 cycles
     - 44 bytes x 8 ns / 20 ns = 17.6, rounded up, plus 3
   * - deep latency total
     - 69 cycles
     - 80 cycles
     - 18 + 3 + 37 + 13 + 5 + 4, within 100
   * - hold to 64 bytes
     - 64 bytes
     - 60 delivered bytes
     - the FCS is held back, 64 - 4
   * - end records
     - every frame that reached the lane
     - every sequenced frame
     - a runt's end record would join the next frame's result
   * - PAUSE distance below full
     - 4.6 KiB
     - kept as the register limit, 2.6 KiB is sufficient
     - 2,581 bytes in flight, and 8,192 - 4,710 = 3,482 >= 3,072
   * - header FIFO block RAMs
     - 48
     - 72
     - 1,536 x 32 arrival bits per port take three more block RAMs
   * - rejoin block RAMs
     - 16
     - 32
     - 88 bits of ``parse_t`` and a 32-bit stamp need four 36-bit columns per port
   * - GENEVE with options in 256 bytes
     - covered
     - options up to 104 bytes
     - 256 - 152 = 104, while the option field can reach 252
