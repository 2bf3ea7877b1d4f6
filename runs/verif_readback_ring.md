# Readback of the whole trace ring

The top-level case `readback_full_ring` simulates at about 40 us/s, so reading the ring of 2^22 records there
takes about 3.9 hours, too long for the release run. The unit bench `tests/units/readback_ring` reads the same
ring through the USB pins of the readback path alone: `host_bridge`, `reg_crossing`, `host_readback`,
`sdram_ctrl` and the SDRAM model with its fill pattern, with the pad registers, clock phases and board delays of
the device (Test plan, Readback ring bench). It runs with the release, and `readback_full_ring` now runs at
`TRACE_DEPTH` 18.

## Run

Commit c59838b, on a machine shared with other runs (load average about 20 on 15 cores):

    python3 tests/units/readback_ring/run.py --build build/rr_full

    PASS lengths: 1024 responses of 32770 bytes expected, 1024 whole, 33556480 bytes taken
    PASS records: 4194304 records from index 0, 0 bytes differ from the header or the fill pattern
    PASS read_limit: 1024 whole reads, the slowest 32782 usb cycles (from index 8192), limit 34000, 0 reads over it
    PASS sdram_model: 0 errors in 199738382 checks
    figure: 1024 reads, 33556480 bytes from the first take of the first read to the last take of the last in 33591722 usb cycles, 559.873 ms, 59.94 MB/s
    build 13 s, simulation 350 s, log build/rr_full/run.log
    4 passed, 0 failed

| Quantity | Result |
|---|---|
| reads of 4,096 records | 1,024, first index 0 to 4,190,208 |
| bytes | 33,556,480, every record equal to the fill pattern |
| first take of the first read to the last take of the last | 33,591,722 usb cycles, 559.87 ms |
| rate | 59.9 MB/s |
| slowest read | 32,782 usb cycles, limit 34,000 |
| reads over the limit | 0 |
| wall time | 6 min 3 s (13 s build, 350 s simulation), 315 MB peak memory |

The whole read took 35,242 usb cycles more than one byte per cycle. With no read over 32,782 cycles, at least
22 cycles on average pass between reads, from the last take of a response to the first of the next, which
include the 7 command bytes that the host sends only after the response before it. The slowest read matches the 32,782 usb cycles of `readback_stopped` at the top
level, and the reads at `TRACE_DEPTH` 16 on the top level took at most 32,781.

## readback_full_ring at TRACE_DEPTH 18

Commit 8c20907, the case as on main apart from its comment and a wall-clock limit of 3,600 s instead of 3,000 s,
on the same shared machine:

    python3 tb/run_cases.py --build build/long -j 1 --timeout 3600 readback_full_ring

    build: simulator built in 70 s
    PASS readback_full_ring: ... sim_ns 35225116; host commands 259, stats 184, records 262144, accounted 64,
      fill records 262080, readback 64 reads of 2097280 bytes in all, each within 32781 usb cycles, 34.990 ms
      from the first take to the last, 59.9 MB/s (1026 s, 34 us/s)
    1 passed, 0 failed

The run took 18 min 20 s of wall time with the build and 706 MB of peak memory. The 15 minutes planned for it
assume the 39.9 us/s of the run at `TRACE_DEPTH` 16. The device-level figures agree with the bench: 59.9 MB/s
over the whole read, and 32,781 usb cycles for the slowest read against the bench's 32,782.

| Run | Records | Slowest read, usb cycles | Rate | Wall time |
|---|---|---|---|---|
| `readback_full_ring`, `TRACE_DEPTH` 16 (earlier run) | 65,536 | 32,781 | 59.9 MB/s | 227 s of simulation |
| `readback_full_ring`, `TRACE_DEPTH` 18 | 262,144 | 32,781 | 59.9 MB/s | 18 min 20 s |
| `readback_ring` bench, whole ring | 4,194,304 | 32,782 | 59.9 MB/s | 6 min 3 s |

## Bad inputs

Both were run with `--reads 3` on scratch copies, which were not committed:

| Copy | Change | Result |
|---|---|---|
| `host_readback.sv` | `fifo_write` also needs `remaining != 13'd100`, one record dropped in each read | fail: 792 bytes wrong from byte 31,970 of read 0, the read stopped after 32,762 of 32,770 bytes, lengths, records and read_limit FAIL, 1 passed, 4 failed |
| `host_bridge.sv` | `single` tied to 1, every write paced | fail: read_limit, slowest read 98,315 usb cycles, 3 reads over, 20.0 MB/s, 3 passed, 1 failed |

A copy of `host_readback` that keeps `readback_room` low until the FIFO is almost empty (fewer than 2 records)
still passed at 32,782 usb cycles per read, because the SDRAM delivers records much faster than the usb side
takes them. It is not a fault that the bench can see.

## Not checked

The bench has no refusals from the chip, no reset and no record writes, which the top-level readback cases
cover. The chip model checks no setup or hold times at the USB pins. The whole-ring figure was not compared with
a top-level run of the whole ring, which was never run.
