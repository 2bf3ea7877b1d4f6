# Out-of-context timing of the units changed in release 1.4

Each unit was placed and routed alone with `nextpnr-ecp5 --out-of-context` through the flow's `ooc` target, at a
third above its clocks (core 67 MHz, receive and transmit 167 MHz), seeds 1 to 3. The MAC was run on the port-gate
RTL of f60c551, the lane, rejoin and statistics on 9796bb8's RTL with a stand-in MAC of the same ports (the lane's
idle term gained the deep-queue terms afterwards, in b924604, which was not timed again), and the host bridge on
304e68c. Release 1.3's MAC was rerun with the same tools for comparison.

| Unit | Clock | Release 1.3 | Release 1.4, seeds 1 / 2 / 3 |
|---|---|---|---|
| MAC port | core | 103.79, 100.81, 103.87 | 97.09 / 103.07 / 104.50 |
| MAC port | receive | 168.15, 174.95, 176.58 | 187.27 / 191.50 / 185.67 |
| MAC port | transmit | 219.88, 248.88, 233.26 | 217.01 / 210.84 / 239.69 |
| front lane | core | 70.08 (seed 1) | 70.15 / 71.34 / 75.52 |
| rejoin | core | 76.99 (seed 1) | 82.29 / 84.19 / 77.59 |
| statistics | core | 82.37 (seed 1) | 70.20 / 74.04 / 75.39 |
| host bridge | fast | 194.17 (seed 1) | 202.92 (seed 1) |
| host bridge | usb | 111.10 (seed 1) | 107.99 (seed 1) |

Every figure is above its target. The first port-gate version of the MAC missed the receive target on seed 1
(164.64 MHz) in the crossing FIFO's room compare, which was then computed from a count of the entries emitted, one
subtraction in place of a subtraction and an addition (f60c551). The MAC's core limit is still the path from the
crossing FIFO read into the frame buffer's write data, whose logic is unchanged.

The statistics lost the most margin: 70.20 MHz on seed 1 against 66.7, on the same kind of path as before (fold
select, class fold read, selected, sample, 14.24 ns), with the 512-entry step table of the 9-bit pending counts.
Its area grew from 3,056 to 3,618 LUTs (wider pending flops, 48 class LUT RAMs in place of 32, the step table).
The lane's area went from 1,394 to 1,401 LUTs out of context (`flow/area.py`'s own synthesis on 9796bb8); the
release commit's figure is in the release run record.

Out of context cannot show the paths from each lane's `sequence_busy` across the die into the rejoin's `busy_reg`,
nor from each port's idle terms into its gate flop; those are in the full place and route of the release run.

## After release run F: statistics and lane

Run with the same target (`make -C flow ooc ... FREQ=67 SEED=<1..3>`) on the units of dbc9bc4, alone on the build
machine except seeds 2 and 3 of the statistics and the lane runs, which ran beside the first minutes of release
run G:

| Unit | Release 1.4 run F RTL, seeds 1 / 2 / 3 | dbc9bc4, seeds 1 / 2 / 3 | LUT4 sites, before and after |
|---|---|---|---|
| statistics | 70.20 / 74.04 / 75.39 | 79.34 / 77.21 / 78.03 | 4,070 and 4,095 (seed 1) |
| front lane | 70.15 / 71.34 / 75.52 | 69.84 / 75.24 / 73.94 | 1,705 with 844 flops after |

The statistics now registers its fold select and its class select a cycle ahead, so the path that run F's seed 4
missed core_clk on (fold select through the class fold read and every port's counts into the sample) starts at a
register. Its seed 1 critical path moved to the sample register's step table. A first version (ff1f1c0) also
registered each port's count for the next cycle; out of context it gave 71.38 MHz with 4,601 LUT4 sites, and in a
place and route of the whole design (below) it missed core_clk.

The lane keeps only the walk's fields of its decision in registers; the fields that are the same for every frame of
a lane (no tunnel, no inner layers) are constants of the decision. Out of context the lane's worst path is still
the walk into its decision registers (69.84 MHz on seed 1, 2.8 MHz above the target).

### Place and route of ff1f1c0, stopped

`make -C flow synth seeds` on ff1f1c0 (the first statistics version, before the lane change), four seeds side by
side beside a clean-clone CI run. Seed 4 finished with core_clk at 47.85 MHz (FAIL at 50):

    Info: Max frequency for clock '$glbnet$core_clk': 47.85 MHz (FAIL at 50.00 MHz)

Its worst path ran from the register request (`u_host_bridge.u_crossing.reg_req`, column 117, row 29) through the
request decode of `host_pending_next` and `fold_next`, a carry chain for the class select's subtraction, a LUT at
column 52, row 47 and port 6's class count at column 121, row 52, into a per-port count register: 20.90 ns, 16.95
ns of it routing. The per-port registers had moved the request decode and a route across the die into one cycle.
That version was taken out (0318ad7) and the other three seeds were stopped while routing.

## After release run G: MAC receive side

Release run G of dbc9bc4 missed `rgmii_rxc_1` on seeds 1 and 3 (`runs/release_1_4.md`). The MAC port was run
again out of context on 3c8ba60 with the same command and pre-pack clocks as release 1.3 (`rx_clk=167 tx_clk=167
clk=67`), seeds 1 to 3 side by side:

| Clock | dbc9bc4 (release run F's MAC), seeds 1 / 2 / 3 | first try, copy merged | 3c8ba60, seeds 1 / 2 / 3 |
|---|---|---|---|
| rx_clk, 167 MHz | 187.27 / 191.50 / 185.67 | 203.00 / 210.08 / 199.40 | 215.47 / 212.49 / 203.33 |
| tx_clk, 167 MHz | 217.01 / 210.84 / 239.69 | 191.64 / 226.81 / 257.86 | 222.62 / 217.44 / 253.23 |
| clk, 67 MHz | 97.09 / 103.07 / 104.50 | 104.13 / 105.11 / 102.85 | 105.64 / 104.82 / 101.69 |

The frame control now reads `line_dv_ctl`, its own copy of the data valid, and `word_last`, a flag registered
with the held and packed byte counts, in place of their decode. The first try kept only the new flop, and
synthesis merged `line_dv` into it (one flop drove both nets in the netlist), so only the `word_last` change
took effect. With both flops kept the netlist has two, and the kept-copies check of `make -C flow synth` found
16 flops for the 16 nets of the eight ports in a synthesis of the whole design. The receive clock's worst path
out of context is now the crossing FIFO's room compare (4.93 ns on seed 1), which the change did not touch.

Out of context cannot show the route from the data-valid flop beside the receive pins to the frame logic, which
is what run G missed. The release run of the change is in the release record.
