Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and a second review of the corrected
plan followed. Each finding below has the case that fails, its severity, the
fix and the test case or run that covers it. Severity is high where a
requirement was missed and medium where one was at risk. Test cases are in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1,518-byte frame's result would have to wait about 590 cycles for its FCS and length, far past the 100-cycle limit. If the clock then stops at byte 1,000, an aborted result becomes a second result for a sequence number already released.
     - high
     - Results leave at the header end. An end record follows each result in frame order, and a loss after release gives an aborted end record, never a second result.
     - ``r1_end_records``
   * - R2
     - A frame admitted with 2,000 bytes free keeps arriving past 2,000 bytes while the lane is stalled, so it either overwrites unread frames or is cut.
     - high
     - The MAC ends every frame at 2,000 bytes with the giant flag and discards the rest until the line is idle.
     - ``r2_giant_stalled``
   * - R3
     - VXLAN over tagged IPv6 with inner IPv6 and TCP ends its headers past byte 128, outside a 128-byte window. An engine held while its window arrives passes 100 cycles at a 172-byte header.
     - medium
     - The window is 256 bytes. Each engine has two walk contexts that yield the datapath while waiting, and a context is freed at the header end.
     - ``r3_vxlan_window``
   * - R4
     - A 108-byte VXLAN frame ends 4 bytes into its 14th FIFO word. An engine cannot tell that this word is the last and partial, and reads the next window as its continuation. An abort has nowhere to be marked.
     - medium
     - Each header FIFO has a window status queue (length, end or abort) written when the lane closes the window.
     - ``r4_window_status``
   * - R5
     - A trace record with a frame number does not fit in 64 bits, and a short number repeats within a few frames, so a record lost in a reset window passes as an allowed drop.
     - medium
     - The record map is fixed without a frame number. Records are matched by port and start stamp, which differ by at least 82 ticks between starts on one port.
     - the host checker of every case, which matches each record read back by port and start stamp; ``trace_fast_drops``
   * - R6
     - A Sync message behind an S-tag and a C-tag has its message type at byte 22, but every double-tagged frame was classed Deep, so its event flag came only after the engine walk.
     - medium
     - The lane classes PTP event for EtherType 0x88F7 or UDP port 319 over plain IPv4 or IPv6 behind at most two tags.
     - ``r6_ptp_tags``
   * - R7
     - Port 5's clock stops and the monitor holds its receive domain in reset, which also freezes the activity toggle. The clock returns, the monitor never sees it, and the port stays down until a device reset.
     - high
     - The activity toggle has no reset, and the monitor's decision is suspended while the host holds that port in reset.
     - ``r7_clock_loss``
   * - R8
     - A reset of one side of a dual-clock FIFO clears its Gray pointer with several bits changing at once. The other side reads stale entries or counts 27 phantom ones, and a core reset alone replays delivered frames.
     - high
     - Each dual-clock FIFO is reset as one unit. Both sides stay not ready until both have been in reset together, and the receive side drops the frame in progress.
     - ``r8_domain_resets``, ``reset_rx0``, ``reset_core``, ``reset_tx``, ``reset_fast``, ``reset_usb``
   * - R9
     - A transmit-domain reset clears the Gray-coded stamp counter while eight receive domains sample it, so a start stamp decodes to an arbitrary value and later stamps run backwards.
     - medium
     - The start stamp counter is reset by the board reset alone.
     - ``r9_tx_reset_stamps``
   * - R10
     - A 1% monitor band accepts a 126.25 MHz receive clock while timing is closed at 125 MHz, so paths with less than 79 ps of slack fail and a Gray pointer can skip a code.
     - medium
     - The frequency check accepts 40,960 +/- 12 toggle changes per 65,536 core cycles, a stop detector acts within 16 core cycles, and the receive clocks are constrained at 125.0625 MHz, above every accepted clock.
     - ``r10_monitor_band``
   * - R11
     - Ten clocks drive block RAM, but only global networks 0 to 7 can reach it, and a clock-enable net is never promoted to a global.
     - high
     - Receive data crosses in 16-entry LUT-RAM FIFOs and the frame buffer is in the core domain, so block RAM sees only ``core_clk``, ``fast_clk`` and ``usb_clk``. Gate enables are duplicated registers. Keeping block RAM off the receive clocks proved not enough, because nextpnr gave networks 0 to 7 to the receive clocks first, so the flow buffers every flop-only clock before packing and the block RAM clocks get networks 0 and 1.
     - the first full place-and-route run, ``runs/pnr_full.md``, and ``make -C flow test-globals``
   * - R12
     - Bank 4 has no clock pin, so the 60 MHz USB clock reaches a global through fabric routing. With the data valid 1.0 ns to 7.15 ns after CLKOUT, capture on the next edge leaves 0.71 ns for the clock path and hold fails.
     - high
     - CLKOUT feeds PLL C, the lower-right PLL, which makes capture and launch phases set from the interface budget. Every USB pin uses I/O registers.
     - USB FIFO budget in the Clock and reset plan, with ``t_ref`` and the routes to the ``usb_d`` capture flip-flops, which sit in the fabric, read from the routed runs by ``flow/budgets.py`` (``runs/budget_interfaces.md``). In release run J of f7d5ace (``runs/release_1_4.md``) capture keeps 3.86 ns of setup and 4.58 ns of hold margin on the committed seed, and every margin of the budget is met on all four seeds.
   * - R13
     - Eight ports of 8-byte runts make 35.7 million records per second (286 MB/s), twice the derated SDRAM rate, and cut the capture window to 0.117 s.
     - medium
     - A frame with fewer than 60 delivered bytes is a runt. It is counted and gets no sequence number, result, end record or trace record.
     - ``r13_runt_flood``
   * - R14
     - The 2.4 KiB in-flight figure left out the PHY pipelines and a zero-quanta PAUSE frame already in progress, so a watermark set from it refuses the partner's last 2,000-byte frame.
     - medium
     - The in-flight allowance is 2.6 KiB, and ``PAUSE_HIGH`` stays at least 4.6 KiB below full. The default of 3,072 bytes meets it.
     - ``r14_pause_headroom``
   * - S1
     - An IPv4 header with IHL below 5 makes an engine advance by IHL x 4 = 0 bytes, so its walk never ends. Eight such frames take all eight contexts and stop the pool.
     - high
     - IHL below 5 is class Error in the lane and at every nesting level in the engines, and the walk ends there with a result.
     - ``s1_ihl_below_five``
   * - S2
     - The two phases of PLL C are constrained only by frequency. When launch follows capture by 90 degrees (4.2 ns), a bound of the smaller period (16.7 ns) signs off a 10 ns route that fails.
     - high
     - Every path between the capture and launch phases is listed in both directions, with its routed delay bounded by the edge separation less clock-to-output, setup and skew, and a hold check.
     - ``flow/crossings.py`` on the four routed seeds of the complete design: 16 paths from capture to launch and none back, all within the 5.0 ns separation, the worst with 0.43 ns of setup slack (``runs/budget_interfaces.md``)
   * - S3
     - A runt that produced an end record without a sequence number would be joined by the trace and statistics to the next frame's result.
     - high
     - Only frames with an allocated sequence number get an end record. Runts are reported on a separate count signal.
     - ``s3_runt_between_frames``

Further figures of the plan were corrected while the specification was
written. They are listed in the Parser prototype specification (Corrections
to the architecture).

Release 1.1 change
------------------

The plan for GENEVE in the deep engines and the L2 control class in the front
lanes was reviewed in the same way, by arithmetic and worked cases across
normal operation, window limits and the budgets. The pool load, the deep
latency, the window sizes and the free codes held. The findings below were
fixed in the plan before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An untagged frame to 01-80-C2-00-00-00 carries IPv4, UDP to port 4789 or 6081, inner Ethernet, IPv4 and TCP. With the control rule ahead of the Deep rules the lane must give the result, but it holds bytes 0 to 70 and stops at the UDP header, while the walk gives inner layers and ``header_last`` 103. IPv4 with IHL 15 puts even the outer transport header past byte 70.
     - high
     - The L2 control rule is rule 6, after the Deep rules and before ARP, so such frames go deep.
     - ``g1_control_deep``
   * - G2
     - GENEVE over IPv6 behind two tags, with the critical bit set and ``opt_len`` 63. The option block does not fit and the walk ends as truncated before the critical bit is read, so the result has no ``FLAG_CRITICAL_OPTIONS`` although the bit is in the fixed bytes.
     - medium
     - The flag is set once the fixed bytes fit and the version is 0, before the option block is checked.
     - ``g2_critical_beyond``
   * - G3
     - GENEVE carrying EtherType 0x88F7 with a Pdelay_Req. Read as the EtherType dispatch it gives inner L3 ``LAYER_PTP`` and ``FLAG_PTP_EVENT``; read as a list of allowed types it ends without the flag, one byte earlier.
     - medium
     - The whole EtherType dispatch applies behind GENEVE, as behind GRE.
     - ``g3_geneve_dispatch``
   * - G4
     - On the planned stacks every GENEVE header starts at an offset of 2 modulo 4, so an option block ends at byte 253 or 257 and never at 255, and cases asking for the block to end at the window's last byte cannot be built.
     - medium
     - The edge cases are named by offset: 253 and 257 behind IPv4 or IPv6 with up to two tags, 255 and 259 behind an inner Ethernet, and odd frame lengths for the one-past case at a short frame's end.
     - ``g4_geneve_edges``
   * - G5
     - Untagged IPv4 GENEVE with ``opt_len`` 51 and protocol 0x8847 puts MPLS at byte 254, and behind an inner Ethernet at byte 256. The stack was recorded before its first label was checked, and at 256 the 8-bit offset wraps to 0. The same frame behind GRE failed in release 1.0.
     - medium
     - ``LAYER_MPLS`` is recorded, and the tunnel entered, only once the first label fits.
     - ``g5_mpls_fit``
   * - G6
     - 2,639 x 1.1 is 2,902.9, so an engine of 2,903 LUTs would have grown by more than a tenth.
     - low
     - The allowance is 2,902 LUTs per engine and 1,463 per lane.
     - ``make -C flow area`` on the release 1.0 and release 1.1 commits (Resources per unit run record)

One more fault was found after the review, when the pool load and the
latency budget were recomputed with the longest walk that each window holds.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A context takes one step every second cycle and a tag step covered 4 bytes, so a stack of VLAN tags walked 2 bytes per cycle while its window arrived at 2.5. Every port sending two 61-tag frames in a row, one deep frame in every four, kept the second window waiting for a context, and two results left 101 cycles after their header cycle.
     - high
     - The engine's tag step takes two tags, or a tag and the EtherType behind it, so every chain keeps up with its bytes. The pool load table and the latency budget were redone with the new step.
     - ``pool_deep_pairs`` and ``pool_quarter_deep`` (release run)

Release 1.2 change
------------------

The plan for exact results on windows cut by an abort, the pool with every
frame deep and the receive delay set at run time was reviewed in the same
way. The findings below were fixed in the plan before the specification was
written. Severity is low where only the host's reading of a register was
at risk.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Every frame deep on all eight ports at line rate with every engine on. Each context keeps its own step phase, so an arriving window needs one free context and no engine cycle. Contexts in use come to 0.238 x 24.4 = 5.8 of eight at 64 bytes and 0.0709 x 94.9 = 6.7 at 262 bytes with 60 tags, and each is free before its port's next window, so the case meant to overload the pool sends no PAUSE. The specification's 3.74 of four engines charged engine cycles as if two windows shared them.
     - high
     - The specification derives the contexts in use from the hold stages of the RTL and states that the pool keeps up at any deep share with every engine on. PAUSE and counted drops are shown with engines gated off.
     - ``pool_all_deep_64`` and ``pool_all_deep_262`` (release run), ``pool_one_engine``
   * - T2
     - A nibble garbled in the preamble or SFD sent the MAC to its discard state without a count, so a scan step outside the eye read zero on every error counter. With the eye at counts 20 to 60 and a scan of 0 to 127, counts 61 to 127 formed the widest error-free run and the scan would write 94, where the port receives nothing.
     - high
     - A start lost before the SFD is counted (statistics counter 22). A frame garbled after the SFD is an ordinary bad-FCS frame, which the checker accepts on the moving port only. A scan step is clean only with at least one good frame, at least 0.9 of the best step's good frames and no error or lost start.
     - ``eye_scan_offset``, ``eye_scan_down``, the host tool's eye-scan unit tests
   * - T3
     - nextpnr merges the delay cell into the IDDRX1F's I/O logic and times its other inputs against that cell's clock, so ``MOVE``, ``DIRECTION`` and ``LOADN`` from the core clock give 120 paths into the receive clocks that the crossings check would bound as data crossings. A controller on ``rx_clk`` would hang with busy set on a port whose clock is stopped.
     - medium
     - One controller per port on the ungated core clock, reset by the board reset only. Its 120 paths are a crossing class of their own with a bound from the cycle that separates ``DIRECTION`` from ``MOVE``. ``DIRECTION`` is set a cycle before ``MOVE`` and held after it.
     - the crossings check of the release run, ``eye_scan_down``, ``rx_delay_resets``
   * - T4
     - The MAC delivers whole words, so an aborted frame's length is a multiple of four. A stop aimed at 250 delivers 248, where the last word reads ``READ_ABORT``, and of 249 to 255 only 252 occurs. A size change of the second tag's fit check (9 for 8) changes no result field of any window the lane writes.
     - medium
     - The window response carries ``aborted`` and the engine takes it from any response. The top-level cases abort at 248, 252 and 256 bytes, the reference model takes the delivered length as a whole number of words, and the engine-level check drives 249 to 255 labelled as lengths the MAC never delivers. The size fault is listed as equivalent (row m028) and a stuck fault on the two-tag step is caught.
     - ``abort_cut_248``, ``abort_cut_252`` (fails on release 1.1), ``abort_cut_256``, the engine check, planted faults m020 to m029
   * - T5
     - Release 1.1 read ``VERSION`` 0x00010000 like release 1.0 but released class 7, so a host tool keyed on ``VERSION`` named code 7 by its old reserved name.
     - low
     - ``VERSION`` reads 0x00010002 from release 1.2 on. The host tool decodes code 7 as L2 control on every image and prints the version it reads.
     - the host tool's status tests, the ``identity`` read in ``smoke``

The plan for readback at the chip's rate and for a trace that reports what
the memory lost was reviewed in the same way, with the built design's
manuals. The findings below were fixed in the plan before the specification
was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The bridge learns at edge n + 3 that the chip refused byte b0, but b1 and b2 are already launched. With ``usb_txe_n`` high only before edge n + 3 the chip takes b1 and b2 first and the replayed b0 after them, so the host reads b1 b2 b0 b1 b2. A long refusal run that ends on the wrong phase lets b1 overtake b0 the same way, and every response is corrupted silently.
     - high
     - Streaming rests on an assumed part figure, a refusal of at least three edges. After a refusal one write stays in flight until the refused byte is seen taken. A take that overtakes a refused byte is counted in ``ORDER_ERRORS``, and the host tool reads that range again with paced writing (``HOST_CONTROL`` bit 0), the release 1.2 scheme.
     - ``readback_refusals``, ``readback_order_error``, the host tool's dump tests
   * - U2
     - At the worst-case packet rate record writes take 47.6% of the SDRAM data cycles. A read starts only while no record waits and a write follows a read by 8 cycles, so 57 MB/s of readback does not fit beside the writes, and a 4,096-record read would take more than the 34,000 usb cycles planned.
     - high
     - The 34,000-cycle figure holds while the trace is not armed. While it is armed, writes keep their priority, no record is lost, and the specification derives the readback rate from the controller's rules (at least 40.9 MB/s, 55 to 58 MB/s with drifting ports).
     - ``readback_stopped``, ``readback_line_rate``
   * - U3
     - A capture stores records 0 to 999,999 and stops, then the core is reset, so ``TRACE_WRITE_INDEX`` reads 0 while a valid count kept on the fast side still reads 1,000,000, and the host decodes slots that the capture never wrote. In a second case 512 records of an old capture wait in the record FIFO through the SDRAM's start-up after a ``fast_clk`` reset and are counted into a new capture.
     - medium
     - ``TRACE_VALID`` is kept in the core beside the write index, counts records stored since the later of the arming and the record FIFO's relink, and is cleared by arming and by a core reset. The specification states that a core reset loses the capture.
     - ``valid_fast_before_wrap``, ``valid_fast_wrapped_trigger``, ``valid_core_reset``, the trace unit bench
   * - U4
     - A stopped capture reads a full valid count with no reset reported. During the 300th of 1,024 trace reads the fast domain is reset, the rest of that response arrives as zeros, and later reads return the newly initialized memory, all decoded as records, because the count was read before the reset.
     - medium
     - Memory reset (``TRACE_STATUS`` bit 4) is set by any ``fast_clk`` reset since the last arming, also after the stop. ``dump`` reads the count, the bit and the write index before its first read and after its last, marks every record lost when any changed, and marks zero records lost.
     - ``valid_dump_fast_reset``, ``readback_fast_reset``, the host tool's dump tests

Release 1.4 change
------------------

The plan for clock gates that stop only at an idle point and for the
``fast_clk`` reset route was reviewed in the same way, with the built
design's manuals. Nothing was found in the reset route or the CI time. The
findings below were fixed in the plan before the specification was written.
The results of the covering cases and benches are in the gate run record
(``runs/verif_gates.md``), with their failures on the release 1.3 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Port 0 runs alone at line rate. Lane 0 accepts the first word of frame n and bit 13 clears in the next cycle. The previous frame's end record and credit leave within about six cycles, no entry is allocated, and the rejoin clock stops. About 24 cycles after its start the lane holds 60 bytes and allocates sequence n into the stopped rejoin, whose ready is frozen high, so the result is lost. After the bit is set the rejoin waits for sequence n forever, the lane's in-flight count never returns to zero, and the port is dead after 64 frames until a core reset.
     - high
     - Lanes start a frame only while their own copy of bit 13 is set, and each reports a frame started and not yet sequenced. The rejoin clock stops only once no lane holds such a frame or a frame in flight and nothing is in flight inside the rejoin, and it opens from the bit itself, a cycle before any lane can start a frame.
     - ``rejoin_gate_steps`` (2,400 frames released once and in order), ``gate_rejoin_and_port`` and the rejoin unit bench (``tests/units/rejoin_gate``, whose copy without the lanes' term fails), all passing; both cases fail on release 1.3
   * - V2
     - Port 5 is stopping when a start is lost. In the idle check's cycle the first flop of the lost-start synchronizer holds the new count and the second does not, so the event is low and the check passes. The gate lets the next edge through, the second flop updates, and the pulse stays high while the gate is closed, so the ungated statistics count it in every cycle. A PAUSE frame's toggle from ``tx_clk`` does the same. Counts carried as 4-bit Gray values on the gated clock also wrap, so one second disabled at line rate (1,488,095 drops) would read back as 15.
     - high
     - Every event output of a gated unit is qualified at its consumer with the clocked flag of its gate, so a held pulse is counted once. Lost starts, PAUSE events and drops while disabled are made on the ungated core clock, and the drop count is a crossing of its own.
     - ``gate_last_edge`` (80 lost starts counted once, 230 on release 1.3), ``port_gate_steps``, ``gate_cancel``, ``gate_long_drops`` (outside CI, 65,763 drops counted exactly) and the MAC unit bench (``tests/units/mac_gate``), all passing
   * - V3
     - Port 3's receive clock stops, the MAC aborts the partial frame and drops its link enable, and bit 3 clears. The port counts as stopped, so the gate closes. The clock returns, but the settle count that restores the link enable runs on the stopped gated clock, so the receive logic stays in reset, and every frame until the bit is set is neither received nor counted. The plan also took a port bit to be clear after a core reset, but ``UNIT_ENABLE`` returns to 0x7FFF with the core.
     - medium
     - The link restart, the crossing FIFO's read pointer and the SFD detection that counts drops run on ungated clocks, so a port gated while down counts its drops once its clock returns and receives again when opened. The specification states that a core reset opens every gate.
     - ``gate_port_down`` (outside CI, 158 drops counted after the clock returned), ``gate_rx_reset`` and ``gate_core_reset``, all passing
   * - V4
     - Counter 23 takes the statistics sweep from 184 to 192 slots. With one host access in four cycles the fold interval becomes 256 cycles, while the 8-bit pending counts resolve at most 254 events per fold, so 256 lost starts caught up at one per cycle fold as 256 modulo 255 and 255 are lost.
     - low
     - The specification derives the fold interval again for 192 slots, and every event and class count becomes a 9-bit LFSR of 511 states, which resolves 510 events per fold. No block RAM is added.
     - ``gate_long_drops`` and the statistics unit bench (``tests/units/statistics``) at the worst access pattern with 192 slots (a fold every 256 cycles; the copy with 8-bit counts fails), both passing

A port gated while every engine is gated, so that its frames cannot
complete, stays stopping while the other ports run exact
(``gate_port_engines``, passing).
