Case files
==========

A case is a TOML file in ``tests/cases/``. The reference model reads it and
writes the stimulus and the expected outcome into ``build/cases/<case>/``.
The top-level testbench reads those files and nothing else from the model.
All numbers in the generated files are decimal unless a field says hex, and
fields are separated by single spaces.

Stimulus
--------

``port<p>.stim`` holds one line per frame for port ``p``, in wire order:

``F <id> <gap> <er_at> <stop_at> <stop_ns> <n> <b0> <b1> ... <bn-1>``

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``id``
     - frame identifier, unique within the case
   * - ``gap``
     - idle byte times on the line before this frame's preamble, at least 12 except where a case asks for less
   * - ``er_at``
     - byte index, counted from the destination address, at which RX_ER is driven for one byte, or -1
   * - ``stop_at``
     - byte index after which the PHY stops its receive clock, or -1; the rest of the frame is not sent
   * - ``stop_ns``
     - how long the clock stays stopped, in ns
   * - ``n``
     - number of frame bytes that follow, including the FCS
   * - ``b0`` ...
     - frame bytes in hex, from the destination address to the last FCS byte

The PHY model sends seven bytes 0x55 and the SFD 0xD5 before byte 0.

``events.stim`` holds timed events, one per line, sorted by time:

``<time_ns> <kind> <arg> <value>``

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
   * - ``ppm``
     - receive clock of port ``arg`` runs ``value`` ppm off 125 MHz from this time
   * - ``reset``
     - ``arg`` is ``board``: ``board_rst_n`` is held low for ``value`` ns
   * - ``pause``
     - the PHY model of port ``arg`` honours received PAUSE frames after ``value`` ns of reaction time; -1 ignores them
   * - ``rx_first_edge``
     - the PHY model of port ``arg`` holds frame ``value`` until the port's receive domain has been reset and released, and centres its first preamble nibble on the first ``rx_clk`` edge after the release
   * - ``tx_first_take``
     - ``value`` is 1: port ``arg`` has a PAUSE request pending when the host's transmit domain reset ends, and the testbench checks the edge at which it is taken
   * - ``eye_low``, ``eye_high``
     - the receive eye of port ``arg`` starts or ends at tap count ``value`` from this time (default 55 and 70)
   * - ``rx_dv``
     - ``value`` is 1: RX_CTL of port ``arg`` is held high for the first whole byte after this time, an idle byte, which the MAC counts as a lost start
   * - ``end``
     - the traffic phase ends ``value`` ns after the last frame has been sent

Resets of the other domains and changes of ``UNIT_ENABLE`` are register
writes in ``host.stim``.

Gates
-----

A ``[[event]]`` of kind ``unit_enable`` writes ``value`` to ``UNIT_ENABLE``
at ``at_ns`` and 0x7FFF ``duration_ns`` later. Any bits may be cleared
together. An event of kind ``gate_status`` reads ``GATE_STATUS`` and
requires ``value`` under ``mask``, at ``at_ns`` or, without a time, in the
end phase. A ``[[gate_steps]]`` table writes ``count`` gates, one after
another, each with its own two writes:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``ports``
     - ports taken in turn, one per gate (default the case's ports)
   * - ``clear``
     - bits cleared by each gate, default the bit of the gate's port
   * - ``anchor``
     - ``end`` (default) or ``start``: each write is placed at an offset from the end or start of the first frame of the gate's port that leaves the offset at or after the earliest time; ``gap``: at the offset from the earliest time itself
   * - ``start_ns``
     - earliest time of the first gate
   * - ``first_ns``, ``step_ns``
     - offset of gate ``k`` from its anchor, ``first_ns`` + ``k`` x ``step_ns`` (default 20, one core cycle)
   * - ``duration_ns``
     - time from each clear to its reopen
   * - ``spacing_ns``
     - earliest time of the next gate after each reopen (default ``duration_ns``)
   * - ``lost_start_ns``
     - ``[first, step]``: an ``rx_dv`` event on the gate's port at ``first`` + ``k`` x ``step`` after the clear of gate ``k``

Since host commands are taken one at a time, every write must wait for no
earlier group (about 1.3 us each).

``host.stim`` holds the host's command groups, one per line in the order in
which they reach the USB FIFO chip model:

``T <time_ns> <response_bytes> <b0> <b1> ...``

``E <delay_ns> <response_bytes> <b0> <b1> ...``

A ``T`` line puts its bytes (hex, one or two digits each) into the chip's
receive FIFO at ``time_ns``. Every ``T`` line comes before the first ``E``
line, in time order. ``E`` lines form the end phase. They are played in
order once the traffic phase is over, each when the device has sent the
response bytes of every earlier line and ``delay_ns`` more have passed.
``response_bytes`` is the smallest number of bytes that the device can send
for the line, which is less than its full response where a reset may
discard commands or a trace read may answer BUSY. The run ends when the
device has read every byte of the file, has sent at least the sum of
``response_bytes`` and has then sent nothing for 2 us.

A line starting with ``#`` is a comment, and the reference model writes one
naming each group. ``#! txe_stall <period_ns> <busy_ns>`` is a directive,
written for the case setting ``txe_stall``, which makes the chip report a
full transmit FIFO for the first ``busy_ns`` of every ``period_ns``. The
directives ``#! txe_runs``, ``#! txe_glitch``, ``#! clkout_gap`` and
``#! reset_at`` are written for the settings ``txe_runs``, ``txe_glitch`` and
``usb_clkout_gaps`` and for the host script ``mid_reset``, and the Top-level
testbench manual gives their fields.
Commands are counted from 0 in file order, and a bad opcode ends its line's
commands, because the bridge discards the bytes behind it.

Expected outcome
----------------

``expect.txt`` holds one line per stimulus frame, in port and wire order:

``R <port> <id> <class> <flags> <header_last> <vlan_count> <tunnel> <outer_l3> <outer_l3_offset> <outer_l4> <outer_l4_offset> <inner_l3> <inner_l3_offset> <inner_l4> <inner_l4_offset> <length> <fcs_error> <rx_error> <giant> <abort> <drop>``

Kinds and codes are the numeric values of the interface's types, and
``flags`` is the result's flag byte. The end fields are those of the frame's
end record. ``drop`` is 0 when the frame must appear, 1 when it may be
dropped whole because it overlaps a reset, clock-loss or port gate window,
and 2 when it must not appear at all (a runt, a frame that the MAC drops, or
one dropped while its port is disabled).

``N <port> <id> <reason>`` lines list frames that get no sequence number,
with reason ``runt``, ``admission`` or ``disabled``. A frame on a port
marked down gets no ``N`` line.

``G <port> <id>`` marks a frame with ``drop`` 1 on a port whose receive delay
the host moves. Its start may be lost before the SFD, which the MAC counts as
a lost start, or its bytes or RX_CTL may be garbled after the SFD. A garbled
frame ends with ``fcs_error`` in its end record, with no ``giant`` or
``abort`` and no more than the length of its ``R`` line, and it may carry
``rx_error``. Its result is that of the bytes received, which the scoreboard
writes to ``results.log``. A frame without a ``G`` line that ends with an FCS
error its ``R`` line does not give is a mismatch, as on every other port.

``counters.txt`` holds the expected MAC and lane event counts per port:

``<port> <name> <min> <max>``

with the names of ``mac_events_t`` without ``disabled_drop``, then ``runt``,
``lost_start`` and ``disabled_drop``. The minimum
and maximum are equal unless the case has a drop window or a moving port.

Aborted frames
--------------

The ``length`` of an aborted frame counts the bytes that reached the core
side of the MAC, a whole number of words. The bytes still in the receive domain when the clock stops have no
clock to move them and are lost. With ``sent`` = ``stop_at`` + 1, the last
rising edge of the receive clock carries byte ``stop_at``, and the loss is
made up as follows.

.. list-table:: Bytes of an aborted frame lost in the receive domain
   :header-rows: 1

   * - Stage
     - Bytes
   * - IDDRX1F capture register and output register
     - 2
   * - line register of ``mac_rx`` (``line_byte``)
     - 1
   * - held bytes (``hold``), kept back as the possible FCS
     - 4
   * - packing word (``pack_word``), or a full word in the crossing FIFO write stage
     - 1 to 4

A word leaves the packing word only together with the byte that shifts it
out of ``hold``, and it is visible to the core one receive clock later, so
either the packing word holds 1 to 3 bytes or the write stage holds 4. The
core side takes every word that crossed before the clock monitor marks the
port down, and it counts whole data words only. The loss is therefore 8 to
11 bytes, a range that holds exactly one multiple of 4 below ``sent``, so the
length is ``sent`` - 8 rounded down to a multiple of 4 (never below 0). For
example a stop after byte 261 sends 262 bytes and delivers 252. The lane sees
exactly ``length`` delivered bytes with no FCS, and the walk takes them as
the Parse rules give (Header bytes). The reference model refuses a stop
within 4 bytes after byte 2,000, where the giant cut and the abort meet.

Counted in rising edges, the word of bytes 4w to 4w + 3 enters the write
stage at the edge of byte 4w + 10 and the crossing FIFO at the edge of byte
4w + 11. A delivered length L (a multiple of 4) therefore comes from a stop
after byte L + 7 to L + 10, and from no other. At L + 7 the word of bytes
L - 4 to L - 1 is written at the last edge. At L + 10 the word of bytes L to
L + 3 waits in the write stage with no edge to write it.

A receive domain reset (``reset_at`` of a ``[[frame]]`` entry) cuts a frame
with its clock running. It asserts at once, so ``mac_rx`` starts no further
entry, but the entry in the write stage is still written at the next edge.
The core side sees the reset and the FIFO's write pointer through two-flop
synchronizers of equal depth and ends the frame when the reset arrives, even
in a cycle where a word arrives with it. A word written a whole ``core_clk``
cycle (20 ns) or more before the reset is therefore taken, a word written
after it is lost, and one written less than 20 ns before it may go either
way. The reference model places the reset 4 ns after the rising edge of byte
``reset_at`` and accepts only ``reset_at`` = L + 10. The last word kept is
then written at the edge of byte L + 7, 28 ns before the reset, and the next
at the edge of byte L + 11, 4 ns after it, so the length is L, the bytes
before the cut. The rest of the frame is discarded in the receive domain
without a count.

``case.txt`` repeats the case's settings that the testbench needs, one
``<name> <value>`` per line: ``seed``, ``ports``, ``latency_limit`` (100),
``check_latency`` (1 when the case is at the stated mix) and ``timeout_ns``,
and ``sdram_fill 1`` when the SDRAM model reads every word never written as
its fill pattern (bits 23:8 of the word key times 40,503, the key being
bank x 2^22 + row x 2^9 + column).

Host expectations
-----------------

``host.expect`` tells the host checker what each command must return. Every
line starts with its kind. ``<cmd>`` is a command index, hex responses are
written without spaces with ``..`` for a byte that is not compared, and
values are decimal.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``A <cmd> <hex>``
     - the whole response
   * - ``V <cmd> <low> <high>``
     - a read answering OK with data in the range
   * - ``S <cmd> <port> <counter> <low> <high>``
     - a read of ``STAT[port][counter]``, OK, in the range and equal to the scoreboard's count
   * - ``N <cmd> <earlier>``
     - the same response as command ``earlier``
   * - ``I <cmd> <mask> <value>``
     - a read answering OK whose data, masked with ``mask``, equals ``value``
   * - ``Y <cmd> <hex>``
     - BUSY, or the response given
   * - ``Z <first> <last>``
     - the ``Y`` commands from ``first`` to ``last`` answer OK, then BUSY, then OK, with at least one BUSY and a final OK
   * - ``L <first> <last> <bytes>``
     - echoes of 0x04 behind a usb domain reset, of which up to ``bytes`` bytes may be discarded
   * - ``J <cmd>``
     - a bad opcode 0xFF after a usb reset, answered as a bad opcode or as the echo 84 FF
   * - ``R <cmd> end|mid <same>``
     - a trace read of the final capture, or one during the capture; ``same`` 1 when no arming follows it
   * - ``X <index> <port> <id> <class> <length_min> <length_max> <flags>``
     - the record at a ring index of an exact capture
   * - ``K <port> <id> <class> <length_min> <length_max> <flags>``
     - a frame whose record must be in the capture, with the expected fields
   * - ``O <port> <id>``
     - a frame whose record may be in the capture
   * - ``B <port> <outcome>``
     - at least one frame of the port shows the outcome of a garbled RX_CTL: ``ended_early`` (a ``Q`` line shorter than its ``R`` line, with ``fcs_error`` and no ``abort``), ``rx_error`` (a ``Q`` line with ``rx_error`` where its ``R`` line has none) or ``lost_start`` (a lost start in the port's ``M`` line)
   * - ``F U|F|S <begin> <last>``
     - exactly one ``U``, ``F`` or ``S`` line of ``results.log`` for the core, fast or usb reset that command ``begin`` ends (core, fast) or asks for (usb), whose release or edge lies between the times at which the device read the last byte of command ``begin`` and of command ``last``
   * - ``G <name> <low> <high>``
     - bounds on a ``P`` line of ``host.log``
   * - ``W <port> <frames>``
     - the port's ``Q`` lines of ``results.log``, with the admission drops, runts and drops while disabled of its ``M`` line, add up to ``frames``, the frames sent on the port
   * - ``T <cmd> <cycles>``
     - a trace read answering OK whose response took at most ``cycles`` usb cycles from the chip's take of its first byte to the take of its last, 0 for no limit; the figure is printed either way
   * - ``C <cmd> <low> <high>``
     - a trace read cut by a usb reset after ``low`` to ``high`` of its bytes, its whole records right, and the first command after the reset read and answered
   * - ``E <cmd> <low> <high>``
     - a trace read met by a fast reset: ``low`` to ``high`` right records, then only records of eight zero bytes
   * - ``M``
     - every trace slot read back at or above ``TRACE_WRITE_INDEX`` holds the SDRAM model's fill pattern

``flags`` holds the ``TRACE_*`` bits of the record, bit 7 only for the
trigger record. ``FLAG_CRITICAL_OPTIONS`` has no trace bit, so it is checked
in the result alone.

The request of a ``U`` or ``F`` line must be that of the first command after
``begin`` that answered OK, between the device's read of that command and
the last byte of its response. The bytes of an ``S`` line, the first that
the device read after its edge, must form one command, and the next bytes
that the device sent must answer it (for an echo, 0x84 and the byte). The
host checker prints the distances of the ``U`` and ``F`` lines.

Live session
------------

A case with a live session has two more files. ``live.stim`` holds one
command per line, ``<exit> <at_ns> <arguments>``, with the exit status the
command must give, the simulated time before which it must not start (0 for
none) and the host tool's arguments. ``live.expect`` holds ``O <command>
<text>`` for a line that command ``<command>`` (counted from 0) must print,
``E <port> <low> <high>`` or ``E <port> none`` for the eye of a moving port,
and ``F <port> <id> <start_ns> <end_ns> <good>`` for each frame of such a
port, ``good`` being 1 for a frame that the MAC counts as good inside the
eye. ``D <command> <first> <count>`` names a ``dump`` whose records must
stand for released results, and ``W <command> <text>`` a text that one of
the command's lines on standard error must hold.

A line ``reset <usb|fast> <read> <byte> <ns>`` in ``live.stim`` belongs to
the command on the next line. The testbench forces that domain's reset for
``ns`` when the chip takes byte ``byte`` (counted from 1) of the response to
the command's trace read ``read`` (counted from 0). The ``status`` and
``dump`` commands of an exact capture add the lines below to
``live.expect``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``P <command> <text>``
     - a line that the command must print exactly, runs of spaces taken as one
   * - ``V <command> before|after <valid> <memory_reset> <write_index>``
     - ``TRACE_VALID``, bit 4 of ``TRACE_STATUS`` and ``TRACE_WRITE_INDEX`` as the dump must read them before its first trace read or after its last
   * - ``R <command> <index> <line>``
     - the dump's line for ring index ``index``: ``decoded``, ``changed``, ``invalid`` or ``zero``
   * - ``H <command> <index> <port> <id> <class> <length_min> <length_max> <flags>``
     - the record that the SDRAM holds at the index, as on an ``X`` line of ``host.expect``
   * - ``Z <command> <read> <low> <high>``
     - the trace read turns to zero records at a record from ``low`` to ``high`` and stays zero

Run outputs
-----------

The testbench writes two files into the case folder, which the host checker
reads with ``host.stim`` and ``host.expect``.

.. list-table::
   :header-rows: 1

   * - File and line
     - Meaning
   * - ``host.log`` ``H <time_ns> <hex>``
     - a byte the device read from the chip's receive FIFO
   * - ``host.log`` ``D <time_ns> <hex>``
     - a byte the device wrote into the chip's transmit FIFO
   * - ``host.log`` ``h <time_ns> <hex>``, ``d <time_ns> <hex>``
     - as ``H`` and ``D``, for the bytes of a live session
   * - ``host.log`` ``P <name> <value>``
     - summary at the end: ``sdram_write_efficiency`` (write beats over cycles with the record FIFO not empty), ``record_fifo_peak``, ``sdram_checks``, ``sdram_errors``, ``usb_errors``, ``mdio_errors``, ``delay_errors``
   * - ``results.log`` ``Q <port> <id> <seq> <stamp> <release_cycle> <latency> <class> <result_flags> <length> <end_flags>``
     - a released result matched to its frame, written when its end record is released; ``end_flags`` is ``fcs_error`` x 8 + ``rx_error`` x 4 + ``giant`` x 2 + ``abort``
   * - ``results.log`` ``C <time_ns>``
     - a core or board reset, which cleared the counters and the trace
   * - ``results.log`` ``M <port> <frame_ok> <fcs_error> <rx_error> <giant> <abort> <admission_drop> <runt> <pause_sent> <zero_pause_sent> <lost_start> <disabled_drop>``
     - the MAC and runt events since the last core reset, at the end of the run, each counted as the statistics must count it (Top-level testbench manual)
   * - ``results.log`` ``G <port> <id> <class> <flags> <header_last> <vlan_count> <tunnel> <outer_l3> <outer_l3_offset> <outer_l4> <outer_l4_offset> <inner_l3> <inner_l3_offset> <inner_l4> <inner_l4_offset> <bytes> <hex>``
     - a garbled frame of a ``G`` line accepted with its FCS error, with its result, the bytes that reached the lane and the first 256 of them in hex (``-`` for none)
   * - ``live.log``
     - the live session, written by ``tb/run_cases.py``: for each command ``$`` and its arguments, ``@`` with the simulated times in ns at its start and end, ``>`` for each line it printed, ``!`` for each error line and ``=`` with its exit status and the one expected, then ``end`` with the time the session ended, or ``error`` and the reason it broke off
   * - ``results.log`` ``U <release_ns> <request_ns> <cycle>``
     - the first register request at the register bus after ``core_rst_n`` rose at ``release_ns``, taken at the ``core_clk`` edge at ``request_ns``, which is edge ``cycle`` after the release (1 for the first cycle)
   * - ``results.log`` ``F <release_ns> <start_ns> <cycle>``
     - the same for the first ``readback_start`` after ``fast_rst_n`` rose, in ``fast_clk`` cycles
   * - ``results.log`` ``S <edge_ns> <bytes>``
     - the read that the bridge started at the first ``usb_clk`` edge after ``usb_rst_n`` rose, at ``edge_ns``, with RXF# low at the pin, and the number of bytes the chip transferred in it
