# Aborts at every stop offset and by a receive reset

The abort cases of release 1.2 stopped each port's receive clock after byte L + 10 for a cut of L = 248, 252 or
256 delivered bytes. Counted in rising edges, the word of bytes 4w to 4w + 3 enters the crossing FIFO at the edge of
byte 4w + 11 (`mac_rx`: IDDRX1F 2 bytes, line register 1, hold 4, packing word, write stage), so a stop after byte s
delivers the words written at or before edge s, and L comes from exactly the stops after bytes L + 7 to L + 10. The
cases now stop every chain after each of the four, and cut it once more by a reset of its port's receive domain.

## Where a receive reset lands

A receive reset comes from a `DOMAIN_RESET` write of the host, so its time depends on the USB bridge. A scratch
build printed the rise of `host_reset_request[p]` for 24 resets of receive domains 0 to 7 written at times spread
over one `usb_clk` period (case with three resets per port, 8 us apart). The delay from the `T` time of the write to
the request ranged over 227.0 to 243.2 ns, and every one of the 24 equals the first `usb_clk` rising edge after the
write's arrival (8,333 ps plus whole periods of 16,666 ps in the chip model) plus 226,658 ps exactly:

| Write (ns) | Edge after arrival (ps) | Request (ps) | Request - edge (ps) |
|---|---|---|---|
| 40,243 | 40,256,723 | 40,483,381 | 226,658 |
| 48,606 | 48,606,389 | 48,833,047 | 226,658 |
| 120,067 | 120,070,197 | 120,296,855 | 226,658 |
| 224,856 | 224,866,005 | 225,092,663 | 226,658 |

The request sets `rx_rst_n` low at once through the asynchronous assert of `cell_reset_sync`. The reference model
uses the figure to write each reset so that it asserts 4 ns after the rising edge of byte L + 10, within 1.5 ns,
and moves the frame by whole idle bytes (up to 63) until a write time fits the 16.67 ns grid.

In `mac_rx` the reset stops new entries, but the entry in the write stage is still written at the next edge. The
core sees the reset and the write pointer through two-flop synchronizers and ends the frame in a cycle where both
change. With the reset 4 ns after the edge of byte L + 10, the last word kept was written 28 ns before it (edge
L + 7) and the next is written 4 ns after it (edge L + 11), so the frame delivers L. The PHY model prints where each
reset fell. In the run below every host reset fell 2.50 to 5.36 ns after the rising edge of byte L + 10, for example

    [2674244693] port 0: receive reset 2693 ps after the rising edge of byte 258 of frame 16
    [2730242453] port 7: receive reset 4834 ps after the rising edge of byte 258 of frame 44

## Runs

`python3 tb/run_cases.py -j 3 abort_cut_248 abort_cut_252 abort_cut_256` on the branch that adds the offsets:

    PASS abort_cut_256: frames 48 sequenced 48 results 48 ends 48 dropped 0 cut 0 ... sim_ns 8257678; host commands 211, stats 184, records 48, accounted 48 (197 s, 42 us/s)
    PASS abort_cut_252: frames 48 sequenced 48 results 48 ends 48 dropped 0 cut 0 ... sim_ns 8257578; ... (199 s, 41 us/s)
    PASS abort_cut_248: frames 48 sequenced 48 results 48 ends 48 dropped 0 cut 0 ... sim_ns 8257378; ... (199 s, 41 us/s)

Each port sends its whole frame, the stop after L + 10 of release 1.2, the reset cut, and the stops after L + 7,
L + 8 and L + 9. Stops of a port are 330,000 idle bytes apart, because a port is down for up to 2.63 ms after its
clock returns, so no frame falls in a drop window and all 120 aborted frames are compared exactly (length, every
result field and the trace record). The resets of the eight ports are 8 us apart.

| Case | Frames | Simulated | Wall time |
|---|---|---|---|
| abort_cut_248, 252, 256 before | 16 each | 0.22 ms | 6 to 7 s |
| abort_cut_248, 252, 256 after | 48 each | 8.26 ms | 197 to 199 s |

## Bad inputs

Each was run on `abort_cut_248` in a scratch copy with its own build folder and was not committed.

| Planted change | Outcome |
|---|---|
| reference model's loss of an aborted frame one byte larger (`ABORT_LOSS_MIN` 9) | fails on the eight stops after byte 255 only (`port 0 frame 17: length is 248, expected 244`), which the stop after byte 258 alone did not show |
| `mac_buffer` sees the receive reset one `core_clk` cycle late (`rx_up` through one more flop) | fails on the eight reset cuts only (`port 0 frame 16: length is 252, expected 248`, `header_last is 251, expected 247`) |

## Not run

Reset offsets other than L + 10 are not run, because at L + 7 to L + 9 or L + 11 a word is written less than 20 ns
before the reset and the synchronizers may see it either way. The placement holds only at 0 ppm on the port and
with no other command in the bridge when the write arrives. A change of the bridge's forwarding time moves the
resets, which the exact lengths then report as mismatches.

## Cost in the testbench stage

`python3 tb/run_cases.py -j 3`, the testbench stage of CI with 3 jobs instead of CI's 8, on this machine shared
with other runs:

| Run | Cases and copies | Wall time | Sum of case times |
|---|---|---|---|
| before (commit a81724d) | 68 passed, 0 failed | 7 min 57 s, of which 62 s building the simulator | 1,210 s |
| after (this branch, simulator already built) | 69 passed, 0 failed | 10 min 22 s | 1,840 s |

The three abort cases take 208 to 211 s each in the full run against 6 to 7 s, and `eye_edge_rx_ctl` 22 s, so
the stage grew by 3 min 27 s with 3 jobs. CI runs 8 jobs and submits the cases in name order, so the abort cases
start first and 630 s more case time should add about 80 s to the stage. That figure is an estimate from the sums;
the stage was not run with 8 jobs here.
