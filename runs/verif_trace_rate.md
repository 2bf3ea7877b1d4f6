# Trace at the worst-case packet rate

`trace_line_rate` sends 100,000 minimum-size frames (64 bytes on the wire, 12-byte gap) on all eight
ports at line rate, 12,500 per port, after the SDRAM's 100 us initialization. The trace is armed through
the USB pins before the traffic, and at the end the host reads `TRACE_STATUS`, `TRACE_WRITE_INDEX`,
`TRACE_DROPS`, every statistics counter and three samples of 1,024 records (indices 0, 50,000 and
98,000), which the host checker matches to the released results by port and start stamp. The case is
outside CI.

Command: `python3 tb/run_cases.py --all --timeout 5400 trace_line_rate`, on the RTL of commit 0594453
(the complete design), simulator built by `tb/build.sh`.

    PASS trace_line_rate: frames 100000 sequenced 100000 results 100000 ends 100000 dropped 0 cut 0 runts 0 pauses 0 max_latency 24 mismatches 0 model_errors 0 sim_ns 9954710
    P record_fifo_peak 7
    P sdram_checks 4956402
    P sdram_errors 0
    P sdram_write_efficiency 0.8458
    PASS host trace_line_rate: commands 189, stats 176, records 3072
    - Verilator: $finish at 10ms; walltime 315.871 s; speed 31.629 us/s

| Figure | Value | Requirement |
|---|---|---|
| records written | 100,000 (`TRACE_WRITE_INDEX`, exact) | one per sequenced frame |
| records dropped | 0 (`TRACE_DROPS`) | none |
| record FIFO peak fill | 7 of 512 entries | |
| SDRAM write efficiency, refresh and row changes included | 84.6% of the cycles in which the record FIFO held a record | 70% of 200 MB/s for the 95.2 MB/s record rate |
| SDRAM timing checks of the model | 4,956,402 evaluated, 0 errors (refresh interval, tRCD, tRP, tRAS, tRC, tRFC, tWR, tMRD, pin setup and hold) | |
| records read back and matched | 3,072 of 3,072 | |

The efficiency figure counts write beats over the cycles in which the record FIFO was not empty, so it
understates the controller's rate at this load: a record leaves the FIFO as its burst starts, and the
cycles in which the controller waits for the next record while a record is already queued behind a
refresh count against it. With the FIFO kept full, the controller's unit bench measured 98.4% (the
record `ooc_sdram_ctrl.md`). The FIFO never held more than 7 records, so the controller keeps up with the
worst-case record rate with a wide margin.
