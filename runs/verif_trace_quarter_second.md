# Quarter-second capture window

`trace_quarter_second` sends 3,000,000 minimum-size frames on all eight ports at line rate, 375,000 per
port, after the SDRAM's initialization. The traffic lasts 252.0 ms, so the records stored cover the 0.25 s
capture window at the worst-case packet rate with 0.8% to spare, in the full ring of 4,194,304 records
(`TRACE_DEPTH` 22, 256 Mbit). At the end the host reads `TRACE_STATUS`, `TRACE_WRITE_INDEX` (exactly
3,000,000), `TRACE_DROPS` (0), every statistics counter, and 1,024 records each from indices 0, 1,500,000
and 2,998,976, which the host checker matches to the released results by port and start stamp. The SDRAM
model checks the refresh interval and every other timing rule for the whole run.

The run of the release commit is below, and the trial on the branch that wrote the case follows it.

## Release 1.1

Release run C of commit fe9b2aa (`release_1_1.md`) ran the case again beside the other six long cases.
Every figure of the table below matched the release 1.0 run: 3,000,000 records stored, none dropped,
record FIFO peak 7, write efficiency 84.6%, 134,654,306 SDRAM checks without an error, 3,072 records read
back and matched. The simulation took 5,662 s at 44.9 simulated microseconds per second. Release run A of
commit 2722c13, with the SDRAM controller before its rewrite, gave the same figures in 5,672 s.

## Release run

Commit 637e2bb, in the release run (`release_1_0.md`), with
`python3 tb/run_cases.py --build build/release/long -j 6 --timeout 21600 ... trace_quarter_second` beside
the other five long cases and, for its first hour, the four place and route seeds.

    models: sdram 0 errors in 134654306 checks, usb 0 errors in 15317753 checks, mdio 0 errors in 0 checks
    latency max 24 cycles, histogram by 10 cycles from 0 (last bin 100 and over): 750569 1498587 750844 0 0 0 0 0 0 0 0
    PASS trace_quarter_second: frames 3000000 sequenced 3000000 results 3000000 ends 3000000 dropped 0 cut 0 runts 0 pauses 0 max_latency 24 mismatches 0 model_errors 0 sim_ns 253554682
    - Verilator: $finish at 254ms; walltime 7442.938 s; speed 34.169 us/s
    - Verilator: cpu 7420.550 s on 1 threads; allocated 1835 MB
    P record_fifo_peak 7
    P sdram_write_efficiency 0.8458
    PASS host trace_quarter_second: commands 189, stats 176, records 3072, accounted 3000000

| Figure | Value | Requirement |
|---|---|---|
| records stored | 3,000,000 (`TRACE_WRITE_INDEX`, exact) | one per frame for 0.25 s at the worst-case packet rate |
| traffic stored | 252.0 ms, 375,000 minimum frames on each of 8 ports | 0.25 s |
| records dropped | 0 (`TRACE_DROPS`), every released record accounted for | none |
| record FIFO peak fill | 7 of 512 entries | |
| SDRAM write efficiency | 84.6% of the cycles in which the record FIFO held a record | 70% |
| SDRAM timing checks, refresh interval included | 134,654,306 evaluated, 0 errors | |
| records read back through the USB pins and matched | 3,072 of 3,072, at indices 0, 1,500,000 and 2,998,976 | start, middle and end |
| simulated time that the full ring holds | 4,194,304 records / 11.905 M records per second = 352 ms | 0.25 s |
| wall time | 2 h 4 min of simulation after 7 min of stimulus generation, 1.8 GB | |

The full ring of 4,194,304 records (`TRACE_DEPTH` 22) holds 352 ms of traffic at the worst-case packet
rate, 41% more than the quarter second. The run stored 72% of it. The simulator ran at 34 simulated
microseconds per second, faster than the trial because the faster build of `tb/build.sh` was used and
the machine was idle after the place and route.

## Trial on the branch

## Stimulus

The reference model writes the case in 6 min 50 s with 4.27 GB of memory at its peak
(`/usr/bin/time -v python3 -m refmodel gen`), into 918 MB of files.

| File | Size |
|---|---|
| `port0.stim` to `port7.stim` | 80.9 MB each |
| `expect.txt` | 158.6 MB |
| `trace.txt` | 91.9 MB |
| `host.expect` | 64.9 MB (3,000,194 lines) |

This is workable on the build machine, so the generator and the testbench keep writing and reading every
frame, and no repeating-traffic mode was added.

## Trial

The simulator was that of `tb/build.sh` before the speed change of `verif_tb_speed.md`, on the RTL of
commit ca037fd, run as `build/long/Vtb_top_trial +case=cases/trace_quarter_second` from `build/long`.
It was stopped for 399 s while another measurement needed the cores. The machine ran other jobs
throughout (load 12 to 19 on 15 cores).

| Time after start, the stop included | Frames released | Simulator memory |
|---|---|---|
| 10 min (3.5 min of CPU, stimulus loaded) | 32,037 | 970 MB |
| 33 min | 480,355 | 1,100 MB |
| 39 min | 596,658 | 1,134 MB |
| 50 min | 818,772 | 1,198 MB |

Between the last three rows it released 325 to 344 frames per second, 27.3 to 28.9 simulated us per
second. At 28 us/s the whole run takes 2.5 hours with this simulator. The faster build of `tb/build.sh`
ran the 2 ms scratch copy of `trace_line_rate` (3.44 ms simulated with the readback) at 43.6 simulated
us per second, which gives 1.6 hours for the 252 ms of traffic on a quiet machine, plus about 2 minutes
to load the stimulus. The case names a wall-clock limit of 18,000 s. The host checker took 1.1 s and
98 MB on the 80,000 frames of `pool_quarter_deep`, which scales to well under the limit.

A second run with the committed build of this branch was started through the case runner, as the
release will run it, with `python3 tb/run_cases.py --build build/lr --all trace_quarter_second`. The
reference model took 6 min, the simulator started at 6 min 10 s, and at 18 min it had released 244,106
frames with 1,030 MB of memory. Side by side with the trial it released 366 to 373 frames per second
(31 us/s) against 314 for the trial, so it should end about 2 h 15 min after its start.

Not known from this trial: whether the run passes, the record FIFO peak and write efficiency over the
window, and the final memory. Neither run had finished when this record was written.
