# USB FIFO and SDRAM budgets from the routed design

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

## Not checked

- `t_tree`, the input and output buffers, the I/O logic registers and the skew between the two SDRAM clocks are not in the timing database and stay assumed. The USB launch setup margin of 0.80 ns rests on them, above all on `t_ibuf` and `t_out`, either of which may exceed its assumed maximum by 0.80 ns before the margin is used up.
- `t_ibuf` is a new assumed figure (0.5 to 1.0 ns). It is taken as one value for every pin of the bank, so it cancels from capture. A difference between the buffer of `usb_clkout` and those of the data pins is not covered.
- Eight of the 11 pips of `t_ref` and all pips of `t_f` carry the database default of 50 ps, not measured figures.
- PLL C's own offset between CLKI and its outputs is not in the database and is taken as zero.
- The hold time of the fabric capture flip-flop is assumed 0, because nextpnr reports no hold figure.
- The minimum route delays are the database's minimum pip delays. nextpnr itself uses the maximum for both ends of a route.
- `flow/budgets.py` is not part of a make target or of CI.
