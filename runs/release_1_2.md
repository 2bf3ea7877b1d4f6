# Release 1.2

Release 1.2 makes every deep result match the parse rules on windows cut by an abort, shows the pool
with every frame deep and every engine on, and lets each port's receive data delay be set from the host.
Four runs are recorded here. Release run A of commit e0a75e4 passed every part. Seeds run B of commit
fb7a8f3 added the binding of the receive delay controls and missed `fast_clk` on seed 2. Release run C of
commit e65857a, with the SDRAM command decision rewritten and mapped on its own, met every clock on every
seed but failed its seeds part on the unit picture script. Release run D of commit 5b418a8 is the release
run of release 1.2, and the README's figures come from it (see the end of this record). Runs A, C and D
ran `make release` from a clean clone with `build/` an empty folder on the build machine (15 cores);
run A had a clean-clone CI run and two helper builds beside it for part of the time, and runs C and D a
clean-clone CI run each.

## Release run A, commit e0a75e4

    release run of e0a75e4a160df99f3a8509658d01b4e0e9cc690e, build/ empty
    PASS model: exit code 0, 3.2 min
    PASS four-state: exit code 0, 0.1 min
    PASS engine check: exit code 0, 1.2 min
    PASS cases: exit code 0, 7.2 min
    PASS netlist smoke: exit code 0, 17.8 min
    PASS coverage: exit code 0, 19.5 min
    PASS seeds: exit code 0, 49.2 min
    PASS long cases: exit code 0, 125.9 min
    summary in build/release/summary.txt
    8 passed, 0 failed

The run took about 2 h 10 min in all, most of it the quarter-second trace window.

`make seeds` synthesized the design (45,147 LUT4, 3,874 CCU2C, 1,312 TRELLIS_DPR16X4, 29,632
TRELLIS_FF, 147 DP16KD) and placed and routed seeds 1 to 4 side by side with the heap placer and router1.
The synthesis log shows the per-port copies kept (`kept copies: every copy kept`), and the seeds step
ended with `seeds: committed seed 1 met, 3 of 3 other seeds met, crossings, budgets and bitstream met on
every seed`.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 55.70 | 57.43 | 62.67 | 58.23 |
| fast_clk, 100.00 MHz | 108.44 | 107.37 | 104.88 | 103.36 |
| rgmii_rxc_0 to 7, 125.06 MHz | 151.15 to 174.95 | 158.15 to 187.93 | 143.95 to 184.74 | 146.11 to 191.79 |
| tx_clk, 125.00 MHz | 202.55 | 200.84 | 201.37 | 198.65 |
| usb_clk, 60.00 MHz | 79.47 | 78.27 | 75.10 | 74.32 |
| usb_clk_launch, 60.00 MHz | 391.70 | 476.19 | 405.02 | 388.35 |
| hold | no violation reported | no violation reported | no violation reported | no violation reported |
| crossings | 1,963 paths, 0 failed | 1,963, 0 failed | 1,963, 0 failed | 1,963, 0 failed |
| receive delay controls, worst `MOVE` / `DIRECTION` / `LOADN` | 3.90 / 4.72 / 5.80 ns | 3.73 / 5.37 / 8.63 ns | 3.72 / 4.57 / 8.22 ns | 4.06 / 5.92 / 7.61 ns |
| USB phase paths, least setup slack | 2.33 ns | 1.35 ns | 0.81 ns | 1.16 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 186 s heap, 624 s annealing | 328 + 502 s | 264 + 427 s | 252 + 546 s |
| routing | 920 s | 977 s | 1,759 s | 972 s |

Every seed uses 64,149 LUT4 (76.7%), 29,541 flops (35.3%), 147 block RAMs (70.7%), 3 PLLs, 14 DCCs and
175 I/O, with the 14 clocks on global networks 0 to 13 and usb_clk, fast_clk and core_clk on 0 to 2.

The crossings check lists 1,963 paths in 52 clock pairs on every seed: 1,663 data paths, 164 reset
synchronizer inputs, 16 between the USB phases, the 120 receive delay controls as a class of their own
(`delay 120 of 120 delay line controls found, bounds LOADN 49.600 ns, MOVE 9.600 ns, DIRECTION 9.600 ns`),
and 133 paths whose launch clocks come from the netlist. nextpnr times the controls as inputs of the
receive pins' I/O logic on the port's receive clock with a 0.1 ns setup, as the flow record of the receive
delay found on a small design and on an earlier routed run (`flow_rx_delay.md`). The longest control path
on every seed is a `LOADN` from the one `delay_rst_n` flop. The controllers were not placed beside their
banks (see the floorplan manual and the README's known issues).

The worst core path of seed 1 is 17.95 ns (4.32 ns logic, 13.63 ns routing) inside the statistics block,
from its sample registers at column 77 to column 18 and back to column 94. The statistics block is spread
across the die beside the register block that the eight controllers feed.

The budgets of seed 1 give USB capture setup 3.32 ns and hold 4.58, USB launch setup 0.80 and hold 3.41,
SDRAM 1.50, 2.20, 1.40 and 2.10 ns (assumed figures only), RGMII receive 0.18 ns each side at 64 taps with
55 to 70 taps meeting setup and hold, RGMII transmit skew 0.40 ns and MDIO read hold 45.23 ns. The budgets
script's bad inputs gave 9 passed, 0 failed. The unit picture of seed 1 is `release_1_2_units.png`, and
the floorplan manual describes it.

| Part | Result |
|---|---|
| CI cases (`tb/run_cases.py`) | 68 passed, 0 failed: 59 cases and 9 copies with a broken expectation, a moved edge, a changed log, a garbled frame kept or a planted eye that must fail |
| abort cases | `abort_cut_248`, `abort_cut_252` and `abort_cut_256` passed, 16 frames each with a header of every deep chain across the cut (`verif_abort_cases.md` shows 252 failing on release 1.1) |
| receive delay cases | `eye_scan_offset` (eye 20 to 60, 16 scan steps, clean run 24 to 56, centre 40 written and read back, 3 garbled frames accepted on the moving port), `eye_scan_down` (no clean step, no stuck busy bit), `rx_delay_resets` (five moves, each with one domain reset, every count at its target) |
| engine-level check, long count (`make engine-check-long`) | 1,000,000 windows in 20 seeds, 0 mismatched: 400,000 clean, 75,000 aborted at lengths the MAC delivers, 225,000 at lengths it never delivers, 150,000 with single-bit and 150,000 with double-bit errors; 69 s with the build |
| order models (`make model`) | message model 5,883,582 states in 172 s, pipeline model 6,750 states in 1 s, both broken variants caught |
| coverage (`scripts/coverage.py`) | 97.1% of 3,224 RTL lines under every CI case |
| four-state run (`tests/xcheck/run.py`) | 24 passed, 0 failed |
| netlist smoke (`tests/netlist/run.py`) | smoke passed on the synthesized netlist, its broken copy caught, 1,070 s |

The long cases ran side by side with the place and route, at 24 to 31 simulated microseconds per second
while the seeds and a CI run shared the machine:

| Case | Frames | Result |
|---|---|---|
| `line_rate_mix_long` | 40,000, stated mix, all ports at line rate, a quarter deep | 0 dropped, 0 PAUSE, latency 43 cycles largest |
| `pool_quarter_deep` | 80,000, a quarter deep with the longest walks | 0 PAUSE, 0 dropped, latency 33 cycles, engines busy 1.781, contexts busy 3.428 |
| `pool_all_deep_64` | 240,000, every frame deep (10-tag stacks, 64 bytes), all ports at line rate, every engine on | 0 PAUSE, 0 dropped, order kept, latency 43 cycles, 0.2381 windows per cycle, contexts busy 5.893 (5.8 in the specification) |
| `pool_all_deep_262` | 72,000, every frame deep (60-tag stacks, 262 bytes), all ports at line rate, every engine on | 0 PAUSE, 0 dropped, order kept, latency 33 cycles, 0.0709 windows per cycle, contexts busy 6.550 (6.7 in the specification) |
| `pool_deep_pairs` | 768 back-to-back pairs of 61-tag frames | 0 dropped, latency 32 cycles |
| `pool_half_deep` | 40,000 minimum frames, half deep, every engine on | 0 PAUSE, 0 dropped, latency 46 cycles |
| `pool_one_engine` | 16,000 minimum frames, half deep, engines 1 to 3 gated off | 120 PAUSE frames, 2,037 whole frames dropped and counted, 0 mismatches |
| `trace_line_rate` | 100,000 minimum frames on 8 ports | 100,000 records, 0 dropped, latency 24 cycles |
| `trace_quarter_second` | 3,000,000 minimum frames on 8 ports, 253.6 ms of simulated traffic | 3,000,000 records stored, 0 dropped, latency 24 cycles, 3,072 records read back and matched, 7,173 s of simulation at 35 microseconds per second |

## Against release 1.1

| Figure | Release 1.1, fe9b2aa | Release 1.2 run A, e0a75e4 | Release 1.2 run D, 5b418a8 |
|---|---|---|---|
| core_clk, four seeds | 58.18, 53.97, 53.56, 58.11 MHz | 55.70, 57.43, 62.67, 58.23 MHz | 58.41, 56.56, 57.39, 57.91 MHz |
| fast_clk, four seeds | 119.47, 121.11, 112.88, 115.04 MHz | 108.44, 107.37, 104.88, 103.36 MHz | 115.34, 116.06, 108.77, 108.92 MHz |
| receive clocks, lowest | 144.49 MHz | 143.95 MHz | 136.33 MHz |
| usb_clk, lowest | 65.80 MHz | 74.32 MHz | 79.83 MHz |
| USB phase paths, least setup slack | 0.92 ns | 0.81 ns | 0.96 ns |
| crossing paths | 1,809 | 1,963, of them 120 receive delay controls | 1,963, of them 120 receive delay controls |
| worst `MOVE` or `DIRECTION` arrival | none | 5.92 ns | 1.99 ns |
| LUT4 after packing | 63,290 (75.7%) | 64,149 (76.7%) | 64,181 (76.7%) |
| LUTs and block RAMs, area script | 52,140 and 147 | 52,895 and 147 | 52,943 and 147 |
| front lane, deep engine, LUTs each | 1,394 and 2,882 | 1,394 and 2,878 | 1,394 and 2,878 |
| place and route per seed | 28 to 35 min | 19 to 41 min | 33 to 59 min |
| CI cases | 60 | 68 | 68 |
| coverage | 97.0% of 3,160 lines | 97.1% of 3,224 lines | 97.1% of 3,213 lines |
| window aborted after 252 bytes | `FLAG_TRUNCATED` (wrong) | `FLAG_ABORT` | `FLAG_ABORT` |
| engine-level check | scratch bench outside the repository | in CI (60,000 windows) and 1,000,000 at the release, 0 mismatched | the same |
| every frame deep, every engine on | not run | 0 PAUSE, 0 dropped, 43 and 33 cycles | 0 PAUSE, 0 dropped, 43 and 33 cycles |
| receive delay | fixed at 64 taps | `RX_DELAY[p]`, eye scan in the host tool | the same, controls bound beside the pins |
| SDRAM command decision, LUT levels in the netlist | 9 | 11 | 6 |
| message model | 186 s | 172 s | 188 s |
| planted faults, active rows caught | 14 of 14 | 23 of 23 (m028 equivalent) | 23 of 23 (m028 equivalent), CI |

In run A fast_clk lost 11 to 16 MHz against release 1.1 and kept at least 3.36 MHz of margin (seed 4),
although the SDRAM controller and the trace unit did not change. The worst fast_clk path of seeds 1, 3
and 4 ran from the host readback's room flop through the SDRAM controller's command decision to its
write-enable flop through 11 LUTs (9 in release 1.1 run C). The extra depth came from the mapping of the
flat design, not from the RTL (`sdram_decision.md`); in run D the decision is 6 levels deep at most and
fast_clk keeps at least 8.77 MHz of margin (seed 3), on a board reset route. The core clock of run D lies
between 56.56 and 58.41 MHz, against 53.56 to 58.18 MHz in release 1.1 and 55.70 to 62.67 MHz in run A.

## Seeds run B, commit fb7a8f3

After run A the pre-place script `flow/floorplan.py` was added, which binds each port's `MOVE` and
`DIRECTION` flops with their LUTs beside the port's pins (`flow_rx_delay.md`, run C). The RTL, the cases
and every other part of the release are unchanged, so only `make seeds` was repeated, from a clean clone of
commit fb7a8f3 with `build/` empty (64 min). It ended with `seeds: committed seed 1 met, 2 of 3 other seeds
met, crossings, budgets and bitstream met on every seed`. Seed 2 missed `fast_clk` at 99.61 MHz, the
margin weakness that run A showed, and is reported here, not replaced.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 60.04 | 58.50 | 52.69 | 56.98 |
| fast_clk, 100.00 MHz | 103.20 | 99.61 (missed) | 102.18 | 112.04 |
| receive clocks, 125.06 MHz | 133.14 to 193.57 | 148.28 to 186.78 | 168.38 to 184.54 | 146.54 to 184.23 |
| tx_clk, 125.00 MHz | 200.64 | 207.38 | 193.87 | 203.05 |
| usb_clk, 60.00 MHz | 82.99 | 79.05 | 76.67 | 80.15 |
| hold | no violation reported | no violation reported | no violation reported | no violation reported |

## Release run C, commit e65857a

After seeds run B the SDRAM controller's command decision was written without the masks of its
priority chain and proven equal to it, and synthesis maps the controller on its own
(`sdram_decision.md`). `make release` ran from a clean clone of commit e65857a with `build/` empty. The
first start stopped at once because `rumur` was not installed on the build machine (the model part
failed, exit 127); it was installed from Debian and the run started again with `build/` emptied.

    release run of e65857ab7116bbb205c0476b3fb25c295e68e3be, build/ empty
    PASS model: exit code 0, 3.1 min
    PASS four-state: exit code 0, 0.1 min
    PASS engine check: exit code 0, 1.0 min
    PASS cases: exit code 0, 9.2 min
    PASS netlist smoke: exit code 0, 20.9 min
    PASS coverage: exit code 0, 22.8 min
    FAIL seeds: exit code 2, 62.1 min

Every clock met on all four seeds, and crossings, budgets and bitstreams passed on every seed, but the
seeds part failed because `flow/floorplan_png.py` refused a carry cell of the controller whose source
named two units (`parser_core` and `sdram_ctrl`): `flatten` had added the source line of the
controller's instance to each of its 950 cells. The long cases were stopped with the run, since its
result could no longer pass. Commit 5b418a8 drops the instance's source attribute before the flatten;
the unit picture script passed on seed 1 of this run with that prefix removed from the routed netlist,
and the netlist of the fixed synthesis has the same cells under the same names.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 58.41 | 56.56 | 57.39 | 57.91 |
| fast_clk, 100.00 MHz | 115.34 | 116.06 | 108.77 | 108.92 |
| receive clocks, 125.06 MHz | 147.69 to 190.04 | 149.97 to 185.05 | 166.61 to 184.95 | 136.33 to 191.53 |
| tx_clk, 125.00 MHz | 214.68 | 205.55 | 181.19 | 206.91 |
| usb_clk, 60.00 MHz | 81.60 | 79.83 | 82.85 | 80.11 |
| hold | no violation reported | no violation reported | no violation reported | no violation reported |
| receive delay controls, worst `MOVE` / `DIRECTION` / `LOADN` | 1.99 / 1.98 / 8.01 ns | 1.99 / 1.98 / 6.30 ns | 1.94 / 1.98 / 7.88 ns | 1.99 / 1.98 / 6.52 ns |

On every seed the worst `fast_clk` path is now the board reset into the reset input of the host
readback's board reset synchronizer: from the `core_board_rst_n` flop of the FPGA top through one LUT,
8.61 to 9.19 ns with 7.59 to 8.17 ns of routing across the die. It was the worst `fast_clk` path of
seed 2 in run A as well (9.31 ns). The SDRAM command decision is no longer the worst path on any seed.

## Release run D, commit 5b418a8

Commit 5b418a8 drops the source attribute of the SDRAM controller's instance before the flatten; its RTL
is that of run C. `make release` ran from a clean clone with `build/` empty.

    release run of 5b418a8efc24751359c2fa42b3f93b076cea8619, build/ empty
    PASS model: exit code 0, 3.4 min
    PASS four-state: exit code 0, 0.2 min
    PASS engine check: exit code 0, 1.3 min
    PASS cases: exit code 0, 9.1 min
    PASS netlist smoke: exit code 0, 21.9 min
    PASS coverage: exit code 0, 23.5 min
    PASS seeds: exit code 0, 67.9 min
    PASS long cases: exit code 0, 120.7 min
    summary in build/release/summary.txt
    8 passed, 0 failed

The run took 2 h 14 min in all, most of it the quarter-second trace window, with a clean-clone CI run of
the same commit beside it for its first 24 minutes (`700 passed, 0 failed`).

`make seeds` synthesized the design (45,219 LUT4, 3,862 CCU2C, 1,312 TRELLIS_DPR16X4, 29,633 TRELLIS_FF,
147 DP16KD; `kept copies: every copy kept`) and placed and routed seeds 1 to 4 side by side. It ended
with `seeds: committed seed 1 met, 3 of 3 other seeds met, crossings, budgets and bitstream met on every
seed`. The clock table, the crossing reports and the budget reports of all four seeds are the same as
those of run C, line for line (placement is deterministic for a netlist with the same cells and names);
only the tool times differ.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 58.41 | 56.56 | 57.39 | 57.91 |
| fast_clk, 100.00 MHz | 115.34 | 116.06 | 108.77 | 108.92 |
| rgmii_rxc_0 to 7, 125.06 MHz | 147.69 to 190.04 | 149.97 to 185.05 | 166.61 to 184.95 | 136.33 to 191.53 |
| tx_clk, 125.00 MHz | 214.68 | 205.55 | 181.19 | 206.91 |
| usb_clk, 60.00 MHz | 81.60 | 79.83 | 82.85 | 80.11 |
| usb_clk_launch, 60.00 MHz | 387.60 | 364.96 | 476.19 | 359.07 |
| hold | no violation reported | no violation reported | no violation reported | no violation reported |
| crossings | 1,963 paths, 0 failed | 1,963, 0 failed | 1,963, 0 failed | 1,963, 0 failed |
| receive delay controls, worst `MOVE` / `DIRECTION` / `LOADN` | 1.99 / 1.98 / 8.01 ns | 1.99 / 1.98 / 6.30 ns | 1.94 / 1.98 / 7.88 ns | 1.99 / 1.98 / 6.52 ns |
| USB phase paths, least setup slack | 1.49 ns | 0.96 ns | 1.47 ns | 1.52 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 517 s heap, 719 s annealing | 473 + 532 s | 339 + 606 s | 331 + 794 s |
| routing | 1,247 s | 1,555 s | 1,024 s | 2,426 s |

Every seed uses 64,181 LUT4 (76.7%), 29,542 flops (35.3%), 147 block RAMs (70.7%), 3 PLLs, 14 DCCs and
175 I/O, with the 14 clocks on global networks 0 to 13 and usb_clk, fast_clk and core_clk on 0 to 2. The
crossings check lists the 120 receive delay controls as their own class on every seed (`delay 120 of
120 delay line controls found`). With the binding, every `MOVE` and `DIRECTION` path is at most 1.99 ns
on every seed, against 3.72 to 5.92 ns in run A.

The worst `fast_clk` path of every seed is the board reset into the host readback's board reset
synchronizer (8.61 to 9.19 ns, one LUT, 7.59 to 8.17 ns of routing); the worst core path of seed 1 runs
from a header FIFO code-word flop through the SECDED decoder into deep engine 0 (17.12 ns, 13.75 ns of
routing). The floorplan manual gives the worst paths of every seed. The budgets of seed 1 give USB
capture setup 2.94 ns and hold 4.58, USB launch setup 0.80 and hold 3.41, SDRAM 1.50, 2.20, 1.40 and
2.10 ns (assumed figures only), RGMII receive 0.18 ns each side at 64 taps with 55 to 70 taps meeting
setup and hold, RGMII transmit skew 0.40 ns and MDIO read hold 46.24 ns. The budgets script's bad inputs
gave 9 passed, 0 failed. The unit picture of seed 1 is `release_1_2_run_d_units.png`, and the placement
picture of seed 1 of run C is `release_1_2_run_c_placed.png`.

| Part | Result |
|---|---|
| CI cases (`tb/run_cases.py`) | 68 passed, 0 failed, among them the three abort cases and the three receive delay cases |
| engine-level check, long count (`make engine-check-long`) | 1,000,000 windows in 20 seeds, 0 mismatched: 400,000 clean, 75,000 aborted at lengths the MAC delivers, 225,000 at lengths it never delivers, 150,000 with single-bit and 150,000 with double-bit errors; 80 s with the build |
| order models (`make model`) | message model 5,883,582 states in 188 s, pipeline model 6,750 states in 1 s, both broken variants caught |
| coverage (`scripts/coverage.py`) | 97.1% of 3,213 RTL lines under every CI case |
| four-state run (`tests/xcheck/run.py`) | 24 passed, 0 failed |
| netlist smoke (`tests/netlist/run.py`) | smoke passed on the synthesized netlist, its broken copy caught, 1,313 s |

The long cases ran side by side with the place and route, at 24 to 38 simulated microseconds per second:

| Case | Frames | Result |
|---|---|---|
| `line_rate_mix_long` | 40,000, stated mix, all ports at line rate, a quarter deep | 0 dropped, 0 PAUSE, latency 43 cycles largest |
| `pool_quarter_deep` | 80,000, a quarter deep with the longest walks | 0 PAUSE, 0 dropped, latency 33 cycles, engines busy 1.781, contexts busy 3.428 |
| `pool_all_deep_64` | 240,000, every frame deep (10-tag stacks, 64 bytes), all ports at line rate, every engine on | 0 PAUSE, 0 dropped, order kept, latency 43 cycles, 0.2381 windows per cycle, contexts busy 5.893 |
| `pool_all_deep_262` | 72,000, every frame deep (60-tag stacks, 262 bytes), all ports at line rate, every engine on | 0 PAUSE, 0 dropped, order kept, latency 33 cycles, 0.0709 windows per cycle, contexts busy 6.550 |
| `pool_deep_pairs` | 768 back-to-back pairs of 61-tag frames | 0 dropped, latency 32 cycles |
| `pool_half_deep` | 40,000 minimum frames, half deep, every engine on | 0 PAUSE, 0 dropped, latency 46 cycles |
| `pool_one_engine` | 16,000 minimum frames, half deep, engines 1 to 3 gated off | 120 PAUSE frames, 2,037 whole frames dropped and counted, 0 mismatches |
| `trace_line_rate` | 100,000 minimum frames on 8 ports | 100,000 records, 0 dropped, latency 24 cycles, record FIFO peak 7, SDRAM write efficiency 84.6%, 4,958,427 SDRAM checks with 0 errors |
| `trace_quarter_second` | 3,000,000 minimum frames on 8 ports, 253.6 ms of simulated traffic | 3,000,000 records stored, 0 dropped, latency 24 cycles, record FIFO peak 7, write efficiency 84.6%, 134,656,362 SDRAM checks with 0 errors, 3,072 records read back and matched, 6,748 s of simulation at 38 microseconds per second |

Every long case gives the latency, PAUSE, drop and occupancy figures of run A, as the parser RTL is the
same. With the new command decision the SDRAM model found no error in either trace case, and the write
efficiency is that of releases 1.0 and 1.1 (84.6%).

## Not checked

The receive delay has run only in simulation. No board, PHY or eye has been measured, and the DELAYF
pulse figures are assumed. Hold slack is not reported on passing paths. Only the flops and LUTs that
drive `MOVE` and `DIRECTION` are bound beside the pins; the rest of each controller is placed by the tool.
The long cases of run C did not run to their end, and run D's placement was compared with run C's by its
reports, not cell by cell.
