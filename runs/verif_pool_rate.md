# Deep pool at a quarter deep and beyond

## Worst case at a quarter deep

The pool load table of the specification (Rates) puts the worst case at minimum-size frames, because the
frame rate falls faster than the window grows. `pool_quarter_deep` drives all eight ports at line rate
with 80,000 frames of the smallest size that holds their headers, and makes every fourth frame of each
port deep (20,000 deep in all). The ports run in lockstep: every port sends the same frame in each round,
so the deep frames of all eight ports start within the 3.6 ns spread of the PHY clock phases and eight
windows reach the pool together, one for each of its eight contexts, every 134.4 cycles.

A quarter in every run of four frames on every port leaves no other arrangement with a larger burst at the
same average. An exact quarter overall, with some ports all deep and others all short, gives the same
0.0595 windows per cycle but spreads them over every frame slot. A random place in each block of four, as
`deep_share` draws it elsewhere, lets two deep frames of a port follow each other but has fewer windows in
a slot on average, and it does not hold a quarter in every run of four frames.

Each deep frame is the smallest of its kind that the reference model builds and that the lane still
classes Deep. The tunnel kinds are IP-in-IP and GRE without bits, both IPv4 in IPv4 with no inner
transport header. VXLAN is left out, because its smallest frame is 88 bytes and would lower the rate.

| Kind | Options | Frame | Deep frames on port 0 |
|---|---|---|---|
| `vlan2` | inner IPv4, UDP | 64 | 367 |
| `vlan3` | three tags, inner IPv4, UDP | 64 | 345 |
| `mpls` | one label, IPv4, UDP | 64 | 366 |
| `ipip` | IPv4 in IPv4, no next header | 64 | 377 |
| `gre` | IPv4 in IPv4, no bits, no next header | 64 | 317 |
| `ipv4_options` | IHL 6, UDP | 64 | 377 |
| `ipv6_ext` | one Hop-by-Hop header of 8 bytes, no next header | 66 | 351 |

The short frames are L2, ARP and IPv4 with TCP, UDP, ICMP or another protocol, all 64 bytes. The run used
the RTL of commit ca037fd and the simulator of `tb/build.sh` on this branch, from
`python3 tb/run_cases.py --build build/lr --all pool_quarter_deep`:

    latency max 45 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 9226 40130 10644 11077 8923 0 0 0 0 0 0
    PASS pool_quarter_deep: frames 80000 sequenced 80000 results 80000 ends 80000 dropped 0 cut 0 runts 0 pauses 0 max_latency 45 mismatches 0 model_errors 0 sim_ns 8280310
    pool occupancy over 336180 cycles: 20000 windows (0.0595 per cycle), engines busy 0.220 0.220 0.220 0.220 (sum 0.880), contexts busy 1.425
    PASS host pool_quarter_deep: commands 189, stats 176, records 3072 (212 s, 39 us/s)

| Figure | Run | Specification |
|---|---|---|
| deep windows per cycle | 0.0595 | 0.0595 |
| engines busy, sum of the four | 0.880 | 0.83 overlapped, 1.31 with no overlap |
| busy fraction of each engine | 0.220 | |
| contexts busy, sum of the eight | 1.425 | |
| largest latency | 45 cycles | 100 (limit), 80 (deep frame budget) |
| PAUSE frames, drops, mismatches | 0, 0, 0 | none |
| trace records read back and matched | 3,072 | |

The pool ran 0.880 engines on average, 6% above the overlapped figure of the table, because every burst
fills both contexts of every engine. The dispatcher spread the windows evenly, and each of the eight
windows of a burst found a free context.

To compare, a scratch copy with `lockstep = false` (not committed) placed the deep frame at a random slot
of every block of four on each port, with the ports out of step. It passed as well:

    latency max 40 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 9942 40112 12612 17333 1 0 0 0 0 0 0
    pool occupancy over 336274 cycles: 20000 windows (0.0595 per cycle), engines busy 0.593 0.417 0.225 0.083 (sum 1.317), contexts busy 1.323

| Placement | Largest latency | Frames at 40 cycles or more | Engines busy | Contexts busy |
|---|---|---|---|---|
| lockstep, every fourth frame (`pool_quarter_deep`) | 45 | 8,923 | 0.880 | 1.425 |
| random slot per block, ports out of step | 40 | 1 | 1.317 | 1.323 |

Windows that arrive one at a time go to the first free engine and run with no overlap, which gives the
table's second figure (1.31). The bursts of the lockstep case make the contexts share their engines and
wait longer, so it is the worse case for latency, as intended. Both stay far below the 100-cycle limit.

## Half deep with every engine on

`pool_half_deep` sends the same traffic with every second frame deep, 40,000 frames. The partners of
ports 0 to 3 honour PAUSE after 1,024 ns and those of ports 4 to 7 ignore it. The case was first written
to require PAUSE frames on ports 0 to 3, as the specification (Buffers and flow control) expects beyond a
quarter deep, and it failed on exactly that:

    MISMATCH [4710319993 ps] port 0: pause_sent counted 0, expected 1 to 5000
    FAIL pool_half_deep: frames 40000 sequenced 40000 results 40000 ends 40000 dropped 0 cut 0 runts 0 pauses 0 max_latency 46 mismatches 8 model_errors 0 sim_ns 4710319

The pool kept up. A scratch copy with every frame deep (16,000 frames, not committed) failed the same way,
with no PAUSE, no drop and a largest latency of 45 cycles. At minimum size a quarter deep kept 0.88
engines busy and half deep 1.76, so an all-deep load needs about 3.5 of the four engines. The frame
buffers therefore never fill from the deep load alone at line rate, and the sentence of the specification
holds only when engines are gated off. The case now allows PAUSE frames and losses without requiring
them, and it passes:

    latency max 46 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 2716 13959 3325 11091 8909 0 0 0 0 0 0
    PASS pool_half_deep: frames 40000 sequenced 40000 results 40000 ends 40000 dropped 0 cut 0 runts 0 pauses 0 max_latency 46 mismatches 0 model_errors 0 sim_ns 4710319
    pool occupancy over 168261 cycles: 20000 windows (0.1189 per cycle), engines busy 0.440 0.440 0.440 0.440 (sum 1.761), contexts busy 2.849
    PASS host pool_half_deep: commands 188, stats 176, records 2048, admission drops 0 (132 s, 36 us/s)

## One engine running

`pool_one_engine` keeps the half-deep traffic (16,000 frames) and gates engines 1 to 3 off through
`UNIT_ENABLE` (0x63FF) from 100 us to 4.1 ms, so engine 0 runs alone and falls behind. This is the
overload with the pool's clocks running that the gated cases (`r14_pause_headroom`, `r2_giant_stalled`)
do not give, since they stop all four engines.

    port 4: 478 admission drops from 448022 ns to 1496122 ns
    port 7: 482 admission drops from 446682 ns to 1496122 ns
    pool occupancy over 88128 cycles: 7026 windows (0.0797 per cycle), engines busy 0.996 0.000 0.000 0.000 (sum 0.996), contexts busy 1.883
    PASS pool_one_engine: frames 16000 sequenced 16000 results 14079 ends 14079 dropped 1921 cut 0 runts 0 pauses 112 max_latency 3339 mismatches 0 model_errors 0 sim_ns 4884313
    PASS host pool_one_engine: commands 189, stats 176, records 1024, admission drops 1921 (144 s, 34 us/s)

| Port | Frames sent | Released | Admission drops | PAUSE, zero-quanta PAUSE |
|---|---|---|---|---|
| 0 to 3 | 2,000 each | 2,000 each | 0 | 13 and 13 each |
| 4 | 2,000 | 1,522 | 478 | 1 and 1 |
| 5 | 2,000 | 1,520 | 480 | 1 and 1 |
| 6 | 2,000 | 1,519 | 481 | 1 and 1 |
| 7 | 2,000 | 1,518 | 482 | 1 and 1 |

Every frame sent was released with its exact result and end record, in order, or counted as an admission
drop, and the PAUSE frames on the pins equal the counters. The model bounds the losses only. Ports 0 to 3
may lose no frame, and ports 4 to 7 may lose any frame that starts after their buffers could first fill,
49 us into the overload (7,708 of the 16,000 frames). Which frames are lost is not predicted, but the
host checker requires the loss count of every port to be exact. Latency is not checked in this case, because
three engines are off.

## Release run

The runs above used the RTL of commit ca037fd on the branch where the cases were written. The release run
of commit 637e2bb (`release_1_0.md`) ran the three cases again and gave the same figures: 45 cycles,
0.0595 windows per cycle and 0.880 engines busy for `pool_quarter_deep`, 46 cycles and 1.761 engines busy
with no PAUSE for `pool_half_deep`, and 112 PAUSE frames with 1,921 counted admission drops for
`pool_one_engine`.
