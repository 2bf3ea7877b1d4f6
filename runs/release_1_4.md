# Release 1.4

Release 1.4 makes every clock gate stop only at an idle point (the port gate with admission stopped at the
receive side and drops counted in counter 23, the rejoin gate with each lane's unsequenced frame, events
qualified at their consumers, 9-bit pending counts for 192 statistics slots), gives the readback's fast side
its own reset synchronizer fed from a usb_clk copy of the board reset, and binds the trace record FIFO's
block RAMs beside the SDRAM pins. After its first sign-off with release run H of commit 3c8ba60, two defects
of that RTL were mended: the core and usb domains left reset before PLL B and PLL C had locked, and a core
reset cut an MDC high phase short. Release run J of commit f7d5ace signs off the mended RTL: `make release`
from a clean clone with `build/` an empty folder on the build machine (15 cores). Layout run I of the first
version of the mend, run H, and the failed runs F and G are recorded below it.

## Release run J, commit f7d5ace

Against run H the resets on PLL B and PLL C outputs wait for lock, the MDIO frame logic is on the board reset,
and the testbench, netlist check and documents of the mend are in (see The mend after run H below). The run was
started from a clean clone with `build/` an empty folder while layout run I still routed its seeds 1 and 2 and
a CI run (d6c9107) was in its last minutes; run I's two seeds were stopped 45 minutes later. It took 2 h 39 min
(158.8 min), the quarter-second window last at 29 us/s.

    release run of f7d5aceb07006e073ffdf8497eed0e6ae194b118, build/ empty
    PASS model: exit code 0, 4.8 min
    PASS four-state: exit code 0, 0.4 min
    PASS engine check: exit code 0, 2.4 min
    PASS readback ring: exit code 0, 9.5 min
    PASS cases: exit code 0, 21.8 min
    PASS netlist smoke: exit code 0, 26.0 min
    PASS coverage: exit code 0, 42.7 min
    PASS seeds: exit code 0, 86.2 min
    PASS long cases: exit code 0, 154.1 min
    summary in build/release/summary.txt
    9 passed, 0 failed

`make seeds` synthesized the design (46,410 LUT4, 30,285 TRELLIS_FF, 1,328 TRELLIS_DPR16X4, 147 DP16KD); the
kept-copies check found every copy kept, and the new lock check passed (`every reset on a PLL clock is held by
its LOCK, 7861 flops on 3 PLLs`: PLL B 6,857, PLL A 417 and 330, PLL C 234 and 23). It ended with `seeds:
committed seed 1 met, 2 of 3 other seeds met, crossings, budgets and bitstream met on every seed`, and the
budgets script's bad-input cases passed on the committed seed (9 passed, 0 failed).

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 51.54 | **49.74 FAIL** | 52.38 | 52.11 |
| fast_clk, 100.00 MHz | 140.55 | 142.53 | 148.61 | 155.42 |
| rgmii_rxc_0 to 7, 125.06 MHz | 174.13 to 206.95 | 190.80 to 205.38 | 188.11 to 208.16 | 182.98 to 205.09 |
| tx_clk, 125.00 MHz | 195.05 | 186.36 | 200.80 | 198.53 |
| usb_clk, 60.00 MHz | 79.70 | 76.79 | 70.37 | 77.48 |
| usb_clk_launch, 60.00 MHz | 393.08 | 327.12 | 422.12 | 377.93 |
| hold | met | met | met | met |
| crossings | 2,019 paths, 0 failed | 2,019, 0 failed | 2,019, 0 failed | 2,019, 0 failed |
| receive delay controls, worst `MOVE` or `DIRECTION` / `LOADN` | 1.99 / 6.56 ns | 1.99 / 6.80 ns | 1.99 / 6.72 ns | 1.98 / 6.44 ns |
| USB phase paths, least setup slack | 3.02 ns | 3.06 ns | 2.72 ns | 3.01 ns |
| launch flops' reset release, arrival (21.67 ns, one launch edge later) | 2.01 to 2.03 ns | 1.60 to 1.87 ns | 1.95 to 2.14 ns | 1.64 to 1.66 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 515 s heap, 840 s annealing | 505 + 761 s | 502 + 864 s | 318 + 936 s |
| routing | 2,843 s | 3,174 s | 2,152 s | 2,355 s |

Every seed uses 65,394 LUT4 (78.2%), 30,189 flops (36.1%), 1,328 LUT RAM slices, 147 block RAMs (70.7%), 3 PLLs,
14 DCCs and 175 I/O, with the 14 clocks on global networks 0 to 13 and usb_clk, fast_clk and core_clk on 0 to 2.
The budgets of seed 1 give USB capture setup 3.86 ns and hold 4.58 (`t_ref` 0.97 to 1.14 ns, `usb_d` routes
0.68 to 1.16 ns), USB launch setup 0.80 and hold 3.41, the SDRAM window 1.50, 2.20, 1.40 and 2.10 ns from
assumed part figures, 0.18 ns of RGMII receive setup and hold at 64 taps on every port, and MDC high and low
times with 76.98 ns of margin. The eleven usb pad registers' reset now passes one LUT with PLL C's lock and
arrives within 5.55 ns against the 10.0 ns `fast_clk` bound.

Worst paths (nextpnr's critical path reports after routing):

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 19.40 ns, lane 7's header words through its walk into the synchronous clear of `decided_flags`, 23 cells, 14.70 ns routing | 20.10 ns, the same on lane 7, 22 cells, 15.61 ns routing | 19.09 ns, the same on lane 0 | 19.19 ns, the same on lane 7 |
| fast_clk | 7.12 ns, SDRAM controller write index into the readback room register | 7.02 ns, SDRAM controller candidate index into the readback room register | 6.73 ns, the trace FIFO's block RAM read into its entry register | 6.44 ns, SDRAM controller write valid into the readback room register |
| receive, lowest | rgmii_rxc_1, 5.74 ns, pin into `line_sfd` | rgmii_rxc_6 at 190.80 MHz | rgmii_rxc_7 at 188.11 MHz | rgmii_rxc_1, 5.46 ns, pin into `line_sfd` |
| usb_clk | 12.55 ns, the bridge's opcode through 16 logic cells into a bridge register, 8.76 ns routing | 13.02 ns, the same | 14.21 ns, the same, 10.42 ns routing | 12.91 ns, the same |

core_clk's worst path is the lane walk of run H on every seed, logic that the mend did not touch, with 14.5 to
15.6 ns of routing; seed 2 misses by 0.10 ns and seed 1 keeps 0.60 ns. Yosys names the usb_clk endpoint and the
LUTs before it after the lock AND gate of the core reset synchronizer that the register feeds, so the names
read `core_clk_locked_LUT4_...`; the path starts at the bridge's opcode register, as in run H. The layout ran
beside run I's two seeds for its first 45 minutes and beside the other release parts throughout, and its
routing took 2,152 to 3,174 s against 1,558 to 2,561 s in run H.

`make -C flow area` in the run's clean clone after the seeds part (28 s): 54,042 LUTs and 147 block RAMs,
front lane 1,403 LUTs each (11,224 for eight, limit 1,463), deep engine 2,878 (limit 2,902), MAC 1,303 each,
host bridge, registers and statistics 5,348.

The other parts: the message model explored 5,883,582 states in 258 s (186 s in run H, alone) and the pipeline
model 6,750, each broken variant caught; the four-state run passed 24 of 24; the engine-level check compared
1,000,000 windows (7 passed, 0 failed); the readback ring bench read the whole 2^22 ring in 1,024 reads,
33,591,722 usb cycles, 559.873 ms, 59.94 MB/s; the cases part passed 92 of 92, `mdio_core_reset` and
`usb_late_lock` among them; the netlist smoke case and its broken copy passed (2 passed, 0 failed, 1,560 s);
line coverage was 97.4% of 3,387 lines. The coverage part ran `usb_late_lock` without its `+pll_unlocked_run`
option, because `scripts/coverage.py` passed no case options then; it does since the commit after the run.

Long cases of run J, side by side, every one at full length:

| Case | Frames | Figure | Wall time |
|---|---|---|---|
| `trace_quarter_second` | 3,000,000 | 252.7 ms of traffic, 3,000,000 records stored and accounted, 0 dropped, largest latency 24 cycles, record FIFO peak 7, 3,072 read back and matched | 8,634 s |
| `gate_long_drops` | 66,400 | 637 received, 65,763 dropped while disabled and counted exactly | 1,983 s |
| `gate_port_down` | 411 | 158 dropped while disabled after the clock returned | 239 s |
| `trace_line_rate` | 100,000 | 0 dropped, largest latency 24 cycles, record FIFO peak 7, SDRAM write efficiency 84.6% | 632 s |
| `line_rate_mix_long` | 40,000 | largest latency 43 cycles, 0 PAUSE, 0 dropped | 1,122 s |
| `pool_all_deep_64` | 240,000 | 0 PAUSE, 0 dropped, 43 cycles, 5.893 contexts busy | 1,136 s |
| `pool_all_deep_262` | 72,000 | 0 PAUSE, 0 dropped, 33 cycles, 6.550 contexts busy | 1,098 s |
| `pool_quarter_deep` | 80,000 | 0 PAUSE, 0 dropped, 33 cycles, engines busy 1.781 | 708 s |
| `pool_half_deep` | 40,000 | 0 dropped, 46 cycles | 297 s |
| `pool_one_engine` | 16,000 | 120 PAUSE frames, 2,037 whole frames dropped and counted, 0 mismatches | 308 s |
| `pool_deep_pairs` | 768 | 32 cycles | 45 s |
| `readback_full_ring` | 64 | 64 reads of 2,097,280 bytes of a 2^18 ring, each within 32,781 usb cycles, 59.9 MB/s | 1,766 s |

## The mend after run H

Resets held by lock (fdaccf1). PLL B's outputs and PLL C's are not defined until LOCK rises, but run H's RTL
released `core_rst_n` two `core_clk` edges after the filtered board reset let PLL B start, and the usb domain
two `usb_clk` edges after it, locked or not. The clock divider cell now has a `locked` output (PLL B's LOCK in
the ECP5 mapping, the cell's own reset in the generic one) and PLL C's LOCK enters the core as
`usb_clk_locked`. Each is ANDed into the input of every reset synchronizer on its clock (`core_rst_n`, a new
board-only `board_core_rst_n`, the usb reset, the reset controller's and the host bridge's usb_clk copies of
the board reset, `fpga_top`'s receive delay reset, and the trace FIFO's fast-reset detector through
`board_core_rst_n`) and into the reset of the usb launch pad registers. A loss of lock asserts them again.

MDIO frames whole through a core reset (d6c9107). `mdio_master` cleared `mdc` in the core reset's
asynchronous branch, so a core reset during a high phase cut it short (101 to 121 ns at the PHY models in
`mdio_core_reset` on d8b520a). The first mend (fdaccf1) kept `mdc` and its phase count on the board reset and
let the level in progress end, but still abandoned the frame on the pins. With cuts after the preamble the PHY
model then failed on that version too: a PHY left inside a cut frame takes the next preamble for its rest, so
the master drove a read's turnaround bit, the PHY answered into the next preamble (bus contention), a write
turnaround was not 10, and the next preambles were 9 and 12 bits long. On d8b520a the same cuts made the PHY
complete two cut writes with ones as data (0xFFFF and 0xC3FF read back). The frame logic is therefore reset by
the board reset alone, the frame runs to its end, and the core reset only drops its result.

| Check | d8b520a (run H's RTL and documents) | f7d5ace |
|---|---|---|
| `flow/lock_resets.py` on the synthesized netlist | fails: PLL B and PLL C LOCK unconnected, 7,109 of 7,856 reset flops on PLL outputs not held | 7,866 of 7,866 held |
| `usb_late_lock` (`+pll_unlocked_run`, `usb_clkout` 20 us late and stopped 8 us) | fails: 1,417 lock checker errors, OE# low and RD# toggling before lock, 4 setup errors at the chip, 68 of 266 response bytes | passes |
| `mdio_core_reset` (four core resets cutting frames 2.3 to 27.5 us in) | fails: MDC high for 101 to 121 ns, 12 PHY model errors, 7 host mismatches | passes, 0 errors in 8,653 MDIO checks |
| `tests/units/mdio_reset` | 3 passed, 5 failed (old master as the DUT) | 16 passed, 0 failed |

## Layout run I, commit fdaccf1

`make seeds` from a clean clone of fdaccf1, the lock mend with the first MDIO version, started at once to see
whether the lock gating moved any clock. It ran beside CI, the testbench work and, for its last hour, release
run J, and seeds 1 and 2 were stopped after 86 minutes, still routing, to give run J the machine. Seeds 3 and 4
met every clock, and the crossing check passed on both (2,019 paths, 0 failed, two more reset synchronizer
inputs than run H for `board_core_rst_n`; the eleven usb pad resets now pass one LUT with PLL C's lock and
arrive within 5.55 ns against 10.0).

| | seed 3 | seed 4 |
|---|---|---|
| core_clk, 50.00 MHz | 53.25 | 53.44 |
| fast_clk, 100.00 MHz | 144.05 | 149.08 |
| receive clocks, 125.06 MHz | 186.92 to 198.06 | 177.97 to 202.88 |
| tx_clk, 125.00 MHz | 209.03 | 207.38 |
| usb_clk, 60.00 MHz | 79.82 | 78.44 |
| routing, with other runs beside it | 3,948 s | 3,314 s |

## Release run H, commit 3c8ba60

Against run G the MAC receive side's frame control reads its own kept copy of the data valid and a registered
`word_last` flag (782a3bc), and the kept-copies check covers the new copy (3c8ba60). The first start of the run
stopped at once in its model part, `make[2]: rumur: No such file or directory`, because the build machine had
been replaced and the Murphi compiler is a Debian package that `.ci/run` does not install (the order models run
outside CI). After `apt-get install rumur` the run was started again from a new clean clone.

    release run of 3c8ba608ab62fef5a4c9bab33fcc87dd393332fc, build/ empty
    PASS model: exit code 0, 3.4 min
    PASS four-state: exit code 0, 0.1 min
    PASS engine check: exit code 0, 1.0 min
    PASS readback ring: exit code 0, 5.8 min
    PASS cases: exit code 0, 13.2 min
    PASS netlist smoke: exit code 0, 17.1 min
    PASS coverage: exit code 0, 27.7 min
    PASS seeds: exit code 0, 63.3 min
    PASS long cases: exit code 0, 128.9 min
    summary in build/release/summary.txt
    9 passed, 0 failed

`make seeds` synthesized the design (46,430 LUT4, 3,901 CCU2C, 1,328 TRELLIS_DPR16X4, 30,275 TRELLIS_FF, 147
DP16KD; the kept-copies check found 16 flops for the 16 data-valid nets of the eight ports) and placed and
routed seeds 1 to 4 side by side. It ended with `seeds: committed seed 1 met, 3 of 3 other seeds met,
crossings, budgets and bitstream met on every seed`, and the budgets script's bad-input cases passed on the
committed seed (9 passed, 0 failed).

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 54.15 | 55.07 | 52.76 | 55.10 |
| fast_clk, 100.00 MHz | 148.21 | 148.65 | 150.90 | 133.73 |
| rgmii_rxc_0 to 7, 125.06 MHz | 172.18 to 205.21 | 174.40 to 206.53 | 184.33 to 203.09 | 177.78 to 206.10 |
| rgmii_rxc_1, 125.06 MHz | 182.48 | 174.40 | 188.71 | 177.78 |
| tx_clk, 125.00 MHz | 201.25 | 186.92 | 191.98 | 202.59 |
| usb_clk, 60.00 MHz | 78.99 | 77.34 | 76.96 | 84.90 |
| usb_clk_launch, 60.00 MHz | 360.62 | 461.04 | 359.32 | 378.21 |
| hold | met | met | met | met |
| crossings | 2,017 paths, 0 failed | 2,017, 0 failed | 2,017, 0 failed | 2,017, 0 failed |
| receive delay controls, worst `MOVE` or `DIRECTION` / `LOADN` | 1.99 / 7.54 ns | 2.19 / 6.50 ns | 1.99 / 7.30 ns | 1.94 / 7.39 ns |
| USB phase paths, least setup slack | 2.80 ns | 3.00 ns | 3.20 ns | 3.21 ns |
| launch flops' reset release, arrival (5.0 ns between the phases, 21.67 ns one launch edge later) | 3.23 ns | 4.01 ns | 2.82 ns | 3.49 ns |
| budgets (USB, SDRAM, RGMII receive and transmit, MDIO) | met | met | met | met |
| bitstream | 2,268,471 bytes | 2,268,471 | 2,268,471 | 2,268,471 |
| placement | 273 s heap, 687 s annealing | 230 + 526 s | 319 + 438 s | 304 + 427 s |
| routing | 1,653 s | 1,558 s | 2,397 s | 2,561 s |

Every seed uses 65,592 LUT4 (78.4%), 30,184 flops (36.1%), 1,328 LUT RAM slices, 147 block RAMs (70.7%), 3 PLLs,
14 DCCs and 175 I/O, with the 14 clocks on global networks 0 to 13 and usb_clk, fast_clk and core_clk on 0 to 2.
The budgets of seed 1 give USB capture setup 3.92 ns and hold 4.58, USB launch setup 0.80 and hold 3.41, the
SDRAM window 1.50, 2.20, 1.40 and 2.10 ns from assumed part figures, and 0.18 ns of RGMII receive setup and
hold at 64 taps on every port. Every launch-flop reset release would also have met the 5.0 ns between the
phases (2.82 to 4.01 ns arrival), so the one-launch-edge rule of the crossing check decided no seed of this run.

Worst paths (nextpnr's critical path reports after routing):

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 18.47 ns, lane 0's header words through its walk into the decision's `decided_flags` clear, 23 cells, 14.12 ns routing | 18.16 ns, the same on lane 6 | 18.95 ns, the same on lane 1 | 18.15 ns, the same on lane 6 |
| fast_clk | 6.75 ns, the trace FIFO's fetch pointer into its block RAM's clock enable | 6.73 ns, SDRAM controller entry valid into `sdram_cs_n` | 6.63 ns, SDRAM controller command into the readback room enable | 7.48 ns, SDRAM controller command logic, 5.98 ns routing |
| receive, lowest | rgmii_rxc_3, 5.81 ns, pin into `line_sfd` | rgmii_rxc_1, 5.73 ns, pin into `line_sfd` | rgmii_rxc_7 at 184.33 MHz | rgmii_rxc_1, 5.62 ns, pin into `line_preamble` |
| usb_clk | 12.66 ns, the bridge's opcode through 14 cells, 9.29 ns routing | 12.93 ns, the same | 12.99 ns, the same | 11.78 ns, opcode into the clock enable of a bridge flop |

The receive clocks' lowest figure rose from 119.79 MHz (run G) and 138.56 MHz (run F) to 172.18 MHz, and port
1's worst path on seeds 1, 2 and 4 is now the sfd or preamble compare from the input register into the fabric
(four cells), no longer the frame control. No reset route is the worst path of any clock on any seed. core_clk's
worst path on every seed is a lane walk into the decision register's clear of its flags, with 14 ns of routing,
and seed 3 keeps the least margin (52.76 MHz, 1.05 ns).

`make -C flow area` in the run's clean clone after the seeds part (25 s): 54,232 LUTs and 147 block RAMs,
front lane 1,403 LUTs each (11,224 for eight, limit 1,463), deep engine 2,878 (limit 2,902), MAC 1,303 each
(10,424 for eight, 10,544 in run F), host bridge, registers and statistics 5,349.

The other parts: the message model explored 5,883,582 states in 186 s and the pipeline model 6,750, each broken
variant caught; the four-state run passed 24 of 24; the engine-level check compared 1,000,000 windows (7
passed, 0 failed); the readback ring bench read the whole 2^22 ring in 1,024 reads, 33,591,722 usb cycles,
559.873 ms, 59.94 MB/s; the cases part passed 90 of 90; the netlist smoke case and its broken copy passed (2
passed, 0 failed, 1,028 s); line coverage was 97.4% of 3,380 lines.

## Long cases of run H

Every long case passed at full length, twelve side by side; the quarter-second window ran at 34 us/s, the
others at 24 to 33 us/s:

| Case | Frames | Figure | Wall time |
|---|---|---|---|
| `trace_quarter_second` | 3,000,000 | 252.7 ms of traffic, 3,000,000 records stored and accounted, 0 dropped, largest latency 24 cycles, record FIFO peak 7, 3,072 read back and matched | 7,347 s |
| `gate_long_drops` | 66,400 | 637 received, 65,763 dropped while disabled and counted exactly | 1,375 s |
| `gate_port_down` | 411 | 158 dropped while disabled after the clock returned | 141 s |
| `trace_line_rate` | 100,000 | 0 dropped, largest latency 24 cycles, record FIFO peak 7, SDRAM write efficiency 84.6% | 377 s |
| `line_rate_mix_long` | 40,000 | largest latency 43 cycles, 0 PAUSE, 0 dropped | 673 s |
| `pool_all_deep_64` | 240,000 | 0 PAUSE, 0 dropped, 43 cycles, 5.893 contexts busy | 712 s |
| `pool_all_deep_262` | 72,000 | 0 PAUSE, 0 dropped, 33 cycles, 6.550 contexts busy | 699 s |
| `pool_quarter_deep` | 80,000 | 0 PAUSE, 0 dropped, 33 cycles, engines busy 1.781 | 421 s |
| `pool_half_deep` | 40,000 | 0 dropped, 46 cycles | 174 s |
| `pool_one_engine` | 16,000 | 120 PAUSE frames, 2,037 whole frames dropped and counted, 0 mismatches | 180 s |
| `pool_deep_pairs` | 768 | 32 cycles | 19 s |
| `readback_full_ring` | 64 | 64 reads of 2,097,280 bytes of a 2^18 ring, each within 32,781 usb cycles, 59.9 MB/s | 1,143 s |

## Against release 1.3

| Figure | Release 1.3 run E, a86971e | Release 1.4 run F, b3daadf | Release 1.4 run H, 3c8ba60 |
|---|---|---|---|
| core_clk, four seeds | 57.51, 57.95, 57.75, 53.53 MHz | 50.17, 55.32, 53.97, 48.20 MHz | 54.15, 55.07, 52.76, 55.10 MHz |
| fast_clk, four seeds | 108.75, 101.02, 114.86, 114.97 MHz | 156.05, 148.65, 152.11, 153.59 MHz | 148.21, 148.65, 150.90, 133.73 MHz |
| fast_clk worst path | board reset into the readback's synchronizer (seeds 1 to 3) | SDRAM controller logic or the trace FIFO's read (every seed) | SDRAM controller logic or the trace FIFO's read (every seed) |
| receive clocks, lowest | 130.91 MHz | 138.56 MHz | 172.18 MHz |
| usb_clk, lowest | 75.51 MHz | 75.11 MHz | 76.96 MHz |
| USB phase paths, least setup slack | 1.34 ns | -0.29 ns (seed 3), 0.87 ns on the others | 2.80 ns |
| crossing paths | 1,963 | 2,017 | 2,017 |
| LUT4 after packing | 64,466 (77.1%) | 65,606 (78.4%) | 65,592 (78.4%) |
| LUTs and block RAMs, area script | 53,204 and 147 | 54,254 and 147 | 54,232 and 147 |
| front lane, deep engine, LUTs each | 1,394 and 2,878 | 1,415 and 2,878 | 1,403 and 2,878 |
| place and route per seed | 36 to 41 min | 47 to 83 min, with other runs beside it | 39 to 55 min |
| coverage | 97.3% of 3,271 lines | 97.4% of 3,353 lines | 97.4% of 3,380 lines |
| message model | 171 s | 200 s | 186 s |
| whole ring on the readback bench | 559.87 ms (outside the release) | 559.87 ms, part of the release | 559.87 ms, part of the release |
| quarter-second window, wall time | 6,753 s | 9,821 s | 7,347 s |
| make release | 2 h 6 min | 2 h 57 min, failed | 2 h 9 min, passed |
| CI from a clean clone | 1,200 s (81d0ab0, beside run E's last minutes) | 1,134 s (d4e174f, beside one long case) | 832 s (93fad04, alone) |
| port gate | stops at once: held pulses, lost credits, uncounted losses | stops at an idle point, drops counted (`verif_gates.md`) | the same |
| rejoin gate | stops at once, never run | stops when no lane holds an unsequenced frame | the same |
| planted faults, active rows caught | 30 of 30 | 37 of 37 (m028, m030, m038, m040, m044 equivalent), CI | the same, CI |

## Release run G, commit dbc9bc4

After run F the crossing check timed the release of the USB launch-phase flops' reset one launch edge later
(53456f7), the statistics registered its fold select and class select (0318ad7), the lane kept only its walk's
fields in its decision register (a544522), and each release part got a wall-clock limit per case sized for its
side-by-side load (9409726). Run G was `make release` from a clean clone of dbc9bc4 with `build/` empty, alone on
the build machine except two out-of-context runs in its first minutes. The build machine was replaced while the quarter-second trace window was still running, and
the run's folder went with it, so the figures below are those read from its reports while it ran and no
excerpt of them is kept.

    PASS model 3.0 min, PASS four-state 0.1, PASS engine check 1.1, PASS readback ring 7.2,
    PASS cases 15.6, PASS netlist smoke 18.3, PASS coverage 29.6, FAIL seeds 50.7,
    long cases: 11 passed, trace_quarter_second not finished

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 56.90 | 55.07 | 56.01 | 55.66 |
| fast_clk, 100.00 MHz | 130.62 | 149.03 | 153.73 | 155.18 |
| rgmii_rxc_1, 125.06 MHz | **120.19 FAIL** | 168.69 | **119.79 FAIL** | 150.60 |
| tx_clk, 125.00 MHz | 191.53 | 193.12 | 214.36 | 178.38 |
| usb_clk, 60.00 MHz | 82.34 | 78.22 | 82.78 | 84.63 |
| hold, crossings (2,017 paths), budgets, bitstream | met | met | met | met |

The other seven receive clocks met their target on every seed. Every seed used 65,432 LUT4 (78.2%) and 30,169
flops, placed in 260 to 363 s with the heap placer and 470 to 619 s of annealing and routed in 1,032 to 1,835 s.
core_clk gained 2 to 7 MHz over run F on every seed: the lane's decision clear and the statistics' fold select
are no longer its worst paths (the lane walk on seed 3 took 17.85 ns).

`rgmii_rxc_1` failed on the committed seed and on seed 3 on the same path, from port 1's `line_dv` flop (column
5, row 79, beside the receive pins) through the entry selection, `frame_byte`, the length count's enable and the
emit logic into the emit count: six LUTs, 8.32 ns, 6.61 ns of it routing between columns 20 and 27. The same
path took 5.93 and 6.64 ns on seeds 2 and 4. The one `line_dv` flop fed the entry's data selection on every bit
and the frame control, and the control decoded the held and packed byte counts in the emit cycle. The fix
(782a3bc) gives the frame control its own kept copy of the data valid and a registered `word_last` flag, which a
cycle-equivalence bench against the previous copy checks (`tests/units/mac_rx_equiv`). Out of context the receive
clock rose from 185.67 to 191.50 MHz to 203.33 to 215.47 MHz (`runs/ooc_release_1_4.md`).

## Release run F, commit b3daadf

Run F was the first release run of release 1.4. Its figures are kept here as they were recorded.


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

### Long cases of run F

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

## CI

Clean-clone runs of `.ci/run` with an empty `HOME` on the build machine:

| Commit | Beside | Wall time | Result |
|---|---|---|---|
| 10cc142 | release run F's first hour, another place and route | stopped in the planted faults | every stage up to packing passed, flow scripts failed on the kept-copies test netlist (fixed in c3aa5f1) |
| b5a1444 | the last long case of run F, one core | 1,347 s | 881 passed, 0 failed; planted faults 809 s, testbench 468 s |
| d4e174f | the last long case of run F, one core | 1,134 s | 881 passed, 0 failed; planted faults 687 s beside the end of the testbench (531 s) |
| 93fad04 | nothing, after release run H | 832 s | 907 passed, 0 failed; testbench 419 s, unit benches 128 s, synthesis 289 s, planted faults 492 s |
| d6c9107 | layout run I (four place and route runs) and testbench runs | about 1,300 s | 939 passed, 0 failed; testbench 613 s, unit benches 196 s, synthesis 413 s, planted faults 864 s |
| 4960157 | the quarter-second case of run J, one core | 984 s | 939 passed, 0 failed; testbench 473 s, unit benches 145 s, synthesis 335 s, planted faults 587 s |

The planted-fault stage grew with the ten release 1.4 rows and the gate cases and benches that they run. Its
rows took 4,306 s over seven workers, so it was shortened by running the baseline's testbench cases once
together and the unit benches side by side (289b8af), by running a row's unit bench before its testbench
cases (d4e174f), and by starting the stage as soon as synthesis has written its netlist (d4e174f).

## Not met or not checked

Run J passed every part. core_clk misses its 50 MHz on seed 2 by 0.10 ns (49.74 MHz), on the lane walk into the
decision register that is the worst core_clk path of every seed of runs H and J and that the mend did not
touch; the committed seed keeps 0.60 ns and seeds 3 and 4 keep 0.91 and 0.81 ns, so the rule of the committed
seed and one of three others is met. Every other clock, hold, crossing and budget is met on all four seeds.
Resources stay above the customer's estimates (54,042 LUTs against 52,400, 147 block RAMs against 130), which
are estimates only.

The lock mend is shown at the pins for PLL C only: the top-level testbench simulates the core clock with the
generic divider, whose lock is its own reset, so PLL B's lock is checked on the synthesized netlist alone. No
case stops `usb_clkout` during a trace readback or while a register request is in the core, where a loss of
PLL C's lock resets the readback's fast side without the SDRAM controller and the usb half of the register
crossing without its core half; both rest on the reasoning in the clock and reset plan. The lock checker is
not bound in the netlist smoke run, and run J's coverage part ran `usb_late_lock` without its model option.

In run F the make target failed: its netlist smoke part on a harness gap fixed in test files afterwards and
passed on 2c8faa7, its cases part on one wall-clock time-out under a load average of 33, passed when run again
alone, and its seeds part on seed 3's USB phase paths and seed 4's core_clk.
