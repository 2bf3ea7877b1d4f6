# Release 1.0

`make release` ran from a clean clone of commit 637e2bb with `build/` an empty folder, on the build
machine (15 cores, shared with nothing else but this run's own parts). `scripts/release.py` checked that
the checkout matched the commit and that `build/` was empty, ran the order models beside synthesis, and
then every other part side by side: the four seeds with crossings, budgets, bitstreams and unit pictures,
every CI case, the six long cases, coverage, the four-state run and the netlist smoke case.

    release run of 637e2bb5346d6f473bcde1ee25bd5b38aa960990, build/ empty
    PASS model: exit code 0, 4.3 min
    PASS four-state: exit code 0, 0.2 min
    PASS cases: exit code 0, 8.3 min
    PASS netlist smoke: exit code 0, 21.8 min
    PASS coverage: exit code 0, 22.2 min
    PASS seeds: exit code 0, 60.4 min
    PASS long cases: exit code 0, 134.2 min
    summary in build/release/summary.txt
    7 passed, 0 failed

The run took 2 h 18 min in all, most of it the quarter-second trace window.

## Place and route

`make seeds` synthesized the design (43,504 LUT4, 3,697 CCU2C, 1,312 TRELLIS_DPR16X4, 28,778
TRELLIS_FF, 147 DP16KD) and placed and routed seeds 1 to 4 side by side with the heap placer and router1.

    seeds: committed seed 1 met, 3 of 3 other seeds met, crossings, budgets and bitstream met on every seed

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| fast_clk, 100.00 MHz | 114.34 | 110.22 | 109.72 | 101.02 |
| rgmii_rxc_0 to 7, 125.06 MHz | 151.42 to 181.46 | 162.18 to 176.03 | 154.75 to 190.08 | 150.83 to 192.68 |
| tx_clk, 125.00 MHz | 176.93 | 204.71 | 193.27 | 202.55 |
| u_core.core_clk, 50.00 MHz | 57.80 | 61.84 | 58.06 | 61.63 |
| usb_clk, 60.00 MHz | 82.06 | 74.65 | 75.83 | 67.40 |
| usb_clk_launch, 60.00 MHz | 430.11 | 365.23 | 446.23 | 332.45 |
| hold | no violation reported | no violation reported | no violation reported | no violation reported |
| crossings | 1,809 paths, 0 failed | 1,809, 0 failed | 1,809, 0 failed | 1,809, 0 failed |
| USB phase paths, least setup slack | 0.99 ns | 1.23 ns | 1.23 ns | 0.60 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 386 s heap, 652 s annealing | 321 + 587 s | 319 + 582 s | 261 + 624 s |
| routing | 1,867 s | 1,245 s | 1,786 s | 1,641 s |

Every seed uses 61,972 LUT4 (74.1%), 28,687 flops (34.3%), 147 block RAMs (70.7%), 3 PLLs, 14 DCCs and
175 I/O (47.9%), with the 14 clocks on global networks 0 to 13 and no fault. The core clock gained 3.9 to
7.7 MHz over run B of the complete design (53.9 to 58.1 MHz): the eight per-port copies of the PAUSE and
MAC address settings are now kept, and the worst core path of seed 1 (17.30 ns, 13.23 ns of routing) lies
inside deep engine 2 (see the floorplan manual). fast_clk on seed 4 has the least margin of any clock,
1.0%.

The budgets of seed 1 (`flow/budgets.py`, assumed figures marked in the clock and reset plan):

| Budget | Margins, ns |
|---|---|
| USB capture | setup 3.38, hold 4.58 (setup 3.00 to 4.07 across the seeds) |
| USB launch | setup 0.80, hold 3.41 |
| SDRAM | write setup 1.50, write hold 2.20, read setup 1.40, read hold 2.10 |
| RGMII receive, every port, 64 taps | setup 0.18, hold 0.18 (55 to 70 taps meet both) |
| RGMII transmit, every port | skew 0.40 against 0.5 |
| MDIO, both masters | period 79.95, high and low 76.98, read setup 129.18, read hold 46.20 |

The budgets script's bad inputs (`make -C flow test-budgets`, on an excerpt of seed 1 made by the
target) gave 9 passed, 0 failed, among them the former 80-tap setting failing setup by 0.30 ns.
`ecppack` packed every seed's configuration without compression. The unit picture of seed 1 is
`release_1_0_units.png`.

## Simulation

| Part | Result |
|---|---|
| CI cases (`tb/run_cases.py`) | 53 passed, 0 failed: 46 cases and 7 copies with a broken expectation, a moved edge or a changed log that must fail |
| order models (`make model`) | message model 5,883,582 states in 229 s, pipeline model 6,750 states in 1 s, both broken variants caught |
| coverage (`scripts/coverage.py`) | 96.6% of 3,117 RTL lines under every CI case |
| four-state run (`tests/xcheck/run.py`) | 24 passed, 0 failed |
| netlist smoke (`tests/netlist/run.py`) | smoke passed on the synthesized netlist, its broken copy caught |

The long cases, on the simulator of `tb/build.sh`, at 28 to 30 simulated microseconds per second:

| Case | Frames | Result |
|---|---|---|
| `line_rate_mix_long` | 40,000, stated mix, all ports at line rate, a quarter deep | 0 dropped, 0 PAUSE, latency 46 cycles largest |
| `trace_line_rate` | 100,000 minimum frames on 8 ports | 100,000 records, 0 dropped, record FIFO peak 7, write efficiency 84.6%, 4,956,402 SDRAM checks with 0 errors |
| `pool_quarter_deep` | 80,000 minimum frames, every fourth deep, ports in lockstep | 0 PAUSE, 0 dropped, latency 45 cycles, 0.0595 windows per cycle, engines busy 0.880 in all |
| `pool_half_deep` | 40,000 minimum frames, half deep, every engine on | 0 PAUSE, 0 dropped, latency 46 cycles, engines busy 1.761 in all |
| `pool_one_engine` | 16,000 minimum frames, half deep, engines 1 to 3 gated off | 112 PAUSE frames, 1,921 whole frames dropped at admission and counted, 0 mismatches |
| `trace_quarter_second` | 3,000,000 minimum frames on 8 ports, 252.0 ms of traffic | 3,000,000 records stored, 0 dropped, record FIFO peak 7, write efficiency 84.6%, 134,654,306 SDRAM checks with 0 errors, 3,072 records read back from the start, middle and end and matched; the full ring holds 352 ms at this rate (`verif_trace_quarter_second.md`) |

Commits after 637e2bb add only run records, documents and the floorplan script's seed comparison
(`--compare`), which drew the floorplan manual's tables from this run's routed seeds. The RTL, the
testbench, the cases and the flow are those of 637e2bb.

## Not run or not met

The release does not run CI's planted-fault checks, the gate-pass test, the unit benches or the
reference model's unit tests, which CI runs on every landing. No figure of this run was compared with a
device. Hold slack on passing paths is not available from nextpnr, and the routed RGMII figures are
database defaults (see the known issues of the README).
