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
