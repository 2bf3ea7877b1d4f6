# Release 1.3

Release 1.3 streams the trace readback at one byte per usb cycle, keeps a count of valid records and a
memory reset bit in the trace unit, gives the end record of a frame cut by a full receive crossing FIFO
the whole words delivered, and adds the checks that close the remaining gaps between the RTL and the
reference model. Release run E of commit a86971e is the release run: `make release` from a clean clone
with `build/` an empty folder on the build machine (15 cores), with a clean-clone CI run beside it for
20 minutes of its second hour. Before it, `make seeds` ran once on commit 9486a99 (the streaming bridge
and the trace validity RTL, without the readback fix and the cut-frame length) and met every clock on all
four seeds (usb_clk 78.52 to 80.49 MHz). Run E was started on a86971e, the last commit that changes the
RTL, while the last cases were still being written; they ran in CI afterwards.

## Release run E, commit a86971e

    release run of a86971ed5bbb844b7a336c24d855cd6fb507a613, build/ empty
    PASS model: exit code 0, 3.1 min
    PASS four-state: exit code 0, 0.1 min
    PASS engine check: exit code 0, 1.2 min
    PASS cases: exit code 0, 13.7 min
    PASS netlist smoke: exit code 0, 21.2 min
    PASS coverage: exit code 0, 30.1 min
    PASS seeds: exit code 0, 48.3 min
    PASS long cases: exit code 0, 119.8 min
    summary in build/release/summary.txt
    8 passed, 0 failed

The run took 2 h 6 min in all, most of it the quarter-second trace window, which started with the other
parts.

`make seeds` synthesized the design (45,412 LUT4, 3,896 CCU2C, 1,312 TRELLIS_DPR16X4, 29,718 TRELLIS_FF,
147 DP16KD; `kept copies: every copy kept`) and placed and routed seeds 1 to 4 side by side with the heap
placer, the binding of the receive delay controls and router1. It ended with `seeds: committed seed 1 met,
3 of 3 other seeds met, crossings, budgets and bitstream met on every seed`.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 57.51 | 57.95 | 57.75 | 53.53 |
| fast_clk, 100.00 MHz | 108.75 | 101.02 | 114.86 | 114.97 |
| rgmii_rxc_0 to 7, 125.06 MHz | 169.84 to 186.46 | 167.06 to 188.89 | 130.91 to 190.19 | 145.12 to 182.32 |
| tx_clk, 125.00 MHz | 200.92 | 211.10 | 193.72 | 207.38 |
| usb_clk, 60.00 MHz | 87.94 | 80.37 | 78.57 | 75.51 |
| usb_clk_launch, 60.00 MHz | 370.92 | 399.04 | 374.39 | 323.10 |
| hold | met | met | met | met |
| crossings | 1,963 paths, 0 failed | 1,963, 0 failed | 1,963, 0 failed | 1,963, 0 failed |
| receive delay controls, worst `MOVE` / `DIRECTION` / `LOADN` | 1.99 / 1.98 / 5.37 ns | 1.99 / 1.98 / 8.10 ns | 1.94 / 1.98 / 6.53 ns | 1.94 / 1.98 / 7.90 ns |
| USB phase paths, least setup slack | 1.79 ns | 1.95 ns | 1.34 ns | 2.35 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 467 s heap, 591 s annealing | 222 + 635 s | 274 + 707 s | 212 + 636 s |
| routing | 1,114 s | 1,470 s | 1,473 s | 1,488 s |

Every seed uses 64,466 LUT4 (77.1%), 29,627 flops (35.4%), 147 block RAMs (70.7%), 3 PLLs, 14 DCCs and
175 I/O, with the 14 clocks on global networks 0 to 13 and usb_clk, fast_clk and core_clk on 0 to 2. The
budgets of seed 1 give USB capture setup 3.90 ns and hold 4.58, USB launch setup 0.80 and hold 3.41, and
the SDRAM window 1.50, 2.20, 1.40 and 2.10 ns from assumed part figures.

Worst paths (nextpnr's critical path reports, `doc/floorplan.rst` has the units):

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 17.39 ns, engine 0 step into the rejoin's port 2 release, 15 cells | 17.26 ns, engine 0 window byte into its walk | 17.31 ns, engine 1 window byte into its walk | 18.69 ns, statistics first pass into its sample register |
| fast_clk | 9.19 ns, board reset into the readback's reset synchronizer, 8.17 ns routing | 9.90 ns, the same, 8.88 ns routing | 8.70 ns, the same | 8.70 ns, trace record FIFO fetch pointer into its block RAM's enable |
| usb_clk | 11.37 ns, opcode into the bridge's source, 14 cells | 12.44 ns, opcode into the write age | 12.72 ns, the same | 13.24 ns, opcode into the source |

The bridge's replay buffer put the opcode decode on usb_clk's worst path (14 cells, 75.51 to 87.94 MHz
against 79.83 and up in release 1.2 run D), with a quarter above the clock on the slowest seed. fast_clk met
by 0.10 ns on seed 2 on the same board reset route as in run D, which no change of this release touched;
a local copy of the reset beside the readback was not tried (README known issue 25).

`make -C flow area` in the run's clean clone after the seeds part: 53,204 LUTs and 147 block RAMs, front
lane 1,394 LUTs (limit 1,463), deep engine 2,878 (limit 2,902), `area_design.md`.

The other parts: the message model explored 5,883,582 states in 171 s and the pipeline model 6,750, each
broken variant caught; the four-state run passed 24 of 24; the engine-level check compared 1,000,000
windows with 0 mismatched (150,000 single and 150,000 double bit errors); the cases part ran every CI case
(75 passed, 0 failed); the netlist smoke case passed with its broken copy failing (1,274 s); line coverage
was 97.3% of 3,271 lines.

## Long cases

Every long case passed at full length, ten side by side:

| Case | Frames | Figure | Wall time |
|---|---|---|---|
| `trace_quarter_second` | 3,000,000 | 252.7 ms of traffic, 3,000,000 records stored, 0 dropped, 3,072 read back and matched | 6,753 s |
| `trace_line_rate` | 100,000 | 0 dropped, largest latency 24 cycles, record FIFO peak 7, SDRAM write efficiency 84.6% | 492 s |
| `line_rate_mix_long` | 40,000 | largest latency 43 cycles, 0 PAUSE, 0 dropped | 897 s |
| `pool_all_deep_64` | 240,000 | 0 PAUSE, 0 dropped, 43 cycles, 5.893 contexts busy | 920 s |
| `pool_all_deep_262` | 72,000 | 0 PAUSE, 0 dropped, 33 cycles, 6.550 contexts busy | 917 s |
| `pool_quarter_deep` | 80,000 | 0 PAUSE, 0 dropped, 33 cycles, engines busy 1.781 | 553 s |
| `pool_half_deep` | 40,000 | 0 dropped, 46 cycles | 225 s |
| `pool_one_engine` | 16,000 | 120 PAUSE frames, 2,037 whole frames dropped and counted, 0 mismatches | 247 s |
| `pool_deep_pairs` | 768 | 32 cycles | 22 s |
| `readback_full_ring` | 64 | see below | 1,356 s |

`readback_full_ring` read a ring of 2^18 records at the device level (the whole 2^22 ring takes about 3.9
hours there): 64 reads of 2,097,280 bytes, each within 32,781 usb cycles, 34.990 ms from the first take to
the last, 59.9 MB/s. The whole ring of 2^22 records was read on the readback bench at commit c59838b, whose
RTL is that of run E: 1,024 reads, 33,591,722 usb cycles, 559.87 ms, 59.94 MB/s, slowest read 32,782
cycles, 0 bytes wrong (`verif_readback_ring.md`). That bench is a part of `make release` from commit
8c20907 on and did not run in run E.

## Readback and validity figures

These come from the CI cases of the commits after run E, which have its RTL (`verif_readback.md`,
`verif_trace_validity.md`, `verif_fifo_full_cut.md`):

| Case | Figure |
|---|---|
| `readback_stopped` | 32,770 bytes in 32,782 usb cycles (limit 34,000), 60.0 MB/s |
| `readback_line_rate` | 14,400 records stored, 0 dropped, 32,801 usb cycles, 59.9 MB/s against the derived floor of 40.9 MB/s |
| `readback_refusals` | 630 refusal runs ending 1, 2, 3 and 4 or more edges after their last write (148, 81, 37, 364), every byte once and in order |
| `readback_order_error` | 8 order errors counted, the range read again paced, 256 records right |
| `readback_usb_reset` | cut after 4,002 bytes, the next read right (failed with 8 records of the cut read before the readback fix of 2ceb36a) |
| `readback_fast_reset` | 126 records right, then zero records, length kept |
| `valid_*` (four cases) | the dump's lost and decoded records as the model gives them |
| `fifo_full_cut` | end record with abort, `rx_error` and 428 bytes, equal to the bytes that reached the lane |

## Against release 1.2

| Figure | Release 1.2 run D, 5b418a8 | Release 1.3 run E, a86971e |
|---|---|---|
| core_clk, four seeds | 58.41, 56.56, 57.39, 57.91 MHz | 57.51, 57.95, 57.75, 53.53 MHz |
| fast_clk, four seeds | 115.34, 116.06, 108.77, 108.92 MHz | 108.75, 101.02, 114.86, 114.97 MHz |
| receive clocks, lowest | 136.33 MHz | 130.91 MHz |
| usb_clk, lowest | 79.83 MHz | 75.51 MHz |
| USB phase paths, least setup slack | 0.96 ns | 1.34 ns |
| crossing paths | 1,963 | 1,963 |
| worst `MOVE` or `DIRECTION` arrival | 1.99 ns | 1.99 ns |
| LUT4 after packing | 64,181 (76.7%) | 64,466 (77.1%) |
| LUTs and block RAMs, area script | 52,943 and 147 | 53,204 and 147 |
| front lane, deep engine, LUTs each | 1,394 and 2,878 | 1,394 and 2,878 |
| place and route per seed | 33 to 59 min | 36 to 41 min |
| trace read of 4,096 records, trace stopped | about 98,300 usb cycles (20 MB/s) | 32,782 usb cycles (60.0 MB/s) |
| whole ring readback | about 1.7 s | 0.56 s on the readback bench |
| valid records of the ring | not known to the host | `TRACE_VALID`, memory reset bit, `dump` marks lost records |
| end record of a frame cut by a full crossing FIFO | the MAC's own byte count, not modelled | whole words delivered, modelled, `fifo_full_cut` |
| SECDED codec | data bits 0 and 1 injected | proven at every bit |
| abort stops | one offset per length | every offset and a receive reset per length |
| coverage | 97.1% of 3,213 lines | 97.3% of 3,271 lines |
| message model | 188 s | 171 s |
| planted faults, active rows caught | 23 of 23 (m028 equivalent) | 30 of 30 (m028 and m030 equivalent), CI |

## CI

Clean-clone runs of `.ci/run` with an empty `HOME` on the build machine:

| Commit | Beside | Wall time | Result |
|---|---|---|---|
| 5b71cc0 | release run E | 1,207 s | 844 passed, 1 failed: planted-fault row m030 survived |
| 81d0ab0 | the last 16 minutes of run E's quarter-second case | 1,200 s | 845 passed, 0 failed (m030 marked equivalent, m037 drawn and caught) |
| ff3ba7c | nothing | 1,204 s | 845 passed, 0 failed, seven planted-fault rows side by side |
| 6ddf76c | nothing | 1,058 s | 845 passed, 0 failed, the testbench beside the unit benches |

m030 changes the reset value of a flop that is loaded at every edge and read only two edges after the
reset, when no write can resolve, so it was marked equivalent with that argument and m037 was drawn in its
place. The planted-fault stage takes 641 s of the 1,058, the testbench 349 s beside the unit benches.

## Not checked

The readback rate while the trace is armed was measured only with the eight ports in step; the
specification's floor of 40.9 MB/s for evenly spread records comes from the cycle model alone. The three-edge
refusal that streaming rests on is an assumed part figure. The whole ring was read on the readback bench,
not at the device level. The port gate hazards of README known issue 26 (a held event pulse counted once per
gated cycle, a lost credit) were seen in a scratch sweep and not fixed.
