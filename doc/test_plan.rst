Test plan
==

Every case is a TOML file in ``tests/cases``. The reference model turns it
into stimulus and expected results, and the top-level testbench runs it on
``fpga_top`` through the pins. The same checks are made on every case, and
each case is built to exercise one behaviour of the design or one finding of
the design review.

Checks on every case
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - result fields
     - class, flags, ``header_last``, ``vlan_count``, ``tunnel`` and the four layers (kind and offset) equal the expected line
   * - end record fields
     - length, ``fcs_error``, ``rx_error``, ``giant`` and ``abort`` equal the expected line, and the length of every end record with ``abort`` equals the bytes that reached the lane for that frame
   * - one of each
     - every frame with ``drop`` 0 gets exactly one result and exactly one end record, and no frame gets a second one
   * - order
     - per port, results follow wire order, and end records follow results in the same order, never before their own result
   * - numbering
     - sequence numbers are consecutive modulo 64 and ``frame_number`` counts up from 0, both restarting after a core reset
   * - start stamp
     - ``result.stamp`` lies within -4 to +6 ticks of ``stamp_count`` at the frame's SFD
   * - drops
     - a missing frame has ``drop`` 1, a frame with ``drop`` 2 never appears, and a frame is dropped whole, never as a result without its end record or the reverse
   * - header cycle
     - ``result.header_cycle`` is the core cycle in which byte ``header_last`` was accepted at the lane input
   * - latency
     - when ``check_latency`` is 1, release cycle minus ``header_cycle`` is at most 100 cycles
   * - counters
     - each ``mac_events`` bit and ``runt_event`` of each port is counted inside its ``counters.txt`` range
   * - transmit pins
     - every frame on the transmit pins is a well-formed PAUSE frame, and their number equals the ``pause_sent`` and ``zero_pause_sent`` counts when the transmit domain was not reset
   * - completion
     - the run ends before ``timeout_ns`` and every case file parses
   * - host responses
     - every byte of ``host.stim`` is read by the device, and every command gets exactly one response, in order, equal to ``host.expect``
   * - statistics
     - each of the 8 x 23 counters read at the end lies in the model's range and equals the scoreboard's count since the last core reset, except a counter that a live session cleared, which is held to its range with no lower bound
   * - trace records
     - every record read back belongs to a frame of the capture, at most once, in release order on its port, with the class, length, latency, flags and trigger bit of its released result, and every frame that must be in the capture is found
   * - trace registers
     - ``TRACE_STATUS`` with its memory reset bit, ``TRACE_TRIGGER_INDEX`` and ``TRACE_DROPS`` exact (``TRACE_DROPS`` in a range where the trace clock is gated), ``TRACE_WRITE_INDEX`` in its range, ``TRACE_VALID`` exact or equal to the write index, memory reset and ``TRACE_VALID`` after every fast reset and zeros after every core reset, no ECC count without an injection
   * - record accounting
     - every record released while the last capture is armed is stored or counted in ``TRACE_DROPS`` (see Record accounting)
   * - models
     - no SDRAM, USB FIFO or MDIO model error, and at least one SDRAM timing check
   * - first access
     - after each reset stream, one ``U``, ``F`` or ``S`` line that belongs to the stream's first forwarded request or first read (see First access after a reset)
   * - first transfer at the pins
     - a frame marked ``first_edge`` has RX_CTL high with RXD 0x5 at the first ``rx_clk`` edge after its receive reset and RX_CTL low at the release edge, and a PAUSE request pending at a transmit release is taken at the edge of the specification, whole on the pins and counted once
   * - transmit pins in reset
     - no frame starts on the transmit pins while the port's transmit domain is in reset
   * - losses counted
     - in a case with ``overload``, and on every gated port that no other window touches, the results, admission drops, runts and drops while disabled of each port add up to the frames sent on it
   * - garbled frames
     - a frame that ends with an unexpected FCS error, early or with ``rx_error``, is accepted only with a ``G`` line, on a port whose receive delay moves, and its result equals the walk of the bytes that reached the lane; a frame started inside another is accepted only on such a port and only with an FCS error
   * - live session
     - each host tool command of the session exits with the status and prints the lines that the eye predicts, and every counter that an eye scan read lies in the range given by the frames of its port (see the reference model manual, Live sessions)
   * - gate status
     - ``GATE_STATUS`` read during a case or in its end phase equals the value of the case under its mask

The testbench's own checks, in one line: field match, one result and one end
record per sequenced frame, per-port order, end record after result,
consecutive sequence and frame numbers, stamp within -4 to +6 ticks, whole
drops only where allowed, nothing for ``drop`` 2, ``header_cycle`` at the lane
input, latency limit, counter ranges, PAUSE frame format and count, first
transfer after a receive or transmit reset, no frame start on the transmit
pins in reset, every lane's in-flight count 0 at the end, timeout.
The rows from host responses to first access, and losses counted, garbled
frames, live session and gate status, are the host checker's
(``python3 -m refmodel check-host``), which ``tb/run_cases.py`` runs after
every simulation. A case passes only when the simulator and the checker both
pass.

Every case sets up and arms the trace before its traffic, through the USB
FIFO pins, and reads the trace registers, the counters and the records at
the end. Domain resets and engine gating are register writes of the host, so
the core's reset and gate inputs are never forced.

Cases
-----

Cases with ``ci = false`` run only with ``--all``. All the others run in CI.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Drives
     - Checks in particular
   * - ``smoke``
     - twenty frames of every class on port 0 at line rate, and ``ID`` and ``VERSION`` read in mid-traffic
     - the complete path of each class, latency, the identity registers against the register table
   * - ``short_mix``
     - 200 frames of every class, L2 control and GENEVE among them, on all eight ports with random gaps of 12 to 100 bytes
     - fields and order with all ports active, latency
   * - ``deep_mix``
     - every deep encapsulation on four ports: VXLAN, GRE with each key, checksum and sequence bit and versions 1 and 7, MPLS stacks, IP-in-IP, IPv6 extension chains and IPv4 options
     - deep engine walks, tunnel and inner layer fields, truncation, latency
   * - ``errors``
     - bad FCS, RX_ER, giants and runts on two ports, with frames of 63, 64, 2,000 and 2,001 bytes and a 2,100-byte VXLAN giant with RX_ER
     - end record flags, the 2,000-byte cut, runts unsequenced, error counters
   * - ``drift``
     - all ports at line rate with offsets from -100 to +100 ppm, a quarter deep
     - no loss or reorder across drifting receive clocks, latency
   * - ``line_rate_mix``
     - all eight ports at line rate, sizes 64 to 1,518 bytes, a quarter deep with GENEVE and its options among the deep kinds, L2 control among the short ones
     - the 100-cycle latency limit at the stated mix
   * - ``line_rate_mix_long``
     - the stated mix with 40,000 frames (``ci = false``)
     - the same over a full-length run
   * - ``reset_rx0``
     - receive domain 0 held in reset for 2 us in mid-traffic on four ports
     - whole drops on port 0 only in the reset window, other ports untouched
   * - ``reset_core``
     - the core domain held in reset for 2 us in mid-traffic
     - whole drops in the window, sequence and frame numbers restart, traffic resumes
   * - ``reset_tx``
     - the transmit domain held in reset for 2 us in mid-traffic
     - no frame lost, start stamps keep counting
   * - ``reset_fast``
     - the fast domain held in reset for 2 us in mid-traffic
     - no frame lost on the result streams
   * - ``reset_usb``
     - the usb domain held in reset for 2 us in mid-traffic
     - no frame lost on the result streams
   * - ``clock_loss``
     - port 1's receive clock stopped for 20 us after byte 600 of a 1,200-byte frame, and restored
     - aborted end record for the cut frame, port 1 back in service, ports 0 and 2 undisturbed
   * - ``r1_end_records``
     - 1,518-byte frames with a bad FCS or RX_ER late in the frame, giants and a clock stop after the result was released
     - exactly one result and one end record each, the abort carried by the end record alone
   * - ``r2_giant_stalled``
     - giants of 2,001 to 2,400 bytes on port 0 while short deep frames flood every port, the engines are gated off from 10 us to 162 us and port 0's partner ignores PAUSE
     - PAUSE sent on port 0, giants cut at 2,000 bytes, losses whole, on port 0 only and counted as admission drops, no corrupt frame
   * - ``r3_vxlan_window``
     - VXLAN over tagged IPv6 with inner IPv6/TCP past byte 128, deep frames starting together on all eight ports
     - inner L4 found inside the 256-byte window, latency of every frame
   * - ``r4_window_status``
     - back-to-back deep windows of 69 to 261 bytes on port 0, and a deep window on port 1 aborted by a clock stop at byte 150
     - window ends that are not word multiples, the aborted window flagged, the next windows intact
   * - ``geneve_kinds``
     - GENEVE over IPv4 and IPv6 behind 0 to 2 tags with 0 to 8 words of options and the critical bit, versions 1 to 3, every protocol type, GENEVE inside GRE, MPLS and VXLAN and carrying VXLAN and GRE, on four ports among short frames
     - the GENEVE step in the engines, the tunnel kept first, the inner layers, latency
   * - ``l2_control_kinds``
     - every address 01-80-C2-00-00-00 to 0F untagged and once tagged, the same prefix with 10, 1F, 20, 8E and FF as plain L2, each control EtherType behind 0, 1 and 2 tags, Pdelay_Req, Sync and two general messages to 01-80-C2-00-00-0E, on port 0, trace match on class 7 (``L2ctrl``)
     - class 7 from the lane, two tags Deep, event messages PTP event and general ones L2 control, counter 18, the trigger on the first L2 control record
   * - ``g1_control_deep``
     - control addresses carrying VXLAN, GENEVE, GRE, IPv4 options (IHL 15 among them), IPv6 extension headers and two tags
     - class Deep with the engine's whole walk for each, never L2 control
   * - ``g2_critical_beyond``
     - GENEVE over IPv6 behind two tags with 63 words of options, with and without the critical bit, option blocks ending at 253 and 257 with the bit, and the fixed bytes or the last option byte one past a short frame's end
     - ``FLAG_CRITICAL_OPTIONS`` with and without ``FLAG_TRUNCATED``, and neither the flag nor the tunnel when the fixed bytes are cut
   * - ``g3_geneve_dispatch``
     - GENEVE carrying ARP, PTP messages 0 to 3, a general message, MPLS, IPv4, IPv6, an inner Ethernet and an unknown type, and PTP over UDP port 319 inside it
     - the whole EtherType dispatch behind GENEVE, inner ``LAYER_PTP`` with ``FLAG_PTP_EVENT`` in a Deep result
   * - ``g4_geneve_edges``
     - option blocks ending at 253 and 257 on six plain stacks, at 255 and 259 behind the inner Ethernet of VXLAN, and one byte past or at the end of frames of 65 to 106 bytes
     - the window edge and the frame end named by offset, truncation exactly one byte past each, latency
   * - ``g5_mpls_fit``
     - MPLS stacks at 250 and 254 behind GENEVE, at 252 and 256 behind an inner Ethernet, at 256 behind GENEVE inside VXLAN, and at 254 behind GRE with and without a key
     - ``LAYER_MPLS`` at 250 and 252 only, no stack recorded or wrapped to 0 from 253 on
   * - ``abort_cut_248``
     - on each port a deep frame sent whole, then five of the same shape aborted after 248 delivered bytes, by clock stops after bytes 258, 255, 256 and 257 and by a receive reset after byte 258: a header across byte 248 behind a VLAN stack, an MPLS stack, an IPv6 extension chain, GRE, VXLAN and GENEVE options, an inner EtherType at byte 248, and GENEVE options ending at byte 247
     - ``FLAG_ABORT`` where a header does not fit, ``FLAG_TRUNCATED`` in the whole frames, neither flag for the walk that ends at byte 247, end records of 248 bytes with ``abort``
   * - ``abort_cut_252``
     - the same chains aborted five times each after 252 bytes (clock stops after bytes 262, 259, 260 and 261, a receive reset after byte 262), so that window word 31 is half present, with an inner IPv4 header starting inside that word at byte 250 and GENEVE options ending at byte 251
     - ``FLAG_ABORT`` where a header does not fit, neither flag for the walk that ends at byte 251, end records of 252 bytes
   * - ``abort_cut_256``
     - the same chains aborted five times each after 256 bytes (clock stops after bytes 266, 263, 264 and 265, a receive reset after byte 266), GENEVE options across byte 256 behind IPv6 and two tags with the critical bit, and options ending at byte 255
     - ``FLAG_TRUNCATED`` and never ``FLAG_ABORT``, because the window is full before the abort arrives, end records of 256 bytes
   * - ``r6_ptp_tags``
     - PTP messages 0 to 3 and general messages 8 to 12 behind 0, 1 and 2 tags over L2, IPv4 and IPv6, and PTP behind deep headers
     - PTP event class on the fast path for event messages, deep results flagged
   * - ``r7_clock_loss``
     - port 5's clock stopped for 50 us mid-frame and receive domain 2 reset by the host, on all eight ports
     - port 5 back in service without a device reset, drops limited to ports 2 and 5 inside their windows
   * - ``r8_domain_resets``
     - resets of receive domain 1, core, transmit, fast and usb, each alone at its own time in mid-traffic
     - whole drops only in each reset's window, traffic resumes after each
   * - ``r9_tx_reset_stamps``
     - two transmit domain resets in mid-traffic on all eight ports
     - every start stamp within tolerance of the SFD, no frame lost
   * - ``r10_monitor_band``
     - port 0 at +0.8 % and port 1 at +100 ppm, sparse frames on three ports
     - port 0 marked down with its frames gone, port 1 kept up with every frame
   * - ``r13_runt_flood``
     - runts of 8 to 63 bytes at line rate on every port with valid frames between
     - runts counted and never sequenced, the valid frames all parsed
   * - ``r14_pause_headroom``
     - 2,000-byte frames into port 0 while the engines are gated off from 10 us to 162 us, all ports loaded with short deep frames and every partner honouring PAUSE after 1,024 ns
     - PAUSE and zero-quanta PAUSE sent on port 0 and honoured, no frame dropped
   * - ``s1_ihl_below_five``
     - IPv4 with IHL 0 to 4 untagged, tagged, double-tagged and inside GRE, IP-in-IP, VXLAN and MPLS
     - class Error with a result for each, walk ends at the bad header
   * - ``s3_runt_between_frames``
     - 40-byte runts, one with a bad FCS, between valid frames on one port
     - runts counted, the frames around them sequenced without a gap
   * - ``model_end_queue_lag``
     - engines gated off from 10 us to 90 us while ports 0 and 1 each send two deep frames, 62 minimum frames and 16 more, every partner honouring PAUSE
     - 64 sequence numbers in use and 64 end records queued on each port, every end record released in order once the results flow
   * - ``model_end_before_result``
     - engines gated off from 10 us to 60 us over 36 deep frames on ports 0 and 1, then minimum short frames alternating with deep frames across the reopening
     - a short frame's end record waiting for its result while engine results of the same port hold the class arbiter
   * - ``model_deep_end_first``
     - deep frames of the smallest size that holds their headers, each followed by a short or a deep frame, on ports 0 and 1 with the engines gated off from 10 us to 45 us
     - the end record of a deep frame held until its result, with the next frame already decided
   * - ``model_abort_in_walk``
     - a 600-byte frame with 56 to 63 MPLS labels on port 0 and an 800-byte IPv6 extension chain on port 1, each cut by a 5 us clock stop inside its headers
     - one result with ``FLAG_ABORT`` and one aborted end record for each cut frame, the ports back in service
   * - ``model_abort_after_release``
     - a 1,200-byte VXLAN frame on port 0 and a 1,518-byte double-tagged PTP Sync over IPv6 on port 1, each cut by a 5 us clock stop hundreds of bytes after its headers
     - the result released once, the abort carried by the end record alone
   * - ``engine_gate_busy``
     - the engines gated off for 20 us and on again while they read deep windows, four ports at line rate
     - no frame lost or changed by a gate change in mid-read
   * - ``fifo_gate_tickets``
     - the header FIFOs gated off six times for 1.5 to 6 us in deep traffic on six ports at line rate, three of them 1.5 to 2.7 us after an engine stall of 12 to 15 us ends, so that window tickets wait
     - no ticket taken twice and no window word lost, every result, order and counter unchanged
   * - ``fifo_full_cut``
     - port 2's ``UNIT_ENABLE`` bit cleared for 12 us from 2.8 us into a 1,518-byte IPv4/UDP frame with RX_ER on byte 200, which follows the frame before it after 8 us, while all eight ports carry frames of 64 to 600 bytes at line rate, a quarter deep
     - the frame in progress received whole with ``rx_error``; the next frame dropped and counted in ``disabled_drop``; port 2's frames received plus counted equal those sent; port 2 back in service; every other port exact; latency
   * - ``port_gate_steps``
     - one port at a time gated for 2 us and opened 100 times, the ports in turn, all eight at line rate with frames of 64 to 300 bytes, a quarter deep; gate ``k`` is written 1,200 ns before the end of a frame on the wire plus ``k`` core cycles, so the stop request crosses the frame's ``frame_ok``, end record and credit return
     - every frame received whole or counted as dropped while disabled, received plus counted equal to sent on every port, every counter equal to the events seen once per clocked cycle, no lane with frames in flight at the end, every port passing traffic after the last gate
   * - ``gate_last_edge``
     - quiet port 5 gated for 1.5 us and opened 80 times while RX_DV rises on an idle byte 40 ns plus 8 ns per gate after each stop write, across the gate's last edge; port 0 at line rate
     - ``lost_start`` of port 5 exactly 80, port 5 receiving its 20 frames afterwards, ``GATE_STATUS`` 0 at the end
   * - ``gate_cancel``
     - port 3's bit cleared 100 ns after the SFD of a 1,518-byte frame and set again 2.7 us later, all eight ports at line rate
     - the frame received whole, ``GATE_STATUS`` showing port 3 stopping and not closed in between and 0 at the end, every port exact
   * - ``rejoin_gate_steps``
     - the rejoin gated for 1.5 us and opened 100 times, all eight ports at line rate, gate ``k`` written 1,500 ns before a frame's start on the wire plus ``k`` core cycles, so the request crosses the frame's acceptance, its allocation 60 bytes in, its result and its release; partners honour PAUSE
     - every result released once and in order, every counter exact, no lane with frames in flight at the end, every port passing traffic
   * - ``gate_rx_reset``
     - port 4 gated for 60 us, its receive domain held in reset for 5 us inside the gate, port 0 at line rate
     - frames from the reset's end to the reopen dropped and counted, ``GATE_STATUS`` showing port 4 closed during the gate, port 4 receiving after it opens
   * - ``gate_port_down``
     - port 3 gated for 3 ms while its receive clock stops for 50 us in a frame (outside CI, 103 s)
     - frames from the port's return to the reopen dropped and counted, received after it
   * - ``gate_core_reset``
     - a core reset while port 2 is stopping behind gated engines, and another while it is gated on a quiet port, four ports at line rate, half deep
     - ``GATE_STATUS`` 0 after each reset, every port passing traffic
   * - ``gate_rejoin_and_port``
     - the rejoin and port 1 gated together for 20 us, four ports at line rate, a quarter deep
     - every port exact, received plus counted equal to sent on port 1, every port passing traffic after both open
   * - ``gate_port_engines``
     - port 1 gated while the four engines are gated with its Deep frames waiting
     - ``GATE_STATUS`` showing port 1 stopping and not closed, the other ports exact, every port passing traffic after both open
   * - ``gate_long_drops``
     - port 1 alone at line rate with 66,400 frames of 64 bytes, gated for 44.2 ms (outside CI)
     - ``STAT[1][23]`` exact above 65,536, ``GATE_STATUS`` showing port 1 closed during the gate
   * - ``registers``
     - every register read at reset before traffic, and in the end phase patterns in every writable register (``HOST_CONTROL`` among them), ``TRACE_DEPTH`` out of range, receive and transmit domains held, undefined addresses, writes to read-only registers, a counter and ``ORDER_ERRORS`` cleared, bad trace read counts, echoes and bad opcodes
     - reset values, read-back of the implemented bits, clamped depth, ``PORT_STATUS`` of held ports, ``BAD_ADDRESS`` with the value kept, ``BAD_OPCODE`` and the bytes behind it discarded
   * - ``reset_first_access``
     - core, usb and fast domain resets through ``DOMAIN_RESET`` at 60, 140 and 200 us, each with commands queued across it, while four ports carry traffic from 24 us to 439 us
     - the usb domain's first read in the first cycle after its reset, the distance from the core and fast releases to the first forwarded request, BUSY during each reset, then OK with the right data, the bridge back in step after the usb reset
   * - ``first_edge_rx0``
     - receive domain 0 held for 3 us from 62 us, cutting a 539-byte frame, on four ports with traffic, and a 300-byte VXLAN frame on port 0 whose preamble starts at the first ``rx_clk`` edge after the release
     - the preamble at edge 1, that frame received whole with its result and end record, the cut frame dropped or aborted whole
   * - ``first_take_tx``
     - engines gated off from 10 us to 110 us while port 0 sends a deep frame, 63 minimum frames and 1,518-byte frames, so that its buffer passes ``PAUSE_HIGH``, and the transmit domain held for 2 us from 95 us while port 0 is paused and port 1 carries traffic
     - the PAUSE request taken at the edge of the specification after the release, that PAUSE frame whole and counted, the zero-quanta PAUSE after the engines return, no frame lost
   * - ``trace_trigger_match``
     - port 0 with IPv4 frames, L2 frames with a bad FCS and one IPv4 frame with a bad FCS, ring of 16, pre-trigger 5
     - the trigger on the first record matching port, class and flag, 5 records kept before it, 10 after, stopped and wrapped
   * - ``trace_stop_when_full``
     - 24 frames into a ring of 16 with stop when full
     - 16 records, stopped, never wrapped
   * - ``trace_wrap``
     - 80 frames of mixed classes into a ring of 32
     - the last 32 records in order, wrapped, still armed
   * - ``trace_trigger_now``
     - a write of arm with trigger now in a 50 us pause of port 0, ring of 64, pre-trigger 4
     - a new capture, the first record fires, 59 follow, then stopped
   * - ``trace_fast_drops``
     - the fast domain held for 20 us under minimum frames on four ports, a trace read inside the reset
     - ``TRACE_DROPS`` in its range with at least 56, BUSY to the trace read, a clean capture after re-arming
   * - ``trace_fast_edge``
     - two 15 us fast domain resets while minimum frames on all eight ports release a record every 84 ns
     - ``TRACE_DROPS`` in its range after each reset, every record of the last capture stored or counted
   * - ``trace_gate_records``
     - the trace clock gated off four times for 1.5 to 6 us while mixed frames on all eight ports release records
     - every record stored or counted in ``TRACE_DROPS``, the sum exact, the stored ones matched
   * - ``ecc_inject``
     - ``ECC_INJECT`` armed on idle ports before a Deep frame: single-bit on ports 0 and 2, double-bit on port 1
     - single: ``FLAG_ECC_FIXED``, every other field unchanged; double: class Error with ``FLAG_ECC_FATAL``; trace flag 6, both counters, order and latency kept
   * - ``mdio``
     - write and read frames on both MDIO masters, a write while busy, a read of an address with no PHY
     - busy bit while a frame runs, the ignored write, written data read back, reset contents, 0xFFFF from no PHY
   * - ``mdio_core_reset``
     - four core resets of 2 us, each in the middle of a frame on both MDIO masters 2.3 to 27.5 us after its start (in the preamble, in the address fields and in the data field, on one master while MDC is high and on the other while it is low, a read and a write frame on each master), the ``mdio`` frames once both frames have ended, then a read frame on the register of each cut write
     - every MDC high and low time and period at the PHY models with no frame error, busy while a cut frame runs on, both registers reading 0 once it has ended, the frames of ``mdio`` as there, and the data of each cut write read back from its PHY register
   * - ``usb_late_lock``
     - ``usb_clkout`` starting 20 us after the board reset with commands queued in the chip, and stopped for 8 us at 125 us with the host idle, PLL C running too fast until it locks (``+pll_unlocked_run``), a trace readback and the end phase after the restart
     - every usb reset asserted and the strobe pins inactive at every PLL C edge before lock (``tb/lock_checks.sv``), no setup or hold error at the chip, every command after the lock answered
   * - ``trace_readback_live``
     - 256 records read back at 150 us while four ports keep the capture writing
     - the records read during the capture equal their released results and the same indices read at the end
   * - ``trace_line_rate``
     - 100,000 minimum frames on all eight ports at line rate (``ci = false``)
     - ``TRACE_DROPS`` 0, ``TRACE_WRITE_INDEX`` equal to the frame count, three samples of 1,024 records, SDRAM write efficiency 70% or more
   * - ``trace_quarter_second``
     - 3,000,000 minimum frames on all eight ports at line rate, 0.252 s of traffic, into the full 4,194,304-record ring (``ci = false``)
     - the same as ``trace_line_rate`` over the quarter-second capture window, with 1,024 records read back from its start, middle and end and the refresh interval checked throughout
   * - ``pool_quarter_deep``
     - 80,000 frames on all eight ports at line rate in lockstep, the short ones of minimum size, every fourth frame of each port deep with the longest walk its window holds, three in four a stack of 60 tags (262 bytes) and one in four GENEVE with 16 bytes of options and an inner Ethernet of 32 tags (248 bytes) (``ci = false``)
     - no PAUSE and no drop, the 100-cycle latency limit, engine occupancy against the pool load table
   * - ``pool_deep_pairs``
     - 768 frames on all eight ports at line rate in lockstep, one deep frame in every block of four, placed so that deep frames come in pairs, each a stack of 61 tags cut at the window end (266 bytes) (``ci = false``)
     - the 100-cycle latency limit for the second window of each pair, which starts as the first walk ends, every frame released in order with its exact result
   * - ``pool_all_deep_64``
     - 240,000 frames on all eight ports at line rate in lockstep, every frame deep with ten tags (64 bytes), every engine on (``ci = false``)
     - no PAUSE and no drop, the 100-cycle latency limit, contexts in use against the specification's 5.8
   * - ``pool_all_deep_262``
     - 72,000 frames on all eight ports at line rate in lockstep, every frame deep with 60 tags (262 bytes), every engine on (``ci = false``)
     - no PAUSE and no drop, the 100-cycle latency limit, contexts in use against the specification's 6.7
   * - ``pool_half_deep``
     - 40,000 minimum frames on all eight ports at line rate in lockstep, every second frame deep, every engine on, partners of ports 0 to 3 honouring PAUSE and of ports 4 to 7 ignoring it (``ci = false``)
     - no loss on ports 0 to 3, losses on ports 4 to 7 whole and each counted as an admission drop, every released frame exact and in order, engine occupancy
   * - ``pool_one_engine``
     - the traffic of ``pool_half_deep`` with 16,000 frames and engines 1 to 3 gated off, so engine 0 runs and falls behind (``ci = false``)
     - PAUSE sent and counted on ports 0 to 3 with no loss there, losses on ports 4 to 7 whole and each counted as an admission drop, every released frame exact and in order

The scoreboard is shown to fail on a bad input by ``scoreboard_bad_class``, a
copy of ``smoke`` with the class of one frame changed, and by
``scoreboard_bad_length``, a copy of ``r1_end_records`` whose aborted frame's
expected length is raised by 4 bytes. Each runs with its source case and passes
only when the mismatch is reported and the simulator exits with a failure.
The first-transfer checks are shown to fail by two runs of unchanged copies
with a plusarg. ``first_edge_rx0_late`` runs ``first_edge_rx0`` with
``+rx_first_edge_late``, which makes the PHY model start the frame one edge
late, and ``first_take_tx_early`` runs ``first_take_tx`` with
``+tx_first_take_early``, which expects the take one edge early. Each passes
only when its edge mismatch is reported.

The host checker is shown to fail by three copies of ``smoke`` made after
its run, without a new simulation. ``host_bad_counter`` raises the first
exact counter range by one, and ``host_bad_record`` changes the class of the
first frame that must be in the trace. ``host_lost_record`` lowers the
``TRACE_WRITE_INDEX`` read back by one and leaves ``TRACE_DROPS`` at 0, as a
device would that lost the last record uncounted, and lets that frame be
absent from the capture, so that only the record accounting can find the
loss (``python3 -m refmodel lose-record``). Each passes only when the
checker fails and names the changed counter, frame or lost record. The unit
tests break the logs in further ways (see the Reference model manual).

``r2_giant_stalled`` and ``r14_pause_headroom`` gate the engines off before
traffic starts, while they are idle. ``engine_gate_busy`` gates them off in
mid-traffic. It first failed: a header FIFO read answered while an engine's
clock was stopped was lost, so when the gate opened the engine walked a
window with a wrong word (port 0 frame 48 ended at ``header_last`` 41
instead of 111 with no tunnel). Each engine's clock now stays on until the
engine is idle, and the case passes. Its latency is not checked, because the
engines are off for 20 us.

``fifo_gate_tickets`` gates the header FIFOs with ``UNIT_ENABLE`` 0x7EFF,
which the host may write at any time, and a write from the host must never
corrupt the parse. A ticket waits only for a few cycles in free traffic, so
the first two gates and the last fall at arbitrary phases, and the other
three follow an engine stall (0x61FF for 12 to 15 us) by 1.5 to 2.7 us,
while the backlog of windows is still being dispatched. Every partner
honours PAUSE after 1,024 ns, so no frame may be lost. A monitor bound to
the header FIFOs in a separate build, which is not part of the testbench,
printed the offered tickets in the cycle in which each gate reached the
unit. Tickets waited on all six ports at the third and fifth gates (59.37
and 111.87 us), on ports 1, 3, 4 and 5 at the fourth (84.07 us), and on none
at the other three.

On the RTL of commit ``ca037fd`` the case stopped at 32.39 us, 2 us into the
first gate, when no ticket waited, on the assertion "header_fifo port 3:
word outside an open window", because a window word written while the FIFO
clock was stopped was lost. A copy with only the gates that follow a stall
stopped at 59.41 us on "deep_engine: response without a granted request",
after the dispatcher had taken tickets of ports 1 to 3 while the FIFO was
gated. With the header FIFO clock kept on until no slot is in use and no
slot offered while bit 8 is clear (merged from commit ``56e4955``), the case
passes with every one of its 900 frames, counters and records.

Release 1.1 cases
-----------------

``geneve_kinds`` and ``l2_control_kinds`` exercise every GENEVE and L2
control kind of the generator, and each ``g*`` case brings one finding of
the release 1.1 design review to the pins with the frame that showed it. The
option ends of ``g2_critical_beyond`` and ``g4_geneve_edges`` are named by
offset, because every plain stack puts the GENEVE header at an offset of 2
modulo 4. ``l2_control_kinds`` runs on one port so that its capture is exact,
with seven frames of other classes ahead of the first L2 control record that
fires the trigger. The statistics read at the end of every case check
counter 18 (class 7) against the model.

Release 1.2 cases
-----------------

The abort cases cut a frame of every chain at 248, 252 or 256 delivered
bytes, each case on all eight ports. A length L comes from a clock stop after
byte L + 7 to L + 10 (Case files manual, Aborted frames), and each port
stops its clock after each of the four, in that order: L + 10, which release
1.2 ran alone, then L + 7, L + 8 and L + 9. A port that loses its clock is
down for up to 2.63 ms, so the stops of a port are 330,000 idle bytes
(2.64 ms) apart and every stopped frame keeps ``drop`` 0. Between the first
two stops each port's frame is also cut by a reset of its own receive domain
after byte L + 10, which delivers L as well. The resets of the eight ports
are 8 us apart, and each lands 2.5 to 5.4 ns after the rising edge of byte
L + 10 in the run of ``runs/verif_abort_offsets.md``. A case simulates
8.26 ms and takes about 200 s, against 7 s with one stop per port.
Every frame that must be cut inside a header names that byte with the
``across`` option, and the generator refuses the frame when no header of
its shape starts before the byte and ends after it. The frame sent whole
ahead of each aborted one has the same chain and shows the result without
the abort.

On the release 1.1 RTL (commit ``0808513``, run record
``runs/verif_abort_cases.md``), ``abort_cut_248`` and ``abort_cut_256`` pass, and
``abort_cut_252`` fails on the seven frames whose header crosses byte 252,
each returning ``FLAG_TRUNCATED`` and a trace record with the truncated
flag where ``FLAG_ABORT`` is expected. The frame whose walk ends at byte 251
passes.

Receive delay cases
-------------------

The eye scan runs through the USB pins, driven live by the host tool's own
code (Testbench manual, Live host), so no planned command program stands in
for it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Drives
     - Checks in particular
   * - ``eye_scan_offset``
     - port 2 with its eye at counts 20 to 60 and 128-byte frames on ports 0 to 3 at line rate; ``rx-delay 2 0``, ``rx-delay 2 127``, then ``eye-scan 2`` from 0 to 127 in steps of 8 with a 15 us dwell and ``--write``, and ``rx-delay 2``
     - counts 0 and 127 reached with busy clear, the clean run 24 to 56 and centre 40, every counter of the 16 steps against the frames of port 2, the table printed, the final readback of 40, ports 0, 1 and 3 unchanged, garbled frames of port 2 parsed again
   * - ``eye_scan_down``
     - port 3's receive clock stopped for 600 us, during which counts 0 and 127 are written and a scan from 0 to 127 in steps of 16 runs; port 0 carries traffic
     - every move ends with busy clear, every counter reads zero, ``no clean step`` with exit status 2 and the count 127 restored, port 0 unchanged
   * - ``rx_delay_resets``
     - five moves of port 1's receive delay (to 0, 127, 20, 100 and 64), each with one domain reset 1.5 us after the write (rx1, core, tx, fast, usb) while the cells step, on four ports
     - each move read back with count and target at its target and busy clear, ports 0, 2 and 3 unchanged outside the core reset's drop window
   * - ``eye_edge_rx_ctl``
     - port 1, 120 ppm fast and with the default eye of 55 to 70, moved 24 times between counts 64 and 74 by ``RX_DELAY[1]`` writes 7 us apart while frames of 64 to 600 bytes arrive on ports 0 to 3 at line rate, so RX_CTL is garbled with the data
     - each move read back at its target, frames of port 1 that end early, carry ``rx_error`` or lose their start (each outcome at least once), every counter of port 1 within the bounds of the 24 passes, garbled results parsed again, ports 0, 2 and 3 unchanged

A move of 64 taps takes 10.2 us, so every reset of ``rx_delay_resets``
begins while the cells still step. No domain reset changes the controller's
count or target, so the outcome is the same for every domain.

The DELAYF models change their count on a ``core_clk`` edge, which keeps
two phases against a receive clock of exactly 125 MHz. Port 1 of
``eye_edge_rx_ctl`` therefore runs 120 ppm fast, so the passes fall at every
phase of a byte. In the run of ``runs/verif_eye_edge_rx_ctl.md`` 10 frames
of port 1 ended early, 5 of them with ``rx_error``, and 40 starts were lost.
At 0 ppm all 10 early ends carried ``rx_error``.

Trace and host cases
--------------------

The trace cases run on one port, because the order of records between ports
is free and only one port's release order is known. The reference model
applies the capture rules of the Interface manual to that order and gives the
exact ring, indices and status. ``trace_trigger_match`` stores 18 records
before the trigger, so the ring has wrapped once and keeps records 13 to 17
before the trigger at index 2. The case's match names port 0, class IPv4 and
the FCS flag, and the frames before the trigger each miss one of the three.
``trace_trigger_now`` writes in a pause of the port's traffic, so the record
that fires is known.

``trace_fast_drops`` holds the fast domain for 20 us, longer than Tdrain
(10 us) plus Tusb, so that some records certainly arrive while the domain is
in reset. After the reset the traffic stops for 30 us and the trace is armed
again, so the records lost in the record FIFO and the SDRAM are not read
back.

``trace_fast_edge`` resets the fast domain twice, for 15 us each, while
eight ports of minimum frames release a record every 84 ns, so records reach
the trace unit in the cycles in which the reset is asserted but not yet seen
by the core side. Each reset comes more than Tstore + Tbacklog (100 us)
after the SDRAM is ready, so the drop count has an upper bound below every
record since the arming. Traffic pauses for 180 us after the first reset and
ends 20 us after the second re-arming, so that no more than 448 records of a
capture wait for the SDRAM to initialize. An earlier version of the case,
with its resets at 140 and 330 us, passed on the RTL of commit ``ca037fd``
as well. There, the records that reached the trace unit in the two or three
cycles before the core side saw the reset took an index and were lost
uncounted, but that changes only how the records of the interrupted capture
divide between ``TRACE_WRITE_INDEX`` and ``TRACE_DROPS``, and its stored
records are lost with the SDRAM contents, so the pins cannot show the loss.
The trace unit bench checks it cycle by cycle. With the trace fix (merged
from commit ``049cabd``) ``TRACE_DROPS`` read 179 and 176 after the two
resets, against ranges of 46 to 641 and 47 to 551, and the last capture
stored 224 records with none dropped.

``trace_gate_records`` clears ``UNIT_ENABLE`` bit 14 four times, for 1.5 to
6 us, while mixed frames on all eight ports release records. A record
released while the trace clock is stopped may be stored or counted, so its
frame may be in the capture and ``TRACE_DROPS`` may count it, and the record
accounting checks that the stored and the counted records add up to every
release since the arming at 2.5 us, before the traffic. On the RTL of commit
``ca037fd`` the check found 800 records released while the trace was armed,
729 stored and none counted, so 71 were lost uncounted. With the trace fix,
732 were stored and 68 counted, 800 in all.

Record accounting
~~~~~~~~~~~~~~~~~

Every record released while the last capture is armed must be read back or
counted in ``TRACE_DROPS``. The host checker takes the releases from the
``Q`` lines since the last core reset, which the scoreboard writes in
release order. On each port the armed releases run from some point to the
end, which lies at or before the first record read back and not before the
port's first frame that the model places in the capture.
``TRACE_WRITE_INDEX`` plus ``TRACE_DROPS`` must lie between the two sums
over the ports. When the capture is armed before the traffic, as in most
cases, both sums are every release and the count is exact, while the stored
records are matched one by one as before. The model arms the trace again
after every fast reset, so no record of the last capture is cut from the
record FIFO, and ``TRACE_WRITE_INDEX`` counts exactly the records stored.
After a re-arming in traffic, a port whose first armed record is lost
uncounted is not found. Exact captures are not counted, because each index
names its frame and ``TRACE_DROPS`` must read 0.

The trace unit bench reads ``TRACE_VALID`` and memory reset in every capture
that it checks, against a model that counts the records taken by the reader
since the arming or the last ``fast_clk`` reset, up to the ring size. It
resets the fast domain after a capture has stopped, arms while the fast domain
is held in reset, and releases a core and a fast reset held together with the
fast one from one cycle before the core one to 30 cycles after it, where
memory reset must stay clear.

``trace_line_rate`` simulates 10 ms and takes about 310 s at 32 us/s, more
than the default wall-clock limit of ``tb/run_cases.py``, so it is run with
``--timeout 900`` as ``make release`` does. Its traffic starts at 150 us,
after the SDRAM has initialized, so the write efficiency counts only the
record rate.

The pool cases send every port the same frames in lockstep, so the deep
windows of all eight ports reach the pool in the same frame slot. With a deep
frame in exactly every fourth slot of every port this is the largest burst
that a quarter deep allows. In ``pool_quarter_deep`` each deep frame carries
the longest walk that its window holds, which loads the pool most (Parser
prototype specification, Rates), and the short frames are of minimum size.
``pool_deep_pairs`` keeps the quarter but places the deep frame last in one
block and first in the next, which the random placement of ``deep_share``
also produces, so that the second window of each port starts as the first
walk ends at the window's last byte. Beyond a quarter deep the
reference model cannot tell which frames the pool will leave behind, so
``overload`` lets a port whose partner ignores PAUSE lose any frame after its
buffer could first fill, and the host checker requires every frame sent on a
port to be released or counted as an admission drop or a runt. With all four
engines on the pool keeps up at any deep share (Parser prototype
specification, Rates), so ``pool_half_deep`` sends no PAUSE, and
``pool_all_deep_64`` and ``pool_all_deep_262`` require none with every frame
deep and the longest walk of their size. ``pool_one_engine`` leaves one
engine running to make the pool fall behind with its clocks on.

``trace_quarter_second`` fills 3,000,000 of the ring's 4,194,304 records, the
0.25 s capture window at the worst-case packet rate with 0.8% to spare. The
reference model writes its files in about 7 minutes with 4.3 GB of memory
(918 MB of files), and the simulation takes two to three hours, so each case
file of a full-length run names its own wall-clock limit (``wall_s``), which
``tb/run_cases.py`` uses when its ``--timeout`` is smaller.

``registers`` and ``trace_readback_live`` run with the chip's transmit FIFO
reported full for 600 ns of every 2 us, so the bridge must hold and retry
the bytes it could not write.

``ecc_inject`` arms ``ECC_INJECT`` at least 2 us after the port's previous
frame and 7 us before the next, so the error lands in the first word of that
frame's window. ``ECC_INJECT`` holds one injection at a time, so the three
are 30 us apart.

Readback cases
--------------

The readback cases read the trace back through the USB pins at the rate of
release 1.3 and hold the bridge to the write rules of the interface manual
(Response streaming). Each runs minimum frames on all eight ports from
80 us, so the records reach the SDRAM fastest, and each is judged by the
host checker as every case is.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Drives
     - Checks in particular
   * - ``readback_stopped``
     - 4,096 records, then the end phase stops the trace and reads them in one trace read with the chip accepting every byte
     - the read's 32,770 bytes within 34,000 usb cycles from the chip's first take to its last, the figure printed, every record right
   * - ``readback_line_rate``
     - 14,400 frames from 80 us, a trace read of 4,096 records at 470 us while the armed trace keeps storing a record every 84 ns, long enough for the specification's slowest derived rate
     - ``TRACE_DROPS`` 0 and every record stored, every record of the read right, the read within the specification's 48,100 usb cycles, the figure printed
   * - ``readback_refusals``
     - 1,000 records, seeded refusal runs of 3 to 150 edges separated by 1 to 64 accepting edges through two trace reads of 1,000 records and every other response
     - every byte once and in order, runs ending 1, 2 and 3 edges after the last write refused in them, lengths 3 to 8 and 32 or more, ``ORDER_ERRORS`` 0 and streaming kept
   * - ``readback_order_error``
     - 512 records, a live ``dump 0 256`` of the host tool with the chip refusing single edges after 200 to 600 edges of takes in a row
     - ``ORDER_ERRORS`` above 0, ``HOST_CONTROL`` paced afterwards, the tool's reread line, and every record it printed right
   * - ``readback_usb_reset``
     - a trace read of 1,000 records with the usb domain reset forced at its 4,001st byte, and two echoes and reads of ``ID`` and ``VERSION`` queued behind it
     - the response cut within 8 bytes of the reset, its whole records right, the queued commands answered, a later trace read right
   * - ``readback_fast_reset``
     - a trace read of 500 records with the fast domain reset forced for 2 us at its 1,000th byte, after the traffic
     - the records before the first zero one right, between 124 and 499 of them, every later record eight zero bytes, the response whole
   * - ``readback_full_ring``
     - 64 records, the trace stopped, every one of the 262,144 slots of a ring of ``TRACE_DEPTH`` 18 read in 64 trace reads, the slots never written holding the SDRAM model's fill pattern (``ci = false``)
     - each read within 34,000 usb cycles, the whole read's time and rate printed, every slot above the write index equal to the pattern

A refusal run of ``readback_refusals`` has its phase in the edges from the
last write refused in it to the first edge that accepts again. Since the
bridge learns of a refusal three edges after the write, phases 1 to 3 are
those in which writes launched without that knowledge are still in flight,
and the USB FIFO model fails the case when one of them never occurs (see
the Top-level testbench manual). ``readback_order_error`` refuses inside the
live session only, after a long run of takes, so that the refusals fall in
the streamed trace response of the dump and never in a short register
response, and the paced reread meets none. Its end phase runs paced.

A ``DOMAIN_RESET`` write is answered only after the response before it, so
no command can reset the usb or fast domain in the middle of a response.
The two reset cases therefore force the bridge's reset request of that
domain through the USB FIFO model's ``reset_at`` directive, at a chosen
byte of the response. This is the only place where the testbench forces a
core signal. The usb reset takes 16 cycles, as one from ``DOMAIN_RESET``
does, and the fast reset 2 us.

``readback_full_ring`` reads 2.1 MB through the pins, which takes about
35 ms of simulated time. The ring is not filled by traffic, because filling
it at the worst-case packet rate would take longer than reading it. The SDRAM
model instead reads every word that the capture never wrote as a pattern of
its address, which the checker computes for each slot. The ring of 2^22
records, 33.5 MB and 0.56 s of simulated time, is read by the readback ring
bench (below), because the top level would need about 3.9 hours for it.

Each case was seen to fail on a bad input. On the bridge of release 1.2
(commit 707cb4a), ``readback_stopped`` and ``readback_line_rate`` failed on
their limits, the reads taking 98,312 and 98,328 usb cycles. ``readback_refusals`` run with
``+txe_runs=72,1,150,1,64``, which allows runs of one and two edges, failed
with 148 mismatches, records out of order and records that stand for no
frame. ``readback_order_error`` on a copy of the streaming bridge whose
order-error count never increments failed with 12 mismatches: no reread
line, ``ORDER_ERRORS`` 0, ``HOST_CONTROL`` not paced and wrong records in
the dump. ``readback_fast_reset`` with its ``reset_at`` line removed failed
with 1,000 records before the zero ones. ``readback_usb_reset`` fails on the
streaming bridge itself (see below). The host checker's unit tests break the
logs of these cases for a read over its limit, a wrong record before a usb
reset, a cut too long, a record after the zero ones and no zero record, and
the USB FIFO model's bench fails on refusal runs locked to one phase, on a
writer that learns of a refusal at once and on runs too rare to reach every
length.

.. list-table:: Readback figures, the cases of commit b6b4523 with the streaming bridge of commit d66fabb merged in
   :header-rows: 1

   * - Case
     - Result
     - Figure
   * - ``readback_stopped``
     - pass
     - 32,770 bytes in 32,782 usb cycles, 60.0 MB/s
   * - ``readback_line_rate``
     - pass
     - 32,770 bytes in 32,801 usb cycles, 59.9 MB/s, 14,400 records stored and none dropped
   * - ``readback_refusals``
     - pass
     - 630 runs held back a write, ending 1, 2, 3 and 4 or more edges after their last write 148, 81, 37 and 364 times
   * - ``readback_order_error``
     - pass
     - 4 refusals of one edge, ``ORDER_ERRORS`` 8, the range read again paced
   * - ``readback_usb_reset``
     - fail
     - the trace read after the reset returned records 992 to 999 of the cut read at its indices 0 to 7, then its own records from index 0
   * - ``readback_fast_reset``
     - pass
     - 126 records before the zero ones
   * - ``readback_full_ring``
     - pass
     - at ``TRACE_DEPTH`` 18 (commit 8c20907): 64 reads of 4,096 records in 34.990 ms, 59.9 MB/s, each within 32,781 usb cycles, 1,026 s of simulation at 34 us/s on a shared machine

In ``readback_line_rate`` the eight ports send in step, so the records of
all eight come together, the case that the specification gives 60.0 MB/s
with the usb side's limit, and the read ran at the usb side's rate. Evenly
spread records, which the specification bounds at 40.9 MB/s, are not made
by any case.

At the ring of 2^16 records the full-ring case simulated at 39.9 us/s, and
at 2^18 records it took 1,026 s at 34 us/s on a machine shared with other
runs. The whole ring of 2^22 records would take about 3.9 hours, with a
``host.log`` of about 435 MB for the host check. The case runs at ``TRACE_DEPTH`` 18 with the release's long
cases, with a wall-clock limit of 3,000 s. The runs are recorded in
``runs/verif_readback.md``.

Readback ring bench
-------------------

The unit bench ``tests/units/readback_ring`` reads the whole ring of 2^22
records through the USB pins with the trace stopped, at the rate of the
device. It holds ``host_bridge`` with ``reg_crossing`` and
``host_readback``, ``sdram_ctrl``, the generic cells and the SDRAM model of
the top-level testbench with the fill pattern on. The core side of the
bridge and the record input of the controller are idle. The pad registers
of ``fpga_top`` are reproduced as the Interface manual (Pad registers)
gives them, with the clock phases of the device (``usb_clk`` 10.0 ns and
``usb_clk_launch`` 15.0 ns after the chip's edge, the SDRAM clock 6.5 ns
after ``fast_clk``) and the board delays of the top-level testbench. The
chip model accepts every byte, answers the bridge's reads of the command
bytes and counts the edge of every take.

The host sends 1,024 trace reads of 4,096 records, first index 0 to
4,190,208 in order, each once the last byte of the response before it has
been taken, as the end phase of ``readback_full_ring`` does.

.. list-table:: Readback ring bench
   :header-rows: 1

   * - Check
     - Passes when
   * - lengths
     - every read gets exactly 32,770 bytes, and no byte follows the last response
   * - records
     - every response starts 0x83 0x00 and every record equals the fill pattern of its index, the value that the host checker expects
   * - read_limit
     - every read takes at most 34,000 usb cycles from the chip's first take to its last
   * - sdram_model
     - the SDRAM model reports no timing or protocol error in a nonzero number of checks

A response that stops for 50 us fails the run. The bench prints the usb
cycles and the time from the first take of the first read to the last take
of the last, the rate in MB/s and the slowest read. ``python3
tests/units/readback_ring/run.py`` runs it whole. ``--reads`` and
``--first-read`` select fewer reads, and ``--replace`` builds a copy of a
design file in its place. The whole run takes about 6 minutes of wall-clock
time, so it runs with the release (``scripts/release.py``) and not in CI.

.. list-table:: Figures of the readback ring bench, commit c59838b
   :header-rows: 1

   * - Quantity
     - Result
   * - reads, bytes
     - 1,024 reads of 32,770 bytes, 33,556,480 bytes and 4,194,304 records, none wrong
   * - first take of the first read to the last take of the last
     - 33,591,722 usb cycles, 559.87 ms
   * - rate
     - 59.9 MB/s
   * - slowest read
     - 32,782 usb cycles (first index 8,192), against 34,000
   * - reads over 34,000 usb cycles
     - 0

It was seen to fail on two broken copies. A copy of ``host_readback`` that
drops the record written while 100 remain in each read gave 792 wrong bytes
in the first read, which then stopped 8 bytes short, so the lengths, records
and read_limit checks failed. A copy of ``host_bridge`` that always writes
paced took 98,315 usb cycles for a read and failed read_limit.

Trace validity cases
--------------------

The valid count and the memory reset bit of release 1.3 are shown by four
cases on one port, each with a live session in which the host tool's own
``status`` and ``dump`` run against the pins (Testbench manual, Live host).
The reference model places every record of these captures, so it predicts
each line of ``status`` and, for every record of a dump, whether the tool
decodes it or marks it lost and for which reason. The checker also compares
every record that arrives, lost or decoded, with the record that the SDRAM
must hold at its index (Reference model manual, Live sessions).

A reset of these cases falls in a pause of the traffic, from Tstore before
it to Treset after it, and is not followed by a new arming, so the capture
keeps what the reset left of it. The traffic starts at 150 us, after the
SDRAM has initialized, and the live session starts once every record is in
the SDRAM.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Drives
     - Checks in particular
   * - ``valid_fast_before_wrap``
     - 20 records into a ring of 64, a 2 us fast reset, 15 more records; ``status`` and ``dump 0 64``
     - memory reset set and armed, write index 35, ``TRACE_VALID`` 15, indices 20 to 34 decoded with their frames' records, 0 to 19 and 35 to 63 ``lost invalid``
   * - ``valid_fast_wrapped_trigger``
     - a ring of 16, pre-trigger 1, 20 records with the PTP trigger record as the 19th, a 2 us fast reset, 18 more records; ``status``, ``dump 0 16`` and ``dump 14 4``
     - the stop 14 records after the trigger, counted across the reset, so 13 valid records, from index 4 across the end of the ring to index 0; triggered and trigger index 2 kept while index 2 is ``lost invalid``; wrapped, stopped and memory reset; indices 16 and 17 invalid because they lie past the ring
   * - ``valid_dump_fast_reset``
     - a ring of 16 filled and stopped by a PTP trigger (``TRACE_VALID`` 16); ``status``, ``dump 0 16`` with a fast reset forced at the first byte of record 5 of its response, ``status``, ``dump 0 16``
     - the response zero from record 6 or 7 to its end, the records before it those of the ring, every record of that dump ``lost changed``, the dump's reads of ``TRACE_VALID`` (16, then 0) and memory reset (0, then 1); then memory reset set, ``TRACE_VALID`` 0, the indices and triggered kept, and every record ``lost invalid``
   * - ``valid_core_reset``
     - a ring of 16 filled with stop when full, then a 2 us core reset; ``status`` and ``dump 0 16``
     - every trace register at its reset value (status idle, write index and ``TRACE_VALID`` 0, depth 22), every record ``lost invalid``, while the SDRAM still holds the 16 records of the capture

The cases fail on four scratch copies that are not kept: an RTL copy whose
valid count is not cleared by a fast reset (the three fast cases, and
``reset_fast`` on its ``TRACE_VALID`` range), one that never sets memory
reset (the three fast cases, ``reset_fast`` and ``r8_domain_resets``), one
whose core reset leaves the valid count (``valid_core_reset`` and
``reset_core``), and a host tool whose ``dump`` skips its reads after the
trace reads (all four, and ``valid_dump_fast_reset`` on its lines too). The
runs are in ``runs/verif_trace_validity.md``. Two copies made from the run
folders, ``host_late_zeros`` and ``host_moved_record``, show that the checker
catches zeros where the model does not place them and a record that the
memory does not hold.

First access after a reset
--------------------------

The specification requires that a transfer in the first cycle after a
domain leaves reset is accepted normally. At the pins this is tested for the
usb domain, a receive domain and the transmit domain. The host bridge
forwards a register request or a readback only once it has seen the core or
fast domain out of reset through a synchronizer, so no request from the pins
can reach those ports in their first cycle. For them the top level shows BUSY while the domain is held,
then OK with the right data for the first request that the bridge forwards
after the release, and reports the distance from the release to that
request. The first-cycle transfer itself is left to the unit benches, which
make it where the table below says so.

.. list-table:: First-cycle transfers
   :header-rows: 1

   * - Port
     - Where
     - Transfer at the first edge after the release
   * - usb FIFO pins, usb domain
     - ``reset_first_access``, ``tests/units/host_bridge``
     - OE# low at the first ``usb_clk`` edge with a byte waiting, RD# at the next, the command read and answered (``S`` line)
   * - RGMII receive pins, ``rgmii_rxc_0``
     - ``first_edge_rx0``
     - the first preamble nibble with RX_DV at the first ``rx_clk`` edge after ``rx_rst_n`` of port 0 rises, the frame received whole
   * - PAUSE request, ``tx_clk``
     - ``first_take_tx``
     - not possible at edge 1, because the PAUSE image handshake restarts with the reset (see Resets in the specification); the request is taken at the fourth ``tx_clk`` edge after ``core_clk`` edge 63 of the release, seen at TX_CTL three edges later, and its frame is whole and counted
   * - register block, core
     - ``tests/units/register_block``
     - a request at the first edge after the initial reset
   * - trace unit registers, core
     - ``tests/units/trace_capture``
     - a read of ``TRACE_DEPTH`` at the first edge after a core reset in mid-traffic, answered normally
   * - trace unit datapath, core
     - ``tests/units/trace_capture``
     - an arming write, a result and its end record at the first edge after a core reset, stored at index 0
   * - statistics, core
     - ``tests/units/statistics``
     - a read and every event at the first edge after each of three releases, the first read returning exactly 1
   * - SDRAM controller, fast
     - ``tests/units/sdram_ctrl``
     - a record entry and a readback start at the first edge after the power-up release and after a reset in mid-traffic
   * - record FIFO read side, fast
     - ``tests/units/trace_capture``
     - the reader is ready at the first edge; the FIFO is empty after the reset, so the first entry is taken in the cycle in which it is first offered

Each bench counts edges from the release and fails when the first access
comes later, and a ``+late_first`` run of each bench, which moves every first
access one edge late, must fail.

The receive and transmit checks count edges at the pins from the rise of the
domain's own reset, ``rx_rst_n`` or ``tx_rst_n`` of the port, which the
testbench reads inside the core. The PHY model of a ``first_edge`` frame
sends idle bytes until it has seen that reset fall and rise, so the frame's
preamble is centred on the first rising edge after the release. In the run
of ``first_edge_rx0`` the release was at 65,242 ns, RX_CTL was high with
RXD 0x5 at edge 1, and the frame came out with all its fields. The frame that
the reset cut was released with ``abort``. In the run of ``first_take_tx``
the transmit release was at 97,244 ns, ``core_clk`` edge 63 at 98,492 ns, and
the PAUSE frame was taken at edge 160, as the rule gives, and counted. The
testbench does not see the take itself, only TX_CTL three edges later, and
the request's own synchronizer, which passes it on at edge 2, is hidden behind
the image handshake at the pins. A receive frame that starts at edge -1 or 0
is not tested, because the PHY model learns of the release only after it.

``reset_first_access`` keeps 16 commands queued before and after the write
that ends the core and the fast reset, so requests keep arriving while the
domain leaves reset, and 32 echoes behind the write that resets the usb
domain, so the chip has bytes waiting when the bridge starts. Each reset
falls in the traffic of all four ports, and the core reset lets the frames of
its window be lost whole. The checker requires one line per reset, as the
case file manual gives, and prints the distances. In its run the core
request came 22 cycles (440 ns) and the readback start 48 cycles
(480 ns) after the release, and the usb read moved 2 bytes from the first
edge. The first trace read that the bridge forwards after the fast reset
waits for the SDRAM to initialize again, and its record is not compared,
because the stored trace is lost in a fast reset.

Full crossing FIFO
------------------

No register setting fills the crossing FIFO now, because a cleared port bit
stops admission at the receive side. The cut by a full crossing FIFO is a
defensive path, tested under random gating in the unit bench
``tests/units/mac_fifo_full``. The bench drives
frames of 64 to 2,010 bytes at line rate into ``mac_port``, with RX_ER on
one frame in ten, and closes the port's gate for 0.1 to 4 us at random
times. While the gate is closed it often puts RX_ER 44 to 80 bytes ahead of
the byte on the line, so that it falls on both sides of the cut. Three
seeds of 2,000 frames run in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - delivered bytes
     - every frame reaches the lane as the bytes sent, whole or cut, in order
   * - whole frames
     - the length, ``giant`` and ``rx_error`` follow the end status table of the Interface manual, ``fcs_error`` clear
   * - cut frames
     - whole words only, ``length`` equal to the bytes delivered, ``rx_error`` set exactly when RX_ER was on bytes 0 to ``length`` + 6, ``fcs_error`` and ``giant`` clear, and a gate closed during the frame
   * - lost frames
     - a frame that never reaches the lane has its SFD while a gate is closed or within 1 us after it opens
   * - events
     - ``abort``, ``frame_ok``, ``rx_error`` and ``giant`` counted once per cycle of the unit's clock equal the frames that carry them, with no ``fcs_error``, ``admission_drop`` or ``lost_start``
   * - reach
     - cut frames below 60, below 256 and from 256 delivered bytes, a frame that starts while gated delivering at most 52 bytes, and RX_ER both at bytes ``length`` + 3 to + 6 and at ``length`` + 7

Three broken copies must fail: the length taken from the receive side, the
``rx_error`` of the crossed words alone, and the room check raised to 15
entries, which overflows the FIFO.

``fifo_full_cut`` clears bit 2 of ``UNIT_ENABLE`` (0x7FFB) while port 2
receives a 1,518-byte IPv4/UDP frame and sets it again 12 us later. The
frame in progress at the write is received whole, with the ``rx_error`` of
byte 200, and the frame behind it, whose SFD comes 9.5 us after the write,
is dropped and counted in ``disabled_drop``. The two frames after that lie
in the reopen's uncertain edge (Reference model manual, Port gates). On the
release 1.3 RTL the case fails as intended: the frame is cut at 428 bytes
with ``abort``, the frame behind it is lost with no count, and port 2 reports
30 results and no drop for 31 frames sent.

Receive delay control
---------------------

The receive delay controllers and ``RX_DELAY`` are tested in the unit bench
``tests/units/rx_delay``. It holds ``register_block``, eight
``rx_delay_ctrl`` and forty DELAYF models wired as in the FPGA top, and
drives the board reset and the core reset apart from each other.

.. list-table:: Receive delay bench
   :header-rows: 1

   * - Check
     - Passes when
   * - every cycle
     - each cell's count equals its controller's count, ``DIRECTION`` does not change in a cycle with ``MOVE`` high or in the cycle after ``MOVE`` falls, busy clears exactly 4 cycles after the last ``MOVE`` falls, and ``LOADN`` equals ``delay_rst_n``
   * - reset values
     - every ``RX_DELAY[p]`` reads 0x00004040 and every cell is at 64 after the board reset
   * - up and down
     - 64 to 70 and 64 to 10 take one pulse per tap, end with busy clear and move no other port
   * - both ends
     - 64 to 0, 0 to 127, 127 again with no pulse, and 127 to 0
   * - unused bits
     - a write of 0xFFFFFF85 moves the port to 5
   * - busy
     - a read during a move shows busy, the new target and a count between the two
   * - target replaced
     - a lower target written in mid-move is reached without going more than one tap past the count at the write, and a higher target written while busy is reached
   * - core reset
     - during a core reset of 160 cycles in mid-move the count keeps moving, the first read after the reset shows the target and a count at least as far on, and the other ports keep their counts
   * - random writes
     - after 200 writes to random ports at random times, mostly while busy, every port ends at its target
   * - board reset
     - in mid-move, ``LOADN`` is low on every port and every cell is back at 64 at once, and count and target read 64 after the release
   * - cell models
     - no DELAYF model counted a control timing violation

Seeds 1 to 3 run with 200 random writes. A run with ``+bad_model``, which
expects a wrong reset value, and a run with ``+flip_direction``, which forces
``DIRECTION`` of port 0 to flip during its first pulse, must both fail.

At the top level every case keeps the default eye and the start count of 64,
and reads counter 22 of every port, which must be zero. The testbench checks
on every case that the five cells of a port hold one count and that no DELAYF
model counted a control timing violation.

Host bridge bench
-----------------

The host bridge is tested in the unit bench ``tests/units/host_bridge``. It
holds ``host_bridge``, ``reg_crossing`` and ``host_readback`` with a model of
the USB FIFO chip at the pins, a register target on the core bus and a record
source on the fast side, and runs in four pin timing configurations (spread,
fastest, slowest and skewed, seeds 1 to 4).

The chip model raises ``usb_txe_n`` in refusal runs that start at random
edges. A run lasts 3 to 80 edges, most of them 3 to 6, so runs end at every
phase against the writes that they refused. In the short-refusal phases half
of the runs (60% while paced) last one or two edges instead. The bench works
out which byte of the response each write carries from the write modes in
the Interface manual (Response streaming), with the outcome of an edge known
to the bridge three edges later, and applies the order error rule to the same
sequence. The response is put together by byte index, so the checks on its
contents see it as the bridge built it, whatever the order in which the chip
took the bytes.

.. list-table:: Host bridge bench
   :header-rows: 1

   * - Check
     - Passes when
   * - order
     - every write carries the byte that the write modes give: while paced or recovering, the oldest byte not seen taken with no other write in flight, and while streaming, the next byte in send order, written only if the flag was low at the edge three back. A byte written again has its first value, every byte of a response is taken exactly once, in order while paced or with runs of three edges or more, and no order error arises with runs of three edges or more. Runs of three edges or more end 0, 1, 2 and more edges after the last write they refused, and short runs refuse both streamed and paced writes
   * - order_errors
     - every read of ``ORDER_ERRORS`` returns the predicted count from before its own response, saturated at 65,535, a write of any value clears it, a usb reset by bit 11 and a forced one keep it, and the board reset clears it
   * - local_registers
     - ``ID``, ``VERSION`` (0x00010003), ``SCRATCH``, ``HOST_CONTROL`` and ``DOMAIN_RESET`` answer in the usb domain from their reset values, writes to ``ID`` and ``VERSION`` answer ``BAD_ADDRESS``, and ``HOST_CONTROL`` keeps bit 0 alone, applies from its own response, outlives a usb reset and is cleared by the board reset
   * - stream_rate
     - with no refusal, an echo, register reads and writes and a trace read take a byte at every edge, apart from the gap between the trace header and its first record, and 4,096 records take at most 34,000 edges. Refusal runs of 3, 4, 6 and 10 edges in a steady record stream each leave exactly n + 5 edges without a take, with the refused byte taken at the fourth edge after the run and a take at every edge from the seventh on
   * - pin_timing, bus_protocol, bus_turnaround, reset_idle, first_cycle, responses, core_requests, readback, domain_reset, completion
     - as in release 1.2, with the responses now put together by byte index

Order errors are predicted exactly in the short-refusal phases, which stream
random commands, cut four trace reads with a ``fast_clk`` reset and then
repeat the commands paced. The forced usb reset runs with refusals of three
edges or more only, because a take seen in the cycles around the reset may or
may not be counted, so the count is shown to survive that reset only while
no order error can arise. For the saturation the chip refuses one edge at the
first streamed write after every recovery, which gives two order errors every
eight edges and 21,845 in a trace read of 4,096 records. Three such reads and
a short one take about 3 s, so the saturation runs in the spread
configuration alone. The paced rate is checked only as one write in flight.

.. list-table:: Figures of the spread run (seed 1)
   :header-rows: 1

   * - Quantity
     - Result
   * - 4,096 records with no refusal
     - 32,770 bytes in 32,776 edges, 6 of them between the header and the first record
   * - refusal runs of 3, 4, 6 and 10 edges
     - 8, 9, 11 and 15 edges without a take
   * - short refusals while streaming
     - 285 order errors predicted and read back
   * - saturation
     - 65,876 order errors made, ``ORDER_ERRORS`` read 65,535

Each planted fault changes one term of ``host_bridge.sv``. All of them go
into one copy, switched on one at a time by ``+planted``, and each must make
the spread run fail. The copy with no fault switched on must pass. The bench
takes about 13 s with its two builds, against 16 s for the release 1.2
bench with three.

.. list-table:: Planted faults of the host bridge bench
   :header-rows: 1

   * - Fault
     - Change
     - Failed checks (spread run)
   * - ``early_resolve``
     - a read resolved one edge early
     - first_cycle, responses, local_registers, core_requests, readback, domain_reset, order, order_errors, stream_rate, completion
   * - ``no_turnaround``
     - no idle cycles between bus directions
     - bus_turnaround
   * - ``order_never_counted``
     - ``ORDER_ERRORS`` never increments
     - order_errors
   * - ``order_count_wraps``
     - ``ORDER_ERRORS`` does not saturate
     - order_errors
   * - ``replay_move_off_by_one``
     - after an order error the refused bytes move up from two entries back
     - responses, core_requests, readback, order, order_errors
   * - ``paced_ignored``
     - ``HOST_CONTROL`` bit 0 has no effect
     - first_cycle, responses, local_registers, core_requests, readback, domain_reset, order, order_errors, stream_rate, completion
   * - ``slow_recovery``
     - a write in flight blocks a paced or recovering write one cycle longer
     - order_errors, stream_rate

Order model cases
-----------------

The five ``model_*`` cases bring about the counterexamples of the order
models (see the Order models manual, Counterexamples and testbench cases) at
the top level. Frames are directed lists on ports 0 and 1 at the 12-byte
line gap, the smallest that the case format gives without asking for less.
The top level cannot place an event on a chosen core cycle, so each case
builds the condition with traffic and, where a result must be held back,
with the engine gate. The engines are always gated off at 10 us, before
traffic, so no read is in flight when the gate closes.

``model_end_queue_lag`` fills every sequence number of a port. Two deep
frames wait for the gated engines and 62 short frames behind them are
decided, so the lane stalls with 64 frames in flight and 64 end records in
the rejoin's end queue, and later frames wait in the frame buffer. When the
engines return, the 64 results leave one per cycle and each credit lets the
lane start a buffered 64-byte frame, which ends as soon as it is decided.
The model's trace had two deep frames outstanding and a single credit spent
at once. The case makes the same overlap with every number in use, and its
frames arrive faster than in the model because they come from the buffer.

``model_end_before_result`` needs a short frame decided while engine
results of the same port are being written. The backlog of 36 deep windows
per port is released at 60 us while short and deep frames keep arriving, so
the first short frames after the reopening meet the burst of engine
results. A 64-byte frame ends with its decision, so its end record always
reaches the rejoin before or with its result. In one run a monitor bound
to the rejoin, which is not part of the testbench, counted two short frames
on port 0 whose end record arrived while engine results for the port held
the arbiter, and none on port 1.
The case cannot choose the cycle of the collision, and the count depends on
the arbiter's turn at the reopening.

``model_deep_end_first`` sends the smallest deep frames, whose headers fill
the frame, each followed by the next frame at the line gap. While the
engines are gated, every deep frame ends, its end record arrives and the
next frame is decided before the result exists. After the reopening the
same pairs run with the engines free. The rejoin monitor counted 19 such
deep results on port 0 and 35 on port 1. Without the gate it counted none,
because an idle engine returns a minimum window's result before the next
frame's 64 bytes have arrived.

``model_abort_in_walk`` stops a receive clock inside a header chain longer
than the bytes sent, so the context that took the window at its first word
is waiting for the next word when the window closes with abort. Both cut
frames return one Deep result with ``FLAG_ABORT`` and ``header_last`` at the
end of the delivered bytes, and an end record with ``abort``.
``model_abort_after_release`` stops the clock after byte 900 of a VXLAN
frame and after byte 1,200 of a PTP frame, far behind their results, which
the rejoin releases within 32 cycles of the last header byte. Each frame
gets its aborted end record and no second result. The frames sent before a
stop lie in its drop window and may be lost whole, and later frames start
after the port's return.

``model_end_before_result`` and ``model_deep_end_first`` first failed.
After the engines were gated on, the header FIFO assertion "engine 3 reads
port 1 slot N, which is not in use" fired (at about 61.3 us and 53.7 us). An
engine kept a read request that had lost the port arbitration until it was
granted, and the context that issued it could finish and release its slot
first, so the grant reached a freed slot. The engine now withdraws the
request when its context stops walking, and both cases pass.

Engine-level check
------------------

The engine-level check runs the header FIFOs and the deep pool without the
lanes (see Engine-level check in the Top-level testbench manual). It covers
finding T4 of the release 1.2 design review below the top level. The top
level can abort a frame only after a whole number of words, so its abort
cases stop at 248, 252 and 256 bytes, while the engine-level check cuts a
window at every length from 60 to 263 and labels the lengths that are not a
multiple of four. It also places single and double errors in every word of a
window, where the ``ecc`` host script of the top level reaches only the first.

On the release 1.1 RTL (commit ``0808513``) the CI run fails three of its
seven checks with 176 mismatches. Every one is a window aborted after 249 to
255 delivered bytes whose walk needs a byte past the cut, and it carries
``FLAG_TRUNCATED`` where the parse rules give ``FLAG_ABORT``. 33 of them are
at 252 bytes, a length that the MAC delivers. With the read response's
``aborted`` bit (merged from commit ``49db280``) every check passes.

A size change of the second tag's fit check of the two-tag step (6 or 9
bytes for 8) gives the same result for every window that a lane writes,
because the sizes differ only for a window of 18 or 19 bytes behind the
outer pair. Behind an inner pair they differ for longer windows, or for an
uncorrectable word that starts 6 or 7 bytes behind the pair, but inner tags
are not counted and nothing else of the pair is recorded, so the result is
the same. Such a planted fault is listed as equivalent with this argument.
A check held at "does not fit" is caught by any two-tag frame, and a check
that misses an uncorrectable word is caught by a two-tag frame with a double
error in word 2, which holds the second outer tag.

Proof of the SDRAM command decision
-----------------------------------

``tests/formal/sdram_issue/run.py`` runs in CI. SymbiYosys proves by
k-induction, with every input of the SDRAM controller free and the reset free
after the first cycle, that at most one of the decision's issue terms is true
in any state reached from the reset, that ``running`` is set exactly in the
run state, and that the command, bank and address equal those of the priority
chain that the decision had before release 1.2 run C. Two broken copies of the
controller must fail with a counterexample: the look-ahead slot test without
the plan's own activate or precharge, and the write command without its
write-enable term. A proof that ends other than PASS, or a broken copy that
ends other than FAIL, fails the check.

Proof of the SECDED codec
-------------------------

``tests/formal/secded/run.py`` runs in CI as "codec proof". SymbiYosys
checks ``secded_72_64`` on a free data word and two free, distinct bit
positions among the 72 (anyconst values). The word is encoded by the codec
itself, with the check bits above the data bits, and decoded as encoded,
with the first position flipped, and with both flipped.

.. list-table::
   :header-rows: 1

   * - Word decoded
     - ``decode_data``
     - ``decode_fixed``
     - ``decode_fatal``
   * - as encoded
     - the data word
     - 0
     - 0
   * - one bit flipped
     - the data word
     - 1
     - 0
   * - two bits flipped
     - bits 63:0 of the flipped word
     - 0
     - 1

A double error cannot be corrected, and the engine ends its walk with class
Error on ``ecc_fatal``, so the proof requires that the decoder flips no data
bit of such a word. The data bits leave it as they were read, which is the
rule for ``data`` in the Parser prototype interface (Window tickets, read
port and release), and a miscorrection fails the proof. The codec has no
state, so a bounded check of depth 1 (ABC ``bmc3``) covers every data word
and every pair of positions. The proof does not fix the column set: any
set of distinct odd-weight columns passes, and the 26 data bits per check
row are not checked.

Three broken copies must fail with a counterexample: data bit 63 given the
column of bit 0, the double-error flag tied low, and a check-bit error no
longer taken as corrected. The last fails only at positions 64 to 71, so a
proof that left out the check bits would let it pass. A proof that ends
other than PASS, or a broken copy that ends other than FAIL, fails the
check. On commit ``164d268`` the check took 6 s, the proof itself about
3 s.

Place and route checks
----------------------

These checks run on every routed seed of ``make -C flow seeds``, outside CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - What it shows
   * - ``flow/crossings.py``
     - S2
     - every routed crossing within its bound, reset synchronizer inputs within the reset filter's bound, and every path between ``usb_clk`` and ``usb_clk_launch`` within the actual edge separation for setup and hold, not the 16.7 ns period
   * - ``flow/budgets.py``
     - R12
     - every SDRAM and USB pad register where the budgets expect it, the routed delays of ``usb_clkout`` to PLL C and of the ``usb_d`` pins to their capture flops, every RGMII pin in an IDDRX1F or ODDRX1F on its clock with TXC launched high on the rising edge, the receive and transmit clock routes through the global networks, and every margin of the USB, SDRAM, RGMII receive, RGMII transmit and MDIO budgets
   * - ``ecppack``, ``flow/seeds.py``
     -
     - the bitstream of every seed packs, and ``make -C flow seeds`` fails on any seed whose crossings, budgets or bitstream fail
   * - ``flow/floorplan_png.py``
     -
     - every placed cell of every seed assigned to a unit, with the picture and the region table of each seed
   * - ``make -C flow test-budgets``
     -
     - ``flow/budgets.py`` fails on nine bad inputs made from an excerpt of the committed seed's routed run (wrong tap counts, an inverted TXC, TXD on a receive clock, a fast MDC, a route that disagrees with the report, a missing arrival, a missing netlist)

Four-state run
--------------

``python3 tests/xcheck/run.py`` runs ``fpga_top`` under Icarus with six
frames on port 0 and fails when a transmit pin, ``mdc``, a PHY reset, an
SDRAM control or address pin, a USB strobe, an LED or a result, end record
or bridge word strobe of the core is X or Z after the resets release (see
the Four-state run of the testbench manual). ``--planted`` shows that an
undriven ``rgmii_txc_3`` in a copy of the top is caught. The core is
simulated as RTL, and ``--netlist`` runs its synthesis netlist instead.
