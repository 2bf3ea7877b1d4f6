# Full-length rate run at the stated mix

`line_rate_mix_long` drives all eight ports at line rate with 40,000 frames of 64 to 1,518 bytes, half of them at the smallest size that holds their headers, and one frame in four of a deep kind (10,322 deep in all). Latency is checked against the 100-cycle limit. The case is outside CI.

The run used the RTL of commit ac15d25 with no local RTL changes. The simulator was built by `tb/build.sh` into a private object folder and run on the case as the reference model generates it, which is what `python3 tb/run_cases.py line_rate_mix_long` does, because the shared object folder was being rebuilt by other runs at the time. The case needs a wall-clock limit above the default 300 s (`--timeout 900`).

    latency max 42 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 14495 12096 11655 1472 282 0 0 0 0 0 0
    start stamp offset from the sfd: 1 to 1 ticks
    PASS line_rate_mix_long: frames 40000 sequenced 40000 results 40000 ends 40000 dropped 0 cut 0 runts 0 pauses 0 max_latency 42 mismatches 0 sim_ns 18340200
    - Verilator: $finish at 18ms; walltime 382.849 s; speed 47.964 us/s

| Figure | Value |
|---|---|
| frames sent, sequenced, with a result and an end record | 40,000 each |
| simulated time | 18.34 ms |
| largest latency | 42 cycles, limit 100 |
| latency histogram, bins of 10 cycles | 14,495 / 12,096 / 11,655 / 1,472 / 282 / 0 ... 0 |
| frames dropped, mismatches, PAUSE frames | 0, 0, 0 |
| wall time | 383 s on one core, 48 simulated us per second |

The worst latency equals that of the short `line_rate_mix` case (42 cycles), so the longer run found no deeper backlog than the 320-frame run. No frame took 50 cycles or more. The trace and statistics outputs are not checked by this run, because the testbench has no SDRAM or host model yet.

## After the three-cycle header FIFO response

The same case was run again on the RTL with the header FIFO read answered three cycles after the grant (commit b8b9f39 and later), from `python3 tb/run_cases.py --timeout 900 line_rate_mix_long`:

    latency max 44 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 14495 11165 12274 1743 323 0 0 0 0 0 0
    PASS line_rate_mix_long: frames 40000 sequenced 40000 results 40000 ends 40000 dropped 0 cut 0 runts 0 pauses 0 max_latency 44 mismatches 0 sim_ns 18340200

| RTL | Largest latency | Wall time |
|---|---|---|
| two-cycle read response | 42 cycles | 383 s |
| three-cycle read response | 44 cycles | 291 s |

The extra cycle per word fetch moved about 1,100 frames from the 10-to-19 bin into the 20-to-39 bins, and the largest latency grew by two cycles, 56 cycles inside the limit.

## Complete design, registered pool paths

The case was run again on the complete design (commit 0594453: header FIFO read response four cycles
after the grant, tickets in LUT RAM behind flops, registered release and result paths, trace, statistics
and host bridge in the core), from `python3 tb/run_cases.py --all --timeout 5400 line_rate_mix_long`. The
case now also arms the trace and reads back three samples of 4,096 records through the USB pins, which
the host checker matched to the released results, and compares every statistics counter.

    PASS line_rate_mix_long: frames 40000 sequenced 40000 results 40000 ends 40000 dropped 0 cut 0 runts 0 pauses 0 max_latency 46 mismatches 0 model_errors 0 sim_ns 23411071; host commands 189, stats 176, records 12288 (749 s, 31 us/s)

The largest latency rose from 44 to 46 cycles with the extra read cycle, against the 100-cycle limit
and the specification's deep-frame allowance of 80 cycles.
