# Crossing check with reset synchronizer inputs and the USB phases

`flow/crossings.py` was rewritten and run on the routed report of netlist C (the RTL of commit b8b9f39, seed 1, the run recorded in `pnr_full.md`), with the routed netlist beside it:

    python3 flow/crossings.py <run>/report.json

It took 5 s. No full place and route was started for this record.

## Cause

The first check bounded the worst path of each clock pair by the smaller period of the two clocks and counted four pairs over, all of them ending on the reset pin (LSR) of a `cell_reset_sync` flop. Those paths are not crossings in the sense of the bound. The clock and reset plan now gives them a bound of their own, 160 ns less the destination period, derived from the board reset filter's 16-cycle pulse (section Reset synchronizer inputs).

Reading the report for this showed two gaps in the old check. It took the worst path per pair from `critical_paths`, so every other path of a pair was hidden behind it. And nextpnr writes `detailed_net_timings` with the launch clock of each net's first endpoint only (`it.second[0].clock_pair.start` in its report writer), so an endpoint that two clocks reach is listed twice under one clock name. In this run 16 nets are like that: the receive reset synchronizers, reached from the board reset filter on `fast_clk` and from `port_down` on `core_clk`, and the MAC image resets, where a `core_clk` path was filed under `tx_clk` as if it stayed in one domain.

## Fix

The script now checks every endpoint listed in `detailed_net_timings`. Its delay there is the arrival from the launching clock edge, and the check confirms that reading against each critical path, whose steps must add up to one of its endpoint's entries (they did, within 2 ps, for all 37 pairs). Where an endpoint has more than one entry, the launching clocks are found by walking the routed netlist back through logic to the registers. Each of them gets the worst entry, capped by the arrival plus setup of its clock pair's critical path, which no endpoint of the pair can exceed because nextpnr picks that path by the smallest setup slack. A reset synchronizer input is port LSR of a `TRELLIS_FF` with `SRMODE` `ASYNC` whose `src` attribute names `cell_reset_sync.sv`. The report alone cannot tell it, because it gives only cell and port names such as `u_core.g_port[2].u_mac.image_tx_rst_n_TRELLIS_FF_Q`. An asynchronous reset pin of any other register reached from another clock fails. Paths between `usb_clk` and `usb_clk_launch` are checked for setup and hold against the edge separation, which the script reads from PLL C's settings in the netlist.

The delay is now the arrival at the endpoint, without the endpoint's setup time, so the figures below are 0.356 ns (the LSR setup) lower than before.

| Pair | Before | After |
|---|---|---|
| fast_clk to rgmii_rxc_6, receive reset | 8.897 ns against 7.996, OVER | 8.541 ns against 152.0, within |
| fast_clk to rgmii_rxc_7, receive reset | 8.897 ns against 7.996, OVER | 8.541 ns against 152.0, within |
| fast_clk to tx_clk, transmit reset | 13.275 ns against 8.0, OVER | 12.919 ns against 152.0, within |
| core_clk to tx_clk, MAC image reset | 8.664 ns against 8.0, OVER | 8.308 ns against 152.0, within |

    pair data tx_clk -> rgmii_rxc_2 32 paths, worst 4.706 ns to u_core.g_port[2].u_mac.u_rx.u_stamp_sync.stage_TRELLIS_FF_Q_42.M, bound 7.996 ns within
    pair data u_core.core_clk -> tx_clk 528 paths, worst 2.398 ns to u_core.g_port[5].u_mac.u_tx.u_xoff_sync.stage_TRELLIS_FF_Q.M, bound 8.000 ns within
    pair reset fast_clk -> tx_clk 18 paths, worst 12.919 ns to u_core.u_reset_ctrl.g_tx[2].u_sync.stage_TRELLIS_FF_Q.LSR, bound 152.000 ns within
    pair reset tx_clk -> u_core.core_clk 16 paths, worst 3.452 ns to u_core.g_port[0].u_mac.u_image_core_reset.stage_TRELLIS_FF_Q.LSR, bound 140.000 ns within
    phase u_pll_c: usb_clk_launch 5.000 ns after usb_clk, period 16.666 ns, 15 and 18 VCO steps of 1.667 ns; skew 0.40 ns and hold 0.00 ns assumed
    phase no path between usb_clk and usb_clk_launch
    crossings 1030 paths in 37 clock pairs: 912 data, 118 reset synchronizer inputs, 0 between the usb phases, 64 with launch clocks from the netlist; 5 to or from pins left to the interface budgets; 0 failed

Every data path is within its bound, the worst at 4.71 ns of 7.996 ns. Every reset synchronizer input is within its bound, the worst at 12.92 ns of 152 ns.

## Checks on bad inputs

`make -C flow test-scripts` (`tests/flow/run_tests.py`) runs the script on a hand-made report and netlist and on copies with one fault each. It ended with `18 passed, 0 failed`, ten of them for this script:

| Case | Exit | Reported as |
|---|---|---|
| good fixture | 0 | reset path of 13.275 ns within 152.0 ns, two launch clocks on one reset input |
| Gray pointer path at 8.5 ns | 1 | `path data tx_clk -> rgmii_rxc_0 stamp_sync_q.M 8.500 ns bound 7.996 ns OVER` |
| reset input at 155 ns | 1 | `bound 152.000 ns OVER` |
| reset pin of a flop outside `cell_reset_sync` | 1 | `UNSYNCHRONIZED` |
| capture to launch path at 4.8 ns | 1 | `s 5.000 ns, setup 4.800 + 0.000 + 0.40 slack -0.200 ns ... FAIL`, within the 16.67 ns period |
| launch phase 0.21 ns after capture, 0.1 ns path back | 1 | `hold 0.100 slack -0.092 ns FAIL` |
| no `detailed_net_timings` | 2 | `has no detailed_net_timings section` |
| no routed netlist | 2 | `routed.json is missing` |
| critical path that no endpoint entry matches | 2 | `which its detailed timing does not list` |

## USB phases on a small design

Netlist C has no path between the USB phases, because `usb_clk_launch` had no load before the host bridge. A small design in the build folder (not committed) therefore took PLL C with the FPGA top's settings, four `usb_clk` flops, an output flop on `usb_clk_launch` packed into the I/O logic of `usb_rd_n`, two fabric flops on `usb_clk_launch` and one `usb_clk` flop fed back from them, with the project's pin lines for these pins. It was placed and routed with nextpnr-ecp5 on seed 1 with `clock_networks.py` and the same report options as the flow:

    phase u_pll_c: usb_clk_launch 5.000 ns after usb_clk, period 16.666 ns, 15 and 18 VCO steps of 1.667 ns; skew 0.40 ns and hold 0.00 ns assumed
    path phase usb_clk -> usb_clk_launch usb_rd_n$tr_io$IOL.TXDATA0 s 5.000 ns, setup 1.939 + 0.100 + 0.40 slack 2.561 ns, hold 1.646 slack 12.912 ns within
    path phase usb_clk -> usb_clk_launch launch_copy_TRELLIS_FF_Q.DI s 5.000 ns, setup 1.402 + 0.000 + 0.40 slack 3.198 ns, hold 1.093 slack 12.359 ns within
    path phase usb_clk_launch -> usb_clk seen_TRELLIS_FF_Q.M s 11.666 ns, setup 1.083 + 0.000 + 0.40 slack 10.183 ns, hold 1.002 slack 5.602 ns within
    crossings 4 paths in 2 clock pairs: 0 data, 0 reset synchronizer inputs, 4 between the usb phases, 0 with launch clocks from the netlist; 2 to or from pins left to the interface budgets; 0 failed

The report names both phases as clocks of their own and gives the output register in the I/O logic a setup time of 0.1 ns at TXDATA0, which the clock and reset plan now lists.

## Not checked

The phase check has run on the hand-made report and the small design only. The skew between the two phase clocks (0.4 ns) and the hold time (0 ns) are assumed, because nextpnr reports neither for unrelated clocks or passing paths. An endpoint that several clocks reach gets, for every launching clock, its worst entry or its pair's worst arrival plus setup, whichever is smaller, which can only overstate a path. The check has not been run on the complete design, because no routed run of it exists yet (the first attempts stopped in packing), and `make -C flow seeds` has run only on the global-network test design, where it printed the four-seed table in 19 s and failed, as it should, on a core flop that the test design feeds from the receive clocks through logic without a synchronizer (8.82 ns against 7.996 ns).
