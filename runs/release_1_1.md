# Release 1.1

Release 1.1 adds GENEVE with options to the deep engines and the L2 control class to the front lanes,
with the two-tag step that the recomputed pool load called for. Release run C of commit fe9b2aa passed
every part. Run A, of the first release candidate, missed `fast_clk` on the committed seed, and run B was
stopped. All three ran `make release` from a clean clone with `build/` an empty folder on the build
machine (15 cores).

## Release run C, commit fe9b2aa

    release run of fe9b2aabf5929d49ad039cc896b6fca5686487cb, build/ empty
    PASS model: exit code 0, 3.4 min
    PASS four-state: exit code 0, 0.1 min
    PASS cases: exit code 0, 5.0 min
    PASS netlist smoke: exit code 0, 14.6 min
    PASS coverage: exit code 0, 14.9 min
    PASS seeds: exit code 0, 43.0 min
    PASS long cases: exit code 0, 100.6 min
    summary in build/release/summary.txt
    7 passed, 0 failed

The run took 1 h 44 min in all, most of it the quarter-second trace window.

`make seeds` synthesized the design (44,584 LUT4, 3,778 CCU2C, 1,312 TRELLIS_DPR16X4, 29,226
TRELLIS_FF, 147 DP16KD) and placed and routed seeds 1 to 4 side by side with the heap placer and router1.
The synthesis log shows the per-port copies kept:

    kept copies: header FIFO unit bit, 8 copies of 1 bits, 8 flops, 0 bits shared with another port kept
    kept copies: every copy kept
    seeds: committed seed 1 met, 3 of 3 other seeds met, crossings, budgets and bitstream met on every seed

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| fast_clk, 100.00 MHz | 119.47 | 121.11 | 112.88 | 115.04 |
| rgmii_rxc_0 to 7, 125.06 MHz | 147.25 to 180.90 | 144.49 to 187.30 | 169.98 to 188.68 | 160.26 to 185.39 |
| tx_clk, 125.00 MHz | 207.99 | 201.45 | 192.53 | 185.19 |
| u_core.core_clk, 50.00 MHz | 58.18 | 53.97 | 53.56 | 58.11 |
| usb_clk, 60.00 MHz | 71.42 | 72.28 | 65.80 | 76.03 |
| usb_clk_launch, 60.00 MHz | 413.74 | 378.79 | 398.88 | 396.04 |
| hold | no violation reported | no violation reported | no violation reported | no violation reported |
| crossings | 1,809 paths, 0 failed | 1,809, 0 failed | 1,809, 0 failed | 1,809, 0 failed |
| USB phase paths, least setup slack | 1.23 ns | 0.92 ns | 1.42 ns | 1.65 ns |
| USB capture setup margin | 2.93 ns | 2.54 ns | 3.60 ns | 3.36 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 247 s heap, 372 s annealing | 290 + 390 s | 218 + 459 s | 362 + 362 s |
| routing | 1,323 s | 1,310 s | 1,021 s | 1,389 s |

Every seed uses 63,290 LUT4 (75.7%), 29,135 flops (34.8%), 147 block RAMs (70.7%), 3 PLLs, 14 DCCs and
175 I/O, with the 14 clocks on global networks 0 to 13 and usb_clk, fast_clk and core_clk on 0 to 2. The
worst `fast_clk` path of seed 1 is 8.37 ns (2.33 ns logic, 6.04 ns routing) inside the SDRAM controller,
against 10.36 ns in run A. The worst core path of seed 1 is 17.19 ns (2.96 ns logic, 14.23 ns routing),
from a held flag of the rejoin's input buffers through logic named after the rejoin's port 3 store and
an engine's `step_done` to a clock enable of the rejoin's engine buffer (see the floorplan manual).

The budgets of seed 1 give USB capture setup 2.93 ns (3.38 in release 1.0) and hold 4.58, USB launch
setup 0.80 and hold 3.41, SDRAM 1.50, 2.20, 1.40 and 2.10 ns (assumed figures only), RGMII receive 0.18 ns
each side with 64 taps, RGMII transmit skew 0.40 ns and MDIO read hold 46.44 ns. The budgets script's bad
inputs gave 9 passed, 0 failed. The unit picture of seed 1 is `release_1_1_units.png`, and the floorplan
manual describes it.

| Part | Result |
|---|---|
| CI cases (`tb/run_cases.py`) | 60 passed, 0 failed: 53 cases and 7 copies with a broken expectation, a moved edge or a changed log that must fail |
| order models (`make model`) | message model 5,883,582 states in 186 s, pipeline model 6,750 states in under 1 s, both broken variants caught |
| coverage (`scripts/coverage.py`) | 97.0% of 3,160 RTL lines under every CI case |
| four-state run (`tests/xcheck/run.py`) | 24 passed, 0 failed |
| netlist smoke (`tests/netlist/run.py`) | smoke passed on the synthesized netlist, its broken copy caught |

The long cases, on the simulator of `tb/build.sh`, at 45 to 49 simulated microseconds per second:

| Case | Frames | Result |
|---|---|---|
| `line_rate_mix_long` | 40,000, stated mix with GENEVE among the deep kinds and L2 control among the short ones, all ports at line rate, a quarter deep | 0 dropped, 0 PAUSE, latency 43 cycles largest |
| `pool_quarter_deep` | 80,000, every fourth frame deep with 60-tag stacks (262 bytes) and GENEVE with 16 bytes of options and an inner Ethernet of 32 tags (248 bytes), three to one, the short ones at 64 bytes, ports in lockstep | 0 PAUSE, 0 dropped, latency 33 cycles, 0.0377 windows per cycle, engines busy 1.781 in all (1.80 in the specification's table), contexts busy 3.428 |
| `pool_deep_pairs` | 768, back-to-back pairs of 61-tag frames cut at the window end on every port, a quarter deep, ports in lockstep | 0 dropped, latency 32 cycles (101 before the two-tag step) |
| `pool_half_deep` | 40,000 minimum frames, half deep, every engine on | 0 PAUSE, 0 dropped, latency 46 cycles, engines busy 1.787 in all |
| `pool_one_engine` | 16,000 minimum frames, half deep, engines 1 to 3 gated off | 120 PAUSE frames, 2,037 whole frames dropped at admission and counted, 0 mismatches |
| `trace_line_rate` | 100,000 minimum frames on 8 ports | 100,000 records, 0 dropped, record FIFO peak 7, write efficiency 84.6%, 4,956,402 SDRAM checks with 0 errors |
| `trace_quarter_second` | 3,000,000 minimum frames on 8 ports, 252.0 ms of traffic | 3,000,000 records stored, 0 dropped, record FIFO peak 7, write efficiency 84.6%, 134,654,306 SDRAM checks with 0 errors, 3,072 records read back from the start, middle and end and matched, 1 h 34 min of simulation at 44.9 microseconds per second (`verif_trace_quarter_second.md`) |

## Against release 1.0

| Figure | Release 1.0, 637e2bb | Release 1.1, fe9b2aa |
|---|---|---|
| core_clk, four seeds | 57.80, 61.84, 58.06, 61.63 MHz | 58.18, 53.97, 53.56, 58.11 MHz |
| fast_clk, four seeds | 114.34, 110.22, 109.72, 101.02 MHz | 119.47, 121.11, 112.88, 115.04 MHz |
| receive clocks, lowest | 150.83 MHz | 144.49 MHz |
| usb_clk, lowest | 67.40 MHz | 65.80 MHz |
| USB phase paths, least setup slack | 0.60 ns | 0.92 ns |
| LUT4 after packing | 61,972 (74.1%) | 63,290 (75.7%) |
| LUTs and block RAMs, area script | 50,898 and 147 | 52,140 and 147 |
| front lane, deep engine, LUTs each | 1,330 and 2,639 | 1,394 and 2,882 |
| place and route per seed | 36 to 48 min | 28 to 35 min (run A: 31 to 52 min) |
| CI cases | 53 | 60 |
| coverage | 96.6% of 3,117 lines | 97.0% of 3,160 lines |
| `line_rate_mix_long`, largest latency | 46 cycles | 43 cycles |
| pool at a quarter deep, worst case | minimum-size deep kinds: 45 cycles, 0.880 engines | longest walks: 33 cycles, 1.781 engines |
| back-to-back deep pairs, 61 tags | not run | 32 cycles (101 before the two-tag step) |
| `pool_one_engine` | 112 PAUSE, 1,921 counted drops | 120 PAUSE, 2,037 counted drops |
| quarter-second window | 3,000,000 records, 0 dropped | 3,000,000 records, 0 dropped |
| message model | 229 s | 186 s |
| planted faults, active rows caught | 11 of 11 | 14 of 14 |

The core clock lost up to 8.5 MHz on seeds 2 and 3 and keeps at least 3.56 MHz of margin. Their worst
core paths are 18.53 ns inside the statistics block (seed 2) and 18.67 ns from deep engine 0 to the
rejoin's engine buffer (seed 3), with 15.99 and 15.71 ns of routing.

## Release run A, commit 2722c13

`make release` ran from a clean clone of commit 2722c13 with `build/` empty. Every part passed except
`make seeds`, whose committed seed missed `fast_clk`:

    release run of 2722c13391e53160be31f23d6deb9e53741fb2fc, build/ empty
    PASS model: exit code 0, 3.3 min
    PASS four-state: exit code 0, 0.1 min
    PASS cases: exit code 0, 5.4 min
    PASS coverage: exit code 0, 15.0 min
    PASS netlist smoke: exit code 0, 15.1 min
    FAIL seeds: exit code 2, 60.2 min
    PASS long cases: exit code 0, 101.3 min
    6 passed, 1 failed

    seeds: committed seed 1 NOT met, 3 of 3 other seeds met, crossings, budgets and bitstream met on every seed

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| fast_clk, 100.00 MHz | 96.55, missed | 117.61 | 113.20 | 105.08 |
| rgmii_rxc_0 to 7, 125.06 MHz | 160.72 to 189.97 | 143.02 to 181.16 | 158.08 to 190.77 | 158.91 to 186.78 |
| tx_clk, 125.00 MHz | 197.39 | 201.01 | 185.29 | 208.42 |
| u_core.core_clk, 50.00 MHz | 60.15 | 54.31 | 55.44 | 58.99 |
| usb_clk, 60.00 MHz | 78.68 | 76.52 | 72.76 | 79.26 |
| crossings, budgets, bitstream | met | met | met | met |
| placement and routing | 572 + 1,268 s | 602 + 2,390 s | 626 + 1,553 s | 708 + 2,410 s |

Its long cases, on the same RTL as run C apart from the SDRAM controller, all passed (101.3 minutes):
`line_rate_mix_long` 43 cycles, `pool_quarter_deep` 33 cycles with 1.781 engines busy, `pool_deep_pairs`
32 cycles, `pool_half_deep` 46 cycles and no PAUSE, `pool_one_engine` 120 PAUSE frames and 2,037 counted
drops, `trace_line_rate` 100,000 records with none lost, and `trace_quarter_second` 3,000,000 records
with none lost and 134,654,306 SDRAM checks without an error, at 45 simulated microseconds per second.
Its placement picture is `release_1_1_run_a_placed.png`.

Seed 1 missed `fast_clk` by 0.36 ns:

    fmax $glbnet$fast_clk                            96.55 MHz target   100.00 MHz FAIL
    Info: 2.75 ns logic, 7.61 ns routing

The path ran from the record FIFO's output register through the SDRAM controller's look-ahead slot test
and the seven-step priority chain of the command into the write holding register, 11 LUTs between flops,
spread over columns 56 to 70 of rows 2 to 4. Seed 3 had a path of the same kind, 10 LUTs long, at
8.83 ns, and seed 4 of release 1.0 at 9.90 ns, so the path had been at the edge since release 1.0 and the larger placement of
release 1.1 pushed it over. The SDRAM controller was rewritten without a change of function (see
`ooc_sdram_ctrl.md`): the look-ahead slot test from the plan flops and the command as an or of masked
selections, with `keep` on the issue and selection nets. Yosys proved it equivalent to the previous RTL
(522 of 522 cells), and its deepest `fast_clk` path into a fabric flop is 9 LUTs.

## Release run B, commit a63270a

Run B carried the rewrite without the `keep` nets. Its netlist smoke part failed after 7.5 minutes with an
empty Verilator build log while the four seeds and run A's long cases ran beside it, and the same build
passed in 585 s when it was run again alone on the same netlist, so the failure was not traced to the
design. The whole-design synthesis of the same RTL still had a 10-LUT path into the command's output flops, so run
B was stopped after 28 minutes, before any seed had finished, and run C followed with the `keep` nets.


## Not run or not met

The release does not run CI's planted-fault checks, the gate-pass test, the unit benches or the
reference model's unit tests, which CI runs on every landing. No figure of these runs was compared with a
device. Hold slack on passing paths is not available from nextpnr, and the routed RGMII figures are
database defaults (see the known issues of the README). Place and route took up to 52 minutes per seed in
run A, against the 40-minute aim.
