# Release 1.4

Release 1.4 makes every clock gate stop only at an idle point (the port gate with admission stopped at the
receive side and drops counted in counter 23, the rejoin gate with each lane's unsequenced frame, events
qualified at their consumers, 9-bit pending counts for 192 statistics slots), gives the readback's fast side
its own reset synchronizer fed from a usb_clk copy of the board reset, and binds the trace record FIFO's
block RAMs beside the SDRAM pins. Release run F of commit b3daadf is the release run: `make release` from a
clean clone with `build/` an empty folder on the build machine (15 cores). For its first half a CI run, an
earlier place and route and two scratch runs ran beside it, which the cases part did not survive (below).

## Release run F, commit b3daadf

    release run of b3daadf1a4f451e61f4f38701686460caa21f1a8, build/ empty
    PASS model: exit code 0, 3.6 min
    PASS four-state: exit code 0, 0.2 min
    PASS engine check: exit code 0, 1.5 min
    FAIL netlist smoke: exit code 1, 8.3 min
    PASS readback ring: exit code 0, 9.5 min
    FAIL cases: exit code 1, 25.3 min
    PASS coverage: exit code 0, 46.9 min
    FAIL seeds: exit code 2, 92.8 min
    PASS long cases: exit code 0, 172.9 min
    summary in build/release/summary.txt
    6 passed, 3 failed

The run took 2 h 57 min in all (2 h 6 min in run E), most of it the quarter-second trace window, which ran
at 26 us/s against 37 in run E with the other runs beside it.

Three parts failed:

- **netlist smoke**: `netlist error: the testbench reads g_port, u_rejoin, which the netlist run does not
  provide`. The scoreboard reads each lane's gate enable and in-flight count and the rejoin's gate enable
  since release 1.4, and the netlist run kept no such nets. The run now keeps each lane's in-flight count
  through a bound observation module and gives the three names from kept nets (2c8faa7, test files only).
  `python3 tests/netlist/run.py -j 2` from a clean clone of 2c8faa7, whose RTL is b3daadf's: `PASS netlist
  smoke` and its broken copy caught, 1,652 s.
- **cases**: 89 passed, 1 failed, `r10_monitor_band: wall-clock timeout after 300 s`. The load average was
  33 on 15 cores while a clean-clone CI run and a place and route of an earlier commit ran beside the release.
  The cases part was run again alone from a clean clone of b3daadf (`python3 tb/run_cases.py --build
  build/release/cases -j 4`): 90 passed, 0 failed.
- **seeds**: the committed seed and seed 2 met everything. Seed 3 met every clock but two USB phase paths
  failed the crossing check, and seed 4 missed core_clk (below). The unit picture step also failed on every
  seed: `floorplan_png: 1 cells have no unit by name, source or neighbours: led_LUT4_...`. The status LED
  logic now goes with the rest of the design (f11b587), and the pictures were drawn from the
  routed seeds afterwards.

`make seeds` synthesized the design (46,426 LUT4, 3,905 CCU2C, 1,328 TRELLIS_DPR16X4, 30,243 TRELLIS_FF,
147 DP16KD; every kept copy kept, the eight rejoin gate bits among them) and placed and routed seeds 1 to 4
side by side with the heap placer, the binding of the receive delay controls and of the trace FIFO's block
RAMs, and router1. It ended with `seeds: committed seed 1 met, 2 of 3 other seeds met, crossings, budgets and
bitstream NOT met on seed 3`.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 50.17 | 55.32 | 53.97 | **48.20 FAIL** |
| fast_clk, 100.00 MHz | 156.05 | 148.65 | 152.11 | 153.59 |
| rgmii_rxc_0 to 7, 125.06 MHz | 141.24 to 187.06 | 143.80 to 188.64 | 138.56 to 203.96 | 147.10 to 189.18 |
| tx_clk, 125.00 MHz | 204.50 | 197.39 | 207.08 | 204.08 |
| usb_clk, 60.00 MHz | 75.11 | 81.09 | 76.02 | 84.01 |
| usb_clk_launch, 60.00 MHz | 346.86 | 328.41 | 333.11 | 398.72 |
| hold | met | met | met | met |
| crossings | 2,017 paths, 0 failed | 2,017, 0 failed | 2,017, **2 failed** | 2,017, 0 failed |
| receive delay controls, worst `MOVE` or `DIRECTION` / `LOADN` | 1.99 / 6.81 ns | 2.18 / 6.76 ns | 1.99 / 5.52 ns | 2.05 / 7.29 ns |
| USB phase paths, least setup slack | 0.92 ns | 0.91 ns | **-0.29 ns** | 0.87 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 293 s heap, 1,057 s annealing | 291 + 1,358 s | 459 + 1,049 s | 552 + 1,028 s |
| routing | 2,524 s | 3,036 s | 1,741 s | 3,391 s |

Every seed uses 65,606 LUT4 (78.4%), 30,155 flops (36.1%), 147 block RAMs (70.7%), 3 PLLs, 14 DCCs and
175 I/O, with the 14 clocks on global networks 0 to 13 and usb_clk, fast_clk and core_clk on 0 to 2. The
budgets of seed 1 give USB capture setup 3.71 ns and hold 4.58, USB launch setup 0.80 and hold 3.41, and the
SDRAM window 1.50, 2.20, 1.40 and 2.10 ns from assumed part figures. The crossing check found 2,017 paths
(1,963 in run E): the port gate's admission request, its echo and the drop count, and the readback's new
reset synchronizer inputs (170 reset synchronizer inputs against 164).

Worst paths (nextpnr's critical path reports):

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 19.93 ns, lane 0's header words through its walk into the decision's synchronous clear, 24 cells | 18.08 ns, the same on lane 0 | 18.53 ns, the same on lane 1 | 20.74 ns, statistics fold select into the sample register, 14 cells, 17.37 ns routing |
| fast_clk | 6.41 ns, the readback's room flag into the SDRAM command decision | 6.73 ns, trace FIFO block RAM output into its entry register | 6.58 ns, SDRAM controller write flag into the command decision | 6.51 ns, SDRAM controller into `sdram_ras_n` |
| usb_clk | 13.31 ns, opcode into the bridge's transmit state, 15 cells | 12.33 ns, opcode into the crossing's active flag | 13.15 ns, the same | 11.90 ns, opcode into the transmit state |

No reset route is the worst path of fast_clk on any seed any more: fast_clk runs at 148.65 to 156.05 MHz
against 101.02 to 114.97 in run E, and the trace FIFO's block RAMs sit at row 22 beside the SDRAM pins. A
reset route is still the least-slack crossing of the USB phases: the usb reset into the launch-phase flops of
`usb_oe_n` and `usb_wr_n` (their asynchronous reset), which met the 5.0 ns between the phases by 0.87 to 0.92
ns on three seeds and missed it by 0.29 ns on seed 3 (4.54 ns of routing). core_clk lost margin on every seed
against run E (57.51 to 57.95 MHz on three seeds). Its worst path on seeds 1 to 3 is a lane walk whose logic
release 1.4 did not change; the lane gained only its idle, busy and rejoin terms. Seed 4's is the statistics'
fold select, which gained the 9-bit step table: 20.74 ns against 18.69 ns in run E on the same seed.

`make -C flow area` in the run's clean clone after the seeds part: 54,254 LUTs and 147 block RAMs, front lane
1,415 LUTs each (limit 1,463), deep engine 2,878 (limit 2,902); the host bridge, registers and statistics
5,324 LUTs against 4,760 in run E.

The other parts: the message model explored 5,883,582 states in 200 s and the pipeline model 6,750, each
broken variant caught; the four-state run passed 24 of 24; the engine-level check compared 1,000,000 windows
(7 passed, 0 failed); the readback ring bench read the whole 2^22 ring in 1,024 reads, 33,591,722 usb
cycles, 559.873 ms, 59.94 MB/s; line coverage was 97.4% of 3,353 lines.

## Long cases

Every long case passed at full length, twelve side by side:

| Case | Frames | Figure | Wall time |
|---|---|---|---|
| `trace_quarter_second` | 3,000,000 | 252.7 ms of traffic, 3,000,000 records stored and accounted, 0 dropped, largest latency 24 cycles, 3,072 read back and matched | 9,821 s |
| `gate_long_drops` | 66,400 | 637 received, 65,763 dropped while disabled and counted exactly | 2,361 s |
| `gate_port_down` | 411 | 158 dropped while disabled after the clock returned | 329 s |
| `trace_line_rate` | 100,000 | 0 dropped, largest latency 24 cycles, record FIFO peak 7, SDRAM write efficiency 84.6% | 781 s |
| `line_rate_mix_long` | 40,000 | largest latency 43 cycles, 0 PAUSE, 0 dropped | 1,427 s |
| `pool_all_deep_64` | 240,000 | 0 PAUSE, 0 dropped, 43 cycles, 5.893 contexts busy | 1,444 s |
| `pool_all_deep_262` | 72,000 | 0 PAUSE, 0 dropped, 33 cycles, 6.550 contexts busy | 1,440 s |
| `pool_quarter_deep` | 80,000 | 0 PAUSE, 0 dropped, 33 cycles, engines busy 1.781 | 976 s |
| `pool_half_deep` | 40,000 | 0 dropped, 46 cycles | 346 s |
| `pool_one_engine` | 16,000 | 120 PAUSE frames, 2,037 whole frames dropped and counted, 0 mismatches | 419 s |
| `pool_deep_pairs` | 768 | 32 cycles | 36 s |
| `readback_full_ring` | 64 | 64 reads of 2,097,280 bytes of a 2^18 ring, each within 32,781 usb cycles, 59.9 MB/s | 2,044 s |

## Against release 1.3

| Figure | Release 1.3 run E, a86971e | Release 1.4 run F, b3daadf |
|---|---|---|
| core_clk, four seeds | 57.51, 57.95, 57.75, 53.53 MHz | 50.17, 55.32, 53.97, 48.20 MHz |
| fast_clk, four seeds | 108.75, 101.02, 114.86, 114.97 MHz | 156.05, 148.65, 152.11, 153.59 MHz |
| fast_clk worst path | board reset into the readback's synchronizer (seeds 1 to 3) | SDRAM controller logic or the trace FIFO's read (every seed) |
| receive clocks, lowest | 130.91 MHz | 138.56 MHz |
| usb_clk, lowest | 75.51 MHz | 75.11 MHz |
| USB phase paths, least setup slack | 1.34 ns | -0.29 ns (seed 3), 0.87 ns on the others |
| crossing paths | 1,963 | 2,017 |
| LUT4 after packing | 64,466 (77.1%) | 65,606 (78.4%) |
| LUTs and block RAMs, area script | 53,204 and 147 | 54,254 and 147 |
| front lane, deep engine, LUTs each | 1,394 and 2,878 | 1,415 and 2,878 |
| place and route per seed | 36 to 41 min | 47 to 83 min, with other runs beside it |
| coverage | 97.3% of 3,271 lines | 97.4% of 3,353 lines |
| message model | 171 s | 200 s |
| whole ring on the readback bench | 559.87 ms (outside the release) | 559.87 ms, part of the release |
| port gate | stops at once: held pulses, lost credits, uncounted losses | stops at an idle point, drops counted (`verif_gates.md`) |
| rejoin gate | stops at once, never run | stops when no lane holds an unsequenced frame |
| planted faults, active rows caught | 30 of 30 | 37 of 37 (m028, m030, m038, m040, m044 equivalent), CI |

## CI

Clean-clone runs of `.ci/run` with an empty `HOME` on the build machine:

| Commit | Beside | Wall time | Result |
|---|---|---|---|
| 10cc142 | release run F's first hour, another place and route | stopped in the planted faults | every stage up to packing passed, flow scripts failed on the kept-copies test netlist (fixed in c3aa5f1) |
| b5a1444 | the last long case of run F, one core | 1,347 s | 881 passed, 0 failed; planted faults 809 s, testbench 468 s |
| d4e174f | the last long case of run F, one core | 1,134 s | 881 passed, 0 failed; planted faults 687 s beside the end of the testbench (531 s) |

The planted-fault stage grew with the ten release 1.4 rows and the gate cases and benches that they run. Its
rows took 4,306 s over seven workers, so it was shortened by running the baseline's testbench cases once
together and the unit benches side by side (289b8af), by running a row's unit bench before its testbench
cases (d4e174f), and by starting the stage as soon as synthesis has written its netlist (d4e174f).

## Not met or not checked

The make target failed: its netlist smoke part on a harness gap fixed in test files afterwards and passed on
2c8faa7, its cases part on one wall-clock time-out under a load average of 33, passed when run again alone,
and its seeds part on seed 3's USB phase paths and seed 4's core_clk. Every release 1.3 target was met on the
committed seed and on seed 2; seed 3 met every clock with a crossing failure and seed 4 missed core_clk by
1.80 MHz. The reset of the USB launch-phase flops, the last reset route among the worst paths, was not given a
local synchronizer before this run. The statistics' fold path lost 2 ns to the 9-bit step table. No case at
the pins sends a PAUSE frame at a gate's last edge (README known issue 26).
