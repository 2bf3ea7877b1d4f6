# Trace trigger and capture, out-of-context timing

The trace unit (`trace_capture` with `trace_fifo`) was synthesized and placed alone with the project flow, each clock at its own target:

    make -C flow ooc BUILD=../build/tr UNIT=trace_capture FREQ=67 CLOCKS="clk=67 fast_clk=133" FILES="rtl/core/trace_fifo.sv rtl/core/trace_capture.sv"

The run used the ECP5 cell library, the gate pass with port enables, the static placer and seed 1. Seeds 2 and 3 were placed again from the same netlist with the same nextpnr command and `--seed`. The targets are a third above the 50 MHz core clock and the 100 MHz `fast_clk`.

## Result

| Seed | clk (67 MHz) | fast_clk (133 MHz) |
|---|---|---|
| 1 | 79.72 MHz | 162.28 MHz |
| 2 | 77.08 MHz | 166.67 MHz |
| 3 | 73.50 MHz | 163.45 MHz |

    Info: Max frequency for clock 'fast_clk': 162.28 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock      'clk': 79.72 MHz (PASS at 67.00 MHz)

| Resource | Used | Customer estimate |
|---|---|---|
| LUT4 (placed, with carry and LUT RAM sites) | 3,477 | 3,500 |
| FF | 2,135 | |
| LUT RAM slices | 144 | |
| EBR | 11 | 12 |

Synthesis gives 1,921 LUT4, 259 CCU2C, 144 TRELLIS_DPR16X4, 11 DP16KD and 2,135 flops. Eight EBR hold the per-port result tables (64 entries of stamp, class and PTP flag) and three the 512-entry record FIFO of 86 bits. The LUT RAM holds the latency and two flags of each table entry and the 16-entry end queue of each port.

The core limit is the merge loop: a queue pointer sets the port's pending bit, the round robin picks the port, and the grant moves the same pointer (12.5 ns, 8.5 ns of it routing). The fast limit is the record memory's unregistered output (5.05 ns clock to output) into the output register, so the SDRAM controller sees `entry` straight from a flop.

## Cause and fix

The first version kept a presence bit per sequence number (64 flops per port) so that an end record joined only a result that had been seen. It met timing, but the 512 bits with their set and clear decoders took 1,830 of the 3,518 synthesized LUT4. They were replaced by a resync rule per port: after an edge that the gated clock missed, the port drops end records until the end of the first result seen after the gap, and an entry that repeats in consecutive cycles (a rejoin whose clock is stopped) is taken once.

The merge first rotated a priority index over the eight ports in a loop, which gave a chain of 12 LUT levels from the queue pointers. It now masks the pending bits with the ports after the last one served and takes the lowest set bit with a carry chain.

| Run | clk | fast_clk | LUT4 placed | FF |
|---|---|---|---|---|
| presence bits, rotating priority | 75.22 MHz | 165.21 MHz | 5,018 | 2,466 |
| resync rule, rotating priority | 74.36 MHz | 166.36 MHz | 3,564 | 2,130 |
| resync rule, masked priority (final) | 79.72 MHz | 162.28 MHz | 3,477 | 2,135 |

## Crossings

The routed crossings are short against the 10 ns bound of the clock and reset plan. The worst path from `clk` to `fast_clk` is 1.71 ns, from the write enable flop through an inverter to the asynchronous reset of the read side's reset synchronizer. The worst path from `fast_clk` to `clk` is 1.11 ns, the Gray read pointer into its synchronizer. The record memory's write and read ports are on separate clocks and are not timed against each other.

## Not checked

Only the three seeds above were placed, nextpnr reports no hold slack for passing paths, and the crossing delays are from the out-of-context placement, not the full design.

## After the last RTL changes

The unit was placed and routed again on seed 1 with the same command (build folder `build/lead/ooc2`) on the RTL of commit 85bbad2, after the Icarus rewrites and the 64-entry end-record queue per port.

```
utilization LUT4              4690 of  83640   5.6%
utilization FF                1527 of  83640   1.8%
utilization EBR                 11 of    208   5.3%
fmax clk                                         73.05 MHz target    67.00 MHz PASS
fmax fast_clk                                   166.31 MHz target   133.01 MHz PASS
```

## After the fast reset and gate rules

The unit was placed and routed again with the same command (build folder `build/tr`) on the RTL that counts every record cut from the record FIFO by a fast reset and every end record lost to the gated clock. Seeds 2 and 3 were placed from the same netlist with the same nextpnr command and `--seed`.

The first attempt failed both clocks on seed 1, at 66.02 MHz core and 117.23 MHz fast. The fast path was the read side's taken count, which then stepped its Gray code through a Gray-to-binary chain and an adder (8 LUT levels and a carry chain). The core path ran from the FIFO's fill count through the refusal of a record into the drop count, because the refusal now entered a 10-bit sum of every drop source before the 33-bit adder. The taken count now keeps a binary copy beside the Gray code, cleared by the same link reset, and the refusal enters the drop count's adder last, after the sum of the registered drop sources.

| Seed | clk (67 MHz) | fast_clk (133 MHz) |
|---|---|---|
| 1, first attempt | 66.02 MHz | 117.23 MHz |
| 1 | 73.00 MHz | 164.50 MHz |
| 2 | 77.02 MHz | 165.92 MHz |
| 3 | 71.27 MHz | 162.47 MHz |

    Info: Max frequency for clock 'fast_clk': 164.50 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock      'clk': 73.00 MHz (PASS at 67.00 MHz)

| Run | LUT4 placed | FF | LUT RAM (DPR16X4) | EBR |
|---|---|---|---|---|
| commit 85bbad2 | 4,690 | 1,527 | | 11 |
| fast reset and gate rules | 4,970 | 1,512 | 320 | 11 |

Synthesis gives 2,200 LUT4, 316 CCU2C, 320 TRELLIS_DPR16X4, 11 DP16KD and 1,512 flops. The mark of missed results takes a 64 x 1 LUT RAM per port (32 DPR16X4), and the resync registers it replaced are gone. The core limit is again the merge loop (13.70 ns, 9.70 ns of it routing), and the fast limit the record memory's unregistered output (6.08 ns).

The worst path from `clk` to `fast_clk` is 2.19 ns, from the link request flop through an inverter to the reset of the taken count's own reset synchronizer, and from `fast_clk` to `clk` 1.13 ns, the Gray taken count into its synchronizer. Hold slack and the crossing check of the full design were not run for this change.

## Valid count and memory reset

The unit was placed and routed again with the same command on the RTL of commit 7835ce5, which adds `TRACE_VALID` (a 23-bit count beside the write index), the memory reset bit of `TRACE_STATUS` and three flops in `trace_fifo` that tell a fast reset from one that outlasts a core reset. Seed 1 and seed 2 were each synthesized and placed in their own build folder (`build/new1`, `build/new2`), with `SEED=1` or `SEED=2` added to the command. The RTL of commit af49b6a, before the change, was run the same way (`build/base`, `build/base2`) for the comparison.

| Run | Seed | clk (67 MHz) | fast_clk (133 MHz) | LUT4 placed | FF |
|---|---|---|---|---|---|
| af49b6a | 1 | 73.00 MHz | 164.50 MHz | 4,970 | 1,512 |
| af49b6a | 2 | 77.02 MHz | 165.92 MHz | 4,970 | 1,512 |
| 7835ce5 | 1 | 78.32 MHz | 165.81 MHz | 5,031 | 1,539 |
| 7835ce5 | 2 | 78.70 MHz | 162.42 MHz | 5,031 | 1,539 |

    Info: Max frequency for clock 'fast_clk': 165.81 MHz (PASS at 133.01 MHz)
    Info: Max frequency for clock      'clk': 78.32 MHz (PASS at 67.00 MHz)

Synthesis gives 2,223 LUT4 (2,200 before), 331 CCU2C (316), 320 TRELLIS_DPR16X4, 11 DP16KD and 1,539 flops (1,512). The 27 new flops are the count, the bit and the three in the FIFO. The count advances on the store that advances the write index, so the record FIFO's late refusal now also reaches its 23 flops, and its saturation test masks the count's flops with the ring mask's. Neither seed's worst path ends there, but the LUT levels of the count's flops were not traced in the netlist, because the mapped flops lose their names. The core limit on both seeds is still the merge loop from a queue pointer to the merge registers (12.77 ns and 12.71 ns, against 13.69 ns and 12.98 ns before), and the fast limit the record memory's unregistered output. The worst crossing paths are 1.75 ns from `clk` to `fast_clk` on seed 1 (link request into the read side's reset) and 1.31 ns from `fast_clk` to `clk` on seed 2 (Gray taken count).

Seed 3, hold slack and the crossing check of the full design were not run for this change.
