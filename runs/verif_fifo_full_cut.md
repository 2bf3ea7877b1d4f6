# A frame cut by a full receive crossing FIFO at the pins

`fifo_full_cut` clears bit 2 of `UNIT_ENABLE` (0x7FFB) at 75,848 ns and sets it again at 87,848 ns, while port 2
receives frame 0, a 1,518-byte IPv4/UDP frame from 73,048 ns to 85,256 ns with RX_ER on byte 200. All eight ports
carry 240 frames of 64 to 600 bytes at line rate, a quarter of them deep. The frame before frame 0 on port 2
ends at 65,048 ns, 10.8 us before the gate, and frame 0's result leaves before it, so the gate meets no pulse of
the port and no credit.

The reference model knows the moment the write reaches the port only to within Tcore (7 us), and the crossing FIFO
is full 64 bytes after that at the latest. It therefore expects the cut anywhere from the byte on the line at the
write (full at byte 342 or later) to the byte on the line at 83,360 ns, which gives lengths of 336 to 1,276 bytes.
Both ends carry `rx_error`, since RX_ER lies before the earliest cut. The expected lines and the host checker's
line of the cut are

    R 2 0 2 0 41 0 0 1 14 7 34 0 0 0 0 1518 0 1 0 0 1
    R 2 99 0 0 13 0 0 0 0 0 0 0 0 0 0 440 0 0 0 0 2
    C 2 0 2 0 336 1276 5

Frame 0 keeps its fields as sent with `drop` 1, so the scoreboard applies its cut rule to it, and frame 99, whose SFD
comes after frame 0's end and before the second write, must not appear. Frames 107 and 115 may be lost (`drop` 1),
and port 2 is exact from 95,848 ns on.

## The scoreboard counted a held handshake

The first run of the case failed on the scoreboard alone:

    MISMATCH [88702000 ps] port 2 frame 0: aborted with length 428, 2828 bytes reached the lane

While the port's gate is closed, the MAC and the lane keep `bw_valid` and `bw_ready` high with their clocks
stopped, and the scoreboard, which samples on the ungated `core_clk`, counted the same word in each of the 600
cycles of the gate (2,400 bytes). It now counts a word only when `lane_gate[p]`, the enable that the lane's clock
gate latches, is high at the falling edge. `lane_gate` was added to the observation signals and to the netlist
views. MAC event pulses are still counted in every cycle, as the statistics unit counts them.

## Results

A scratch build printed `lane_gate`: the gate closed at 76,212 ns and opened at 88,212 ns, 364 ns after each
write. The frame's result left at 73,932 ns and the end record of the frame before it at 65,332 ns.

| Run | End record of port 2 frame 0 | Frame 99 | Port 2 events (`M` line) | Verdict |
|---|---|---|---|---|
| this branch | length 428, `rx_error`, `abort`; 428 bytes at the lane | lost, no event | 29 `frame_ok`, 1 `rx_error`, 1 `abort` | PASS, 0 mismatches, host PASS |
| release 1.2 `mac_buffer` (`a81724d`) | length 435, `rx_error`, `abort`; 428 bytes at the lane | lost, no event | the same | FAIL, 1 mismatch, host 1 mismatch |
| this branch, both writes 0x7FFF (no gate) | length 1518, `rx_error` | released | 30 `frame_ok`, 0 `abort` | FAIL, 3 mismatches, host 10 mismatches |

    PASS fifo_full_cut: frames 241 sequenced 240 results 240 ends 240 dropped 0 cut 1 runts 0 pauses 0 max_latency 39 mismatches 0 model_errors 0 sim_ns 324712; host commands 197, stats 184, records 240, accounted 240, cut 1 (9 s, 35 us/s)

On the release 1.2 `mac_buffer`, in a scratch copy of the tree with that file alone replaced, both checks report
the receive side's byte count, 7 bytes past the words that crossed:

    MISMATCH [88702000 ps] port 2 frame 0: aborted with length 435, 428 bytes reached the lane
      port 2 frame 0: length 435 and end flags 5, expected a cut by a full crossing FIFO with whole words from 336 to 1276 and end flags 5

The run without a gate (the generated `host.stim` edited, no new generation) shows that the case cannot pass
without the cut: the scoreboard reports `port 2 frame 99: must not appear, got a result` and the counters, and the
host checker `port 2 frame 0: length 1518 and end flags 4, expected a cut by a full crossing FIFO ...` and the
trace record's flags.

In the passing run no event pulse of port 2 was high in a cycle with `lane_gate[2]` low, and every other port
released all its frames with exact results, end records, counters, statistics and trace records, with the latency
limit checked (largest 39 cycles).

## The hazards of a port gate

The case avoids the held pulses and the lost credit of README known issue 26, and the model refuses a gate that
could meet them. A scratch trial on the generated case moved both writes 12 us apart to 64,790 to 64,980 ns in
3 ns steps, so that the gate closed around the end of frame 91, whose `frame_ok` pulse is raised at the edge of
65,152 ns and whose credit the rejoin returns at 65,292 ns.

| Gate closed at | Outcome on port 2 |
|---|---|
| 65,152 ns (write at 64,790 to 64,805 ns) | `frame_ok` held for 600 cycles of the gate: `M` line 630, `STAT[2][frames_ok]` read 630 |
| 65,172 to 65,192 ns | no pulse held |
| 65,272 and 65,292 ns (write at 64,920 to 64,938 ns) | the credit lost: lane 2's `in_flight` reads 1 at 300 us with the port idle |
| 65,312 ns and later | the credit taken |

A lost credit keeps one of the lane's 64 sequence numbers in use for good, so the lane holds at most 63 frames in
flight. By reading of `front_lane` it would stall after 64 losses, which was not run. These runs also cut frame 0 to a runt, which the scoreboard reported against the
case's expectations. The lane's window and sequence pulses were not probed.

## Cost

`python3 tb/run_cases.py -j 3`, the testbench stage with 3 jobs instead of CI's 8, on this branch with the simulator
built: 70 passed, 0 failed in 10 min 42 s, with a sum of case times of 1,903 s. `fifo_full_cut` simulates 325 us in
8 to 10 s. The Python unit tests (`scripts/run_unit_tests.py`) run 398 tests, 17 more than before: the model's port
gate and its refusals, and five results logs broken by hand that the cut check must catch (the receive side's byte
count, no cut, a length above the range, another class, no release).

## Not run

`python3 tests/netlist/run.py -j 3`, which reads the new observation signal through the netlist views, passed
`smoke` and its broken copy on the synthesized netlist in 12 min 44 s, but `fifo_full_cut` itself was not run on
the netlist, and line coverage was not measured again. The top level reaches one cut length (428 bytes) with RX_ER
before the cut, and no cut with RX_ER on bytes `length` + 3 to + 6 or a frame that starts while the port is gated,
which the unit bench `tests/units/mac_fifo_full` covers.
