Reference model
===============

The reference model is a Python package (``refmodel``, standard library only,
Python 3.11) that turns a case file into stimulus and expected results for the
top-level testbench. For every frame of a case it builds the wire bytes with
their FCS, works out the end status that the MAC must report, runs the parse
walk and the lane's class rules of the Parse rules manual, and decides whether
the frame may be lost around a reset or a clock loss. It also writes the
commands that the host sends through the USB FIFO, with the responses, trace
records and statistics they must return, and after a run its host checker
judges what came back. The output formats are those of the Case files manual,
with the additions listed under Decisions.

Everything is drawn from one ``random.Random`` seeded with the case's
``seed``, in a fixed order, so a case always gives the same files.

Running
-------

.. code-block:: sh

   python3 -m refmodel gen tests/cases/smoke.toml build/cases/smoke
   python3 -m refmodel gen-all tests/cases build/cases
   python3 -m refmodel check-host build/cases/smoke
   python3 scripts/run_unit_tests.py

``gen-all`` generates every ``*.toml`` of the folder into a subfolder of the
same name and prints one summary line per case. A case that cannot be read or
built prints an error, the others are still generated, and the exit status is
non-zero. ``make cases`` runs ``gen-all``.

Package
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``codes``
     - class, layer, tunnel, flag and trace codes, as in ``parser_pkg``
   * - ``crc``
     - CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320), table driven
   * - ``frames``
     - header builders (Ethernet with tags, ARP, PTP, MPLS, IPv4, IPv6 and its extension headers, TCP, UDP, ICMP, ICMPv6, GRE, VXLAN, GENEVE with option TLVs) and ``frame_bytes``, which fills and pads a frame to its size and appends the FCS
   * - ``kinds``
     - named frame kinds, each drawing its free parameters from the case's generator
   * - ``mac``
     - end status and delivered bytes of a frame as the MAC hands it to the lane
   * - ``walk``
     - the parse walk, the lane's class table and ``parse``, which gives the released result
   * - ``case``
     - case files, the timeline, drop windows, counters and the writers
   * - ``host``
     - the host program of a case (``host.stim`` and ``host.expect``), the trace capture rules and the statistics ranges
   * - ``check``
     - the host checker run by ``check-host``

The command codec is the ``parser_host`` package at the repository root,
which the firmware team uses as it is (see Host tool).

Case files
----------

A case is a TOML file whose first line is a comment saying what it checks.
Every frame comes from one of three sources, in this order on each port:
``[[frame]]`` entries, ``[[sweep]]`` entries, and ``frames`` random frames
from ``[mix]``. A ``[[frame]]`` with ``position`` is instead inserted at that
index of its port's list after the random frames are drawn. Random frames are
dealt to the case's ports in turn.

.. list-table:: Case settings
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - ``seed``
     - required
     - generator seed
   * - ``ports``
     - required
     - ports that carry traffic
   * - ``ci``
     - true
     - false keeps the case out of CI
   * - ``frames``
     - 0
     - random frames in the whole case
   * - ``mix``
     - none
     - table of frame kind to weight, or to a table of ``weight`` and options of the kind
   * - ``size``
     - [64, 1518]
     - frame size range in bytes with FCS, or ``"tight"`` for the smallest frame that holds the headers
   * - ``small_share``
     - 0
     - share of random frames at the smallest size
   * - ``deep_share``
     - none
     - share of random frames drawn from the deep kinds of the mix, one at a random place in every block of 1 / share frames of each port
   * - ``gap``
     - ``"line"``
     - 12 byte times, or a range [low, high]
   * - ``errors``
     - none
     - probabilities ``runt``, ``giant``, ``bad_fcs`` and ``rx_er`` for each random frame
   * - ``ppm``
     - 0
     - one offset for all ports, or a list of eight
   * - ``align``
     - false
     - random frames of one round share size and gap, so every port starts together
   * - ``lockstep``
     - false
     - every port sends the same random frames at line rate, so the ports stay in step, and with ``deep_share`` the deep frame is the last of every block
   * - ``overload``
     - false
     - the load may exceed the deep pool for the whole traffic span, so a port whose partner ignores PAUSE may lose any frame after its buffer can first fill, and every port gets a ``W`` line
   * - ``event``
     - none
     - ``reset`` (``domain``, ``at`` as a fraction of the traffic span or ``at_ns``, ``duration_ns``, ``rearm = false`` for a core or fast reset after which the trace is not armed again, and for the one transmit reset of a case ``pause_pending``, the ports of ``pause_expected`` with a PAUSE request pending when it ends), ``pause`` (``port`` or ``"all"``, ``reaction_ns``) and ``unit_enable`` (``value``, ``at`` or ``at_ns``, ``duration_ns``)
   * - ``trace``
     - see below
     - ``depth`` (22), ``pretrigger`` (1024), ``match`` (a number, or ``ports``, ``classes`` and ``flags`` as lists of bit numbers, where a class may also be given by its host tool name such as ``"L2ctrl"``), ``stop_when_full`` (false), ``arm_ns`` (2,500), ``trigger_now_ns``, ``readback`` (``"all"``, ``"ring"`` for every slot of the ring, or a list of [first, count] read from the records that must be there), ``disarm`` (false, true stops the capture in the end phase before the status is read), ``readback_cycles`` (none, the usb cycles allowed to each end-phase read of 4,096 records)
   * - ``host``
     - none
     - host scripts, each with ``script``, ``at`` or ``at_ns`` and its options (see Host scripts)
   * - ``live``
     - none
     - host tool commands run against the simulation, each with ``command`` and optionally ``at_ns`` (see Live sessions)
   * - ``eye``
     - none
     - per port, ``low`` and ``high`` of the PHY model's eye, or ``link = false``, and optionally ``outcomes``, a list of ``ended_early``, ``rx_error`` and ``lost_start`` that the port must show (see Live sessions)
   * - ``write_efficiency``
     - none
     - lowest ``sdram_write_efficiency`` the run may report
   * - ``txe_stall``
     - none
     - [period, busy] in ns, written as the ``txe_stall`` line of ``host.stim``
   * - ``txe_runs``
     - none
     - [shortest, longest, gap_low, gap_high] in edges, written with the case's seed as the ``txe_runs`` line of ``host.stim``
   * - ``txe_glitch``
     - none
     - [edges, streak_low, streak_high], written with the case's seed as the ``txe_glitch`` line of ``host.stim``
   * - ``usb_clkout_gaps``
     - none
     - [start, length] pairs in ns over which ``usb_clkout`` is stopped (a gap at 0 starts it late), each written as a ``clkout_gap`` line of ``host.stim``; commands must not be in the bridge when a gap starts
   * - ``plusargs``
     - none
     - simulator options added to the case's command line, such as ``+pll_unlocked_run``
   * - ``sdram_fill``
     - false
     - true writes ``sdram_fill 1`` to ``case.txt``, so the SDRAM model reads every word never written as its fill pattern
   * - ``clock_stop``
     - none
     - ``port``, ``frame`` (index on that port), ``stop_at``, ``stop_ns`` for a random frame
   * - ``pause_expected``
     - []
     - ports that must send at least one PAUSE and one zero-quanta PAUSE frame, only in a case that gates the engines off
   * - ``check_latency``
     - 0
     - copied to ``case.txt``
   * - ``start_ns``, ``end_ns``, ``timeout_ns``
     - 20,000, 20,000, derived
     - time of the first gap, drain time after the last frame, simulation limit
   * - ``wall_s``
     - none
     - wall-clock limit in seconds that ``tb/run_cases.py`` gives the simulation and the host check of this case when its ``--timeout`` is smaller

A ``[[frame]]`` entry names a ``kind`` and may give ``port``, ``size``,
``gap``, ``first_gap`` (the gap before the first copy only), ``repeat``,
``bad_fcs``, ``er_at``, ``stop_at``, ``stop_ns``, ``reset_at``, ``reset_ns``
(2,000), ``runt`` (a runt of that many bytes), ``first_edge`` and any option
of its kind. A list of ``stop_at`` values sends one frame per value, the first
behind ``first_gap``. A ``first_edge``
frame starts at the first receive clock edge after the release of its
port's receive reset, which must be the case's only reset of that domain and
be given with ``at_ns``. The model places its start at the latest release,
keeps it out of the reset's drop window with ``drop`` 0, and refuses the case
when the frames before it reach the line less than 1 us before the earliest
release.

A frame with ``reset_at`` is cut by a reset of its port's receive domain
that the host holds for ``reset_ns``. The model computes the rising edge of
byte ``reset_at`` from the PHY model's edges (2,000 + 517 p ps plus whole
8 ns bytes, at 0 ppm only) and writes ``DOMAIN_RESET`` at a whole ns so that
the reset asserts 2.5 to 5.5 ns after that edge. The bridge asserts the reset
226,658 ps after the first ``usb_clk`` rising edge that follows the command's
arrival in the chip's FIFO (8,333 ps plus whole periods of 16,666 ps), a
figure measured in the testbench (``runs/verif_abort_offsets.md``), and the
command must arrive at least 1 ns from an edge. Because those times lie on a
16.67 ns grid, the model adds up to 63 idle bytes to the frame's gap until one
fits. The frame keeps ``drop`` 0 with the status under Aborted frames of the
Case files manual, and only the other frames of its port fall in the reset's
drop window. A ``[[sweep]]`` entry has the same
keys, and every key given as a list is swept, one frame per combination. Its
frames go to the case's ports in turn, or to every port when ``port`` is
``"each"``.

.. list-table:: Frame kinds
   :header-rows: 1

   * - Kind
     - Frames
   * - ``l2``, ``arp``
     - other EtherTypes to a unicast address, never a control EtherType, and ARP, behind 0 or 1 tag
   * - ``l2_control``
     - a control address 01-80-C2-00-00-00 to 0F (``address``, its last byte, which may also lie past 0F for a near miss, or ``"unicast"``) or a control EtherType (``ethertype``), behind 0 or 1 tag (``tags``, 2 goes Deep), or an IEEE 1588 message over L2 (``message``) to 01-80-C2-00-00-0E
   * - ``ipv4_tcp``, ``ipv4_udp``, ``ipv4_icmp``, ``ipv4_other``, ``ipv4_fragment``
     - IPv4 with IHL 5
   * - ``ipv6_tcp``, ``ipv6_udp``, ``ipv6_icmpv6``, ``ipv6_no_next``, ``ipv6_other``
     - IPv6 without extension headers
   * - ``ptp_event``
     - IEEE 1588 message (``message``, 0 to 3 by default) over L2, IPv4 or IPv6 (``over``) behind 0 to 2 tags, UDP port 319 for event and 320 for general types
   * - ``ptp_general``
     - general messages, as ``ptp_event``
   * - ``error_ipv4_ihl``, ``error_ipv4_version``, ``error_ipv6_version``
     - bad outer network headers behind 0 to 2 tags
   * - ``tunnel_ihl_error``
     - IPv4 with IHL 0 to 4 behind GRE, IP-in-IP, VXLAN or MPLS
   * - ``vlan2``, ``vlan3``
     - two tags, and three to five tags with any of the three TPIDs
   * - ``ipv4_options``
     - IHL 6 to 15
   * - ``ipv6_ext``
     - chains of Hop-by-Hop, Routing, Fragment, Destination Options and AH
   * - ``mpls``
     - 1 to 6 labels over IPv4, IPv6 or a control word
   * - ``gre``
     - C, K and S bits (``bits``), versions, IPv4, IPv6, Ethernet or MPLS payload, over IPv4 or IPv6, behind an IPv6 extension chain (``chain``, as for ``ipv6_ext``)
   * - ``geneve``
     - UDP port 6081 over IPv4 or IPv6 (``over``) behind 0 to 2 tags, ``opt_len`` words of options or the block's last byte (``options_end``), ``critical``, ``version``, a payload (``inner``: ``ipv4``, ``ipv6``, ``ethernet`` with ``inner_payload``, ``mpls``, ``arp``, ``ptp_event``, ``ptp_general``, ``other``, ``vxlan`` or ``gre``), the GENEVE IPv4 packet carried inside GRE, MPLS or VXLAN (``within``), and the frame cut after ``cut`` bytes
   * - ``control_deep``
     - a control address in front of VXLAN, GENEVE, GRE, IPv4 options, IPv6 extension headers or two tags (``carry``)
   * - ``ipip``, ``vxlan``
     - protocols 4 and 41, and VXLAN over IPv4 or IPv6 with inner frames behind 0 to 2 tags
   * - ``nested``, ``long_header``, ``ptp_deep``
     - two or three nested tunnels, header chains longer than 256 bytes, PTP events that the lane must class Deep

``options_end`` must be reachable, which means that it lies 4 ``opt_len`` + 7
bytes behind the GENEVE header for an ``opt_len`` of 0 to 63, and the kind
refuses it otherwise. Every plain stack puts the header at an offset of 2
modulo 4, so a block ends at 253 or 257 but never at 255, which needs the
inner Ethernet of ``within = "vxlan"``. A frame with ``cut`` keeps exactly
that many bytes and has no payload, so ``cut`` equal to ``options_end`` leaves
the last option byte one past the frame's end, in a frame of odd length. A
``cut`` below 60 is refused, since the frame would be padded.

Every kind also takes ``across``, a byte offset. The kind builds its frame as
usual and then walks the headers with a window of ``across`` bytes. It
refuses the frame unless the first header that does not fit starts before
that byte, so that the frame is certain to be cut inside a header when an
abort delivers exactly ``across`` bytes. VLAN tags start at byte 12 and lie
on multiples of four, so no tag crosses a whole-word cut, and the header
across such a cut is the one behind the stack. MPLS labels of an untagged
frame start at byte 14 and cross every whole-word cut.

Expected outcome
----------------

The MAC's end status follows from the wire bytes and the stimulus fields.

.. list-table:: End status
   :header-rows: 1

   * - Frame
     - length
     - Delivered bytes
     - Flags
   * - up to 2,000 bytes
     - bytes with FCS
     - length minus 4
     - ``fcs_error`` when the FCS does not match
   * - RX_ER at ``er_at``
     - as above
     - as above
     - ``rx_error``
   * - more than 2,000 bytes
     - 2,000
     - 1,996
     - ``giant``
   * - clock stopped after byte ``stop_at``
     - ``stop_at`` - 7 rounded down to a multiple of 4
     - length
     - ``abort``
   * - receive domain reset after byte ``reset_at``, which must be 2 modulo 4
     - ``reset_at`` - 10
     - length
     - ``abort``
   * - crossing FIFO full from byte ``full_at``, cut at byte ``c``
     - ``c`` - 7
     - length
     - ``abort``, ``rx_error`` when ``er_at`` is below ``c``

The length of an aborted frame is derived under Aborted frames in the Case
files manual. A full crossing FIFO cuts the frame at ``c``, the first byte
from ``full_at`` on that completes a word (7, 11, 15 and so on), as the
Interface manual gives it (Bridge word). A frame that ends, or reaches
2,000 bytes, before ``c`` keeps its normal status. No register setting
fills the crossing FIFO, because a cleared port bit stops admission at the
receive side (Port gates), so this row serves the MAC unit bench only. The
model refuses a frame with both a clock stop and a full FIFO.

A frame with fewer than 60 delivered bytes is a runt. It gets ``drop`` 2 and
an ``N`` line. Every other frame is parsed from its first
``min(delivered, 256)`` bytes, and the flag of a header that does not fit
follows the Parse rules (Header bytes). The lane's class is taken from the outer
walk. A frame of a short class or Error keeps that class with the walk's
fields. A Deep frame keeps the whole walk and is class Error when the walk met
a bad version or IHL at any level.

Counters hold, per port, the MAC events of every frame and a ``runt`` for
every runt. Runts are counted by the MAC as well (``frame_ok`` or
``fcs_error``) because the MAC ends them like any other frame. A frame that may
be dropped adds to the maximum only, and adds to the maxima of ``abort``,
``fcs_error`` and ``runt`` too, since a reset can cut it into an aborted frame
or a runt. Frames on a port that the monitor has marked down count nothing.
A frame dropped while its port is disabled counts ``disabled_drop`` alone.

``trace.txt`` holds one line per frame that gets a sequence number::

   T <port> <id> <drop> SSSSSSSS<low 32 bits in hex>

The eight ``S`` stand for the stamp, which the testbench takes from the
observed start stamp. The low word carries port, class, length and the
``TRACE_*`` flags for FCS, receive error, giant, abort, PTP event and
truncation. Its latency field (bits 14:8) and the trigger bit (bit 7) are
left at zero, because they depend on the release cycle and the trace
configuration, and the testbench fills them. ``drop`` is 1 where the frame or
only its trace record may be lost.

Drop windows
------------

A frame may be dropped whole (``drop`` 1) when its start time falls inside a
window around a reset or a clock loss. Start times come from each port's own
timeline. A port sends its frames back to back, each after its gap, with a
byte time of 8 ns / (1 + ppm / 10^6), and a preamble and SFD of 8 bytes.

.. list-table:: Windows
   :header-rows: 1

   * - Event
     - Ports
     - Window on frame start times
   * - reset of ``rx<p>``
     - p
     - T0 - Tlong - Tdrain to T1 + Tusb + Treset
   * - reset of ``core``
     - all
     - T0 - Tlong - Tdrain to T1 + Tusb + Treset
   * - reset of ``board``
     - all
     - T0 - Tlong - Tdrain to T1 + Treset + 20 us
   * - reset of ``fast``
     - all, trace records only
     - T0 - Tlong - Tdrain to T1 + Tusb + Treset
   * - reset of ``tx`` or ``usb``
     - none
     -
   * - clock stop after byte ``stop_at``
     - that port
     - Tstop - Tlong to Tstop + ``stop_ns`` + Tclock
   * - receive reset of a frame with ``reset_at``
     - that port
     - T0 - Tlong - Tdrain to T1 + Tusb + Treset
   * - receive clock more than 500 ppm off
     - that port
     - up to Tdown ``drop`` 1, after Tdown ``drop`` 2
   * - ``unit_enable`` with an engine bit or bit 8 clear, from Toff to Ton
     - ports whose partner ignores PAUSE
     - Toff + Tfill to Ton + Tcore + Tstall
   * - ``unit_enable`` with port bit ``p`` clear, from Toff to Ton
     - p
     - SFD from Toff to Ton + Tcore + Tsync (see Port gates)

T0 and T1 are the start and end of the reset, and Tstop the end of the last
byte sent before the clock stops. Resets other than ``board`` and every
``unit_enable`` event are register writes of the host (see Host program),
which take effect up to Tusb or Tcore after their time, so only the end of
their windows moves. The frame cut by the stop or by a ``reset_at`` reset is
not in its own window. It must appear, once, with ``abort`` set.

The terms are derived as follows.

* Tlong is the longest frame of the case on the wire, (8 + n) byte times at
  -100 ppm. A 1,518-byte frame takes 12.21 us and a 2,100-byte giant 16.87 us.
  It covers the frame in progress when the event starts.
* Tdrain is 10 us. The lane reads 4 bytes per 20 ns cycle, 200 MB/s against
  125 MB/s arriving, so outside an overload the frame buffer holds little more
  than the frame in progress. A frame's result leaves within the 100-cycle
  limit (2 us) of its last header byte, and its end record follows the end of
  the frame through the crossing FIFO and the lane in well under 1 us, so
  10 us is more than three times the time a frame stays inside the core after
  its last byte.
* Treset is 10 us. Leaving reset takes the reset synchronizers and the
  crossing FIFO handshake, a few tens of cycles of the slowest clock
  (50 MHz, under 1 us).
* Tclock is the clock monitor's return time plus Treset. The port returns
  after one good check window of 65,536 core cycles, 1,310.72 us. The windows
  run freely, so a clock that returns inside one makes that window bad, and
  the first good one ends at most 2 x 1,310.72 = 2,621.44 us after the
  return. Tclock is therefore 2,631.44 us.
* Tdown is 2,631.44 us from time 0 by the same argument, since the first
  full window after the board reset marks a port outside the band.
* Tusb is 1 us, the time from a command's line in ``host.stim`` to the
  effect of a write to a register in the usb domain, with the bridge idle.
  The chip delivers at most one byte per 16.7 ns cycle, so the 7 bytes of a
  write take 117 ns. The flag and the strobes pass the pad registers and the
  launch phase, about 10 cycles (167 ns) before the first byte is read, and
  decoding, the register write and the asynchronous assertion of the domain
  reset take a few cycles more. 1 us is more than twice the sum.
* Tcore is Tusb plus the register bus bound of 300 core cycles (6 us), 7 us
  for a write to a register behind the core domain such as ``UNIT_ENABLE``.
* Tstore is 20 us, the longest a record waits in the record FIFO once the
  SDRAM is ready and the FIFO has drained what it gathered during the SDRAM's
  initialization. At the worst-case packet rate the FIFO held at most 7
  records (``runs/verif_trace_rate.md``), well under 1 us of writes.
* Tbacklog is 80 us, the time to drain that gathering. It holds at most 448
  records, and the controller writes at least 17.5 M records/s at 70%
  efficiency against at most 11.9 M arriving.

Frames start 20 us after time 0, well after the PLLs lock and the resets are
released; the clock monitor starts with every port up. The traffic phase
lasts until the end of the last frame plus ``end_ns``, plus Tclock when the
case stops a clock, plus 200 us, plus twice (Ton - Toff + Tstall) for every
engine stall, because a partner that honours PAUSE waits it out. The timeout
adds to it the end phase of the host program, counted at 7 us per command
and two cycles per byte.

Engine stalls
-------------

The deep pool keeps up with every frame deep on all eight ports at any size
while its engines are on, so a lane never stalls from the wire alone. A case stalls the lanes
with a ``unit_enable`` event that clears bits 9 to 12 (``value`` 0x61FF), as
the host would through ``UNIT_ENABLE``. The dispatcher then gives no window
to an engine, each port's 48 header FIFO slots fill, the lane stalls on the
next Deep frame, and the frame buffer fills from the wire until it passes
``PAUSE_HIGH`` (3,072 bytes). Clearing bit 8 stalls the lanes in the same
way, because no window can open while the header FIFOs are gated, and
clearing bit 13 stalls every lane at its next frame start. A value may clear
any bits of ``UNIT_ENABLE`` together.

The stall must last until port 0 has sent a PAUSE frame. With the Deep
frames of ``r2_giant_stalled`` and ``r14_pause_headroom`` at their tight
sizes (64 to 210 bytes, 103 on average), the time from Toff is bounded as
follows.

.. list-table:: Time from Toff to a PAUSE frame on port 0
   :header-rows: 1

   * - Step
     - Bound
   * - 48 Deep frame starts fill the slots, at most (210 + 20) x 8 ns each
     - 88.3 us
   * - 3,072 bytes of buffer fill at 125 MB/s x 68 / 84 or more (a 64-byte frame stores 17 words in 84 byte times)
     - 30.4 us
   * - total
     - 118.7 us

Both cases gate the engines off from 10 us to 162 us. The write that gates
them lands by 17 us (Tcore), before the traffic starts at 20 us, so the PAUSE
is due by 138.7 us and 23 us of margin is left. A
2,000-byte frame in the stalled port fills the buffer faster still. The
engines are gated while they are idle, because a gate change in mid-read
corrupts a walk (see the test plan, ``engine_gate_busy``).

Frames of a port whose partner ignores PAUSE may be lost at admission
(``drop`` 1) when they start between Toff + Tfill and Ton + Tstall. A frame is
refused only when less than 2,000 bytes of the 8 KiB buffer are free, and
outside a stall the buffer holds at most the frame in progress. Tfill is
therefore the time to receive 8,192 - 2,000 bytes less the longest frame of
the case at 8 ns a byte, counted from Toff or from the port's first frame if
that is later. Tstall is 200 us,
the time for the pool to work off the backlog after Ton: eight ports of 48
slots and up to 6 KiB of buffered frames each, about 1,100 windows at the
mean tight size, at four engines of about 15 cycles a window (83 us), taken
twice for the port that keeps sending. A partner that honours PAUSE loses no
frame (design review finding R14). In a case with a stall, ``pause_sent`` and
``zero_pause_sent`` of every traffic port run from 0 (1 for
``pause_expected`` ports) to the port's frame count, and ``admission_drop``
runs from 0 to the number of frames that may be lost at admission. A PAUSE
reaction of 1,024 ns is two pause quanta of 512 bit times, the limit for
1000 Mb/s in IEEE 802.3 Annex 31B. The drain time after the last frame
grows by Tstall, since the backlog may still be in the pool when the last
frame ends. Latency is not checked in these cases, because the Deep frames
wait out the stall.

Port gates
----------

A cleared port bit stops admission at the receive side. The write reaches
the admission flop between Toff and Toff + Tcore, and the receive side
follows within Tsync = 400 ns, which bounds the admission flop, one
four-phase handshake round trip (two ``rx_clk`` synchronizer flops, three
echo flops, two core synchronizer flops, about 120 ns) and three more
``rx_clk`` cycles. A frame whose SFD arrives after that is discarded whole
and counted in ``disabled_drop`` (``STAT[p][23]``), and a frame in progress
is received to its end. Setting the bit again reopens admission in the same
bound. The SFD of a frame is taken 8 byte times after its start.

.. list-table:: Frames of a gated port
   :header-rows: 1

   * - SFD
     - ``drop``
     - Outcome
   * - before Toff
     - 0
     - received whole
   * - Toff to Toff + Tcore + Tsync, or Ton to Ton + Tcore + Tsync
     - 1
     - received whole, or dropped and counted (``gate_lost``)
   * - after Toff + Tcore + Tsync and before Ton
     - 2
     - dropped and counted, ``N`` line with reason ``disabled``
   * - later
     - 0
     - received whole

A frame of the middle row that lies in a reset or clock-loss window keeps
``drop`` 1, since it may also be lost uncounted. A frame that may go either
way adds its own events and ``disabled_drop`` to the maxima only, and a
frame dropped for certain adds ``disabled_drop`` to both bounds. For every
gated port with no frame in another window and no core or board reset in
the case, ``host.expect`` gets a ``W`` line, so its results, admission
drops, runts and drops while disabled must add up to the frames sent,
exactly. Since the scoreboard counts each event as the statistics must, the
``S`` lines hold every counter to what the testbench saw.

A core reset sets ``UNIT_ENABLE`` to 0x7FFF, so a gate that a core reset
meets ends with the reset. The rejoin bit (13) stalls every lane at its next
frame start and adds an engine stall from Toff to Ton + Tcore (Engine
stalls), and a port bit cleared together with it or with an engine bit adds
both outcomes. The gate itself closes only when the port is idle, and
nothing of the port changes while it is closed, so the release bounds of
the port's frames stay those of the traffic.

``gate_steps`` writes a sequence of gates (Case files manual). For a lost
start at a given time, the model raises RX_DV for one idle byte of the port
(``rx_dv`` event) and adds one ``lost_start`` to both bounds, and refuses a
time within 100 ns of a frame of the port.

Host program
------------

Every case drives the registers through the USB FIFO chip model. The model
writes the commands into ``host.stim``, timed lines (``T``) during the
traffic and end-phase lines (``E``) after it, and the responses and readings
that must come back into ``host.expect`` (formats in the Case files manual).
Commands are built and decoded by ``parser_host``, so the tests and the
firmware share one codec.

.. list-table:: Commands of every case
   :header-rows: 1

   * - When
     - Commands
   * - 2.5 us (``arm_ns``)
     - ``TRACE_DEPTH``, ``TRACE_PRETRIGGER``, ``TRACE_MATCH``, then ``TRACE_CONTROL`` with arm
   * - a ``reset`` event of ``rx<p>``, ``core``, ``tx`` or ``fast``
     - ``DOMAIN_RESET`` with the domain's bit set at T0, and cleared at T1; the bits of other held domains are kept
   * - a ``reset`` event of ``usb``
     - ``DOMAIN_RESET`` with bit 11 set at T0
   * - a ``unit_enable`` event
     - ``UNIT_ENABLE`` with the value at T0, the previous value at T1
   * - 2 us after a core reset (3 us after a board reset)
     - ``TRACE_STATUS``, ``TRACE_WRITE_INDEX`` and ``TRACE_VALID`` read as 0, then the trace set up and armed again, since the reset clears it
   * - Tusb + 2 us after a fast reset
     - ``TRACE_DROPS`` read, ``TRACE_STATUS`` with memory reset set, ``TRACE_VALID``, then the trace armed again
   * - end phase
     - ``TRACE_STATUS``, ``TRACE_WRITE_INDEX``, ``TRACE_TRIGGER_INDEX``, ``TRACE_VALID``, ``TRACE_DROPS``, ``ECC_FIXED_COUNT``, ``ECC_FATAL_COUNT``, the 8 x 23 statistics counters, then the valid trace records

The setup at 2.5 us follows the release of the board reset (1 us) and of the
core reset (about 1.3 us). Every later arming writes ``TRACE_CONTROL`` 0
first, because ``TRACE_DEPTH`` may change only while the trace is not armed.

Bit 11 resets the usb domain for 16 of its cycles and clears itself, so the
``duration_ns`` of a ``usb`` event cannot be honoured. The reset lasts
267 ns.

A fast domain reset stops the SDRAM refresh, so the stored trace is lost, and
the records that wait in the record FIFO are counted as dropped. The model
therefore reads ``TRACE_DROPS`` after the reset and starts a new capture. The
drop count must lie between the records certain to be refused (a frame whose
release window, from its end to its end plus Tdrain, lies inside T0 + Tusb to
T1) and those that could be refused or waiting (a release window that meets
T0 - Tstore to T1 + Tusb + Treset). A reset less than Tstore + Tbacklog after
the SDRAM becomes ready may count every record since the arming.

The same read finds memory reset set in ``TRACE_STATUS`` (the other bits
are not compared there) and ``TRACE_VALID`` between 0 and the records whose
release window meets T1 to the read plus Tcore, because the count restarts
at the relink. A core or board reset returns the trace unit to its reset
values, and no record is stored until the next arming, so the re-arm after
it first reads ``TRACE_STATUS``, ``TRACE_WRITE_INDEX`` and ``TRACE_VALID``
as 0. In the end phase ``TRACE_VALID`` is exact wherever the ring is, and
otherwise must equal the ``TRACE_WRITE_INDEX`` just read (an ``N`` line),
since no reset came after the last arming.

A ``reset`` event of the core or fast domain with ``rearm = false`` is not
followed by a new arming, so the capture keeps what the reset left of it. A
core reset then loses the capture: every trace register reads its reset
value, ``TRACE_DEPTH`` 22 included, while the SDRAM keeps the records. A
fast reset loses the records stored before it, and the capture goes on with
the valid count started again, as the Interface manual gives. The model
places such a capture exactly, so it must be on one port, and it refuses the
case unless every record before the reset reached the SDRAM at least Tstore
before T0 and no record is released from then until T1 + Tusb + Treset, when
the record FIFO is linked again. No record is then cut from the record FIFO,
``TRACE_DROPS`` reads 0, and the count after the reset is the number of
records stored since T1, up to the ring size.

Commands of one line reach the chip's receive FIFO together and are answered
in order. A timed write (an event, a re-arm, an ``ECC_INJECT``) is refused
with an error when an earlier line may still hold the bridge at its time,
counting 1 us per command and two 16.7 ns cycles per byte. That figure is a
working assumption, since the register bus allows 300 cycles per answer. A
slower bridge makes a check fail and never lets a wrong design pass.

The SDRAM is initialized for 100 us after the board reset and after every
fast reset, and records wait in the 512-entry record FIFO meanwhile. The
model stops with an error when more than 448 records of the capture can be
released before it is ready (110 us after the start or after the fast reset
ends), and such a case must start its traffic later.

Trace capture
~~~~~~~~~~~~~

The last arming of a case opens the capture that the end phase reads back.
A frame whose trace record can leave the rejoin only after the arming has
taken effect (Tcore after its line) and that may not be dropped must be in
it, a frame released before the arming never is, and any other frame may be.
A frame's record leaves between its end and its end plus Tdrain, or, when a
Deep frame ahead of it on its port waits for gated engines, between Ton and
Ton + Tcore + Tstall. A record that can leave while ``UNIT_ENABLE`` bit 14
is clear, from the gating write to Tcore after the write that sets it again,
may be stored or counted in ``TRACE_DROPS``, so its frame is one that may be
in the capture, and the end phase reads ``TRACE_DROPS`` in the range 0 to the
number of such frames.

When the capture can neither fire the trigger nor fill the ring, the records
form a set. Every record read back must then be a frame of the capture with
the fields of its released result, each at most once and in release order on
its port, and when every index below ``TRACE_WRITE_INDEX`` was read, every
frame that must be in the capture must be found. The write index must lie
between the number of frames that must be in the capture and the number that
may be.

Every record released while the capture is armed must be stored or counted,
and the checker counts them from the ``Q`` lines since the last core reset.
On each port the armed records are the port's releases from some point on,
at or before the first record read back and not before the port's first
frame that may be in the capture. ``TRACE_WRITE_INDEX`` plus ``TRACE_DROPS``
must therefore lie between the releases from the first record read back on
and the releases from the first frame of the capture on, summed over the
ports. Both bounds are the same when the capture is armed before the traffic,
so the sum is then checked exactly, and the records that were read back are
each matched as above. The last capture never spans a fast reset, so none of
its records keeps an index after being cut from the record FIFO. A wrapped capture or a missing ``TRACE_DROPS`` read
fails, because its records cannot be counted. Exact captures need no count,
since every index names its frame and ``TRACE_DROPS`` must read 0.

When the capture can fire the trigger, wrap or stop, or a fast reset is
kept in it, the model applies the capture rules of the Interface manual to
the records in release order and writes the exact ring contents and the five
trace registers. A kept fast reset sets memory reset, empties the ring that
the SDRAM holds and restarts the valid count, and the write index, the
trigger index, triggered and the stop count go on across it. The end phase
reads only the valid range, from ``(TRACE_WRITE_INDEX - TRACE_VALID) mod
2^TRACE_DEPTH``, split at the end of the ring, because the other slots hold
what the memory lost. Release order
is known only for the records of one port, so such a case must have its
traffic on one port, every record certain, and its ``trigger_now_ns`` write
in a pause of the traffic.

Statistics
~~~~~~~~~~

The model gives each counter a range, counting the frames since the last core
or board reset. A frame in the window of that reset may or may not count, and
frames before it never do. The MAC counters follow ``counters.txt``. The
class, result and byte counters count every sequenced frame with ``drop`` 0,
and every other sequenced frame adds to their maxima. Counter 20 is 0 and
counter 21 at most 100 in a case with ``check_latency``. The checker further
requires every counter to equal the scoreboard's count: counters 0 to 8 the
``M`` line of the port, and counters 9 to 21 the ``Q`` lines after the last
``C`` line.

Host scripts
~~~~~~~~~~~~

A case adds host commands with ``[[host]]`` entries, each naming a script.

.. list-table:: Host scripts
   :header-rows: 1

   * - Script
     - Commands and expected responses
   * - ``registers``
     - at ``at_ns``, every register read at its reset value; in the end phase, after the trace and the counters, two patterns and the reset value written to every writable register that has no effect on an idle core and read back, ``TRACE_DEPTH`` written below 4, above 22 and between, ``DOMAIN_RESET`` with receive domains and the transmit domain held and ``PORT_STATUS`` showing them, reads and writes of 14 undefined addresses, writes to every read-only register (``BAD_ADDRESS``, value unchanged), a write that clears a statistics counter and one that clears ``ORDER_ERRORS``, trace reads of 0 and 4,097 records (``BAD_ADDRESS``), six echoes and six bad opcodes, each bad opcode on its own line, the last one followed by bytes that the bridge must discard
   * - ``identity``
     - ``ID`` and ``VERSION`` read at ``at`` or ``at_ns``, each against its reset value in the register table of ``parser_host``
   * - ``reset_stream``
     - ``domain`` ``core``, ``fast`` or ``usb`` reset with commands queued behind it, so that requests keep arriving when the domain leaves reset: for ``core`` ``before`` (16) reads of ``PAUSE_QUANTA``, the write that clears the bit and ``after`` (16) more, for ``fast`` the same with trace reads of one record, for ``usb`` ``echoes`` (32) echoes of 0x04 behind the write of bit 11, and a bad opcode 2 us after them
   * - ``mdio``
     - write frames on both masters, ``MDIO_LEFT`` and ``MDIO_RIGHT`` busy 3 us later, a write while busy ignored, then read frames that return the written data, a PHY register at its reset value and an address without a PHY
   * - ``write``
     - the register and value pairs of ``writes`` written in one group at ``at_ns``, which may not wait behind earlier commands, each answered OK and not read back (a frame started on an MDIO master for a core reset to cut, for example)
   * - ``read``
     - the register and value pairs of ``reads`` read in one group at ``at_ns``, each against its value
   * - ``ecc``
     - ``ECC_INJECT`` armed for ``port`` (``double`` for two flipped bits) while the port is idle, read back after the next Deep frame has started, with the arm bit cleared
   * - ``readback``
     - a trace read of ``count`` records from ``first`` during the capture, or with ``busy`` while the fast domain is held in reset; ``cycles`` times the response at the pins and, when not 0, is the most usb cycles it may take
   * - ``mid_reset``
     - a trace read of ``count`` records from ``first`` at ``at_ns``, and a usb or fast reset (``domain``) forced at the byte ``cut`` (a fraction) of its response; for usb two echoes and reads of ``ID`` and ``VERSION`` are queued behind the read, for fast the reset lasts ``duration_ns`` (2,000) and the trace is armed again as after every fast reset
   * - ``order_errors``
     - in the end phase, ``ORDER_ERRORS`` and ``HOST_CONTROL`` read: 1 to 65,535 and 1 with ``expected``, otherwise both 0
   * - ``rx_delay``
     - ``RX_DELAY[port]`` written with ``target``, and read back ``read_after_ns`` later with the count and target equal to ``target`` and busy clear

A ``mid_reset`` needs every response before its read to have a known
length, because the reset is placed by the count of response bytes, and it
writes the ``reset_at`` directive with that count (Top-level testbench
manual, USB FIFO model). After a usb reset the read's response is cut, and
its line declares only the bytes before the reset. The checker takes the
bytes that the device sent before the first ``usb_clk`` edge after the
reset (the ``S`` line that follows the response's first byte) as the cut
response, which must hold between the cut byte and 8 bytes more, and whose
whole records must each stand for a released result. The ``S`` line must
also show the first command after the reset read and answered. After a fast
reset the response keeps its length. The records before the first zero
record must stand for released results, every record from it on must be
zero, and their number must lie between the records wholly sent before the
cut byte and that number plus 513, the 512 records of the readback FIFO and
the one being sent. A fast ``mid_reset`` is refused while any record of the
case may still be written, because the model places the reset only by
byte. The testbench cannot place a usb or fast reset in a response by a
``DOMAIN_RESET`` write, which waits for the response before it.

A timed read (``T`` line) is measured from the chip edge that took its first
byte to the edge that took its last, in 16.67 ns cycles, from the ``D``
times of ``host.log``. The checker prints each figure in its pass line, and
more than four timed reads together, with the time and rate from the first
take of the first to the last take of the last.

For the core and fast streams every read must answer OK, then BUSY, then OK,
with at least one BUSY and a final OK, and the OK data must be right. The
testbench plays the end phase and ends the run by counting response bytes,
and a trace read answers 2 bytes when BUSY and 10 when OK, so the fast
stream's line declares BUSY for every read before the write that ends the
reset and OK for every read after it. That is how a bridge answers that sees
the reset before it decodes the next command, 7 bytes or 117 ns later. Any
other split makes the run end early or wait for its timeout, and the case
fails.

A core stream opens the drop window of a core reset (see Drop windows), with
T0 at its first write and T1 at the write that clears the bit, and a fast
stream lets the trace records of the same window go. Either re-arms the trace
2 us after the model's end of the stream.

The line of the usb stream declares every echo answered, as a bridge that
reads nothing after the write of bit 11 answers. A reset that discards
echoes in flight would leave the run waiting for bytes. The checker still
reads the answers as 84 04 pairs up to the stream's length, allowing 16 lost
bytes and one lone 0x84, and a bad opcode (0xFF) sent after the stream
brings the bridge back to a command boundary. It is answered either as a bad
opcode or, when one 0x04 was left over, as the echo 84 FF.

Every stream adds an ``F`` line to ``host.expect``, which asks for exactly
one first-access line of ``results.log`` (Case files manual, Run outputs).
For a core or fast stream it names the write that clears the bit and the
last read, and the one ``U`` or ``F`` line must have its release between the
device's reads of those two commands. Its request must be that of the first
command after the clear that answered OK, taken between the device's read of
that command and the last byte of its response, and at edge 1 or later after
the release. Edge 1 itself is not required there, because the bridge
forwards a request only once it has seen the domain up. For the usb stream
the line names the write of bit 11 and the bad opcode, and the one ``S``
line must lie between their reads. The bytes that the device read from its
edge on, as many as the line gives, must form one whole command, and the
next bytes sent must answer it (0x84 and the byte for an echo).

An ECC error lands in the first word of the port's next Deep window, which
the engine reads first because its walk starts at byte 0. The model keeps the
frame's result and adds ``FLAG_ECC_FIXED`` for a single-bit error. For a
double-bit error the result is class Error with ``FLAG_ECC_FATAL`` alone,
``header_last`` 7 (or the length minus 1 when shorter) and no layer. The
trace record gets flag bit 6 in both cases, and ``ECC_FIXED_COUNT`` and
``ECC_FATAL_COUNT`` count one per injection.

The engine-level check injects errors into any word, so the model also gives
the result for an error in word ``k`` (bytes 8k to 8k + 7 of the window),
``walk.parse_word_error``. The walk reads the word when a header that it
checks reaches byte 8k, that is when 8k is at most the walk's reach. The reach
is the last byte of the longest header checked to fit, or ``L - 1`` when a
header does not fit, and it can lie past ``header_last`` (the first byte of an
MPLS payload, bytes 1 to 19 of an IPv4 header with a bad version). A corrected
word inside the reach adds ``FLAG_ECC_FIXED`` and changes nothing else. An
uncorrectable word inside the reach ends the walk as a window of 8k bytes would
have cut it, with the fields recorded up to that header, class Error,
``FLAG_ECC_FATAL`` in place of ``FLAG_TRUNCATED`` or ``FLAG_ABORT``, and
``header_last`` = min(8k + 7, ``L`` - 1). A word past the reach changes nothing.

The MDIO PHY model answers at the address equal to its port number on its
side's bus, ports 0 to 3 on the left master and 4 to 7 on the right. Register
``r`` of the PHY at address ``a`` resets to 0x1140, 0x796D, 0x5052 and
0x5300 + ``a`` for registers 0 to 3 and to 256 ``a`` + ``r`` above them. Every
register but 1 to 3, which are read-only, can be written and read back, and an
address without a PHY reads 0xFFFF (``host.phy_register``).

Host checker
------------

``python3 -m refmodel check-host <case folder>`` reads ``host.stim``,
``host.expect``, ``host.log`` and ``results.log`` of a run and prints
``PASS host <case>: ...``, or the first 20 mismatches and ``FAIL host
<case>: N mismatches``, with a non-zero exit status. A missing or
unparsable file, a line of an unknown kind and a response that is missing or
cut are failures. It checks, in order:

* the bytes the device read (``H``) are exactly the bytes of ``host.stim``;
* the bytes it sent (``D``) split into one response per command, with the
  response byte of each opcode, and nothing after the last;
* every response against its ``host.expect`` line, and a command without a
  line must answer OK (an echo its own byte);
* every statistics counter against its range and the scoreboard's count;
* the trace records read back, as under Trace capture, each against its
  ``Q`` line (class, length, latency up to 127, the six flags, and the
  trigger bit only at ``TRACE_TRIGGER_INDEX``) and against the model's class,
  length range and flags;
* the count of records released while the capture was armed against the
  records stored and ``TRACE_DROPS``, as under Trace capture;
* records read during the capture against their ``Q`` lines, and against
  the same indices read at the end when no arming came between;
* one ``U``, ``F`` or ``S`` line for every ``F`` line of ``host.expect``, as
  under Host scripts;
* for every ``W`` line, that each frame sent on the port was released or
  counted as an admission drop or a runt;
* the bounds on the ``P`` lines (no SDRAM, USB or MDIO model error, at least
  one SDRAM timing check).
* for a case with a live session, the session as under Live sessions,
  with the ``dump`` commands of an exact capture;
* the readback rate of every timed read (``T``), a read cut by a usb reset
  (``C``) and a read met by a fast reset (``E``), as under Host scripts;
* with ``readback = "ring"``, every slot read back at or above
  ``TRACE_WRITE_INDEX`` against the SDRAM model's fill pattern (``M``);
* every ``G`` line of ``results.log``: the result fields must be those of
  the walk of the bytes that reached the lane, as the scoreboard wrote them;
* for every ``B`` line, that the port shows the outcome at least once.

A trace record of a frame started inside another (frame ``-1``) is taken
as one that may be in the capture.

On a pass it prints the ``P`` lines of the run, among them the SDRAM write
efficiency and the record FIFO peak, before the ``PASS`` line, which ends
with the distance of each ``U`` and ``F`` line from its release in ns and
cycles and the byte count of each ``S`` line.

Live sessions
-------------

A case with ``[[live]]`` entries runs host tool commands against the
simulation through the USB pins (Testbench manual, Live host). Each entry
gives a ``command`` line of the tool and may give ``at_ns``, before which the
command does not start. Every port that an ``rx-delay`` or ``eye-scan``
command names needs an ``[[eye]]`` entry with ``port`` and either ``low``
and ``high``, the counts at which the PHY model's data is captured right, or
``link = false`` for a port whose receive clock is stopped during the
session.

The model writes ``live.stim`` with each command and the exit status it
expects, and ``live.expect`` with the lines each command must print. It
follows the count of every port from 64 through the commands. An
``rx-delay`` command must print the count and target it left and ``idle``.
A ``dump`` command must exit with status 0 and print every index of its
range, in order, with a record that stands for a released result, none of
them lost. With ``order_errors = true`` in its entry it must also print the
host tool's line that it read the range again paced. For an ``eye-scan``
the clean steps are the scanned counts inside the eye,
from which the model takes the run and the centre by the tool's own rule
and expects the ``clean run`` or ``no clean step`` line, the count written
or restored, and exit status 2 when no step is clean.

Every frame of a moving port gets ``drop`` 1 and a ``G`` line in
``expect.txt``, since its start may be lost before the SFD, or its bytes or
RX_CTL may be garbled after it, so that it ends early or carries
``rx_error``. Each such frame may add one FCS error, receive error, runt and
lost start to the port's counters. The model also follows the port's count
through every ``rx-delay`` and ``eye-scan`` command and every ``rx_delay``
host script, in order from 64, and counts the passes across an edge of the
eye (the default 55 to 70 for a port without an ``[[eye]]`` entry). Each pass
may add one more sampled RX_DV rise (Testbench manual, Receive eye), so the
upper bounds of those four counters and of the results, end records, class
counts and bytes (with the port's longest frame) grow by the number of
passes. A port moved by both live commands and host scripts is refused,
because their moves have no order. These frames are listed in
``live.expect`` with their start and end times.

An ``[[eye]]`` entry with ``outcomes`` writes a ``B`` line to ``host.expect``
for each, which requires the run to show that outcome on the port at least
once. This keeps a case whose moves must cross the eye from passing when no
frame was garbled.

The host checker then requires:

* each command's exit status and expected lines in ``live.log``;
* the bytes the device read and sent in the session (``h`` and ``d`` lines)
  to split into whole commands and responses, each answering OK;
* every counter read by a scan step to lie in a range taken from the frames
  of the port. Inside the eye the good-frame count lies between the frames
  that started and ended within the interval from the counter's clear to its
  read, shrunk by 2 us at each end, and the frames that overlap that interval
  grown by 2 us. Outside the eye the same holds for the lost starts with
  every frame of the port, and every other counter must read zero;
* the rows of each printed table to equal the values read;
* the traffic of a moving port with a link to last until the session ends.

The 2 us cover the bridge's forwarding of a command (Tusb) and the MAC's
event at the frame end. Counters that the session cleared are held to their
ranges only at the end of the run, not to the scoreboard's count.

``status`` and ``dump`` commands are predicted from the capture that the
model places exactly (see Trace capture), or from the reset values after a
kept core reset, and a case with either command needs such a capture. Every
command with ``at_ns`` must then start after the traffic, once every record
has reached the SDRAM. ``status`` must print the ``VERSION`` of the register
table and its release, the status bits, the write and trigger indices, the
drop count, the depth, the valid count and, without a refusal setting, no
order error, each line exactly. For ``dump FIRST COUNT`` the model writes the
values of ``TRACE_VALID``, memory reset and ``TRACE_WRITE_INDEX`` that the
tool must read before its first trace read and after its last, the line of
every record (decoded, or lost as ``changed``, ``invalid`` or ``zero`` by the
README's rule), the record that the SDRAM holds at each index where it holds
one of the capture, and the summary line.

A dump entry may give ``fast_reset = { record = k, duration_ns = n }``
(2,000 ns by default). The testbench then forces a fast reset for ``n`` ns
when the chip takes the first byte of record ``k`` of the dump's trace read,
which must be the only one and leave two records after ``k``. The model
follows the capture through it: the dump reads the count and memory reset
changed, so it marks every record ``changed``, and later commands and the
end phase find memory reset set, ``TRACE_VALID`` 0 and no record to read
back. The bridge sees the reset while it still sends record ``k`` or record
``k`` + 1, so the response must turn to zero records at record ``k`` + 1 or
``k`` + 2 and stay zero to its end. The records before the zeros must be
those that the SDRAM held.

For the dumps the host checker further requires:

* the validity registers read by the dump before its first trace read and
  after its last, found in the session's bytes, to equal the model's;
* the record lines to cover the dump's indices in order, each decoded or
  lost with the model's reason, and the summary line;
* every decoded record to be printed as it arrived, at an index where the
  model places a record;
* every record that arrived at an index where the model places one, lost or
  not, to stand for that frame's released result, with the class, length,
  latency, flags and trigger bit of its ``Q`` line and the model's fields;
* a trace read met by a forced reset to turn to zero records where the model
  gives, and to stay zero.

Host tool
---------

``python3 -m parser_host`` talks to the board through the USB FIFO device
file, opened with ``os.open``. It holds the register map of the Interface
manual in one table (``protocol.REGISTERS``), encodes every command and
decodes every response, including trace records.

.. code-block:: sh

   python3 -m parser_host registers
   python3 -m parser_host --device /dev/usbfifo0 read TRACE_STATUS
   python3 -m parser_host --device /dev/usbfifo0 write SCRATCH 0x1234
   python3 -m parser_host --device /dev/usbfifo0 read 'STAT[3][bytes]'
   python3 -m parser_host --device /dev/usbfifo0 arm --ports 0,3 --classes IPv4 --flags fcs --pretrigger 64
   python3 -m parser_host --device /dev/usbfifo0 dump 0 32
   python3 -m parser_host --device /dev/usbfifo0 stats 3

``arm`` disarms the trace, writes the depth and pre-trigger count when given
and the match, and arms it. ``dump`` prints each record's index, its 64 bits
in hex and its fields, or marks the record lost when ``TRACE_VALID``, the
memory reset bit or ``TRACE_WRITE_INDEX`` changed during the dump, when it
lies outside the valid range, or when it arrived as eight zero bytes. It
reads ``ORDER_ERRORS`` after every trace read and reads a range again with
paced writing when the count has moved. The exact output is given in the
README, section Host tool. A status other than OK or a silent device (2 s,
``--timeout``) ends the command with an error.

.. code-block:: sh

   python3 -m parser_host --device /dev/usbfifo0 rx-delay 3            # count, target, busy
   python3 -m parser_host --device /dev/usbfifo0 rx-delay 3 40         # move and wait for the end
   python3 -m parser_host --device /dev/usbfifo0 eye-scan 3 --from 0 --to 127 --step 4 --dwell 0.1 --write

``rx-delay`` reads ``RX_DELAY[p]`` or writes a target and reads the register
back until busy is clear, within ``--busy-timeout`` (0.1 s). It fails when
busy does not clear in time or when the count and target then differ from
the value written.

``eye-scan`` moves the port through the counts ``--from``, ``--from`` +
``--step`` and so on up to ``--to``. At each count it waits for the move to
end, waits ``--settle`` (1 ms) for frames cut by the move to finish, clears
the port's counters 0 (good frames), 1 (FCS errors), 2 (receive errors), 6
(runts) and 22 (lost starts), waits ``--dwell`` (0.1 s) and reads them. A
step is clean when it counted at least one good frame and at least
``--fraction`` (0.9) of the best step's good frames, with every other counter
at zero. A step with no frames at all is never clean, because a start lost
before the SFD leaves every error counter at zero. The tool prints a table of
the steps and chooses the centre of the widest run of adjacent clean steps,
the lower middle of a run of even length and the lowest run on a tie. With
``--write`` the centre is left in the port. Otherwise, and whenever no step
is clean, the count from before the scan is written back, so a scan without
``--write`` leaves the port as it found it. When no step is clean the tool
prints ``no clean step``, writes no centre and exits with status 2. A busy
bit that does not clear ends the scan with an error and status 1, and the
count is then left where the scan stopped.

The tool takes its time from the device object (``now`` and ``wait``), so
the testbench can run the same code on simulated time (see the Testbench
manual, Live host).

Decisions
---------

The Parse rules manual was implemented step by step. The points below were
not settled by it, by the Interface manual or by the Case files manual, and
are reported for a decision.

1. A tag whose 4 bytes do not fit ends the walk as truncated. Read
   literally, the tag loop stops and the TPID is dispatched as an unknown
   EtherType, which would end the walk without ``FLAG_TRUNCATED``.
2. "The outer walk" of the class table is the walk up to the first tunnel.
   A PTP event inside a tunnel (VXLAN over IPv4 carrying 0x88F7 has its
   message type at byte 64) does not make the class PTP event.
3. Rule 4 reads the outer IPv4 header's IHL and protocol as soon as its first
   20 bytes fit, so IHL above 5 is Deep even when the options are cut, and
   protocol 47 is Deep even in a later fragment. UDP port 4789 counts only
   when the UDP header was walked.
4. ``FLAG_IPV6_EXT`` is set before an extension header is checked to fit, as
   worded. The IPv6 ``FLAG_FRAGMENT`` is set only when the Fragment header
   fits.
5. ``LAYER_VXLAN`` and ``LAYER_ETHER`` are never recorded, since no step
   records them.
6. A ``LAYER_OTHER`` at offset 256 (a chain that ends exactly at the window
   end) is not recorded, as the parse rules state.
7. ``fcs_error`` is never set for giants and aborted frames, whose FCS is
   not checked, as the interface's end status table states.
8. The length of an aborted frame counts the bytes that reached the core
   side, 8 to 11 fewer than the PHY sent, and is the one multiple of 4 in
   that range, because the MAC delivers whole words. Where the walk runs
   into the cut (``r4_window_status``), ``header_last`` is the length minus
   1.
9. A frame on a port that the monitor has marked down is written with
   ``drop`` 2 but without an ``N`` line, because the Case files manual names
   only the reasons ``runt`` and ``admission``.
10. ``case.txt`` gives ``ports`` as a comma-separated list (``0,3``) and adds
    ``start_ns``, the time at which the PHY models begin their first gap.
    ``events.stim`` has a ``ppm`` and a ``pause`` line for every port at time
    0 (-1 ignores PAUSE), ``board`` resets, and ends with
    ``<time> end all <end_ns>``, whose time is the model's end of the last
    frame.
11. Resets of ``tx`` and ``usb`` open no drop window, since neither domain
    carries frames, and a ``fast`` reset only lets trace records go.
12. An access in the first cycle after a reset ends is brought about by
    queuing commands across the reset (``reset_stream``). At the pins only
    the usb domain's port can be reached in that cycle. For the core and
    fast domains the testbench reports the edge of the first request after
    each release, and the first-cycle transfer is left to the unit benches
    (Test plan, First access after a reset).
13. ``r2_giant_stalled`` and ``r14_pause_headroom`` stall the lanes by gating
    the four engines off (see Engine stalls), because a flood of the smallest
    Deep frames on every port does not stall them.
14. The response to a bad opcode is taken to be two bytes, the status 0x03
    after a byte that the checker does not compare. ``parser_host`` and the
    test device send the opcode with bit 7 set.
15. A write to a statistics counter answers OK, since the counters are
    read-only but cleared by a write. A write to ``MDIO_LEFT`` or
    ``MDIO_RIGHT`` while the master is busy answers OK and has no effect.
16. Bit 1 of ``TRACE_CONTROL`` is written with bit 0, which starts a new
    capture whose first record fires the trigger. A write without bit 0
    stops the capture, so a running capture cannot be triggered by hand.
    A stop by the host leaves ``stopped`` clear, as the status bits keep
    their values.
17. With stop when full, the write index advances from 2^TRACE_DEPTH - 1 to
    0 when the capture stops, and wrapped stays clear.
18. The flag mask of ``TRACE_MATCH`` is compared with the record's flag bits
    0 to 6.
19. Registers read back only their bits named in the Interface manual, taken
    as 11 bits for ``DOMAIN_RESET`` and 13 bits for ``PAUSE_HIGH`` and
    ``PAUSE_LOW`` (the 8 KiB buffer), and patterns are written inside them.
20. ``ECC_FIXED_COUNT`` and ``ECC_FATAL_COUNT`` count one per injected word,
    which the engine reads once.
21. ``TRACE_DEPTH`` clamps at write, and ``TRACE_CONTROL`` reads back its
    bits as written.
22. The checker compares every counter with the scoreboard's ``M`` and ``Q``
    lines, in every case, not only after a core reset.
23. The outer EtherType that lane rule 6 reads is the one behind the outer
    tags, so LLDP behind one tag is L2 control. Read as bytes 12 and 13 it
    would be the TPID and no tagged frame could match.
24. GENEVE enters its tunnel only once the 8 fixed bytes fit, and a header
    of a version other than 0 never sets ``FLAG_CRITICAL_OPTIONS``, because
    step 2 ends the walk before step 3. A frame whose fixed bytes are cut
    therefore has neither the tunnel nor the flag.
25. Rule 4 counts UDP port 6081, like 4789, only when the outer UDP header
    was walked, and only the destination port.
26. An MPLS stack is not recorded when its first label entry does not fit
    in ``L`` bytes, which is from byte 253 on in a full window and from byte
    ``L - 3`` on in a shorter frame. The note of the parse rules names 253
    only.
27. A frame to a control address carrying IPv4, IPv6 or ARP with nothing
    that rule 4 or 5 sends deep is L2 control, not IPv4, IPv6 or ARP, because
    rule 6 comes first.

Unit tests
----------

``tests/refmodel`` holds unittest suites on hand-built frames. They cover the
CRC-32 check value and residue, the end status rules, every walk step, every
row of the lane's class table in rule order, truncation and abort at the
256-byte window, the IHL rule at every nesting level, the runt rule, the case
writers, timelines and drop windows, and every named case. Each numbered
GENEVE step has its own test (``test_walk``), with the option block ending
at 253, 255, 257 and 259 and one byte past a 65-byte frame, and so does the
MPLS fit rule at 252, 254 and 256 behind GENEVE and at 254 behind GRE.
Frames cut by a clock stop go through the MAC's length and the walk
(``AbortedWindow``): an options header across byte 252 ends the walk with
``FLAG_ABORT`` after 248 and 252 delivered bytes and with ``FLAG_TRUNCATED``
one header later after 256, and walks that end before the cut carry neither
flag. ``test_mac`` checks that a stop after any byte from 20 to 1,989 gives
the one whole word in the loss range, and that a full crossing FIFO from any
byte of a 2,000-byte frame cuts it at the next completed word, with
``rx_error`` on either side of the cut byte, the runt limit, the first word,
a frame that ends first and the giant cut. ``PortGate`` in ``test_case``
checks a port gate's cut frame, its range of lengths and its ``P`` and
``K`` lines, the frames lost behind it, the counters and statistics ranges,
and the refusal of each gate that the model cannot predict.
Rule 6 is tested against every address and EtherType and against rules 1 to
5 and 7 to 9 (``test_lane_class``). ``test_kinds`` shows that the generator
builds what the GENEVE and L2 control cases name, and that ``l2`` never
draws a control frame.

The host suites cover the command codec, the register table, trace record
fields and the stream decoder (``test_host_protocol``, with the command line
against a socket pair and a pseudo-terminal), the host program of each kind
of event, the capture rules and the statistics ranges (``test_host_plan``),
and the checker (``test_check``). ``fake_device`` answers ``host.stim`` as
the Interface manual describes the registers, the trace and the counters,
with no timing inside the device, and writes ``host.log`` and
``results.log``. Each byte that it reads or sends takes 1 ns, so the log
keeps the order of reads and answers that the checker relies on. It writes
a ``U`` or ``F`` line for the first core or fast request that answers OK
after the write that ends the reset, in cycle 1 at the earliest, and an
``S`` line after its answer to the write of bit 11, with the size of the
command behind it. A frame that a port gate cuts ends with the shorter of
its two cuts. Every CI case passes the checker with it, and 33 logs
broken by hand must each fail with the named message: a counter, its range
or the ``M`` line, a lost frame that no counter holds, a cut frame with the
receive side's byte count, uncut, too long, with another class or not
released, a record field, order, a missing record or response, a
record read during the capture, the exact ring, a register value, a late
BUSY, lost echoes, a first-access line missing or doubled, a request of
another command, a first usb read that is not one command or is answered
wrongly, extra bytes, bytes not read, a bad ``P`` line, an unparsable line,
a missing file and an empty stimulus. ``test_run_cases`` runs
``tb/run_cases.py`` with the fake device in place of the simulator and shows
that a host mismatch or missing logs fail the case and that the two host bad
inputs are caught.

``test_mutation`` breaks the model on purpose (the IHL limit, the TPID list,
the runt limit, the held bytes of a full FIFO cut, the Deep next-header list, the tunnel ports of rule 4, the
GENEVE port, the control EtherTypes and address range of rule 6, LLDP among
the plain L2 EtherTypes, the CRC polynomial, the window size, the trace flags
used by the trigger) and the checker (the record flags
it expects) with ``unittest.mock`` and checks that the matching suite fails
each time.
``scripts/run_unit_tests.py`` discovers every folder under ``tests/`` that
holds ``test_*.py`` files, runs each as its own suite and ends with the line
``N passed, N failed``. A skipped test counts as failed, and the exit status
is non-zero on any failure or when no test ran.
