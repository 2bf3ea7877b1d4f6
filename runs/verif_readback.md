# Readback cases of release 1.3

Six CI cases and one release case read the trace back through the USB pins and hold the bridge to the
interface manual's Response streaming rules (Test plan, Readback cases). They were written from the
specification while the streaming bridge was written, and run on two designs: the bridge of release 1.2 on
this branch, and a scratch merge of this branch with the streaming bridge of commit d66fabb, which was not on
main at the time.

## Runs

Every run used `python3 tb/run_cases.py -j 3` with the named cases. The streaming bridge run used the cases of
commit b6b4523, the release 1.2 bridge run those of commit 707cb4a, which differ only in starting the traffic
at 150 us instead of 80 us and sending 12,800 frames in `readback_line_rate`. After the bridge branch was
rebased (commit e486ca8, the same `host_bridge.sv`) and main merged in (commit 8a52caa), the six cases and
`registers` and `smoke` were run again and gave the same figures and verdicts.

| Case | Release 1.2 bridge | Streaming bridge | Wall time |
|---|---|---|---|
| readback_stopped | fail, 98,312 usb cycles | pass, 32,782 usb cycles, 60.0 MB/s | 31 s |
| readback_line_rate | fail, 98,328 usb cycles | pass, 32,801 usb cycles, 59.9 MB/s, 0 dropped | 38 s |
| readback_refusals | not run | pass, 630 runs ending 1, 2, 3, 4+ edges after their last write 148/81/37/364 | 27 s |
| readback_order_error | not run | pass, 4 single-edge refusals, ORDER_ERRORS 8, range read again paced | 14 s |
| readback_usb_reset | not run | fail, see below | 15 s |
| readback_fast_reset | not run | pass, 126 records before the zero ones | 16 s |

The wall times are those of the whole CI case list on the streaming bridge, 73 passed and 1 failed in 6 min 46 s
at three jobs. The six cases took 141 s of the 1,189 s of simulation and checking, about 47 s of that stage at
three jobs. CI runs the stage with up to eight jobs, which was not measured here.

The host checker's lines of the passing cases:

    PASS host readback_stopped: ..., readback command 195: 32770 bytes in 32782 usb cycles, 60.0 MB/s
    PASS host readback_line_rate: ..., accounted 14400, readback command 4: 32770 bytes in 32801 usb cycles, 59.9 MB/s
    PASS host readback_refusals: ..., refusal runs 630 ending 1, 2, 3 and 4+ edges after their last write 148/81/37/364
    ! order errors 8, range 0 to 255 read again paced

## The usb reset in a response

`readback_usb_reset` forces the usb domain's reset request for 16 cycles when the chip has taken byte 4,001 of
the response to a trace read of 1,000 records. The response was cut after 4,002 bytes, the records sent whole
were right, and the echoes and register reads queued behind the read were answered. The end phase's trace read
of records 0 to 255 then returned records 992 to 999 of the cut read at its indices 0 to 7, followed by its own
records from index 0:

    trace index 8: port 0 frame 0 is out of release order
    ...
    trace index 15: port 7 frame 7 is out of release order
    FAIL host readback_usb_reset: 8 mismatches

The interface manual says that a usb reset discards the rest of the response. The tail of the cut read stayed
in the readback path and was sent as the start of the next read, which shifts every record of that read by
eight. The cause was in `host_readback`, unchanged since release 1.2: after the usb reset the link comes up
again while the fast side still delivers the old read, which it must finish before a new read can start, and
those records were written into the readback FIFO under the new link. A flag now marks the read as started
under the current link, and a read whose link fell is drained without writes. With that fix the case passes:

    PASS readback_usb_reset: ..., records 256, accounted 1000, cut after bytes 4002, first access S first edge 2 bytes

`reset_usb`, `readback_fast_reset`, `trace_readback_live` and `readback_stopped` pass on the fixed RTL as well.

## Bad inputs

`readback_refusals` with `+txe_runs=72,1,150,1,64`, which lets runs of one and two edges through, failed with
148 mismatches (records out of release order, records of no released frame). `readback_order_error` on a copy of
the streaming bridge whose `ORDER_ERRORS` increment was disabled (`else if (1'b0 && order_error ...)`) failed
with 12 mismatches:

    live command 0 (dump 0 256) printed no error line with 'range 0 to 255 read again paced'
    command 5 (read HOST_CONTROL): response 820000000000, expected 820000000001
    command 4 (read ORDER_ERRORS) is 0, expected 1 to 65535
    live dump 0, index 128: record of port 1 frame 129 has class 0, the released result gives 2

`readback_fast_reset` with its `reset_at` line removed from `host.stim` failed with `1000 records before the zero
ones, expected 124 to 499`.

## The full ring

`readback_full_ring` reads all 4,194,304 slots, 33.5 MB, which takes about 0.56 s of simulated time. The same
case at `TRACE_DEPTH` 16 read 65,536 slots in 16 reads, each within 32,781 usb cycles, 8.747 ms from the first
take to the last (59.9 MB/s), in 227 s of simulation at 39.9 us/s, and its check took 0.84 s and 91 MB.
Scaled by 64 the whole ring needs about 3.9 hours of simulation and a check of about a minute with about 6 GB of
memory. It was not run whole.
