# The release 1.4 gate cases on the release 1.3 RTL

The gate cases and the reference model of the release 1.4 port and rejoin gates were run on the release 1.3 RTL
(`rtl/` of commit d3c4a36, unchanged), to show that each case whose purpose is a release 1.3 defect fails on it,
and how. The model predicts the new counter `STAT[p][23]` and reads `GATE_STATUS` (0x000A), which release 1.3
lacks, so every case also fails there with `BAD_ADDRESS`. Those reads are left out of the failing lines below.

## Commands

    python3 tb/run_cases.py --build build/tb -j 2 port_gate_steps gate_last_edge gate_cancel rejoin_gate_steps \
        gate_rx_reset gate_core_reset gate_rejoin_and_port gate_port_engines gate_port_down fifo_full_cut
    python3 tb/run_cases.py --build build/tb -j 2 fifo_full_cut engine_gate_busy fifo_gate_tickets line_rate_mix

`port_gate_steps` and `rejoin_gate_steps` stop at the first RTL assertion of release 1.3. To see the rest of their
outcome they were also run on a simulator built by the command of `tb/build.sh` without `--assert`, with
`+verilator+error+limit+1000000` so that `$error` does not stop the run, and the host checker was run on the
result (`python3 -m refmodel check-host <case folder>`).

## Results

| Case | On release 1.3 | Failing lines | Wall time |
|---|---|---|---|
| `port_gate_steps` | fails | RTL assertion at 41.8 us; without it, held pulses, lost credits and cut frames | 31 s |
| `gate_last_edge` | fails | held lost-start pulses | 14 s |
| `gate_cancel` | fails | the frame in progress cut although the request was cancelled | 11 s |
| `rejoin_gate_steps` | fails | RTL assertion at 32.6 us; without it, results lost and out of order | not run to the end |
| `gate_rx_reset` | fails | no drops counted while disabled | 13 s |
| `gate_port_down` | fails | no drops counted while disabled | 103 s (outside CI) |
| `gate_core_reset` | passes apart from `GATE_STATUS` | none | 25 s |
| `gate_rejoin_and_port` | fails | RTL assertion at 60.8 us | not run to the end |
| `gate_port_engines` | fails | a frame cut, frames lost uncounted | 24 s |
| `fifo_full_cut` | fails | the frame cut, the next lost uncounted | 11 s |
| `gate_long_drops` | not run | | |

Wall times are those of the runs on one core each, two cases side by side. The cases that the RTL assertions stop
have no full-length time on release 1.3. `gate_port_engines`, of 266 us of traffic, took 24 s with its end phase
(702 us simulated), so `gate_rejoin_and_port` (266 us of traffic) should take about 25 s and `rejoin_gate_steps`
(520 us) about 35 s. These are estimates, not runs.

`port_gate_steps` (without assertions). The first stop request reached `UNIT_ENABLE` at 31,982 ns, 342 ns after its
host write, and the 100 requests fell 0 to 116 cycles after the port's last `frame_ok` and 1 to 1,508 cycles after
its last end record. The statistics counted a held `frame_ok` in every cycle of two closed gates, the lanes lost
credits, and frames were cut:

    STAT[0][0] (frames_ok) is 375, the scoreboard counted 275
    STAT[7][0] (frames_ok) is 377, the scoreboard counted 277
    port 6: 46 frames in flight at the end of the run
    port 3: 1 frames in flight at the end of the run
    port 6: 236 results, 0 admission drops, 5 runts and 0 drops while disabled for 300 frames sent
    MISMATCH [34842000 ps] port 0 frame 56: length is 124, expected 190
    MISMATCH [34842000 ps] port 0 frame 56: abort is 1, expected 0

Ports 4, 5 and 7 ended with one frame in flight too, and port 6 delivered no result after its 254th frame. The
gated lanes also held `alloc_valid` into the running rejoin, which its assertions report about 100 times per
gate (`rejoin port 4: allocation 22 out of sequence order`). With assertions on, the run stops at

    [41772000] %Error: hfifo_port.sv:244: Assertion failed in tb_top.u_dut.u_core.u_header_fifo.g_port[2].u_port: header_fifo port 2: word outside an open window

`gate_last_edge`. 80 lost starts were raised on port 5, 40 ns plus 8 ns per gate after each stop write. Release
1.3 counted 230, so two pulses were held over a closed gate of 1.5 us (75 cycles) and counted in every cycle:

    MISMATCH [533203751 ps] port 5: lost_start counted 230, expected 80 to 80
    command 314 (read STAT[5][lost_starts]) is 230, expected 80 to 80

An earlier version of the case raised RX_DV 600 to 1,240 ns after each write and passed on release 1.3 apart from
`GATE_STATUS`. The write reaches the core 342 ns after its host time, so every lost start arrived after the gate
had closed and was counted once on reopening. The sweep was moved to start at 40 ns.

`gate_cancel`:

    MISMATCH [49302000 ps] port 3 frame 0: length is 96, expected 1518
    MISMATCH [49302000 ps] port 3 frame 0: abort is 1, expected 0

`rejoin_gate_steps` stops at

    [32632000] %Error: rejoin.sv:277: Assertion failed in tb_top.u_dut.u_core.u_rejoin.g_port[7]: rejoin port 7: end record for sequence number 6 not allocated

and without assertions loses results and releases them out of order. That run had not ended after 4.5 min and was
stopped, since its simulated timeout is 45 ms (each of the 100 rejoin gates adds the 200 us stall drain of an
engine stall, counted twice), and the lines below are from its log:

    MISMATCH [33522000 ps] port 3 frame 51: length is 0, expected 296
    MISMATCH [36102000 ps] port 4 seq 10: result with stamp 0 matches no frame
    MISMATCH [36682000 ps] port 4 frame 84: no result, a later frame's result came first

`gate_rejoin_and_port` stops at

    [60832000] %Error: rejoin.sv:277: Assertion failed in tb_top.u_dut.u_core.u_rejoin.g_port[3]: rejoin port 3: end record for sequence number 21 not allocated

`gate_port_engines` first wrote the port's stop 5 us after the engines' and stopped at the header FIFO assertion
(`[45812000] ... g_port[1].u_port: header_fifo port 1: word outside an open window`). The stop was moved to 15 us
after the engines', so that the port surely holds Deep frames when its status is read. The case then runs to its
end on release 1.3 and fails with

    MISMATCH [73142000 ps] port 1 frame 129: must not appear, got a result
    MISMATCH [702063663 ps] port 1: abort counted 1, expected 0 to 0
    port 1: 141 results, 0 admission drops, 0 runts and 0 drops while disabled for 150 frames sent

`gate_rx_reset` and `gate_port_down` show only that release 1.3 has no counter of drops while disabled
(`MISMATCH [400125741 ps] port 4: disabled_drop counted 0, expected 26 to 44`). Release 1.3 lost those frames with no count, which these
cases cannot tell from a frame lost in the reset or clock-loss window, because such a window may lose a frame
uncounted. `gate_core_reset` passes on release 1.3 apart from `GATE_STATUS`, because a core reset already opened
every gate there.

`fifo_full_cut` now fails on release 1.3 as its restated expectation requires:

    MISMATCH [88702000 ps] port 2 frame 0: length is 428, expected 1518
    MISMATCH [88702000 ps] port 2 frame 0: abort is 1, expected 0
    MISMATCH [330261869 ps] port 2: abort counted 1, expected 0 to 0
    MISMATCH [330261869 ps] port 2: disabled_drop counted 0, expected 1 to 3
    port 2: 30 results, 0 admission drops, 0 runts and 0 drops while disabled for 31 frames sent

## Existing cases

| Case | Before (model of d3c4a36) | After |
|---|---|---|
| `fifo_full_cut` | pass, 8 s | fails as above, 11 s |
| `engine_gate_busy` | pass, 13 s | only the 8 reads of `STAT[p][23]` answer `BAD_ADDRESS`, 16 s |
| `fifo_gate_tickets` | pass, 17 s | only the 8 reads of `STAT[p][23]` answer `BAD_ADDRESS`, 21 s |
| `line_rate_mix` | pass, 12 s | only the 8 reads of `STAT[p][23]` answer `BAD_ADDRESS`, 12 s |

The new end-of-run check that every lane's in-flight count is 0, and the counting of gated events only in clocked
cycles, changed nothing in these three. The `registers` case now expects `GATE_STATUS` at 0x000A and a counter at
0x1017, so it fails on release 1.3 too. It was not run.

## Not checked

No case was run on release 1.4 RTL, which did not exist on this branch. `gate_long_drops` (outside CI, 44.6 ms of
simulation) was not run. No case places a PAUSE frame at a gate's last edge. The step cases place the stop writes
by the wire time of a frame and the host path's fixed delay, so the cycle that each write reaches is printed, not
chosen.
