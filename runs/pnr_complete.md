# Complete design on four seeds

The complete design (every unit of the specification: MACs, lanes, header FIFOs, deep pool, rejoin,
trace, SDRAM controller, host bridge with the register block and statistics, MDIO masters) was
synthesized with `make -C flow synth` and placed and routed with the flow's `place-route` target on
the committed seed 1 and on seeds 2, 3 and 4, four nextpnr runs side by side, one core each, with
the heap placer and router1 and no allow-fail or allow-unconstrained option. `flow/crossings.py` ran
on each routed report and `flow/seeds.py` made the table.

## Run A: RTL of commit 0594453

    synth_ecp5: 43,513 LUT4, 3,657 CCU2C, 1,280 TRELLIS_DPR16X4, 28,079 TRELLIS_FF, 147 DP16KD

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| fast_clk, 100.00 MHz | 108.60 PASS | 94.90 FAIL | 97.06 FAIL | 97.41 FAIL |
| rgmii_rxc_0, 125.06 MHz | 154.44 PASS | 155.18 PASS | 167.70 PASS | 185.05 PASS |
| rgmii_rxc_1, 125.06 MHz | 181.75 PASS | 160.08 PASS | 168.01 PASS | 182.75 PASS |
| rgmii_rxc_2, 125.06 MHz | 185.94 PASS | 177.49 PASS | 172.53 PASS | 175.56 PASS |
| rgmii_rxc_3, 125.06 MHz | 182.35 PASS | 189.07 PASS | 170.50 PASS | 175.35 PASS |
| rgmii_rxc_4, 125.06 MHz | 184.26 PASS | 177.27 PASS | 176.68 PASS | 170.13 PASS |
| rgmii_rxc_5, 125.06 MHz | 183.15 PASS | 192.53 PASS | 173.79 PASS | 171.79 PASS |
| rgmii_rxc_6, 125.06 MHz | 159.67 PASS | 150.76 PASS | 176.27 PASS | 143.27 PASS |
| rgmii_rxc_7, 125.06 MHz | 142.76 PASS | 166.00 PASS | 173.43 PASS | 175.84 PASS |
| tx_clk, 125.00 MHz | 202.72 PASS | 195.43 PASS | 209.86 PASS | 192.75 PASS |
| u_core.core_clk, 50.00 MHz | 52.15 PASS | 53.77 PASS | 51.05 PASS | 55.92 PASS |
| usb_clk, 60.00 MHz | 70.93 PASS | 76.91 PASS | 81.22 PASS | 73.99 PASS |
| usb_clk_launch, 60.00 MHz | 348.31 PASS | 440.14 PASS | 437.64 PASS | 393.55 PASS |
| hold | met | met | met | met |
| LUT4 | 61,707 (73.8%) | 61,707 (73.8%) | 61,707 (73.8%) | 61,707 (73.8%) |
| FF | 27,988 (33.5%) | 27,988 (33.5%) | 27,988 (33.5%) | 27,988 (33.5%) |
| LUT RAM slices | 1,280 (12.2%) | 1,280 (12.2%) | 1,280 (12.2%) | 1,280 (12.2%) |
| EBR | 147 (70.7%) | 147 (70.7%) | 147 (70.7%) | 147 (70.7%) |
| I/O | 175 (47.9%) | 175 (47.9%) | 175 (47.9%) | 175 (47.9%) |
| crossings | 1807 paths, 52 pairs, 0 failed | 1807 paths, 52 pairs, 0 failed | 1807 paths, 52 pairs, 0 failed | 1807 paths, 52 pairs, 0 failed |
| placement | 463 s heap, 580 s annealing | 492 s heap, 544 s annealing | 416 s heap, 654 s annealing | 435 s heap, 584 s annealing |
| routing | 2245 s router1 | 2007 s router1 | 1540 s router1 | 1560 s router1 |
| every clock and hold | met | NOT met | NOT met | NOT met |

Every clock is on a global network, the three clocks that drive block RAM (usb_clk, fast_clk,
core_clk) on networks 0 to 2. The crossing check found 1,807 paths in 52 clock pairs within their
bounds on every seed, the 16 paths between the USB capture and launch phases among them (worst
setup slack 1.55, 0.18, 1.27 and 0.68 ns on seeds 1 to 4, against the 5.0 ns edge separation). nextpnr reports hold only when it fails and
reported none. The committed seed met every clock and the other three missed `fast_clk`, so this run
did not meet the release rule of the committed seed and one other.

### Failing paths and fixes

`fast_clk`, seeds 2 to 4 (94.90 to 97.41 MHz). The worst path starts at the record FIFO's output
register in the trace unit and ends in the SDRAM controller's command plan, 10.3 ns with 7.8 ns of
routing. The FIFO's output sits about 40 columns from the controller, and its `entry_valid` entered
the read decision (`read_ready`), which then runs through seven LUT levels of the command choice.
Fix: the read decision takes the FIFO's valid through a register (`reads_free`), so a readback burst
may start one cycle after a record appears, and the write goes after it. Commit 0cec9c5.

`core_clk`, close to its limit on seed 3 (51.05 MHz). The worst path starts at the register block's
`MAC_ADDRESS` flops and crosses the die twice: synthesis shared the PAUSE image logic that derives
from the address between port 5 on the right and port 1 on the left (19.6 ns, 16.5 ns routing).
Fix: each port takes a kept registered copy of the PAUSE settings and the MAC address
(commit d19d0e6), so no logic derived from them is shared between ports.

That fix did not take effect. The routed netlist of run B holds one set of the 90 copy flops, named
for port 7: the `keep` attribute sat on the copies' wires, and Yosys merged the eight equal flops
behind them. The worst core path of run B's seed 1 (18.55 ns, 15.64 ns of routing) again starts at
these flops at column 113 and ends in port 1's MAC at column 6. The keep now sits on the process
(commit ee110f9), and synthesis keeps all 8 x 90 flops (28,799 flops against 28,168). Run B's
figures are those of the merged copies.

The earlier worst path of the core clock, from a header FIFO ticket block RAM through the
dispatcher's oldest-window comparison (19.84 ns on the first full run), is gone: the tickets are in
LUT RAM behind flops and the dispatcher works from registered copies.

Placement of the committed seed: `pnr_complete_a_placement.png`.

## Run B: RTL of commit d19d0e6, the release run

The RTL with both fixes, synthesized from the committed files and run with `make -C flow seeds`
(`BUILD=../build/lead/flow4`), which placed and routed the four seeds side by side and then ran
`crossings.py` and `seeds.py`. `flow/budgets.py` was run on each routed seed by hand; the target now
runs it too.

    synth_ecp5: 43,427 LUT4, 3,653 CCU2C, 1,280 TRELLIS_DPR16X4, 28,168 TRELLIS_FF, 147 DP16KD
    seeds: committed seed 1 met, 3 of 3 other seeds met, crossings of seed 1 met

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| fast_clk, 100.00 MHz | 119.01 PASS | 110.04 PASS | 109.61 PASS | 121.09 PASS |
| rgmii_rxc_0, 125.06 MHz | 155.01 PASS | 137.78 PASS | 167.28 PASS | 175.50 PASS |
| rgmii_rxc_1, 125.06 MHz | 173.40 PASS | 172.32 PASS | 187.30 PASS | 184.33 PASS |
| rgmii_rxc_2, 125.06 MHz | 181.55 PASS | 182.22 PASS | 181.69 PASS | 190.04 PASS |
| rgmii_rxc_3, 125.06 MHz | 175.81 PASS | 181.32 PASS | 176.30 PASS | 180.64 PASS |
| rgmii_rxc_4, 125.06 MHz | 176.74 PASS | 163.32 PASS | 164.31 PASS | 172.24 PASS |
| rgmii_rxc_5, 125.06 MHz | 179.66 PASS | 173.19 PASS | 185.60 PASS | 173.58 PASS |
| rgmii_rxc_6, 125.06 MHz | 165.67 PASS | 177.27 PASS | 175.53 PASS | 181.88 PASS |
| rgmii_rxc_7, 125.06 MHz | 157.88 PASS | 146.58 PASS | 162.26 PASS | 148.81 PASS |
| tx_clk, 125.00 MHz | 207.86 PASS | 197.43 PASS | 185.46 PASS | 199.56 PASS |
| u_core.core_clk, 50.00 MHz | 53.91 PASS | 58.12 PASS | 54.86 PASS | 53.97 PASS |
| usb_clk, 60.00 MHz | 71.72 PASS | 72.87 PASS | 71.82 PASS | 72.52 PASS |
| usb_clk_launch, 60.00 MHz | 440.72 PASS | 439.95 PASS | 399.52 PASS | 475.96 PASS |
| hold | met | met | met | met |
| LUT4 | 61,567 (73.6%) | 61,567 (73.6%) | 61,567 (73.6%) | 61,567 (73.6%) |
| FF | 28,077 (33.6%) | 28,077 (33.6%) | 28,077 (33.6%) | 28,077 (33.6%) |
| LUT RAM slices | 1,280 (12.2%) | 1,280 (12.2%) | 1,280 (12.2%) | 1,280 (12.2%) |
| EBR | 147 (70.7%) | 147 (70.7%) | 147 (70.7%) | 147 (70.7%) |
| I/O | 175 (47.9%) | 175 (47.9%) | 175 (47.9%) | 175 (47.9%) |
| crossings | 1807 paths, 52 pairs, 0 failed | 1807 paths, 52 pairs, 0 failed | 1807 paths, 52 pairs, 0 failed | 1807 paths, 52 pairs, 0 failed |
| placement | 294 s heap, 539 s annealing | 222 s heap, 471 s annealing | 348 s heap, 529 s annealing | 489 s heap, 570 s annealing |
| routing | 1499 s router1 | 1640 s router1 | 984 s router1 | 4330 s router1 |
| every clock and hold | met | met | met | met |

Every clock meets its target on all four seeds, and nextpnr reported no hold violation (it prints
hold only when it fails). The core clock has 1.45 ns of slack on the committed seed (53.91 MHz) and
`fast_clk` 1.60 ns (119.01 MHz). The 16 paths between the USB capture and launch phases keep a setup
slack of 1.29, 1.28, 0.43 and 1.21 ns on seeds 1 to 4. The interface budgets computed from each
routed seed meet every margin (`budget_interfaces.md`). Global networks and crossings are as in run A,
with usb_clk, fast_clk and core_clk, the clocks of the block RAMs, on networks 0 to 2.

Routing took 16 to 27 minutes on seeds 1 to 3 and 72 minutes on seed 4, placement 12 to 18 minutes.

Placement of the committed seed: `pnr_complete_b_placement.png`.
