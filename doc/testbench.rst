Top-level testbench
===================

The testbench drives ``fpga_top`` at its pins and checks every frame that the
core releases against the reference model. Eight RGMII PHY models send the
stimulus of a case and answer PAUSE frames. An SDRAM model holds the trace, a
USB FIFO chip model carries the host's register accesses from ``host.stim``,
and two MDIO buses carry four PHY register files each. A scoreboard watches a
fixed set of signals inside ``parser_core``. The testbench reads only the
files that the reference model writes for a case (see the case file manual)
and runs under Verilator 5 with timing support. The host checker of the
reference model judges what the testbench writes into ``host.log`` and
``results.log``.

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_top.sv``
     - board clock and reset, board delays, ``fpga_top``, the models, the event player and the end of the run
   * - ``tb/rgmii_phy.sv``
     - one RGMII-ID PHY, receive stimulus and transmit decoder
   * - ``tb/sdram_model.sv``
     - the SDRAM with its timing checks, write efficiency and record FIFO peak
   * - ``tb/usb_fifo_model.sv``
     - the USB FIFO chip, the ``host.stim`` player and the ``host.log`` writer
   * - ``tb/mdio_phy.sv``
     - the MDIO side of four PHYs on one bus
   * - ``tb/scoreboard.sv``
     - matching of results and end records to stimulus, latency, counters, ``results.log``, the verdict
   * - ``tb/pool_occupancy.sv``
     - busy cycles of the deep engines and their contexts, bound into ``deep_pool``
   * - ``tb/lock_checks.sv``
     - resets and USB strobes while PLL C or the core clock is not locked, bound into ``fpga_top``
   * - ``tb/tb_pkg.sv``
     - state shared by the PHY models, the scoreboard and the top
   * - ``tb/build.sh``
     - the Verilator build
   * - ``tb/run_cases.py``
     - build when needed, case generation, parallel runs, host checks, the summary
   * - ``tb/live_host.py``
     - the host side of the USB FIFO model's pipes and the host tool's device on simulated time
   * - ``tb/pool_walks.py``
     - engine cycles per deep window and latency of the longest walks, from short cases written into its build folder
   * - ``tests/models/``
     - a bench of its own for each of the SDRAM, USB and MDIO models and the DELAYF model, with good and bad inputs

Board
-----

``ref_clk`` runs at 25 MHz, and the USB FIFO model drives ``usb_clkout`` at
60 MHz (a half period of 8,333 ps), with the stops that a case asks for.
``board_rst_n`` is held low for the first
microsecond and again for every ``reset board`` event. The PHY interrupts are
tied inactive, and the MDIO, SDRAM data and USB data pins have pull-ups.

The EHXPLLL model holds its outputs low until it locks (see the clock and
reset plan, Simulation models), so a reset released before the lock has no
edge to act on. With ``+pll_unlocked_run`` every enabled output instead runs
1.37 times too fast, in a phase of its own, whenever LOCK is low and the model
has measured a reference period, and it keeps running when the reference
stops, as a VCO does while it acquires lock. Without the plusarg the model is
unchanged.

The simulation models of the ECP5 primitives place every clock edge at its
registers with no insertion delay. The board between the FPGA and the SDRAM
and USB chips is therefore modelled by delays counted from the launching
register's clock edge, taken from the middle of the ranges of the clock and
reset plan's budgets. They are parameters of ``tb_top`` and can be changed
with ``-G`` at build time. Verilator treats these delays as inertial, so each
must stay below the shortest pulse that it carries, 5 ns on ``sdram_clk``.
Both ends of the ranges (1.7, 2.2, 1.2 and 4.2 ns, then 2.7, 5.2, 3.2 and
8.8 ns) were run on ``smoke``, ``registers``, ``mdio`` and
``trace_readback_live`` and passed.

.. list-table:: Board delays
   :header-rows: 1

   * - Parameter
     - Path
     - Delay, ns
     - Budget terms
   * - ``SDRAM_CLOCK_DELAY_PS``
     - ``sdram_clk`` to the SDRAM
     - 2.2
     - ``t_ck`` 2.0, ``t_board`` 0.2
   * - ``SDRAM_OUTPUT_DELAY_PS``
     - SDRAM control, address, masks, write data and its enable to the SDRAM
     - 3.7
     - ``t_out`` 3.5, ``t_board`` 0.2
   * - ``SDRAM_INPUT_DELAY_PS``
     - SDRAM read data to the FPGA pins
     - 2.2
     - ``t_board`` 0.2, ``t_in`` 2.0
   * - ``USB_OUTPUT_DELAY_PS``
     - USB strobes, data and its enable to the chip
     - 6.5
     - ``t_ref`` and ``t_tree`` 2.8, ``t_out`` 3.5, ``t_board`` 0.2
   * - none
     - USB chip outputs to the FPGA pins
     - 0
     - ``t_board`` and ``t_in`` less the clock insertion

With these delays a command reaches the SDRAM 5.0 ns before its clock edge and
holds 5.0 ns after it. The first beat of a READ launched from the pad register
at a ``fast_clk`` edge is valid at the capture register from 26.9 to 33.6 ns
after that edge, around the capture edge at 30 ns. A USB strobe launched on
``usb_clk_launch`` reaches the chip 21.5 ns after the chip edge that the phase
counts from, 4.8 ns after the next chip edge and 11.8 ns before the one that
samples it. The chip's side of the USB strobes starts high, as the pins are
before the pad registers are first loaded.

Each model needs to know which side drives a shared data pin, and a resolved
net in Verilator cannot show it, because a collision resolves to a value
rather than X. The FPGA's output enables are therefore read at the ``T``
inputs of its ``BB`` pad buffers (``u_dut.g_sdram_dq[i].u_pad``,
``u_dut.g_usb_d[i].u_pad``, ``u_dut.u_mdio_left``, ``u_dut.u_mdio_right``),
and each model drives its side of the pin with its own enable.

Time starts at the beginning of the simulation, as in the reference model. The
first frame of every port begins at ``start_ns``, which ``case.txt`` may give
and which is otherwise 1.5 ms. This leaves the receive clock monitor its first
full check window of 65,536 core cycles (1.31 ms) before traffic. Event times
in ``events.stim`` and ``T`` times in ``host.stim`` are absolute in the same
way.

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
lines idle. When the port's ``rx_rst_n`` falls during a frame, the model
prints the time since the last rising edge and the frame and byte that edge
carried (byte -8 to -1 for the preamble and SFD), which shows where a reset or
a clock monitor's port-down cut the frame.

Before a frame named by an ``rx_first_edge`` event the model sends idle bytes
until it has seen the port's ``rx_rst_n`` fall after the traffic started and
then rise. The reset rises just after a rising edge, so the next byte time
puts the first preamble nibble on the first rising edge after the release.
``+rx_first_edge_late`` adds one idle byte there.

The transmit pins are sampled 2 ns after each ``rgmii_txc`` edge, which is
where the PHY's internal transmit delay would place them. A frame must be a
64-byte PAUSE frame with the destination 01-80-C2-00-00-01, the source
02-00-00-00-00-0p of port ``p``, EtherType 0x8808, opcode 0x0001 and a good
FCS. When the case's ``pause`` event for the port is not -1, the model waits
the given reaction time after the frame's end and then starts no new frame for
quanta x 512 ns. A zero-quanta PAUSE ends the pause. A frame already on the
wire is always finished.

Receive eye
~~~~~~~~~~~

Each port has an eye, a range of tap counts from ``eye_low`` to ``eye_high``
at which the FPGA captures RXD correctly. The default is 55 to 70, the range
that the RGMII receive budget of the clock and reset plan meets, so every
case that leaves the delay at 64 is unchanged. ``eye_low`` and ``eye_high``
events set a port's eye from their time on.

The testbench top reads each cell's tap count through a hierarchical
reference to the DELAYF models of the FPGA top
(``u_dut.g_port[p].g_bit[b].u_delay.count``) and passes the counts of all
five cells to the port's PHY model. When the count of cell ``b`` is outside
the eye, the model inverts RXD bit ``b`` on the pin, or RX_CTL for cell 4, so
with all five cells outside every captured nibble is the complement of the
one sent and RX_DV reads low inside a frame and high in the idle between
frames. The pin follows the count at once, so a move takes effect on the next
edge's sample.

The outcomes are those of the specification's table for a garbled RX_CTL.
A frame that starts outside the eye shows no carrier, and the idle bytes after
it read as a carrier of 0xFF bytes, which the MAC counts as one lost start. A
frame that leaves the eye after its SFD ends early at that byte with a bad
FCS, and with ``rx_error`` when the count changed between the byte's rising
and falling samples. A frame that enters the eye after its SFD gives a lost
start, or a frame of its own when the first byte sampled inside is 0xD5 or a
run of 0x55 ending in 0xD5. The bytes that an early end delivers are those
sent, because the data and RX_CTL are garbled from the same sample on. Each
sampled RX_DV rise is either the start of a frame sent inside the eye, the end
of one sent outside, or a pass of an edge, so a port gets at most one lost
start or received frame per frame sent and one per pass.

The testbench checks that the five cells of each port always hold the same
count, one picosecond after any of them changes, and adds the DELAYF models'
control timing violations (see the clock and reset plan, Simulation models)
to the model errors. The end-of-run line ``delay cells`` gives their sum and
every cell's count, and ``host.log`` gets a ``delay_errors`` summary, which
the host checker requires to be zero.

SDRAM model
-----------

The SDRAM model is a 16-bit SDR SDRAM of 4 banks, 8,192 rows and 512
columns, clocked by ``sdram_clk`` at its pin. Words are kept in an
associative array, and a word never written reads as 0xDEAD. It executes
NOP and inhibit, ACTIVE, READ, WRITE, PRECHARGE of one bank or all, AUTO
REFRESH and LOAD MODE REGISTER, with auto precharge on READ and WRITE. Burst
terminate, self refresh and a command with CKE low are errors. The mode
register takes burst lengths 1, 2, 4 and 8, sequential or interleaved order,
CAS latency 2 or 3 and the single-location write mode. Other codes and
reserved bits set are errors.
When ``case.txt`` gives ``sdram_fill 1``, a word never written reads as a
pattern of its address instead (Case files manual), so a trace read of slots
that no capture wrote returns data that the host checker can compare. The
readback ring bench uses the model with the pattern on, and compares every
record of the ring with it (Test plan, Readback ring bench).

Write data is taken at the WRITE edge and the edges after it, with DQM
masking bytes on the same edge. Read data for an edge is driven from tAC
(6.0 ns) after the edge before it and held until tOH (2.7 ns) after its own
edge. Between tOH and tAC the pins carry a pattern that is neither beat, so a
capture outside the valid window reads a wrong word. DQM masks a read beat
two edges later by releasing that byte. A READ or WRITE cuts a read burst in
flight where its own data begins, and a PRECHARGE cuts it CAS latency edges
after the command. Auto precharge starts after the last read beat, or tWR
after the last write beat, and never before tRAS.

.. list-table:: SDRAM checks
   :header-rows: 1

   * - Check
     - Rule
   * - tRCD
     - ACTIVE to READ or WRITE of the bank, 20 ns
   * - tRP
     - PRECHARGE of a bank to its ACTIVE, and of every bank to AUTO REFRESH or LOAD MODE REGISTER, 20 ns; a PRECHARGE of an idle bank also restarts it
   * - tRAS
     - ACTIVE to PRECHARGE, 42 ns to 100,000 ns
   * - tRC
     - ACTIVE to ACTIVE of the bank, and AUTO REFRESH to AUTO REFRESH or ACTIVE, 63 ns
   * - tRFC
     - AUTO REFRESH to any command, 70 ns
   * - tWR
     - last write beat to PRECHARGE of the bank, 2 clock edges
   * - tMRD
     - LOAD MODE REGISTER to any command, 2 clock edges
   * - refresh interval
     - at most 7,812 ns between AUTO REFRESH commands once the mode register is loaded, also at the end of the run
   * - initialization
     - 100 us of NOP or inhibit from the first clock edge, PRECHARGE all, two AUTO REFRESH, LOAD MODE REGISTER, and nothing else before it
   * - bank state
     - READ or WRITE to a closed bank or during its auto precharge, ACTIVE to an open bank, AUTO REFRESH or LOAD MODE REGISTER with a bank open
   * - setup and hold
     - 1.5 ns and 0.8 ns at the clock edge, for the control pins and DQM at every edge, the address at every command and the data at every write beat
   * - data bus
     - a write beat with the data pins not driven by the FPGA, and the FPGA driving while the SDRAM drives read data

While ``parser_core.fast_rst_n`` is low the controller is in reset, and the
model ignores its pins. The contents are then lost and the full
initialization, 100 us of NOP included, is required again, because the
controller cannot know the state it left the device in.

The model also measures the trace path for ``host.log``. At each rising edge
of ``fast_clk`` it samples ``entry_count``, counts the cycles in which the
record FIFO is not empty and keeps the peak. A write beat with at least one
byte enabled counts towards the efficiency when the FIFO was not empty at the
latest ``fast_clk`` edge before it. The write efficiency is these beats over
those cycles. Under a continuous load this is the controller's own ratio,
refresh and row changes included. At low load the figure understates it,
because the beats of the last record of a busy stretch follow the cycle that
emptied the FIFO.

USB FIFO model
--------------

The USB FIFO model behaves as the interface manual's USB FIFO protocol
describes. It samples ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n`` and ``usb_d``
at the rising edge of ``usb_clkout`` and changes ``usb_d``, ``usb_rxf_n`` and
``usb_txe_n`` 7.15 ns after it, the budget's worst case. ``+usb_tco_ps=1000``
runs a case with the fastest part instead. The receive FIFO has no size
limit. The transmit FIFO holds 1,024 bytes and the host empties it by one
byte at every edge, so ``usb_txe_n`` rises only in a stall.

A stall holds ``usb_txe_n`` high for the first ``busy_ns`` of every
``period_ns`` of simulation time, as judged at each chip edge. A case asks
for it with the setting ``txe_stall``, which the reference model writes as
the directive ``#! txe_stall <period_ns> <busy_ns>`` in ``host.stim``.
``+txe_stall=<period_ns>,<busy_ns>`` sets it for any run and takes
precedence over the directive. ``busy_ns`` must be below ``period_ns``. Every
other line that starts with ``#`` is a comment.

The directive ``#! clkout_gap <start_ns> <length_ns>`` holds ``usb_clkout``
low from ``start_ns`` for ``length_ns``, and a gap at 0 starts the clock late.
The clock rises again at the first multiple of its half period at or after
the end of the gap. The chip's outputs change only at its clock edges, so
``usb_rxf_n``, ``usb_txe_n`` and ``usb_d`` keep their levels over a gap while
the host's bytes collect in the receive FIFO. The case setting
``usb_clkout_gaps`` is a list of ``[start_ns, length_ns]`` pairs, each written
as one directive. A loss of PLL C's lock resets the usb domain and loses the
command in flight, so the reference model rejects a gap that leaves less than
1 us (the lock and the reset release) before the next gap or before the end
of the last frame, a group of commands still being answered when a gap
begins, and a timed command that would wait for the clock.

Two more refusal patterns count chip edges instead of time. Each draws from
its own xorshift generator and seed, so a seed gives the same edges on every
run, and each has a plusarg that takes precedence over its directive.

.. list-table:: Refusal patterns
   :header-rows: 1

   * - Directive, plusarg
     - Refusals
   * - ``#! txe_runs <seed> <shortest> <longest> <gap_low> <gap_high>``, ``+txe_runs=`` the same with commas
     - runs of ``shortest`` to ``longest`` edges with ``usb_txe_n`` high, separated by ``gap_low`` to ``gap_high`` accepting edges, over the whole run. A run length is ``shortest`` plus a number below 2^k, with k drawn evenly from 0 to the bits of the range, so short runs are common and runs near ``longest`` occur.
   * - ``#! txe_glitch <seed> <edges> <streak_low> <streak_high>``, ``+txe_glitch=`` the same with commas
     - in the live session only, ``usb_txe_n`` high for ``edges`` edges after a streak of ``streak_low`` to ``streak_high`` consecutive edges at which the chip took a byte. Only a long streamed response has such a streak, so the refusals fall inside trace reads, and paced writing never triggers one.

With ``txe_runs`` the model follows every refusal run that held back at
least one write of the bridge, and counts the runs by length (up to 64
edges) and by phase. The bridge learns of a write's refusal three edges
after the edge that sampled it, so the phase of a run is the number of edges
from the last write refused in it to the first edge that accepts again: 1,
2 or 3 while writes that the bridge launched without knowing of the refusal
are still in flight, and 4 or more once it has seen the refusal. At the end
of the run the model prints the runs by phase and by length and writes them
as ``P`` lines (``txe_runs``, ``txe_phase_1`` to ``txe_phase_3``,
``txe_phase_4_or_more`` and ``txe_glitches``, the last also for
``txe_glitch``). It adds an error for each of the phases 1 to 3 that no run
had, for every length from ``shortest`` to ``shortest`` + 5 that no run had,
and, when ``longest`` is 32 or more, when no run reached 32 edges.

A DOMAIN_RESET write is answered only after the response before it, so no
host command can reset a domain in the middle of a response. The directive
``#! reset_at <usb|fast> <byte> <ns>`` therefore makes the model raise
``usb_reset_force`` or ``fast_reset_force`` for ``ns`` at the edge at which
the chip takes byte ``byte`` of the file's responses (counted from 1, live
bytes not counted), and the testbench forces the bridge's
``host_reset_request`` bit of that domain (``RESET_USB`` or ``RESET_FAST``)
high while it is raised. The reset then reaches ``reset_ctrl`` exactly as
one asked for by ``DOMAIN_RESET`` would.

.. list-table:: USB checks
   :header-rows: 1

   * - Check
     - Rule
   * - setup and hold
     - 8.0 ns and 0 ns at the chip edge, for the strobes at every edge and for the data at every write
   * - bus contention
     - the FPGA drives ``usb_d`` while ``usb_oe_n`` is low at the chip or while the chip still drives
   * - read strobe
     - ``usb_rd_n`` low while ``usb_oe_n`` is high
   * - write data
     - ``usb_wr_n`` low with ``usb_d`` not driven by the FPGA
   * - ``host.stim``
     - a missing file, a line that is not ``T``, ``E``, a comment or a known directive, an unreadable byte, and a ``T`` line out of time order or after an ``E`` line stop the run with ``$fatal``

The model plays each ``T`` line at its time and the ``E`` lines as the case
file manual describes, once the testbench declares the traffic phase over.
It writes an ``H`` line to ``host.log`` for every byte the device read and a
``D`` line for every byte it wrote, each with the time of the chip edge. At
the end of the run the testbench adds the ``P`` lines.

Live host
~~~~~~~~~

With ``+host_pipe=<folder>`` the model also serves a host program that runs
beside the simulation, through two named pipes in that folder. It opens
``host.out`` for writing and then ``host.in`` for reading, each open waiting
for the other end. Once every ``T`` line has been played and answered, the
model reads one directive at a time from ``host.in``, and simulated time
stands still while it waits for the next one.

.. list-table:: Live host directives
   :header-rows: 1

   * - Directive
     - Effect
   * - ``B <hex> ...``
     - the bytes go into the receive FIFO, with no answer
   * - ``R <bytes> <timeout_ns>``
     - simulation runs until the device has sent ``bytes`` bytes since the session began, or for ``timeout_ns``
   * - ``W <ns>``
     - simulation runs for ``ns``
   * - ``F <usb|fast> <byte> <ns>``
     - the domain's reset is forced for ``ns``, as ``reset_at`` forces it, when the chip takes byte ``byte`` of the session's responses (counted from 1); no answer
   * - ``Q``
     - simulation runs until the device has read every byte sent, and the session ends

Every directive but ``B`` and ``F`` is answered with one line on ``host.out``: the
simulated time in ns, the bytes the device has sent in the session, and the
new ones in hex (``-`` for none). An unknown directive, an unreadable byte
and a pipe closed before ``Q`` stop the run with ``$fatal``. The bytes of
the session are logged as ``h`` and ``d`` lines. After ``Q`` the ``T`` phase
counts as played, and the ``E`` lines follow as usual.

``tb/live_host.py`` holds the other end. ``SimulatedDevice`` is the host
tool's ``Device`` with its byte transfers replaced by ``B`` and ``R``
directives and its ``now`` and ``wait`` by simulated time, so a dwell of the
eye scan advances the simulation and a timeout of the tool counts simulated
time. A response that does not arrive within 200 us of simulated time is a
``DeviceError``, as a silent board would be. ``run_session`` runs the
commands of ``live.stim`` through the tool's own ``main`` on that device and
writes ``live.log`` (see the Case files manual). The eye scan therefore runs
the same code against the simulated pins as against the board. For a command
with a ``reset`` line the device sends an ``F`` directive just before the
bytes of the trace read that the line names, with the byte counted from the
responses the session has received, because the tool reads every response
before it sends the next command. The tool itself does not know of the
reset, as on a board whose fast domain is reset by another cause.

MDIO PHY model
--------------

Each MDIO bus carries one model with four PHYs. The left bus holds PHY
addresses 0 to 3 and the right bus 4 to 7, and the PHY at address ``p`` is
the PHY of port ``p``. While ``phy_rst_n[p]`` is low, that PHY's registers
return to their reset contents and it answers no frame. A read of an address
with no PHY answering returns 0xFFFF through the pull-up and is not an error.

.. list-table:: PHY registers
   :header-rows: 1

   * - Register
     - Access
     - Reset
   * - 0, control
     - RW
     - 0x1140
   * - 1, status
     - RO
     - 0x796D
   * - 2, identifier 1
     - RO
     - 0x5052
   * - 3, identifier 2
     - RO
     - 0x5300 + PHY address
   * - 4 to 31
     - RW
     - PHY address x 256 + register

A write to a read-only register is ignored. Every register is plain storage,
so control bit 15 does not reset the PHY. In a read frame the addressed PHY
drives the second turnaround bit low and then the 16 data bits, each 300 ns
after the rising edge of MDC that ends the bit before it, the latest that
clause 22 allows. It releases the line 300 ns after the last data bit.

.. list-table:: MDIO checks
   :header-rows: 1

   * - Check
     - Rule
   * - frame format
     - at least 32 preamble bits, start 01, opcode 10 or 01, write turnaround 10
   * - turnaround
     - the master releases the line in the first turnaround bit of a read
   * - driven fields
     - the master drives start, opcode, addresses and, in a write, turnaround and data
   * - bus contention
     - the master drives while a PHY drives
   * - MDC
     - period at least 400 ns, high and low at least 160 ns each
   * - setup and hold
     - 10 ns each at the rising edge of MDC, for the bits the master drives

Observation signals
-------------------

The scoreboard reads the observation signals of ``parser_core`` named in the
interface manual, through the instance path ``u_dut.u_core``. They are sampled
on the falling edge of ``core_clk``, when every core register and handshake of
the cycle has settled, so the sample does not depend on the order in which the
simulator updates registers on the rising edge. While a port bit of
``UNIT_ENABLE`` is clear, the MAC and the lane of that port hold the
bridge word handshake with their clock stopped. A word is therefore counted
only when ``lane_gate`` is high at the falling edge, which is the enable that
the lane's clock gate latches for the next rising edge.

An output of a gated unit is taken only in a cycle whose starting edge the
gate let through, so a pulse held over a closed gate is counted once. The
scoreboard keeps the enable of each clock gate cell as it was at the last
falling edge (the cell's latch value for the rising edge that began the
cycle): the lane's cell for the port's gated events (``frame_ok``,
``fcs_error``, ``rx_error``, ``giant``, ``abort``, ``admission_drop`` and
``runt``) and the rejoin's cell for results and end records. ``pause_sent``,
``zero_pause_sent``, ``lost_start`` and ``disabled_drop`` come from the
ungated core clock and are counted in every cycle. The statistics must count
the same, which the ``S`` lines compare, so a count taken in every cycle of a
closed gate shows as a difference. At the end of the run every lane's
in-flight count must be 0, because every credit has returned once the
traffic has drained, and the scoreboard prints the number of port stop
requests with the first one's time and their distance in cycles from the
port's last ``frame_ok`` and last end record (``port stops``).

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
   * - ``bw_valid``, ``bw_ready``, ``bw``, ``lane_gate``
     - delivered bytes of each frame at the lane input and the cycle each byte was accepted, keyed by the ``sof`` word's stamp, counted only in cycles whose edge the lane's gated clock takes
   * - ``result_valid``, ``result``
     - released results
   * - ``end_valid``, ``end_rec``
     - released end records
   * - ``mac_events``, ``runt_event``
     - event counts compared with ``counters.txt``
   * - ``port_down``
     - printed when traffic starts
   * - ``host_reset_request``
     - a transmit domain reset, after which PAUSE frames are not compared; the usb and fast bits are forced by ``reset_at``
   * - ``rx_rst_n``, ``tx_rst_n``
     - the release edges of the receive and transmit resets of each port, for the first-transfer checks and the PHY model's ``first_edge`` frame
   * - ``reg_req_valid``
     - the first register request after each core reset
   * - ``fast_clk``, ``fast_rst_n``, ``readback_start``
     - the first readback start after each fast domain reset, and the SDRAM controller's reset
   * - ``entry_count``
     - record FIFO fill for the write efficiency and the peak
   * - ``usb_clk``, ``usb_rst_n``, ``usb_oe_n``
     - the read that the bridge starts at the first ``usb_clk`` edge after a usb domain reset, together with ``usb_rxf_n`` at the pin and OE# at the chip

The receive path can only be timed from inside the core. A result carries the
stamp of its frame but no frame identifier, and its ``header_cycle`` can be
checked only against the cycle in which the lane really accepted the byte
``header_last``. No core signal is forced except the usb and fast bits of
``host_reset_request`` for ``reset_at``. Resets of every domain other than
the board, and changes of ``UNIT_ENABLE``, otherwise reach the core as
register writes from ``host.stim``.

Matching
--------

A result is matched to the frame of its port whose SFD stamp is nearest to
``result.stamp``, searching forward in wire order among frames within 40 ticks.
Frames of one port start at least 84 ticks apart, and a runt and its neighbour
at least 28 (an 8-byte runt, its preamble and a 12-byte gap), so the nearest
frame is the right one. The start stamp must then lie 0 to 2 ticks after
the SFD stamp, the specification's one tick within one either way (MAC and
speed bridge). Each run reports the offsets it saw.

Frames skipped by the forward search must carry ``drop`` 1 or 2. A frame
with a ``G`` line that ends with ``fcs_error`` and with no ``giant`` or
``abort``, where its ``R`` line has neither, is taken as garbled by a move of
its port's receive delay. Its length must not exceed the expected one (a
shorter frame ended early), the bytes it delivered to the lane must be its
length less the 4 FCS bytes, and ``rx_error`` and its other fields are not
compared. A ``G`` line with its result and the first 256 bytes it delivered
goes to ``results.log`` for the host checker. On a port with ``G`` lines, a
result that matches no frame is taken as a frame started inside another. Its
end record must carry ``fcs_error``, and it gets a ``Q`` and a ``G`` line with
frame ``-1``. The run prints the number of garbled frames as ``garbled``,
with those that ended early, those with ``rx_error`` and those started inside
another. On every other port an FCS error or a changed field is a mismatch. A frame sent
before a board reset is never matched after it, since the stamp counter
restarts. End records are matched to the results of their port in release
order and must carry the same sequence number.

Every field of a result and an end record is compared exactly, the length
of a frame aborted by a clock stop included. The length of every end record
with ``abort``, a frame cut in a reset window included, must also equal the
number of bytes that reached the lane for that frame.

A frame with ``drop`` 1 that is cut by a reset rather than dropped ends with
``abort`` in its end record although the model expected none. Only its port,
order, sequence and a length no larger than the expected one are checked. A
frame of a gated port is never cut, and its ``abort`` range is 0, so such a
cut fails the counter check. A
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

Results log
-----------

The scoreboard writes ``results.log`` in the case folder, in the format of
the case file manual. A ``Q`` line is written when the end record of a
matched result is released, with the release cycle of the result. A ``C``
line marks every fall of ``core_rst_n``, which a board reset also causes. The
``M`` lines at the end count the MAC and runt events since the last ``C``
line.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host bridge forwards a register request to the core, or a readback to
the SDRAM controller, only once it has seen that domain out of reset through
a synchronizer. A request therefore never reaches these ports in the first
cycle after their reset, and the testbench measures how far after the
release the first one arrives. ``U`` is written for the first core cycle
after a rise of ``core_rst_n`` in which ``reg_req_valid`` is high, sampled on
the falling edge like the other observation signals. It gives the time of the
rise, the time of the rising edge that ends that cycle, at which the register
block takes the request, and the number of that edge counted from the rise,
1 being the first cycle. ``F`` gives the same for ``readback_start`` after a
rise of ``fast_rst_n``. A domain that enters reset again before a request
gets no line for that release. A transfer in the first cycle at these ports
is shown by the unit benches (see the Test plan).

The usb domain is checked in its first cycle. The bridge drives OE# low at
the first ``usb_clk`` edge after ``usb_rst_n`` rises, and RD# one edge later
when RXF# is low, so the first byte moves in the second cycle. ``S`` is
written, with the time of that edge and the number of bytes read, when all
of the following hold:

* ``usb_rxf_n`` is low at the pin at that edge, so the chip has a byte waiting;
* ``usb_oe_n`` at the core port is high before the edge and low after it;
* ``usb_oe_n`` at the core port stays low until OE# falls at the chip, so the
  chip's first OE# window after the reset is the one started at that edge;
* the chip reads at least one byte before OE# rises at the chip.

Through the pad register and the board the chip samples that OE# 40 ns after
the edge and the first RD# 56.7 ns after it. The host checker then requires
the bytes of that window to form one command that the device answers.

The receive and transmit domains are checked at the RGMII pins, with edges
counted from the rising edge of the port's clock after which its
``rx_rst_n`` or ``tx_rst_n`` is high (edge 0), sampled 1 ps after each
edge. For a port with an ``rx_first_edge`` event, RX_CTL must be low at edge
0, and the first edge with RX_CTL high must be edge 1 with RXD 0x5, which is
what the capture registers sample there. For a port with a
``tx_first_take`` event, the check starts when the host's transmit reset
request falls. The port must have sent more PAUSE than zero-quanta PAUSE
frames by the release. The testbench counts ``core_clk`` edges after edge 0
and ``rgmii_txc`` edges after the 63rd of them, and expects the take at the
fourth, as the specification gives. TX_CTL must first be high three edges
after the take, within 400 edges of the release, and ``+tx_first_take_early``
expects the take one edge earlier. When 2 us have passed after TX_CTL rose,
exactly one more good PAUSE frame with quanta must have been seen on the
pins and one more ``pause_sent`` event counted. On every port, TX_CTL must
not rise while ``tx_rst_n`` is low. A first-transfer check that never ran
fails the case at the end.

End of run
----------

The traffic phase ends ``value`` ns of the ``end`` event (20 us if there is
none) after every PHY model has sent its last frame, every event has been
played and every ``T`` line of ``host.stim`` has been played. The USB FIFO
model then plays the ``E`` lines. The run ends when the device has read every
byte of ``host.stim``, has sent at least the response bytes that it expects,
and has sent no byte for 2 us, or at ``timeout_ns``, which is a failure. The
read and the quiet time are needed because a response count in ``host.stim``
is the smallest one where a reset can discard commands, so the count alone
can be reached before the last response. Every frame with ``drop`` 0 must then have
one result and one end record. The counters must lie inside their ranges, and
PAUSE frames seen on the pins must equal the ``pause_sent`` and
``zero_pause_sent`` counts unless the case reset the transmit domain. A port
with admission drops gets a line with their number and the times of the
first and the last. The models print their first 20 errors as they occur and
a line with their error and check counts at the end, and the host's bytes
and MDIO frames are counted on another. The first 20 mismatches are printed
in full, followed by one line:

``PASS|FAIL <case>: frames .. sequenced .. results .. ends .. dropped .. cut .. runts .. pauses .. max_latency .. mismatches .. model_errors .. sim_ns ..``

A case with first-transfer checks adds ``first_edge`` and, for each checked
port, ``rx<p>:<edge>`` with the edge of the first RX_CTL high or
``tx<p>:<edge>`` with the edge of the PAUSE take.

A case fails on any mismatch or model error, and then also ends with
``$fatal``, so the simulator exits non-zero. A case file that is missing or
cannot be parsed stops the run with ``$fatal``. ``tb/run_cases.py`` then runs
the host checker on the case folder, and a case passes only when both pass.

Building and running
--------------------

``tb/run_cases.py`` runs the whole flow from the repository root::

   python3 tb/run_cases.py                      # every case without ci = false
   python3 tb/run_cases.py smoke errors         # named cases
   python3 tb/run_cases.py --all -j 2           # every case, two at a time
   python3 tb/run_cases.py --build build/mine   # simulator, cases and logs in build/mine

It builds the simulator into ``build/tb/obj`` with ``tb/build.sh`` when the
content of any input has changed (the files in ``rtl/files.f``, the generic
cells, the ECP5 simulation models and the testbench). It then generates each
selected case with ``python3 -m refmodel gen tests/cases/<case>.toml
build/cases/<case>`` and runs the cases in parallel, ``-j`` at a time (eight,
or fewer on a smaller machine), each with a wall-clock limit (``--timeout``,
300 s). ``--build <folder>`` puts the simulator, the cases and the logs into
``<folder>/obj``, ``<folder>/cases`` and ``<folder>/logs`` instead, so that
runs in different folders do not share files. ``--no-generate`` runs the
cases as they were generated before. The case setting ``plusargs`` names
simulator plusargs that the script adds to that case's command line
(``usb_late_lock`` runs with ``+pll_unlocked_run``).

A case whose folder holds ``live.stim`` is run with ``+host_pipe`` on its own
folder. The script makes the two pipes, starts the simulator and runs the
live session in its own thread with ``tb/live_host.py``. A session that
breaks off (a pipe closed, no answer within 120 s of wall-clock time, bytes
left over) fails the case with its reason and stops the simulator.

After each simulation the script runs the host checker, ``python3 -m
refmodel check-host``, on the case folder with a limit of 300 s. A case passes only when the simulator prints ``PASS`` and exits with 0
and the checker prints ``PASS host`` and exits with 0. A simulator or checker
that crashes, times out or prints no verdict fails the case. The script
prints one line per case, the simulator's summary followed by the checker's
(its counts and, for a case with reset streams, the first-access
distances), and ends with ``N passed, N failed``. It exits non-zero when a
case failed or none ran. The simulator's log is ``logs/<case>.log`` and the
checker's ``logs/<case>.host.log``. The ``host.log`` and ``results.log`` of
an earlier run are deleted before a case starts, so the checker never reads
them.

Three copies of cases with one expected value broken show that the scoreboard
fails on a bad input. Each runs with its source case and passes only when the
scoreboard reports the named mismatch and the simulator fails. Five more
copies, made from the folders of ``smoke``, ``eye_scan_offset``,
``valid_dump_fast_reset`` and ``valid_core_reset`` after their runs with
only ``host.expect`` or ``live.expect`` changed, show the
same for the host checker without a new simulation. Each passes only when the checker fails and its output names
the changed counter or frame. Two unchanged copies run with a plusarg that
moves a first transfer or its expected edge by one, and pass only when the
edge mismatch is reported. Each copy is made only when its source case is
among those selected.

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
     - the length of the first aborted frame with ``drop`` 0 raised by 4, one word more than the design delivers
     - ``length is``
   * - ``first_edge_rx0_late``
     - ``first_edge_rx0``
     - run with ``+rx_first_edge_late``, so the preamble starts at edge 2
     - ``after the receive reset (RXD 5), not at edge 1``
   * - ``first_take_tx_early``
     - ``first_take_tx``
     - run with ``+tx_first_take_early``, so the take is expected one edge early
     - ``after the transmit reset, expected edge``
   * - ``host_bad_counter``
     - ``smoke``
     - the first exact statistics range (``S`` line) raised by one
     - ``command N (read STAT[p][``
   * - ``host_bad_record``
     - ``smoke``
     - the class of the first frame that must be in the trace (``K`` line) changed
     - ``record of port p frame n has class``
   * - ``scoreboard_garbled_still``
     - ``eye_scan_offset``
     - every ``G`` line removed, so the frames that the scan garbles are on a port that does not move
     - ``fcs_error is 1, expected 0``
   * - ``host_planted_eye``
     - ``eye_scan_offset``
     - the eye in ``live.expect`` moved 8 counts up, with the clean run and centre that it gives
     - ``printed no line 'port 2: clean run 32 to 64 (5 steps), centre 48'``
   * - ``host_late_zeros``
     - ``valid_dump_fast_reset``
     - the zero records of the response that the forced fast reset meets expected two records later
     - ``live dump 1: trace read 0 turns to zeros at record``
   * - ``host_moved_record``
     - ``valid_core_reset``
     - the record that the SDRAM still holds at the first index of the dump expected from the next frame
     - ``index 0 holds port 0 frame 0, expected port 0 frame 1``

One simulator runs a single case given by ``+case=build/cases/<name>``::

   build/tb/obj/Vtb_top +case=build/cases/smoke

The build uses ``--binary --timing --assert`` and the C++ compiler at ``-O2``
for the fast and slow files and for Verilator's runtime library, on three
jobs, and takes about 80 s. Verilator's makefile would leave the slow files
unoptimized, and compiling them at ``-O2`` made the simulator 14% faster. Two
and four threads ran 2.0 and 3.5 times slower than one (run record
``verif_tb_speed.md``). It also uses ``--x-initial-edge``, so
that a reset held low from time zero acts at once, as it does in the device.
Without it a flop with an asynchronous reset keeps the simulator's initial
zero until its first clock edge, and a pad register on the same clock copies
that zero to the pin, which the USB FIFO model then takes as a write strobe.
With eight ports, the whole core and the models, the simulator runs at 33 to
44 simulated microseconds per second on one core, depending on the load of
the machine (run records ``verif_tb_speed.md`` and ``verif_pool_rate.md``).
The cases that stop a receive clock or leave a port outside the monitor band run for about 3 ms,
because the port must pass a full good check window, and take about two
minutes each. The others take 10 to 40 s.

Lock checks
-----------

``tb/lock_checks.sv`` is bound into ``fpga_top`` and checks that nothing
runs on a PLL output before its lock.

.. list-table:: Lock checks
   :header-rows: 1

   * - When
     - Must hold
   * - every rising edge of ``usb_clk`` and ``usb_clk_launch`` with PLL C's LOCK (``u_pll_c.LOCK``) not 1
     - ``usb_rst_n``, the reset controller's ``usb_board_rst_n``, the host bridge's ``board_usb_rst_n`` and the launch pad registers' ``usb_pad_rst_n`` low
   * - every change of LOCK or of a strobe pin with LOCK not 1
     - ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` high at the pins
   * - every rising edge of ``core_clk`` with ``core_clk_locked`` not 1
     - ``core_rst_n``, ``board_core_rst_n`` and ``delay_rst_n`` low

Each check is made 1 ps after its event, so that a reset asserted by a loss of
lock at the same instant has reached its flops. The generic clock divider
runs only while its own reset, which is its lock, is released, so the
``core_clk`` check cannot fail in this testbench. A failure is an ``$error``,
which stops the simulator, so the case fails with no result line.
``+verilator+error+limit+<n>`` lets the run go on and print every failure,
and the result line then no longer reflects them. The netlist and coverage
builds replace the RTL files and leave the checks out.

Pool occupancy
--------------

``tb/pool_occupancy.sv`` is bound into ``deep_pool`` and counts, for each
engine, the ``core_clk`` cycles with ``busy`` set and with each context not
idle, from the first window start to the last busy cycle. At the end of the
run it prints one line with the windows started per cycle, the busy fraction
of each engine and their sum, and the sum of busy contexts, which compare
with the pool load table of the specification (Rates). The line is a figure
for the run record and is not checked, and a failing run prints no line. The
monitor goes into the simulator with the RTL files of ``tb/build.sh``, so the
netlist and coverage builds, which list the design files themselves, leave it
out.

``python3 tb/pool_walks.py`` measures the engine cycles of the pool load
table. For each walk in its list it writes two short cases into its build
folder (``build/walks`` unless ``--build`` names another) and runs them with
the testbench, five at a time. In the first, 40 deep frames of the walk are
sent on port 0 with 400 bytes between them, so every window has an engine to
itself. In the second, all eight ports send 512 frames in lockstep with every
fourth frame deep, so the eight windows of a round share the four engines.
The engine cycles per window are the busy cycles of the occupancy line over
the windows started. The script prints one row for each walk, with the frame
size, both figures, both largest latencies and the load with every frame of
the walk's size or with minimum short frames around the deep ones. It exits
with an error when a walk name is unknown, a case cannot be generated or
fails, or a run prints no occupancy or latency line. Names on the command
line select walks.

Model self-tests
----------------

``python3 tests/models/run.py`` builds a bench of its own for each of the
SDRAM, USB FIFO and MDIO models and the DELAYF model under Verilator (into ``build/models``, or
the folder given with ``--build``) and runs its scenarios, four at a time.
The SDRAM bench plays commands from a controller clock with the SDRAM clock
half a period later. The USB bench is a loopback device that writes back
every byte it reads, with a turnaround cycle before it drives, and in the paced scenarios writes at every third edge only. The MDIO bench
is a master on both buses. The DELAYF bench drives one cell's control inputs
with the controller's spacing. A good scenario must finish with no model error
and no mismatch in the data read back, and for the USB model ``host.log``
must hold every byte of its ``host.stim`` in order, read and written back,
with none moved while ``usb_clkout`` is stopped. A
bad scenario passes only when the model prints its expected message. The
script prints one line per scenario and ``N passed, N failed``, and exits
non-zero when a bench does not build or a scenario fails. It takes about 45 s,
most of it in the builds.

.. list-table:: Model scenarios
   :header-rows: 1

   * - Model
     - Good
     - Bad, each caught by its own check
   * - SDRAM
     - bursts with masks and wrapping, auto precharge, CAS latency 3 with burst length 8, 3,000 write beats with refresh every 7 us, a controller reset with the contents lost and a new initialization
     - tRCD, tRP, tRAS minimum and maximum, tRC, tRFC, tWR, tMRD, refresh interval, initialization wait, initialization order, ACTIVE before the mode register, read of a closed bank, ACTIVE of an open bank, CAS latency code 1, setup, hold, bus contention, undriven write data
   * - USB FIFO
     - five groups at 7.15 ns and at 1.0 ns clock-to-output, 600 bytes with a stall from ``host.stim`` and from the plusarg, 2,400 bytes with refusal runs of 3 to 40 edges from ``host.stim`` and from the plusarg for a writer at every third edge, whose runs end at all three phases, a clock that starts 3 us late and stops for 2 us with bytes arriving in the stop, a live session after the ``T`` lines in which 7 bytes come back in order, ``W 2500`` moves time by exactly 2,500 ns and an ``R`` for more bytes than are owed returns after its timeout
     - setup, bus contention, RD# low with OE# high, undriven write data, missing ``host.stim``, unreadable line, bad directive, a clock stop of no length, unknown live directive, runs of 9 edges every 15 edges that all end at one phase, runs against a writer that learns of a refusal at once and so always writes into the last refused edge, runs too rare to reach every length
   * - MDIO
     - reads of the identifiers and reset contents on both buses, writes and read-backs, a write to a read-only register, absent PHYs, a PHY in reset, a slower MDC with a late change
     - short preamble, start bits, opcode, MDC period, MDC high time, write turnaround, read turnaround driven, bus contention, setup, hold, address bits not driven
   * - DELAYF
     - 70 steps up, held at 127 with CFLAG high, 130 steps down, held at 0, one step up, ``LOADN`` back to 64
     - ``DIRECTION`` setup, ``MOVE`` high time, ``MOVE`` low time, ``DIRECTION`` changed with ``MOVE`` high, ``DIRECTION`` hold, ``MOVE`` with ``LOADN`` low

The USB hold time of 0 ns cannot be broken by a bench whose inputs change
between edges, so it has no bad scenario.

Engine-level check
------------------

``tests/engine/tb_engine_check.sv`` holds the header FIFOs and the deep pool
as ``parser_core`` connects them, with all four engines and the header FIFO
unit bit on, and takes the place of the eight lanes on the window write ports
and of the rejoin on the result ports. ``tests/engine/run.py`` draws Deep
windows from the frame generator, builds the bench under Verilator into
``build/engine_check`` (or the ``--build`` folder), runs it and compares every
result with the reference model. At the top level a cut window can only end
where the MAC delivers a word, and an error can only be placed in the first
word of a window, so the bench reaches windows that the pins cannot.

Each port writes its windows as a lane does. A window opens only while
``hf_slot_free`` is high, its words carry 8 bytes with the bytes past the
frame's end written as zero, and it closes in the cycle of its last word or
2 to 7 cycles later. Sequence numbers count per port. The arrival cycles of a
word are 64 w + 2 k for bytes 0 to 3 and one more for bytes 4 to 7, where w
is the window number and k the word index, so ``header_cycle`` shows which
half-word the engine read back. An error is injected through ``ecc_inject``
in the cycle of its word's write and disarmed in the next one, so two
injections are at least two cycles apart. A single error flips data bit 0 of
the word and a double error bits 0 and 1.

Windows are drawn in groups of ten.

.. list-table:: Windows of the engine-level check
   :header-rows: 1

   * - Windows
     - Drawn as
   * - 4 clean
     - a frame of 60 to 319 bytes, or in one of five a frame that ends inside its headers
   * - 3 aborted
     - delivered lengths 60 to 263 in turn, cut inside the frame, with a length that is not a multiple of four labelled as one that the MAC never delivers
   * - 3 with an error
     - word 0 to 31 in turn, single and double errors alternating, a frame longer than 8 k bytes, and one in five of them aborted as well

The kinds are the 13 Deep kinds of the generator in turn. When the headers of
a frame end before its abort or its error word, the frame is replaced in half
the cases by one of the longer kinds (``long_header``, ``geneve``, ``mpls``,
``ipv6_ext``, ``nested``), so that most late cuts and late errors meet a
header. A frame that the lane would not class Deep is drawn again. The port
is drawn at random. The expected result is ``walk.parse`` of the delivered
bytes, or ``walk.parse_word_error`` for a window with an error (see the
Reference model manual).

The count is split into chunks, each with its own seed, window file and
simulation, and the chunks take the timing profiles below in turn.

.. list-table:: Timing profiles
   :header-rows: 1

   * - Profile
     - Stall after a word
     - Late close
     - Result ready
     - Long idle between windows
   * - fast
     - 20%
     - 20%
     - 95%
     - 2%
   * - line
     - 70%
     - 20%
     - 85%
     - 5%
   * - slow
     - 95%
     - 40%
     - 50%
     - 20%
   * - backlog
     - 10%
     - 20%
     - 3%
     - 0%

A stall leaves 1 to 3 idle cycles before the next word, or 4 to 24 in one of
ten. Windows follow each other after 0 to 3 cycles, or after a long idle of
up to 200 cycles. In the fast profile the windows are written faster
than a port at line rate could fill them, so the engines mostly find closed
windows. In the slow profile they mostly read open ones. In the backlog
profile the results are taken so rarely that the contexts stay full and the
ports wait for free slots, which the chunk line reports as port cycles without
a free slot. The other profiles never fill a port.

The script prints one line per chunk and then the checks below, with up to
20 mismatches (``--show``), each naming the window, its kind and length, the
abort and the error, and every field that differs.

.. list-table:: Checks of the engine-level check
   :header-rows: 1

   * - Check
     - Passes when
   * - clean windows
     - every field of every result equals the model: class, flags, ``header_last``, ``header_cycle``, ``vlan_count``, ``tunnel`` and the four layers
   * - aborted windows, lengths the MAC delivers
     - the same, for aborted frames whose length is a multiple of four
   * - aborted windows, lengths the MAC never delivers
     - the same, for the other aborted lengths
   * - single-bit errors, double-bit errors
     - the same, for windows with an error
   * - bench
     - no assertion of the design fails, the run does not stall for 20,000 cycles, every window gets exactly one result, and every planned error was injected and reported by ``ecc_inject_done``
   * - coverage
     - every Deep kind, every abort length from 60 to 263 and every word from 0 to 31 with each error kind was drawn

A check with nothing compared fails. The script ends with
``N passed, N failed`` and exits non-zero on a failure.

The bench never gates the header FIFOs or an engine, which the header FIFO
gating bench does, and never resets them in traffic. An error only flips
data bits 0 and 1 of a word, the bits that ``ecc_inject`` reaches, so a check
bit in error is not tried. The ECC event outputs are not compared, because
an engine may read a word more than once, and latency is not measured.

.. list-table:: Runs of the engine-level check
   :header-rows: 1

   * - Command
     - Windows
   * - ``python3 tests/engine/run.py --seed 1 --count 60000 --chunks 4 --jobs 2`` (CI, ``make engine-check``)
     - 60,000 in seeds 1 to 4
   * - ``make engine-check-long`` (``make release``)
     - 1,000,000 in seeds 1001 to 1020, ``JOBS`` chunks at a time (4 unless given)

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

Netlist smoke
-------------

``python3 tests/netlist/run.py`` runs the ``smoke`` case and its broken
copy ``scoreboard_bad_class`` on the synthesized netlist of the whole design
at the FPGA pins. It synthesizes with the flow's own script, writes the
netlist with ``write_verilog`` and builds the testbench on it, with Yosys's
ECP5 fabric cell models from the installed Yosys, the block RAM model
``tests/netlist/dp16kd.sv`` (Yosys models DP16KD as a blackbox) and the
project's pad models. Synthesis flattens the core, so a bound module
(``tests/netlist/observe.sv``) keeps the observation signals and
``tests/netlist/core_view.sv`` presents them under ``u_dut.u_core``. The
DELAYF cells stay cells of the netlist with the project's model, under
flattened names, so the script writes a scope ``g_port[p].g_bit[b].u_delay``
for each of them that carries its model's ``count`` and ``violations``. The
script stops when the testbench reads a name that the views do not
provide. The run takes about 15 minutes, most of it the C++ build at
``-O1``, so it belongs to ``make release`` and not to CI. ``--no-synth``
reuses an earlier netlist. The forces of ``reset_at`` reach only the view's
copy of ``host_reset_request`` there, so no case with that directive can run
on the netlist.

Line coverage
-------------

``make coverage`` runs ``scripts/coverage.py``, which measures the line
coverage of the RTL by the CI cases and is not part of CI. It builds the
testbench into ``build/coverage/obj`` with the Verilator command that it reads
from ``tb/build.sh``, plus ``--coverage-line``, so the two builds cannot
differ in files or options. It generates the cases into
``build/coverage/cases`` and runs every case not marked ``ci = false``, four
at a time, each writing its own data file through
``+verilator+coverage+file+``. The copies of cases with a broken expected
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
   * - trace and SDRAM controller
     - ``trace_capture``, ``trace_fifo``, ``sdram_ctrl``
   * - host bridge, registers, statistics
     - ``host_bridge``, ``reg_crossing``, ``host_readback``, ``register_block``, ``statistics``, ``mdio_master``
   * - core clocks, resets, monitor
     - ``parser_core``, ``parser_pkg``, ``reset_ctrl``, ``clock_monitor``, ``stamp_counter``
   * - FPGA top
     - ``fpga_top``, ``rx_delay_ctrl``

Verilator counts statements and branch arms of procedural code once per
module, so a line is hit when any instance executed it. Port connections and
continuous assignments have no coverage point, and a file without procedural
code (``parser_pkg``, ``reset_ctrl``) adds no line. A file with procedural code
but no point in the merged data fails the run. Note that functions evaluated
only at elaboration, such as the Hsiao tables of ``secded_72_64``, are counted
and can never be hit. They are kept in the total.
