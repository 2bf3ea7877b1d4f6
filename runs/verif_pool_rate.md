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

## Release 1.1: the longest walk

The table above sized the pool with the smallest frame of each deep kind. Release 1.1 sizes it with
the longest walk that a window of each size can hold, which is a stack of VLAN tags. An engine context
takes one step every second cycle, and a tag is one step of 4 bytes, so a tag stack advances 2 bytes per
cycle while its window arrives at 2.5. Every other header takes 8 bytes or more per step, and those
chains finish a few cycles after their last byte arrives. A GENEVE chain costs one step more than the
same chain in VXLAN.

`tb/pool_walks.py` ran 17 walks, each alone on port 0 with 400-byte gaps and in a 512-frame lockstep
burst with every fourth frame deep, on the RTL of commit 2386a78 (the deep engine and lane of
2937a01 on the `rtl` branch). Some of its rows:

    walk size alone burst latency_alone latency_burst windows engines_burst engines_alone mixed_windows mixed_engines_burst mixed_contexts
    tags10* 64 33.7 18.7 44 51 0.0595 1.12 2.00 0.0595 1.12 2.00
    tags60* 262 133.1 69.8 64 74 0.0177 1.24 2.36 0.0375 2.61 4.99
    tags61 266 135.5 70.7 67 76 0.0175 1.24 2.37 0.0372 2.63 5.04
    vlan3_udp 64 25.7 15.0 36 43 0.0595 0.89 1.53 0.0595 0.89 1.53
    mpls53 258 92.5 47.2 25 30 0.0180 0.85 1.66 0.0377 1.78 3.49
    vxlan 96 29.4 19.8 27 40 0.0431 0.85 1.27 0.0543 1.07 1.60
    geneve_ethernet 96 31.4 19.8 29 40 0.0431 0.85 1.35 0.0543 1.07 1.71
    geneve_ipv6_104 246 77.4 40.8 19 28 0.0188 0.77 1.45 0.0386 1.57 2.99
    geneve_tags 248 100.5 54.8 37 48 0.0187 1.02 1.88 0.0385 2.11 3.87
    34 probes, 0 failed

The first attempt at the burst cases started the traffic at 20 us, and the reference model refused them
because 512 records could wait for the SDRAM to initialize. The script now starts the bursts at 150 us,
as the pool cases do. The nested walk is drawn at random, so its size column is one draw.

| Figure | Release 1.0 table | Release 1.1 table |
|---|---|---|
| walk at 64 bytes | three tags, IPv4, UDP | ten tags, 11 steps |
| engine cycles per window at 64 bytes, burst and alone | 14 and 22 | 18.7 and 33.7 |
| engines busy at 64 bytes, overlapped and no overlap | 0.83 and 1.31 | 1.11 and 2.00 |
| engines busy at 262 bytes and above | 0.68 and 1.25 or less | 1.24 and 2.36 or less |
| worst case, minimum short frames around the deep ones | 64 bytes, 0.83 | 60 tags at 262 bytes, 2.61 (4.99 contexts) |

`pool_quarter_deep` now sends 60-tag frames of 262 bytes and GENEVE frames with 16 bytes of options and
an inner Ethernet of 32 tags (248 bytes), three to one, as every fourth frame of each port. The full
case passed on commit 2386a78, from `python3 tb/run_cases.py --build build/full --all --timeout 3600
pool_quarter_deep`:

    latency max 74 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 5993 24964 13488 5519 11732 3328 7863 7113 0 0 0
    PASS pool_quarter_deep: frames 80000 sequenced 80000 results 80000 ends 80000 dropped 0 cut 0 runts 0 pauses 0 max_latency 74 mismatches 0 model_errors 0 sim_ns 12164305
    pool occupancy over 530390 cycles: 20000 windows (0.0377 per cycle), engines busy 0.622 0.622 0.622 0.622 (sum 2.488), contexts busy 4.783
    PASS host pool_quarter_deep: commands 189, stats 176, records 3072, accounted 80000

| Figure | Run | From the table |
|---|---|---|
| deep windows per cycle | 0.0377 | 8 / (3 x 33.6 + 0.75 x 112.8 + 0.25 x 107.2) = 0.0377 |
| engines busy, sum of the four | 2.488 | 0.0377 x (0.75 x 69.8 + 0.25 x 54.8) = 2.49 |
| contexts busy, sum of the eight | 4.783 | 0.0377 x (0.75 x 133.1 + 0.25 x 100.5) = 4.71 |
| largest latency | 74 cycles | 74 for 60 tags in a burst, 100 limit |
| PAUSE frames, drops, mismatches | 0, 0, 0 | none |

The simulation took 271 s at 45 us/s for 12.2 ms of traffic.

## Back-to-back deep pairs

A quarter deep with one deep frame in every block of four still lets a port send two deep frames in a
row, the last of one block and the first of the next, as `deep_share` without lockstep draws them. With
the longest walk the first window of a pair holds its context for 133 cycles, longer than the
112.8-cycle slot of its 262-byte frame, so the second window waits for a context and its walk ends
later by as much. `pool_deep_pairs` sends that pattern on all eight ports in lockstep with 61-tag frames
cut at the window end, and it fails on the same RTL:

    MISMATCH [184542000 ps] port 7 seq 28: latency 101 cycles over the limit of 100
    MISMATCH [227582000 ps] port 7 seq 4: latency 101 cycles over the limit of 100
    FAIL pool_deep_pairs: frames 768 sequenced 768 results 768 ends 768 dropped 0 cut 0 runts 0 pauses 0 max_latency 101 mismatches 2 model_errors 0 sim_ns 735295

Scratch copies of the same pattern (not committed) gave these largest latencies:

| Deep frame | Size | Largest latency |
|---|---|---|
| 10 tags | 64 | 53 |
| 26 tags | 126 | 71 |
| 42 tags | 190 | 84 |
| 60 tags | 262 | 98 |
| 61 tags, cut at the window end | 266 | 101 |
| GENEVE with an inner Ethernet of 36 tags | 248 | 56 |
| GENEVE over IPv6, two tags, 104 bytes of options, inner IPv6 and TCP | 246 | 28 |

The 100-cycle limit is therefore not met for the longest tag stacks in back-to-back pairs. A tag step
that takes two tags at once, as the MPLS step takes two labels, would let a tag stack keep up with its
bytes. It has not been made or run. `pool_half_deep` and `pool_one_engine` were not run again with
the longest walks.

## Two tags per step

The tag step of the deep engine now takes two tags, or one tag and the EtherType behind it, in one step
(commit 5889d71, `ooc_release_1_1.md`). A tag stack walks 8 bytes per step, 4 bytes per cycle against
the 2.5 that arrive, as label stacks and extension chains already did, so every chain keeps up with its
bytes and a context is held about as long as its header bytes take to arrive.

`tb/pool_walks.py` of commit a0e2719 measured 23 walks on the RTL of 5889d71, the 17 above and MPLS
stacks and extension chains of the sizes of the table, so that each row compares the chains that fill
its window. Some of its rows:

    walk size alone burst latency_alone latency_burst windows engines_burst engines_alone mixed_windows mixed_engines_burst mixed_contexts
    tags10* 64 24.4 15.0 35 43 0.0595 0.89 1.45 0.0595 0.89 1.45
    mpls4* 64 23.6 15.7 33 44 0.0595 0.94 1.41 0.0595 0.94 1.41
    tags26* 126 40.6 23.8 27 37 0.0342 0.81 1.39 0.0503 1.19 2.04
    mpls20* 126 42.5 23.8 28 36 0.0342 0.81 1.46 0.0503 1.19 2.14
    tags60* 262 94.9 48.0 26 33 0.0177 0.85 1.68 0.0375 1.80 3.56
    mpls54* 262 93.1 48.0 24 32 0.0177 0.85 1.65 0.0375 1.80 3.49
    ext25 258 92.5 47.0 25 30 0.0180 0.85 1.66 0.0377 1.77 3.49
    geneve_tags 248 90.6 45.0 27 30 0.0187 0.84 1.69 0.0385 1.73 3.49
    nested3 226 55.2 31.5 30 44 0.0203 0.64 1.12 0.0402 1.27 2.22
    46 probes, 0 failed

| Walk | Size | Engine cycles, burst | Engine cycles, alone | Latency in a burst |
|---|---|---|---|---|
| 10 tags | 64 | 18.7, now 15.0 | 33.7, now 24.4 | 51, now 43 |
| 60 tags | 262 | 69.8, now 48.0 | 133.1, now 94.9 | 74, now 33 |
| 61 tags, cut at the window end | 266 | 70.7, now 48.2 | 135.5, now 94.7 | 76, now 32 |
| GENEVE, inner Ethernet of 32 tags | 248 | 54.8, now 45.0 | 100.5, now 90.6 | 48, now 30 |
| 53 MPLS labels | 258 | 47.2, unchanged | 92.5, unchanged | 30, unchanged |

The other walks that the earlier rows list (53 labels, VXLAN, GENEVE with an inner Ethernet, GENEVE over
IPv6 with 104 bytes of options) gave the same figures as before. The tag stack is no longer the slowest chain of
its size but remains level with the label stack, within 2 cycles alone and 1 in a burst at every size,
and the worst case at a quarter deep stays at 60 tags in 262 bytes, now 1.80 engines overlapped and 3.56
contexts, with 54 labels cut at the window end level at 1.80 engines. The specification's table and
latency budget were redone from these rows.

| Figure | One tag per step | Two tags per step |
|---|---|---|
| walk at 64 bytes | ten tags, 11 steps | four MPLS labels overlapped, ten tags alone |
| engine cycles per window at 64 bytes, burst and alone | 18.7 and 33.7 | 15.7 and 24.4 |
| engines busy at 64 bytes, overlapped and no overlap | 1.11 and 2.00 | 0.93 and 1.45 |
| engines busy at 262 bytes and above | 1.24 and 2.36 or less | 0.85 and 1.68 or less |
| worst case, minimum short frames around the deep ones | 60 tags, 2.61 engines (4.99 contexts) | 60 tags or 54 labels, 1.80 engines (3.56 contexts) |

Because the heaviest walk at a quarter deep did not change, `pool_quarter_deep` keeps its traffic (60
tags and GENEVE with options and 32 inner tags, three to one). Its full run on the RTL of 5889d71, from
`python3 tb/run_cases.py --build build/full --all --timeout 3600 pool_quarter_deep`:

    latency max 33 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 8544 33992 30991 6473 0 0 0 0 0 0 0
    PASS pool_quarter_deep: frames 80000 sequenced 80000 results 80000 ends 80000 dropped 0 cut 0 runts 0 pauses 0 max_latency 33 mismatches 0 model_errors 0 sim_ns 12164305
    pool occupancy over 530371 cycles: 20000 windows (0.0377 per cycle), engines busy 0.459 0.453 0.442 0.427 (sum 1.781), contexts busy 3.428
    PASS host pool_quarter_deep: commands 189, stats 176, records 3072, accounted 80000

| Figure | Run | From the table |
|---|---|---|
| deep windows per cycle | 0.0377 | 0.0377 |
| engines busy, sum of the four | 1.781 (2.488 before) | 0.0377 x (0.75 x 48.0 + 0.25 x 45.0) = 1.78 |
| contexts busy, sum of the eight | 3.428 (4.783 before) | 0.0377 x (0.75 x 94.9 + 0.25 x 90.6) = 3.54 |
| largest latency | 33 cycles (74 before) | 100 limit |
| PAUSE frames, drops, mismatches | 0, 0, 0 | none |

The contexts ran 3% below the figure from the walks measured alone. The four engines were no longer
equally busy (0.427 to 0.459), which was not traced further. The simulation took 281 s.

`pool_deep_pairs` passes on the same RTL, 101 cycles before:

    latency max 32 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 0 0 706 62 0 0 0 0 0 0 0
    PASS pool_deep_pairs: frames 768 sequenced 768 results 768 ends 768 dropped 0 cut 0 runts 0 pauses 0 max_latency 32 mismatches 0 model_errors 0 sim_ns 735295
    pool occupancy over 4949 cycles: 192 windows (0.0388 per cycle), engines busy 0.475 0.473 0.462 0.453 (sum 1.863), contexts busy 3.601

The first walk of each pair ends at the window's last byte, before the second frame delivers its
first byte, so the second window no longer waits for a context. Scratch copies of the case with other
deep frames in the pairs (not committed) gave:

| Deep frame | Size | Largest latency, one tag per step | Largest latency, two tags per step |
|---|---|---|---|
| 10 tags | 64 | 53 | 44 |
| 60 tags | 262 | 98 | 33 |
| 61 tags, cut at the window end | 266 | 101 | 32 |
| 53 MPLS labels | 258 | | 30 |
| 54 MPLS labels, cut at the window end | 262 | | 32 |
| 25 extension headers | 258 | | 30 |
| GENEVE, two tags, 16 bytes of options, inner Ethernet of 36 tags, cut at the window end | 264 | | 33 |
| GENEVE over IPv6, two tags, 104 bytes of options, inner IPv6 and TCP | 246 | 28 | 28 |

The copy with 61 tags repeated `pool_deep_pairs` exactly. The GENEVE frame with 36 inner tags is not
the one of the earlier table, whose options were not recorded, so it has no earlier figure.

Not run again: `pool_half_deep`, `pool_one_engine` and `line_rate_mix_long`, which the faster tag step
can only relieve, and the release runs.

