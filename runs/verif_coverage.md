# Line coverage of the RTL by the CI cases

## Complete design

`python3 scripts/coverage.py` ran the 41 CI cases (every case except `line_rate_mix_long` and `trace_line_rate`,
without the four copies with a broken expected value) with the Verilator command of `tb/build.sh` plus `--coverage-line`, on the RTL of
commit 0594453, which includes the host bridge, register block, statistics, MDIO masters, trace and
SDRAM controller. The unit grouping of the report was corrected after the run (the new files had no
unit), and `python3 scripts/coverage.py --merge-only` then merged the same data files.

    cases: 41 CI cases passed with coverage data
    line coverage 96.6% of 3047 lines

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| core clocks, resets, monitor | 72 | 72 | 100.0% |
| MAC and speed bridge | 461 | 448 | 97.2% |
| header FIFOs | 207 | 189 | 91.3% |
| front lane | 326 | 316 | 96.9% |
| deep pool | 691 | 658 | 95.2% |
| arbiter and rejoin | 96 | 96 | 100.0% |
| host bridge, registers, statistics | 678 | 651 | 96.0% |
| trace and SDRAM controller | 467 | 464 | 99.4% |
| FPGA top | 49 | 49 | 100.0% |

| File | Lines | Hit | Coverage |
|---|---|---|---|
| `rtl/core/crc32_byte.sv` | 4 | 4 | 100.0% |
| `rtl/core/secded_72_64.sv` | 26 | 8 | 30.8% |
| `rtl/core/stamp_counter.sv` | 7 | 7 | 100.0% |
| `rtl/core/clock_monitor.sv` | 46 | 46 | 100.0% |
| `rtl/core/mac_rx.sv` | 105 | 102 | 97.1% |
| `rtl/core/mac_buffer.sv` | 218 | 208 | 95.4% |
| `rtl/core/mac_image_byte.sv` | 18 | 18 | 100.0% |
| `rtl/core/mac_pause_image.sv` | 28 | 28 | 100.0% |
| `rtl/core/mac_tx.sv` | 80 | 80 | 100.0% |
| `rtl/core/mac_port.sv` | 8 | 8 | 100.0% |
| `rtl/core/lane_walk.sv` | 135 | 131 | 97.0% |
| `rtl/core/front_lane.sv` | 191 | 185 | 96.9% |
| `rtl/core/hfifo_port.sv` | 87 | 87 | 100.0% |
| `rtl/core/header_fifo.sv` | 94 | 94 | 100.0% |
| `rtl/core/deep_engine.sv` | 617 | 584 | 94.7% |
| `rtl/core/deep_dispatch.sv` | 50 | 50 | 100.0% |
| `rtl/core/deep_pool.sv` | 24 | 24 | 100.0% |
| `rtl/core/rejoin.sv` | 96 | 96 | 100.0% |
| `rtl/core/reg_crossing.sv` | 63 | 58 | 92.1% |
| `rtl/core/host_readback.sv` | 88 | 88 | 100.0% |
| `rtl/core/host_bridge.sv` | 212 | 198 | 93.4% |
| `rtl/core/mdio_master.sv` | 43 | 43 | 100.0% |
| `rtl/core/register_block.sv` | 87 | 87 | 100.0% |
| `rtl/core/statistics.sv` | 185 | 177 | 95.7% |
| `rtl/core/trace_fifo.sv` | 64 | 64 | 100.0% |
| `rtl/core/trace_capture.sv` | 193 | 190 | 98.4% |
| `rtl/core/sdram_ctrl.sv` | 210 | 210 | 100.0% |
| `rtl/core/parser_core.sv` | 19 | 19 | 100.0% |
| `rtl/fpga/fpga_top.sv` | 49 | 49 | 100.0% |

The unhit lines of `secded_72_64` and `statistics` are constant functions evaluated at elaboration
(the Hsiao column table and the statistics index table), which Verilator counts and can never hit.

## First run, before the host-side units

The testbench was built with the Verilator command of `tb/build.sh` plus `--coverage-line` and run on the 31 cases that CI runs (every case except `line_rate_mix_long`), from `python3 scripts/coverage.py` on commit f6a2171 with no local changes in `rtl/`, `tb/`, `refmodel/` or `tests/`. Every case printed its own PASS line, exited with 0 and wrote its data file. The run took 249 s from an empty `build/coverage`, of which 78 s was the build.

    cases: 31 CI cases passed with coverage data
    line coverage 95.3% of 1823 lines

The release figure is 90%, so it is met on these cases. A line counts once per module, and it is hit when any of its instances executed it.

## Per unit

| Unit | Files | Lines | Hit | Coverage |
|---|---|---|---|---|
| MAC and speed bridge | `mac_rx`, `mac_buffer`, `mac_image_byte`, `mac_pause_image`, `mac_tx`, `mac_port`, `crc32_byte` | 461 | 448 | 97.2% |
| Front lane | `lane_walk`, `front_lane` | 329 | 319 | 97.0% |
| Header FIFOs | `hfifo_port`, `header_fifo`, `secded_72_64` | 188 | 168 | 89.4% |
| Deep pool | `deep_engine`, `deep_dispatch`, `deep_pool` | 635 | 596 | 93.9% |
| Arbiter and rejoin | `rejoin` | 106 | 106 | 100.0% |
| Core clocks, resets, monitor | `parser_core`, `parser_pkg`, `reset_ctrl`, `clock_monitor`, `stamp_counter`, `result_signature` | 89 | 89 | 100.0% |
| FPGA top | `fpga_top` | 15 | 11 | 73.3% |
| Total | | 1,823 | 1,737 | 95.3% |

## Per file

| File | Lines | Hit | Coverage |
|---|---|---|---|
| `rtl/core/crc32_byte.sv` | 4 | 4 | 100.0% |
| `rtl/core/secded_72_64.sv` | 26 | 8 | 30.8% |
| `rtl/core/stamp_counter.sv` | 7 | 7 | 100.0% |
| `rtl/core/clock_monitor.sv` | 46 | 46 | 100.0% |
| `rtl/core/mac_rx.sv` | 105 | 102 | 97.1% |
| `rtl/core/mac_buffer.sv` | 218 | 208 | 95.4% |
| `rtl/core/mac_image_byte.sv` | 18 | 18 | 100.0% |
| `rtl/core/mac_pause_image.sv` | 28 | 28 | 100.0% |
| `rtl/core/mac_tx.sv` | 80 | 80 | 100.0% |
| `rtl/core/mac_port.sv` | 8 | 8 | 100.0% |
| `rtl/core/lane_walk.sv` | 135 | 131 | 97.0% |
| `rtl/core/front_lane.sv` | 194 | 188 | 96.9% |
| `rtl/core/hfifo_port.sv` | 54 | 54 | 100.0% |
| `rtl/core/header_fifo.sv` | 108 | 106 | 98.1% |
| `rtl/core/deep_engine.sv` | 586 | 547 | 93.3% |
| `rtl/core/deep_dispatch.sv` | 31 | 31 | 100.0% |
| `rtl/core/deep_pool.sv` | 18 | 18 | 100.0% |
| `rtl/core/rejoin.sv` | 106 | 106 | 100.0% |
| `rtl/core/result_signature.sv` | 19 | 19 | 100.0% |
| `rtl/core/parser_core.sv` | 17 | 17 | 100.0% |
| `rtl/fpga/fpga_top.sv` | 15 | 11 | 73.3% |

`parser_pkg` and `reset_ctrl` have no procedural code and no coverage point, so they add no line. Files outside the total, as measured in the same run:

| File | Lines | Hit | Coverage |
|---|---|---|---|
| `rtl/cells/generic/*.sv` (six cells used) | 32 | 30 | 93.8% |
| `rtl/fpga/sim/ecp5_prims.sv` | 121 | 93 | 76.9% |
| `tb/*.sv` | 617 | 513 | 83.1% |

## Unhit lines

All 86 unhit lines of the total are listed here by region, largest first within each unit. Some of them do not point to a missing case. The Hsiao tables of `secded_72_64` are constant functions evaluated at elaboration, and `size_index` in the deep engine is only called with constants. Also, the `status` function of the deep engine is counted as unhit although its `FIT_UNKNOWN` result is taken every time a context waits (line 774 is hit), which is how Verilator counts that inlined function. Together these are 24 lines, and they stay in the total.

| Unit | Lines | Region | Reading |
|---|---|---|---|
| MAC | `mac_buffer.sv` 155-162 | end of an open frame at the next start after a receive reset | no case applies a receive reset short enough for the core's link view to miss |
| MAC | `mac_buffer.sv` 308-310 | end entry with no data word held | in every case the last data word is still held when the end entry arrives |
| MAC | `mac_rx.sv` 123-124 | frame start without room in the crossing FIFO | no case fills the receive crossing FIFO |
| MAC | `mac_rx.sv` 128 | RX_DV without a preamble | the PHY model always sends the preamble and SFD |
| Front lane | `front_lane.sv` 394-399 | result skid register | the rejoin never refuses a lane result in the cycle of the next decision |
| Front lane | `lane_walk.sv` 96-97 | IPv4 carrying protocol 4, 41 or 47 | no case sends IP in IP, IPv6 in IPv4 or GRE over IPv4 |
| Front lane | `lane_walk.sv` 45 | header cut by clock loss in the lane's own walk | no case stops a receive clock inside a header that the lane decides |
| Front lane | `lane_walk.sv` 84 | PTP over UDP port 319 cut before its message type | not sent |
| Header FIFOs | `secded_72_64.sv` 12-32 | Hsiao column and row tables | evaluated at elaboration only |
| Header FIFOs | `header_fifo.sv` 102-103 | ECC error injection | `ECC_INJECT` keeps its reset value because the host bridge is not built and the testbench does not force it |
| Deep pool | `deep_engine.sv` 522-528, 159 | ARP step | no deep frame carries ARP behind tags, labels or a tunnel |
| Deep pool | `deep_engine.sv` 844-850, 859-861 | polling after word 31 of a window | no case reads the last word of a 256-byte window while its frame is still arriving |
| Deep pool | `deep_engine.sv` 427-432 | `status` function | counted as unhit by Verilator (see above) |
| Deep pool | `deep_engine.sv` 778-780, 934 | `OUT_SOFT` outcome | the soft-size second header that runs past a closed window is never sent |
| Deep pool | `deep_engine.sv` 873-874, 877-878, 344, 933 | ECC fatal and fixed words, `OUT_ECC` | no ECC error is injected (as above) |
| Deep pool | `deep_engine.sv` 831-832, 745 | `default` arms of the context state and of the step | unreachable |
| Deep pool | `deep_engine.sv` 854 | fetch pointer behind the answered word | not reached |
| Deep pool | `deep_engine.sv` 869 | data answer after the window already closed | not reached |
| Deep pool | `deep_engine.sv` 142 | ICMP in a deep walk | no deep frame carries ICMP |
| Deep pool | `deep_engine.sv` 361 | `size_index` loop return | called with constants only |
| FPGA top | `fpga_top.sv` 219-221, 233 | reset under PLL A lock | the PLL model's lock goes from X to 0 at 1 ps, which is no falling edge in a two-state simulator, and no case stops `ref_clk` |

## Failure checks

With `build/coverage/data/r6_ptp_tags.dat` moved away, `python3 scripts/coverage.py --merge-only` exited with 1:

    case r6_ptp_tags: coverage file build/coverage/data/r6_ptp_tags.dat missing or empty
    coverage: 1 of 31 CI cases gave no usable coverage

With the PASS line of `smoke` changed to FAIL in its log, it also exited with 1 (`case smoke: verdict ['FAIL'], exit 0`). The first full run, before files without procedural code were allowed, stopped with `no coverage points for rtl/core/reset_ctrl.sv`. This is why the script now requires data only for files with procedural code.

## Not measured

Branch, toggle and expression coverage were not measured. The two scoreboard copies with a broken expected value and `line_rate_mix_long` were not run for coverage. The trace, SDRAM, host bridge and MDIO units are not built, so they are neither in the total nor counted as unhit. The ECC paths and the lane's IP-in-IP, GRE and ARP-behind-tags paths have no case.
