# Host bridge, out-of-context timing

The host bridge (`host_bridge` with `reg_crossing` and `host_readback`) was synthesized and placed alone with the project flow, on the ECP5 cell library with the gate pass, the static placer and seed 1:

    make -C flow ooc BUILD=../build/hb UNIT=host_bridge FREQ=80 CLOCKS="usb_clk=80 usb_clk_launch=80 core_clk=67 fast_clk=133" FILES="rtl/core/reg_crossing.sv rtl/core/host_readback.sv rtl/core/host_bridge.sv"

The netlist it wrote was placed again on seeds 2 to 4, and once more on seed 1 with `--detailed-timing-report` for the crossing delays:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json host_bridge.json --out-of-context --freq 80 --pre-pack clocks.py --placer static --seed <n>

The targets are a third above each clock: usb 80 MHz, core 67 MHz and fast 133 MHz.

## Result

| Seed | usb_clk (80 MHz) | core_clk (67 MHz) | fast_clk (133 MHz) |
|---|---|---|---|
| 1 | 117.36 MHz | 373.69 MHz | 197.63 MHz |
| 2 | 106.41 MHz | 342.00 MHz | 195.39 MHz |
| 3 | 116.65 MHz | 358.94 MHz | 188.86 MHz |
| 4 | 104.88 MHz | 383.88 MHz | 200.60 MHz |

    Info: Max frequency for clock 'core_clk': 373.69 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'fast_clk': 197.63 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock  'usb_clk': 117.36 MHz (PASS at 80.00 MHz)

| LUT4 sites | FF | LUT RAM slices | EBR |
|---|---|---|---|
| 760 | 686 | 0 | 2 |

Synthesis gives 672 LUT4, 31 CCU2C, 686 flops and 2 DP16KD, which hold the 512 by 64 readback FIFO. The usb clock is limited by the path from the opcode through the address decode into the response header. `usb_clk_launch` has no Fmax line, because its twelve flops drive only ports.

## Cause and fix

The first placement missed the fast clock at 119.03 MHz. The path ran from the 13-bit count of expected records through its zero test into the FIFO write enable, the write pointer increment, the occupancy subtraction and the compare into `readback_room`. The write enable now uses the registered busy flag, and the room compare uses the occupancy before this cycle's write, so it counts that write as made and reports room one record early.

The second placement passed, but only by 0.5 MHz on seed 3. The path ran from the count's decrement through the start multiplexer and a 13-bit zero test into the busy flag and the drain branch of `readback_room`. The busy flag is now set by a start and cleared by a record that arrives while the count is 1, and the drain branch uses the registered flag.

| Run | usb_clk | core_clk | fast_clk |
|---|---|---|---|
| first, seed 1 | 114.06 MHz | 364.30 MHz | 119.03 MHz, fail |
| room from the occupancy before the write, seed 1 | 109.10 MHz | 413.05 MHz | 141.68 MHz |
| the same, seed 3 | 119.37 MHz | 381.10 MHz | 133.51 MHz |
| busy flag from a count of 1 (final), seed 1 | 117.36 MHz | 373.69 MHz | 197.63 MHz |

## Crossings

Out of context, nextpnr does not time paths between clocks. Their routed delays were read from the detailed report of seed 1.

| From | To | Nets | Worst whole path |
|---|---|---|---|
| usb_clk | usb_clk_launch | 12 | 1.58 ns, `data_q[6]` to the `usb_d_out[7]` launch flop |
| usb_clk | core_clk | 50 | 1.58 ns, request bundle into `reg_req` |
| core_clk | usb_clk | 37 | 1.55 ns, response bundle into the usb copy |
| usb_clk | fast_clk | 71 | 1.64 ns, record count bundle into the expected count |
| fast_clk | usb_clk | 13 | 1.31 ns, Gray write pointer into its synchronizer |

Each of the twelve launch flops takes its D input straight from the Q output of a `usb_clk` flop, with no LUT between, as the netlist shows. The worst of them is well inside the 3.9 ns bound that the Clock and reset plan gives for capture-to-launch paths.

## Open points

The reset of the four launch strobe flops comes from the `usb_clk` reset synchronizer and is not timed against `usb_clk_launch`. In the cycle in which the reset is released, each of these flops copies a register that is still at its reset value, so a late or early release changes nothing. nextpnr reports no hold slack for passing paths. Only the unit was placed, so the delays between the bridge and the pad registers of the top are not in these figures.

## Release 1.3, streaming writes and the held record

The bridge of commit 9932233 (streaming writes with a four-entry replay buffer, `HOST_CONTROL`, `ORDER_ERRORS` and the next record held in the readback FIFO's output register) was run with the same flow on seeds 1 to 3, side by side:

    make -C flow ooc BUILD=../build/hb_s<n> UNIT=host_bridge FREQ=80 CLOCKS="usb_clk=80 usb_clk_launch=80 core_clk=67 fast_clk=133" FILES="rtl/core/reg_crossing.sv rtl/core/host_readback.sv rtl/core/host_bridge.sv" SEED=<n>

The release 1.2 bridge of commit af49b6a was run again with the same command on the same seeds for the comparison.

| Seed | usb_clk, af49b6a | usb_clk, 9932233 | fast_clk, af49b6a | fast_clk, 9932233 | core_clk, af49b6a | core_clk, 9932233 |
|---|---|---|---|---|---|---|
| 1 | 116.01 MHz | 119.33 MHz | 195.69 MHz | 204.79 MHz | 369.14 MHz | 382.41 MHz |
| 2 | 115.21 MHz | 120.02 MHz | 190.69 MHz | 194.48 MHz | 370.78 MHz | 372.30 MHz |
| 3 | 117.91 MHz | 122.37 MHz | 204.21 MHz | 195.50 MHz | 371.61 MHz | 375.38 MHz |

    Info: Max frequency for clock 'core_clk': 382.41 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'fast_clk': 204.79 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock  'usb_clk': 119.33 MHz (PASS at 80.00 MHz)

| Figure | af49b6a | 9932233 |
|---|---|---|
| LUT4 sites after packing | 759 | 924 |
| FF | 686 | 744 |
| LUT4 and CCU2C from synthesis | 671 and 31 | 798 and 46 |
| EBR | 2 | 2 |

The worst usb_clk path still starts at `opcode` or `fields` and runs through the address decode, now with two more local addresses, over 9 LUTs on every seed. The growth comes from the replay buffer with its order-error moves, the 16-bit saturating `ORDER_ERRORS` count, the count of records still to take from the FIFO and the wider local read multiplexer.

An eight-entry replay buffer, which the source could fill from registered pointers alone, was tried first and not committed. It gave 1,004 LUT4 sites, 779 flops and 105.97 MHz on usb_clk on seed 1, because its 8-to-1 read multiplexer and write decode took 106 more LUT4s in synthesis than the same logic with four entries (878 against 772), the flow mapping without wide LUTs. Four entries hold the three writes in flight and the byte presented next, so the committed buffer lets a byte seen taken free its entry for the source in the same cycle. That adds `usb_txe_n` to the push decision and keeps one byte per cycle.

The twelve launch flops still take their D input straight from the Q output of a `usb_clk` flop. A scratch script read this from the synthesized netlist, and it found the one launch flop fed through a LUT in a copy with `usb_wr_n <= wr_n_q && oe_n_q`. The worst capture-to-launch paths were 1.29, 1.32 and 1.09 ns on seeds 1 to 3, against the bound of 3.9 ns. Seed 4, hold slack and the delays between the bridge and the top's pad registers were not checked in this run.
