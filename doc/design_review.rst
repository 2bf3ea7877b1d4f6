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
     - USB FIFO budget in the Clock and reset plan, with ``t_ref`` and the routes to the ``usb_d`` capture flip-flops, which sit in the fabric, read from the routed runs by ``flow/budgets.py`` (``runs/budget_interfaces.md``). Capture keeps 3.20 ns of setup and 4.58 ns of hold margin on the committed seed, and every margin of the budget is met on all four seeds.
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
