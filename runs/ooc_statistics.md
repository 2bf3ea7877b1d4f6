# Statistics, out-of-context timing

The statistics unit (`statistics`) was synthesized and placed alone with the project flow:

    make -C flow ooc BUILD=../build/rs UNIT=statistics FREQ=67 FILES="rtl/core/statistics.sv"

The run used the ECP5 cell library, the gate pass with port enables, seed 1 and the static placer. The target is 67 MHz, a third above the 50 MHz core clock.

## Result

| Run | Fmax | LUT4 sites | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|
| binary pending counts | 83.97 MHz | 4,315 | 1,758 | 32 | 2 |
| LFSR pending counts, final | 79.30 MHz | 3,404 | 1,758 | 32 | 2 |

Synthesis of the final version gives 2,478 LUT4, 284 CCU2C, 32 TRELLIS_DPR16X4, 2 DP16KD and 1,758 flops.

    Info: Max frequency for clock 'clk': 79.30 MHz (PASS at 67.00 MHz)

## Cause and fix

Every counter has a free-running pending count in the port's logic, and one sweep folds one counter per cycle into a block RAM word that holds the 32-bit count and the pending value seen at the last fold. With 8-bit binary pending counts the 96 flop counters took 737 CCU2C, about a third of the unit. They are now 8-bit LFSRs (x^8 + x^6 + x^5 + x^4 + 1), which need one LUT each, and a single 256-entry table after the fold select turns a state into its step number. The class counts sit in LUT RAM, one pair of 8 x 8 memories per port, because a port releases at most one result per cycle.

A version that selected the counter within each port before the port gave 3,422 LUT4 sites and was not kept. The rest of the logic is mostly the fold select over 1,120 pending bits (eight ports of twelve 8-bit counts, one class count, 20 byte bits and 16 peak bits).

## Critical path

The path runs from the counter RAM's unregistered output (5.05 ns clock to output) through the forwarding select of the seen value and the 8-bit step difference into the difference register, 12.61 ns, of which 7.62 ns is logic.

## Pending widths

A counter is folded at least every 235 cycles: the sweep has 176 slots, and a host access takes one slot at most every fourth cycle, because the unit answers four cycles after a request and a requester has one request outstanding. One event per cycle on every counter therefore stays within the 254 steps of the LFSR, and 2,047 bytes per cycle within the 20-bit byte count. The unit testbench drives every event in every cycle with host accesses as close as allowed and measured a largest fold gap of 229 cycles.

## Open points

The unit uses 3,404 LUT4 sites and 2 EBR against the customer's estimate of 2,800 LUTs and 4 block RAMs for the host bridge, the registers and the statistics together. Only seed 1 was run, and nextpnr reports no hold slack for passing paths.

## After the last RTL changes

The unit was placed and routed again on seed 1 with the same command (build folder `build/lead/ooc2`) on the RTL of commit 85bbad2, after the Icarus rewrites.

```
utilization LUT4              3364 of  83640   4.0%
utilization FF                1736 of  83640   2.1%
utilization EBR                  2 of    208   1.0%
fmax clk                                         83.14 MHz target    67.00 MHz PASS
```
