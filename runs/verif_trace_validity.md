# Trace validity cases

Release 1.3 adds `TRACE_VALID` and the memory reset bit of `TRACE_STATUS`, and the host tool's `dump` marks a
record lost as `changed`, `invalid` or `zero` from them. Four top-level cases show the capture rules of the
interface manual (Valid records) at the pins, each with the tool's own `status` and `dump` run live on the
simulated bridge, and the reference model now predicts bit 4 and `TRACE_VALID` in every case. The runs below are
on commit `e9e5fe7`, which holds the trace unit of release 1.3 and the streaming bridge (`VERSION` 0x00010003).

## How the cases are built

Each case keeps its traffic on port 0 so that the model places every record. A core or fast reset with
`rearm = false` falls in a pause of the traffic, from Tstore (20 us) before it to Treset (10 us) after it, so no
record is in flight and the model knows which records the SDRAM lost. The live session starts once every record
is in the SDRAM. For each dump the model writes the validity registers that the tool must read before and after
its trace reads, the line of every record and the record that the SDRAM holds at each index.

No host command can reset the fast domain in the middle of a response, because the bridge executes a
`DOMAIN_RESET` write only after the response before it. `valid_dump_fast_reset` therefore has the live host send
the chip model an `F` directive just before the dump's trace read, and the model forces the bridge's fast reset
request when the chip takes the first byte of record 5. The reset reached the bridge while record 5 was sent, and
the response was zero from record 6 on:

    [259247963 ps] usb fifo model: fast domain reset forced for 2000 ns after byte 141
    PASS host valid_dump_fast_reset: live commands 4, ..., zero from 6, dump lines 32

## Results

`python3 tb/run_cases.py -j 3` (every CI case) on `e9e5fe7`: 81 passed, 0 failed, about 13 minutes with the
build. After main was merged again (`68bdf6e`, with `fifo_full_cut`) the same run gave 82 passed, 0 failed, and the
four cases took 10 to 13 s. The new cases on `e9e5fe7`:

| Case | Simulated | Wall time | Result |
|---|---|---|---|
| `valid_fast_before_wrap` | 512 us | 13 s | pass: memory reset and armed, write index 35, valid 15; 0 to 19 and 35 to 63 `lost invalid`, 20 to 34 decoded as their frames |
| `valid_fast_wrapped_trigger` | 513 us | 13 s | pass: triggered, stopped, wrapped, memory reset; trigger index 2 kept and `lost invalid`; valid 13 from index 4 across the ring's end to 0; 16 and 17 invalid |
| `valid_dump_fast_reset` | 518 us | 14 s | pass: dump reads valid 16 then 0, memory reset 0 then 1; all 16 lines `lost changed`; zeros from record 6; then valid 0 and 16 lines `lost invalid` |
| `valid_core_reset` | 403 us | 11 s | pass: status idle, write index 0, valid 0, depth 22; 16 lines `lost invalid`, the 16 records still in the SDRAM |
| `host_late_zeros`, `host_moved_record` | none | under 1 s | pass: the checker catches a zero record moved and a held record changed |

The dump of `valid_fast_wrapped_trigger`, from `live.log`:

    >        0  000071530c370700  stamp      29011 port 0 class IPv6   length  110 latency    7 flags -
    >        1  lost invalid
    >        2  lost invalid
    >        3  lost invalid
    >        4  00006c6708280900  stamp      27751 port 0 class IPv4   length   80 latency    9 flags -
    ...
    > records 16 decoded 13 lost 3

The four cases add 51 s of simulator time, about 17 s to the testbench stage at three jobs and less at CI's
eight. The model's new reads (`TRACE_VALID` in every end phase, bit 4 and `TRACE_VALID` after every fast reset,
zeros before every re-arm after a core reset) passed in every other case, among them `reset_fast`, `reset_core`,
`r8_domain_resets`, `trace_fast_drops`, `trace_fast_edge`, `reset_first_access`, `rx_delay_resets` and
`readback_fast_reset`.

No fault was found in the trace unit or in the host tool.

## Bad inputs

Each copy was made from `e9e5fe7` in a scratch folder with its own build and was not committed.

| Planted change | Failed | First mismatch |
|---|---|---|
| `trace_capture`: the valid count not cleared while the record FIFO is unlinked | the three fast cases, `reset_fast` | `live command 0 (status) printed no line 'valid 15'`; `command 8 (read TRACE_VALID) is 111, expected 0 to 38` |
| `trace_capture`: memory reset never set | the three fast cases, `reset_fast`, `r8_domain_resets` | `printed no line 'status armed memory-reset'`; `command 7 (read TRACE_STATUS) is 0x1, expected 0x10 under the mask 0x10` |
| `trace_capture`: the valid count left out of the core reset | `valid_core_reset`, `reset_core` | `printed no line 'valid 0'`; `command 8 (read TRACE_VALID): response 820000000064, expected 820000000000` |
| `parser_host/readback.py`: `dump` takes the reads before its trace reads as those after | all four cases | `live dump 1 did not read TRACE_VALID, TRACE_STATUS and TRACE_WRITE_INDEX after its trace reads`; in `valid_dump_fast_reset` also `printed 16 records other than the model, the first index 0 as decoded, expected changed` |

With the valid count not cleared, `valid_fast_before_wrap` also decoded indices 0 to 19, which the checker
reported as `decoded index 0, which holds no record of the capture`.

## Not checked

A fast reset with records in flight leaves the valid count only bounded at the top level (by the after-reset
range of the existing cases), and the cycle of the relink is left to the trace unit bench. The re-arm reads after
a board reset are written but no CI case has a board reset. The forced reset has been run for the fast domain only.
A fast reset still seen by the core at the end of a core reset, which must not set memory reset, is not reached
at the pins. The planted-fault rows on the valid count and memory reset (m035, m036) run `smoke` and the trace
cases without a fast reset. A scratch copy with m035's change failed `smoke` (`command 9 (read TRACE_VALID):
820000000000, where command 7 (read TRACE_WRITE_INDEX) answered 820000000014`) and `trace_wrap`, but m036 can only
be caught there by the trace unit bench, since none of those cases resets the fast domain.
