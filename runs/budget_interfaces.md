# Interface budgets from the routed design

The USB FIFO and SDRAM budgets came first and are recorded in the first part. The RGMII receive, RGMII transmit and MDIO budgets were added to `flow/budgets.py` later and ran on the same routed files of run B (RTL d19d0e6, build folder `flow4`), so every figure below names run B unless it says run A. The second part records them, the bitstream and the seeds table under the new checks.

The two interface budgets of the clock and reset plan were recomputed from the routed runs of the complete design. The figures of the plan come from run B, the RTL of commit d19d0e6 synthesized with `make -C flow synth` and placed and routed on the committed seed 1 and on seeds 2 to 4 with the flow's `place-route` target (build folder `flow4`). Run A, the RTL of commit 0594453 recorded in `pnr_complete.md` (build folder `flow3`), was used to develop the method and is listed for comparison. No place and route was started for this record. The new script `flow/budgets.py` ran from the repository root on each seed folder, and `flow/crossings.py` on each report, as `make -C flow sta-crossings` runs it:

    python3 flow/budgets.py <build>/flow4/seed_1
    python3 flow/crossings.py <build>/flow4/seed_1/report.json

`flow/budgets.py` reads `routed.json` and `report.json` of a run, and starts `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --run flow/route_delays.py` on no design to look up pip delays in nextpnr's own database (3 s). One seed takes about 7 s.

## How each figure was read

`report.json` gives routed delays only for nets that nextpnr times. It ignores every port of EHXPLLL, so the net from the `usb_clkout` pad to PLL C's CLKI is not in the report. The script therefore binds the routing of a net, as written in the `ROUTING` attribute of the routed netlist, to a fresh net inside nextpnr and walks each sink back to its source, adding the database's maximum (and minimum) delay of every pip. That is the sum nextpnr makes for a timed net, including the fanout adder, and the script fails unless it equals the report's delay on all eight `usb_d` pin-to-flop routes within 2 ps. It did on all eight seeds, with no difference beyond rounding.

| Figure | Read from | Result |
|---|---|---|
| `t_ref`, `usb_clkout` pad to PLL C CLKI | pip sum of net `usb_clkout$TRELLIS_IO_IN` | routed: 0.972 to 1.135 ns on every seed, the same 11 pips |
| `t_d`, `usb_d` pad to its fabric flip-flop (port M) | report, `<async>` nets, and the pip sum | routed |
| `t_f`, `usb_rxf_n`, `usb_txe_n` pad to I/O logic | pip sum, one PADDI pip | 0.050 ns, database default |
| setup of the fabric flip-flop at M | report, setup step of the critical path into it | 0.000 ns, database |
| `t_tree`, PLL output to register clock pins | pip sum of the PLL-to-buffer net and of the global net | not available |
| I/O logic clock-to-output, setup, hold | nextpnr's ECP5 architecture code | not available, fixed 0.5, 0.1 and 0 ns |
| I/O logic to pad (IOLDO, IOLTO), pad to I/O logic (PADDI) | timing class of the ports | not timed, default pips only |
| input and output buffers | | not modelled |
| `sdram_clk` ODDRX1F path | as the I/O logic and `t_tree` | not available |
| capture-to-launch paths | `crossings.py` | routed, 16 paths per seed |

Pips of a class for which the database has no measured data get a default of 50 ps each. Eight of the 11 pips of `t_ref` are such (the pad's input, the PLL's reference mux), and 0.735 ns of its 1.135 ns is measured general routing (H01, H02 and V00 wires). Global networks are described only from the PLL to its global buffer (three default pips, 0.150 ns, every clock) and from a branch wire to the register clock pins (0.100 ns into the I/O logic, 0.136 ns into a slice). The branch wires are bound without an uphill pip, so no path exists from the buffer to them, and nextpnr returns a route delay of 0 for any global net. `t_tree` therefore stays assumed. nextpnr's arch code sets the I/O logic clock-to-output to 0.5 ns and setup to 0.1 ns (seen in the report, for example `sdram_dq_in[0]` at 1.370 ns = 0.5 + 0.870 ns of routing), and marks IOLDO, IOLTO and PADDI as ignored, so no pad register path of either interface is timed.

The routed netlists place every register as the budgets presume, on all eight seeds: the 39 SDRAM pins and the strobes, data and data release of the USB FIFO in the I/O logic, `sdram_clk` as an ODDRX1F in the I/O logic on `sdram_clk_shifted`, the USB flags in the I/O logic on `usb_clk`, and the eight `usb_d` capture flops in the fabric on `usb_clk`, every pin LVCMOS33 (`pins 53 of 53 found, 0 misplaced`).

## Cause of the changes

The assumed USB budget had `t_ref` 0.8 to 1.6 ns from the pin and no input buffer or board trace on the clock, while the data carried the trace and, in `t_in` (1.0 to 3.0 ns), the buffer and its route. With the routed figures, the clock and the data share the board trace and the LVCMOS33 input buffer (`t_ibuf`, 0.5 to 1.0 ns assumed), so both cancel from the capture checks, which then depend on the routed `t_ref` and `t_d`, `t_tree` and the chip. Capture setup gains 1.75 ns, and capture hold loses 0.69 ns because the flags reach their I/O logic registers with no fabric route. The launch clock now carries the input buffer and the trace of `usb_clkout`, which the assumed budget left out, so launch setup loses 0.74 ns. It holds while `t_ibuf` stays within 1.80 ns. The SDRAM budget has no routed figure and is unchanged.

| Margin, ns | Assumed budget | Run B, seed 1 | Run B, smallest of seeds 2 to 4 |
|---|---|---|---|
| USB capture setup, `usb_clk` at 10.0 ns | 1.45 | 3.20 | 3.30 |
| USB capture hold | 5.27 | 4.58 | 4.58 |
| USB launch setup, `usb_clk_launch` at 15.0 ns | 1.54 | 0.80 | 0.80 |
| USB launch hold | 2.53 | 3.41 | 3.41 |
| SDRAM write setup, `sdram_clk_shifted` at 6.5 ns | 1.5 | 1.50 | 1.50 |
| SDRAM write hold | 2.2 | 2.20 | 2.20 |
| SDRAM read setup | 1.4 | 1.40 | 1.40 |
| SDRAM read hold | 2.1 | 2.10 | 2.10 |

Every margin is met on every seed of both runs, so no PLL setting needs to change. No fix is proposed.

## Seeds

Run B (commit d19d0e6):

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| t_ref | 0.972 to 1.135 | 0.972 to 1.135 | 0.972 to 1.135 | 0.972 to 1.135 |
| t_d | 0.948 to 1.821 | 0.630 to 1.056 | 0.775 to 1.498 | 0.932 to 1.724 |
| capture window | 6.80 to 14.58 | 6.03 to 14.58 | 6.48 to 14.58 | 6.70 to 14.58 |
| capture setup | 3.20 met | 3.97 met | 3.52 met | 3.30 met |
| capture hold | 4.58 met | 4.58 met | 4.58 met | 4.58 met |
| launch window | 11.59 to 15.80 | 11.59 to 15.80 | 11.59 to 15.80 | 11.59 to 15.80 |
| launch setup | 0.80 met | 0.80 met | 0.80 met | 0.80 met |
| launch hold | 3.41 met | 3.41 met | 3.41 met | 3.41 met |
| sdram margins | 1.50 / 2.20 / 1.40 / 2.10 | 1.50 / 2.20 / 1.40 / 2.10 | 1.50 / 2.20 / 1.40 / 2.10 | 1.50 / 2.20 / 1.40 / 2.10 |
| failed | 0 | 0 | 0 | 0 |
| phase paths, worst setup slack | 1.288 | 1.279 | 0.429 | 1.207 |

Run A (commit 0594453):

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| t_ref | 0.972 to 1.135 | 0.972 to 1.135 | 0.972 to 1.135 | 0.972 to 1.135 |
| t_d | 0.775 to 2.132 | 0.871 to 2.424 | 0.630 to 1.442 | 0.623 to 1.158 |
| capture window | 7.11 to 14.58 | 7.40 to 14.58 | 6.42 to 14.58 | 6.14 to 14.58 |
| capture setup | 2.89 met | 2.60 met | 3.58 met | 3.86 met |
| capture hold | 4.58 met | 4.58 met | 4.58 met | 4.58 met |
| launch window | 11.59 to 15.80 | 11.59 to 15.80 | 11.59 to 15.80 | 11.59 to 15.80 |
| launch setup | 0.80 met | 0.80 met | 0.80 met | 0.80 met |
| launch hold | 3.41 met | 3.41 met | 3.41 met | 3.41 met |
| sdram margins | 1.50 / 2.20 / 1.40 / 2.10 | 1.50 / 2.20 / 1.40 / 2.10 | 1.50 / 2.20 / 1.40 / 2.10 | 1.50 / 2.20 / 1.40 / 2.10 |
| phase paths, worst setup slack | 1.553 | 0.184 | 1.270 | 0.676 |

Run B, seed 1:

    pins 53 of 53 found, 0 misplaced
    clock usb_clk pll to $gbuf$usb_clk 0.150 ns, 3 of 3 pips at the default; 10 register clock pins 0.100 to 0.136 ns from their branch wire; no pips from the buffer to the branches, t_tree stays assumed
    figure usb t_ref 0.972 to 1.135 ns routed, usb_clkout to u_pll_c.CLKI, 11 pips, 8 of them at the default 0.050 ns
    figure usb route usb_d[6] 1.494 to 1.821 ns to g_usb_d[6].fabric_in_TRELLIS_FF_Q.M, 10 pips, 2 at the default
    figure usb route usb_rxf_n 0.050 to 0.050 ns to usb_rxf_n$tr_io$IOL.PADDI, 1 pips, 1 at the default
    window usb capture 6.80 to 14.58 ns, usb_clk at 10.00 ns: setup 3.20 met, hold 4.58 met
    window usb launch 11.59 to 15.80 ns, usb_clk_launch at 15.00 ns: setup 0.80 met, hold 3.41 met
    tolerance usb launch setup holds while t_ibuf stays within 1.80 ns
    window sdram 5.00 to 7.90 ns, sdram_clk_shifted at 6.50 ns: write setup 1.50 met, write hold 2.20 met, read setup 1.40 met, read hold 2.10 met
    budgets <build>/flow4/seed_1: 0 failed

## Capture-to-launch paths (S2)

On every seed of both runs, `crossings.py` lists 16 paths from `usb_clk` to `usb_clk_launch` and none back, all within their bounds. The edge separation is 5.0 ns, and the worst path needs the clock-to-output and route, the endpoint's setup and the assumed 0.4 ns of skew:

    seed 1: path phase usb_clk -> usb_clk_launch u_core.u_host_bridge.usb_oe_n_TRELLIS_FF_Q.LSR s 5.000 ns, setup 2.956 + 0.356 + 0.40 slack 1.288 ns, hold 2.843 slack 14.109 ns within
    seed 2: path phase usb_clk -> usb_clk_launch u_core.u_host_bridge.usb_wr_n_TRELLIS_FF_Q.LSR s 5.000 ns, setup 2.965 + 0.356 + 0.40 slack 1.279 ns, hold 2.852 slack 14.118 ns within
    seed 3: path phase usb_clk -> usb_clk_launch u_core.u_host_bridge.usb_rd_n_TRELLIS_FF_Q.LSR s 5.000 ns, setup 3.815 + 0.356 + 0.40 slack 0.429 ns, hold 3.702 slack 14.968 ns within
    seed 4: path phase usb_clk -> usb_clk_launch u_core.u_host_bridge.drive_q_TRELLIS_FF_DI.LSR s 5.000 ns, setup 3.037 + 0.356 + 0.40 slack 1.207 ns, hold 2.924 slack 14.190 ns within

The worst seed of run A, seed 2, needed 4.816 ns (`drive_q` reset pin, 4.060 + 0.356 + 0.40, slack 0.184 ns). `pnr_complete.md` gives 1.27 ns as the worst slack of these paths in run A, which is the figure of seed 3 only. Because the paths need up to 4.57 ns of the 5.0 ns in run B (4.82 ns in run A), `usb_clk_launch` cannot move much earlier in its launch window without moving `usb_clk` with it.

## RGMII receive (run B)

`flow/budgets.py` now also walks the global networks from the buffer to each register clock pin. The database has no pip at three joints of a global network (quadrant clock to row wire, spine tap between rows, branch driver to branch wire), and nextpnr binds those wires without one, so `flow/route_delays.py` steps across each joint to the nearest bound driver of the same network with no delay. With that, every IDDRX1F and ODDRX1F clock pin is reached from its DCC. The figures are the same on all 8 ports of all 4 seeds:

    figure rgmii rx 0 t_pclk 0.250 to 0.250 ns, 5 pips, 5 at the default, rgmii_rxc_0 to $gbuf$rgmii_rxc_0, not in the report
    figure rgmii rx rgmii_rxd_0[0] data 0.150 to 0.150 ns, 3 pips, 3 at the default (as the report at DI), delay 80 taps, global to rgmii_rxd_0[0]$tr_io$IOL.CLK 0.300 to 0.300 ns, 6 pips, 6 at the default, 3 bridged joints
    margin rgmii rx 0, rgmii_rxd_0[0] with 80 taps: setup -0.30 FAILED, hold 0.50 met
    taps rgmii rx 0: 55 to 70 meet setup and hold, 64 leaves 0.18 ns either way
    fix rgmii rx 0: set the data delay to 64 taps (RX_DELAY_TAPS)

The report times the delay cell's output back into the IDDRX1F (0.600 ns = nextpnr's fixed 0.5 ns I/O logic clock-to-output + 0.100 ns of pips), and the script matched it on all 160 data pins of the four seeds. The pad-to-DCC route is not in the report, and the report times every global network at 0 ns. Every pip on both paths is a 0.05 ns database default, so the budget takes the DCC and global network as the assumed `t_tree` of 1.2 to 2.0 ns and uses the routed `t_pclk` and data route beside it, with the PHY window, board skew, tap step and IDDRX1F setup and hold assumed (clock and reset plan, RGMII receive budget).

Cause. The 80 taps came from an assumed clock insertion of 2.5 ns and a data route of 0.5 ns. The routed data route is 0.15 ns and the clock reaches the IDDRX1F 1.45 to 2.25 ns after the pin, so 80 taps (1.6 to 2.4 ns) sample 0.30 ns too late for setup with the largest tap step. Fix: `RX_DELAY_TAPS` 64 in `rtl/fpga/fpga_top.sv`, the centre of the 55-to-70 window, for every port, because the routed figures do not differ between ports. The setting changes no placement or routing, so run B was not placed and routed again. A synthesis of the new RTL (`make -C flow synth`, about 8 minutes) gives the same cell counts as run B's netlist with all 40 DELAYG cells at `DEL_VALUE` 64, and `tests/flow/budgets` checks the committed setting against an excerpt of run B's seed 1.

| Receive capture, every port | setup, ns | hold, ns |
|---|---|---|
| run B, 80 taps | -0.30 FAILED | 0.50 |
| 64 taps on run B's routing | 0.18 | 0.18 |

| Run B | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| t_pclk, ns | 0.250 | 0.250 | 0.250 | 0.250 |
| DCC to IDDRX1F, ns (not used) | 0.300 | 0.300 | 0.300 | 0.300 |
| data route, ns | 0.150 | 0.150 | 0.150 | 0.150 |
| 80 taps, setup / hold | -0.30 / 0.50 | -0.30 / 0.50 | -0.30 / 0.50 | -0.30 / 0.50 |
| window, taps | 55 to 70 | 55 to 70 | 55 to 70 | 55 to 70 |
| 64 taps, setup / hold | 0.18 / 0.18 | 0.18 / 0.18 | 0.18 / 0.18 | 0.18 / 0.18 |

## RGMII transmit (run B)

Every TXC is launched high on the rising edge of `tx_clk` (D0 high, D1 low) and every TXD and TX_CTL by an ODDRX1F on `tx_clk`, on all four seeds. The `tx_clk` route to each ODDRX1F clock pin is 0.300 ns (6 default pips, 3 bridged joints) and each ODDRX1F-to-pad route 0.100 ns (2 default pips), for TXC and data alike, so the routed skew is 0.000 ns:

    margin rgmii tx 0, rgmii_txd_0[0] against rgmii_txc_0 0.000 ns routed and 0.1 ns between the cells: skew 0.40 met

| Run B | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| routed skew, every port, ns | 0.000 | 0.000 | 0.000 | 0.000 |
| margin against 0.5 ns with 0.1 ns assumed mismatch | 0.40 met | 0.40 met | 0.40 met | 0.40 met |

## MDIO (run B)

MDC is `core_clk` / 24 (`HALF_PERIOD` 12), 479.95 ns with the core clock 100 ppm fast, high and low 239.98 ns. Pad arrivals from the report, for example on seed 1:

    figure mdio left mdc at the pad 2.013 to 2.094 ns, mdio 2.323 to 2.946 ns, pad to u_core.u_register_block.g_mdio[0].u_master.u_mdio_sync.stage_TRELLIS_FF_Q.M 1.787 to 1.787 ns
    margin mdio left, mdc period 480.0 ns, high and low 240.0 ns: period 79.95 met, high and low 76.98 met, write setup 226.04 met, write hold 227.20 met, read setup 129.47 met, read hold 46.70 met

| Run B, smallest of both masters, ns | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| MDC period margin (400) | 79.95 | 79.95 | 79.95 | 79.95 |
| high and low margin (160), 3 ns buffer skew taken off | 76.98 | 76.98 | 76.98 | 76.98 |
| write setup margin (10) | 226.04 | 226.11 | 225.71 | 226.07 |
| write hold margin (10) | 226.74 | 226.80 | 226.60 | 226.86 |
| read setup margin (PHY output 300) | 129.47 | 129.46 | 129.95 | 128.97 |
| read hold margin (PHY output 0) | 45.69 | 45.72 | 45.56 | 46.04 |

## Seeds table under the new checks (run B)

`flow/seeds.py` now reads `budgets.txt` and the bitstream of each seed. On run B's files, with the budgets of this record, it reports every clock met on all four seeds, the crossings met, the RGMII receive budget failed on every seed (80 taps) and no bitstream, because run B's place and route wrote no configuration, and it exits 1:

    | budget rgmii_rx | 8 FAILED | 8 FAILED | 8 FAILED | 8 FAILED |
    | budgets | 8 failed | 8 failed | 8 failed | 8 failed |
    | bitstream | NOT packed | NOT packed | NOT packed | NOT packed |
    seeds: committed seed 1 met, 3 of 3 other seeds met, crossings, budgets and bitstream NOT met on seed 1, 2, 3, 4

## Bitstream (run B, seed 1 again)

Run B's place and route wrote no configuration, and nextpnr writes one only during a run (reloading `routed.json` packs the design again and fails to place the PLLs). Seed 1 was therefore placed and routed again in the build folder with run B's netlist, the `place-route` options and `--textcfg`, one core, 45 minutes (heap 323 s, annealing 630 s, router1 1674 s on a loaded machine). Placement, `routed.json` and `report.json` came out byte for byte the same as run B's, every clock met with the same figures (core_clk 53.91 MHz, fast_clk 119.01 MHz), and the crossings (1807 paths, 0 failed) and budgets repeat run B's. The configuration was then packed by hand:

    ecppack --input fpga_top.config --bit fpga_top.bit      2.8 s, exit 0

| Bitstream, seed 1 | Bytes |
|---|---|
| `fpga_top.bit`, 80 taps as routed | 2,268,471 |
| the same configuration with `DEL_VALUE 1000000` (64 taps) in its 40 delay cells | 2,268,471, 48 bytes differ |

The file starts with the part comment (`LFE5U-85F-7CABGA554`), the preamble `FF FF BD B3` at byte 29 and VERIFY_ID with IDCODE `41113043` at byte 41, which is what `flow/seeds.py` checks. `--compress` is not used, so the image is uncompressed, and its size still depends on the design (an empty configuration packs to 1,927,699 bytes). `--svf`, `--freq` and `--spimode` are left out, because the flow needs only the bitstream file and no flash image settings were chosen. With seed 1's bitstream beside run B's other three seeds, `flow/seeds.py` gives `| bitstream | 2,268,471 bytes | NOT packed | NOT packed | NOT packed |`. The `place-route` target now writes the configuration and packs on every seed, but `make -C flow seeds` was not run with it for this record.

## Checks on bad inputs

Copies of run A's seed 1 files in `build/bu/` with one fault each:

| Case | Exit | Reported as |
|---|---|---|
| `report.json` without `detailed_net_timings` | 2 | `report.json has no detailed_net_timings section` |
| report delay of the `usb_d[4]` pin route set to 1.5 ns | 2 | `usb_d[4]: pip delays add up to 2.132 ns, the report gives 1.500 ns` |
| PLL C `CLKOS_CPHASE` 12, `usb_clk` at 5.0 ns | 1 | `setup -2.11 FAILED` and `fix usb_clk: move from 5.000 to 10.833 ns, margins 3.72 and 3.75 ns, with CLKOS_CPHASE 15 and CLKOS_FPHASE 4` |
| PLL A `CLKOS2_CPHASE` 6, `FPHASE` 0, `sdram_clk_shifted` at 4.0 ns | 1 | `write setup -1.00 FAILED`, `read hold -0.40 FAILED`, `fix sdram_clk_shifted: move from 4.000 to 6.500 ns, ... with CLKOS2_CPHASE 7 and CLKOS2_FPHASE 2` |
| clock pin of the `usb_rd_n` I/O logic moved to `fast_clk` | 1 | `pin usb_rd_n out register is clocked by fast_clk, not usb_clk_launch MISPLACED` |

The fix for the SDRAM case lands on the committed setting of PLL A, 6.5 ns.

The bad inputs of `flow/budgets.py` run on an excerpt of a routed seed (325 cells, the nets between them and their routing towards the kept sinks) that `tests/flow/budgets/make_fixture.py` makes at test time, because the excerpt is part of a routed netlist and is not committed. `make -C flow test-budgets` makes it from the committed seed and runs the budgets cases of `tests/flow/run_tests.py`, and `make seeds` runs that target after the table. On run B's seed 1 the excerpt gives the same output as the full files. The seeds cases below need no routed run and are part of `make -C flow test-scripts` in CI:

| Case | Exit | Reported as |
|---|---|---|
| the committed `RX_DELAY_TAPS` | 0 | `result rgmii_rx met` |
| run B's 80 taps | 1 | `setup -0.30 FAILED, hold 0.50 met` |
| 40 taps | 1 | `setup 0.90 met, hold -0.30 FAILED` |
| TXC of port 3 launched low on the rising edge | 2 | `rgmii_txc_3 is not launched high on the rising edge of tx_clk` |
| TXD of port 5 clocked by `rgmii_rxc_5` | 2 | `rgmii_txd_5[2] is launched on rgmii_rxc_5, not on tx_clk` |
| core clock constrained at 70 MHz | 1 | `mdc period 342.8 ns ... period -57.18 FAILED` |
| report delay into `rgmii_rxd_2[1]` DI changed | 2 | `pip delays add up to 0.100 ns, the report gives 0.400 ns` |
| no report arrival at `mdc_left` | 2 | `the report gives no arrival at mdc_left` |
| `routed.json` missing | 2 | `routed.json is missing` |
| seeds: budget failed on seed 2 | 1 | `seed 2 budgets FAILED: 8 budget checks failed` |
| seeds: `budgets.txt` missing on seed 3 | 1 | `seed_3/budgets.txt is missing` |
| seeds: bitstream missing on seed 4 | 1 | `seed_4/fpga_top.bit is missing` |
| seeds: a file that is not a bitstream | 1 | `has no LFE5U-85F preamble and IDCODE` |
| seeds: a crossing failed on seed 3 | 1 | `seed 3 crossings FAILED: 1 crossing paths failed` |
| seeds: one other seed misses a clock | 0 | `2 of 3 other seeds met` |
| seeds: seed 3 missing | 1 | `seed 3 no report` (exit 0 before, when only the committed seed's crossings counted) |
| `make -C flow seeds` with no netlist | 2 | all four seeds in the table, `NOT met on seed 1, 2, 3, 4` |


## Not checked

- `t_tree`, the input and output buffers, the I/O logic registers and the skew between the two SDRAM clocks are not in the timing database and stay assumed. The USB launch setup margin of 0.80 ns rests on them, above all on `t_ibuf` and `t_out`, either of which may exceed its assumed maximum by 0.80 ns before the margin is used up.
- `t_ibuf` is a new assumed figure (0.5 to 1.0 ns). It is taken as one value for every pin of the bank, so it cancels from capture. A difference between the buffer of `usb_clkout` and those of the data pins is not covered.
- Eight of the 11 pips of `t_ref` and all pips of `t_f` carry the database default of 50 ps, not measured figures.
- PLL C's own offset between CLKI and its outputs is not in the database and is taken as zero.
- The hold time of the fabric capture flip-flop is assumed 0, because nextpnr reports no hold figure.
- The minimum route delays are the database's minimum pip delays. nextpnr itself uses the maximum for both ends of a route.
- Every pip of the RGMII clock and data paths and of the global networks is a database default, so the routed RGMII figures show the structure of each path and not its delay. The receive budget rests on the assumed `t_tree` and tap step, the transmit skew on the assumed 0.1 ns cell mismatch, and neither can find a real skew between ports or pins.
- The DELAYG delay at zero taps, the duty-cycle distortion of RXC and the PHYs' own data-sheet windows are not covered. The 64 taps must be confirmed against the device and PHY data sheets, or tuned on the board.
- No place and route of the 64-tap RTL was run. The tap count is a configuration setting of the I/O logic and changes no placement or routing.
- The PHY mode (RGMII-ID) is stated by the clock and reset plan and now by the interface manual; the specification does not state it.
