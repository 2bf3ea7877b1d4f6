Top-level testbench
===================

The testbench drives ``fpga_top`` at its pins and checks every frame that the
core releases against the reference model. Eight RGMII PHY models send the
stimulus of a case and answer PAUSE frames, and a scoreboard watches a fixed
set of signals inside ``parser_core``. The testbench reads only the files that
the reference model writes for a case (see the case file manual) and runs
under Verilator 5 with timing support.

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_top.sv``
     - board clocks and reset, ``fpga_top``, the PHY models, the event player and the end of the run
   * - ``tb/rgmii_phy.sv``
     - one RGMII-ID PHY, receive stimulus and transmit decoder
   * - ``tb/scoreboard.sv``
     - matching of results and end records to stimulus, latency, counters, the verdict
   * - ``tb/tb_pkg.sv``
     - state shared by the PHY models, the scoreboard and the top
   * - ``tb/build.sh``
     - the Verilator build
   * - ``tb/run_cases.py``
     - build when needed, case generation, parallel runs, the summary

Board
-----

``ref_clk`` runs at 25 MHz and ``usb_clkout`` at 60 MHz. ``board_rst_n`` is
held low for the first microsecond. The PHY interrupts are tied inactive, the
USB FIFO reports an empty receive FIFO (``usb_rxf_n`` high) and room to
transmit (``usb_txe_n`` low), and the MDIO, SDRAM data and USB data pins have
pull-ups. No SDRAM or USB host model is attached yet, so trace records and
register accesses are not checked.

Time starts at the beginning of the simulation, as in the reference model. The
first frame of every port begins at ``start_ns``, which ``case.txt`` may give
and which is otherwise 1.5 ms. This leaves the receive clock monitor its first
full check window of 65,536 core cycles (1.31 ms) before traffic. Event times
in ``events.stim`` are absolute in the same way.

PHY model
---------

Each PHY model generates its own ``rgmii_rxc`` at 125 MHz plus the port's
offset from the latest ``ppm`` event. Edge times are kept as real numbers in
picoseconds and every wait is taken to the next absolute edge, so rounding to
the 1 ps time step never accumulates and an offset of 100 ppm or 0.8 % is
reproduced exactly over a run. The clock phases of the eight ports are
staggered by 517 ps.

Receive data is driven a quarter period before each clock edge, centred on the
edges as an RGMII-ID PHY delivers it with its clock delay inside the PHY. The
low nibble and RX_DV go with the rising edge, and the high nibble and
RX_DV xor RX_ER with the falling edge. A frame is sent as the idle byte times
of its ``gap``, seven bytes 0x55, the SFD 0xD5 and its bytes. At ``er_at`` that
one byte is sent with RX_ER set. After byte ``stop_at`` the data lines go idle
and the clock stays low for ``stop_ns``, and the rest of the frame is not
sent. Between frames and after the last one the clock keeps running with the
lines idle.

The transmit pins are sampled 2 ns after each ``rgmii_txc`` edge, which is
where the PHY's internal transmit delay would place them. A frame must be a
64-byte PAUSE frame with the destination 01-80-C2-00-00-01, the source
02-00-00-00-00-0p of port ``p``, EtherType 0x8808, opcode 0x0001 and a good
FCS. When the case's ``pause`` event for the port is not -1, the model waits
the given reaction time after the frame's end and then starts no new frame for
quanta x 512 ns. A zero-quanta PAUSE ends the pause. A frame already on the
wire is always finished.

Observation signals
-------------------

The scoreboard reads the observation signals of ``parser_core`` named in the
interface manual, through the instance path ``u_dut.u_core``. They are sampled
on the falling edge of ``core_clk``, when every core register and handshake of
the cycle has settled, so the sample does not depend on the order in which the
simulator updates registers on the rising edge.

.. list-table:: Use of the observation signals
   :header-rows: 1

   * - Signal
     - Use
   * - ``stamp_count``
     - read by the PHY model at the rising edge that carries the SFD, giving the frame's reference stamp
   * - ``core_clk``, ``core_rst_n``
     - sampling clock, and the core reset that restarts sequence and frame numbers
   * - ``core_cycle``
     - the cycle of a lane transfer and of a release
   * - ``bw_valid``, ``bw_ready``, ``bw``
     - delivered bytes of each frame at the lane input and the cycle each byte was accepted, keyed by the ``sof`` word's stamp
   * - ``result_valid``, ``result``
     - released results
   * - ``end_valid``, ``end_rec``
     - released end records
   * - ``mac_events``, ``runt_event``
     - event counts compared with ``counters.txt``
   * - ``port_down``
     - printed when traffic starts
   * - ``host_reset_request``
     - forced by the testbench to apply ``reset`` events
   * - ``unit_enable``
     - forced by the testbench to apply ``unit_enable`` events, 0x7FFF otherwise

The receive path can only be timed from inside the core. A result carries the
stamp of its frame but no frame identifier, and its ``header_cycle`` can be
checked only against the cycle in which the lane really accepted the byte
``header_last``. Domain resets are applied by forcing ``host_reset_request``
for the event's duration, because the host register path has no model yet. A
``board`` event drives ``board_rst_n`` low instead. In the same way a
``unit_enable`` event forces ``unit_enable`` to the event's value, as a write
to ``UNIT_ENABLE`` would, and restores the previous value after the duration.

Matching
--------

A result is matched to the frame of its port whose SFD stamp is nearest to
``result.stamp``, searching forward in wire order among frames within 40 ticks.
Frames of one port start at least 84 ticks apart, and a runt and its neighbour
at least 28 (an 8-byte runt, its preamble and a 12-byte gap), so the nearest
frame is the right one. The start stamp must then lie within -4 to +6 ticks of
the SFD stamp. The receive domain samples the
Gray-coded counter through the transmit register and two flops, so its copy
lags ``stamp_count`` by up to 4 ticks. The MAC captures the stamp up to 6
receive clock cycles after the SFD edge (the DDR cell, nibble pairing, SFD
detection and the capture register), which moves it up to 6 ticks later.

Frames skipped by the forward search must carry ``drop`` 1 or 2. A frame sent
before a board reset is never matched after it, since the stamp counter
restarts. End records are matched to the results of their port in release
order and must carry the same sequence number.

A frame with an ``L`` line must report a length inside its range. When its
expected flags hold ``FLAG_ABORT``, its ``header_last`` must equal the
reported length minus 1. Every other field is compared exactly.

A frame with ``drop`` 1 that is cut by a reset rather than dropped ends with
``abort`` in its end record although the model expected none. Only its port,
order, sequence and a length no larger than the expected one are checked. A
core reset clears the core, so a result whose end record was still held at
that moment counts as cut for a frame with ``drop`` 1 and as a mismatch
otherwise. After a core reset the next sequence number may take any value and
the next frame number must be 0.

Latency
-------

For every result the scoreboard finds the cycle in which byte
``header_last`` of its frame was accepted at the lane input, counting
delivered bytes from the ``sof`` word with each word's ``count``. That cycle
must equal ``result.header_cycle``. The latency is the release cycle minus
``header_cycle``, modulo 2^16. When ``check_latency`` is 1 it must not exceed
``latency_limit``. The run prints the largest latency and a histogram in bins
of 10 cycles, the last bin holding 100 cycles and more.

End of run
----------

The run ends ``value`` ns of the ``end`` event (20 us if there is none) after
every PHY model has sent its last frame and every event has been played, or at
``timeout_ns``, which is a failure. Every frame with ``drop`` 0 must then have
one result and one end record. The counters must lie inside their ranges, and
PAUSE frames seen on the pins must equal the ``pause_sent`` and
``zero_pause_sent`` counts unless the case reset the transmit domain. A port
with admission drops gets a line with their number and the times of the
first and the last. The first 20 mismatches are printed in full, followed by
one line:

``PASS|FAIL <case>: frames .. sequenced .. results .. ends .. dropped .. cut .. runts .. pauses .. max_latency .. mismatches .. sim_ns ..``

A failing case also ends with ``$fatal``, so the simulator exits non-zero. A
case file that is missing or cannot be parsed stops the run with ``$fatal``.

Building and running
--------------------

``tb/run_cases.py`` runs the whole flow from the repository root::

   python3 tb/run_cases.py                 # every case without ci = false
   python3 tb/run_cases.py smoke errors    # named cases
   python3 tb/run_cases.py --all -j 2      # every case, two at a time

It builds the simulator into ``build/tb/obj`` with ``tb/build.sh`` when the
content of any input has changed (the files in ``rtl/files.f``, the generic
cells, the ECP5 simulation models and the testbench). It then generates every
case with ``python3 -m refmodel gen-all tests/cases build/cases`` and runs the
selected cases in parallel, four at a time unless ``-j`` asks for fewer,
each with a wall-clock limit (``--timeout``, 300 s). A case that crashes, times out or prints no
verdict counts as failed. The script prints one line per case and ends with
``N passed, N failed``, and it exits non-zero when a case failed or none ran.
Logs are kept in ``build/tb/logs``.

Two copies of cases with one expected value broken show that the scoreboard
fails on a bad input. Each runs with its source case and passes only when the
scoreboard reports the named mismatch and the simulator fails.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Copy
     - Source
     - Change
     - Reported as
   * - ``scoreboard_bad_class``
     - ``smoke``
     - class of the first frame with ``drop`` 0
     - ``class is``
   * - ``scoreboard_bad_length``
     - ``r1_end_records``
     - the first ``L`` range and its ``R`` length raised by 4, so the design's length lies below it
     - ``length is``

One simulator runs a single case given by ``+case=build/cases/<name>``::

   build/tb/obj/Vtb_top +case=build/cases/smoke

The build uses ``--binary --timing --assert`` and the C++ compiler at ``-O2``
on three jobs and takes about a minute. With eight ports and the whole core,
the simulator runs at 40 to 90 simulated microseconds per second on one
core. The cases that stop a receive clock or leave a port outside the monitor
band run for about 3 ms, because the port must pass a full good check window,
and take about a minute each. The others take under 10 s.

Four-state run
--------------

A short Icarus run checks that no control output of the design is unknown
after reset. ``tests/xcheck/tb_xcheck.sv`` drives ``fpga_top`` with the board
clocks of the main testbench, ``board_rst_n`` low for the first microsecond,
all eight receive clocks (idle lines on ports 1 to 7) and six frames on port 0
from 5 us: IPv4/UDP, VXLAN, IPv6/TCP, ARP, MPLS and IPv4/TCP, of 64 to 200
bytes. The core RTL, the generic cells, the FPGA top and the ECP5 simulation
models are compiled by Icarus as they are, with the design's own checks
(``SYNTHESIS`` is not defined). Every check in the core is an immediate
assertion in a clocked block, because Icarus does not parse concurrent
assertions.

With ``--netlist`` the core is instead read by the synthesis frontend
(``read_slang`` with ``SYNTHESIS`` defined, the generic cells included),
taken through ``proc``, ``bwmuxmap`` and ``opt -keepdc`` and written back as
one Verilog module, which ``tests/xcheck/core_netlist.sv`` wraps in the
core's own ports. ``opt -keepdc`` leaves out the optimisations that treat an
unknown bit as a don't-care, so an X source in the RTL (an unreset flop, a
read of a RAM word written in the same cycle) stays an X source in the
netlist. This run has no checks of the design and takes about a minute.

The checks are armed at the first ``core_clk`` edge at which the core, transmit
and every receive domain have left reset. From then on each signal below is
sampled at both edges of ``tx_clk`` and at each of its own changes, and every
sample must be free of X and Z.

.. list-table:: Signals of the four-state run
   :header-rows: 1

   * - Check
     - Signals
   * - ``rgmii_txc``, ``rgmii_txd_0`` to ``rgmii_txd_7``, ``rgmii_tx_ctl``
     - the transmit pins of all eight ports
   * - ``mdc``, ``phy_rst_n``, ``led``
     - ``mdc_left``, ``mdc_right``, the PHY resets and the LEDs
   * - ``sdram_clk``, ``sdram_control``, ``sdram_address``
     - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
   * - ``usb_strobes``
     - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
   * - ``result_valid``, ``end_valid``, ``bw_valid``, ``bw_ready``
     - the strobes of the core's result, end record and bridge word streams

The run also fails when the resets never all release or when port 0 does not
release exactly one result and one end record per frame, so an idle design
cannot pass. It fails as well when a check of the design reports an error,
seen as a line beginning ``ERROR:`` or ``FATAL:`` in the output of ``vvp``,
which does not stop on ``$error``. The bidirectional data pins (``mdio_*``,
``sdram_dq``, ``usb_d``) are not checked, since they float by design when not
driven.

``python3 tests/xcheck/run.py`` prints one line per check and
``N passed, N failed``, and exits non-zero on a failure. It takes about
15 seconds. With ``--planted`` it runs a copy of ``fpga_top`` in the build
folder without the assignment of ``rgmii_txc_3`` and passes only when the
``rgmii_txc`` check alone fails.
``--top`` runs any other copy of the top, and ``--build`` sets the output
folder (``build/xcheck``).

Line coverage
-------------

``make coverage`` runs ``scripts/coverage.py``, which measures the line
coverage of the RTL by the CI cases and is not part of CI. It builds the
testbench into ``build/coverage/obj`` with the Verilator command that it reads
from ``tb/build.sh``, plus ``--coverage-line``, so the two builds cannot
differ in files or options. It generates the cases into
``build/coverage/cases`` and runs every case not marked ``ci = false``, four
at a time, each writing its own data file through
``+verilator+coverage+file+``. The two copies of cases with a broken expected
value are not run.

A case counts only when it prints its own ``PASS`` line, exits with 0 and
leaves a non-empty data file. Otherwise the script exits non-zero before
anything is merged. ``verilator_coverage`` merges the files and writes them as
an lcov trace, from which the script prints the lines and hit lines of every
file and unit, the largest runs of unhit lines in each unit, and the last line
``line coverage NN.N% of N lines``. ``--merge-only`` judges and merges the
runs already in ``build/coverage`` without building or running.

The total counts the files of ``rtl/files.f``, grouped into units as below.
The generic cells, the ECP5 simulation models and the testbench are printed
apart and not counted. The release target is 90%.

.. list-table:: Units of the coverage report
   :header-rows: 1

   * - Unit
     - Files
   * - MAC and speed bridge
     - ``mac_rx``, ``mac_buffer``, ``mac_image_byte``, ``mac_pause_image``, ``mac_tx``, ``mac_port``, ``crc32_byte``
   * - front lane
     - ``lane_walk``, ``front_lane``
   * - header FIFOs
     - ``hfifo_port``, ``header_fifo``, ``secded_72_64``
   * - deep pool
     - ``deep_engine``, ``deep_dispatch``, ``deep_pool``
   * - arbiter and rejoin
     - ``rejoin``
   * - core clocks, resets, monitor
     - ``parser_core``, ``parser_pkg``, ``reset_ctrl``, ``clock_monitor``, ``stamp_counter``, ``result_signature``
   * - FPGA top
     - ``fpga_top``

Verilator counts statements and branch arms of procedural code once per
module, so a line is hit when any instance executed it. Port connections and
continuous assignments have no coverage point, and a file without procedural
code (``parser_pkg``, ``reset_ctrl``) adds no line. A file with procedural code
but no point in the merged data fails the run. Note that functions evaluated
only at elaboration, such as the Hsiao tables of ``secded_72_64``, are counted
and can never be hit. They are kept in the total.
