# Class arbiter and rejoin, out-of-context timing

The rejoin (`rejoin`) was synthesized and placed alone with the project flow:

    make -C flow ooc UNIT=rejoin FREQ=67 FILES="rtl/core/rejoin.sv"

The run used the ECP5 cell library, the gate pass with port enables, seed 1 and the static placer. The target is 67 MHz, a third above the 50 MHz core clock.

## Result

| Run | Fmax | LUT4 sites | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|
| first synthesis | stopped in the gate pass | | | | |
| second synthesis | stopped after 10 minutes in opt, run abandoned | | | | |
| final | 80.14 MHz | 8,154 | 5,712 | 128 | 32 |

Synthesis gives 6,936 LUT4, 160 CCU2C, 128 TRELLIS_DPR16X4, 32 DP16KD and 5,712 flops.

    Info: Max frequency for clock 'clk': 80.14 MHz (PASS at 67.00 MHz)

## Cause and fix

The first synthesis stopped in the gate pass with an uncaught exception, because the lane and engine input buffers were unpacked arrays written in a loop, which yosys turns into memories. They are packed arrays now and stay flops.

The second synthesis spent more than ten minutes in opt. The round-robin arbiter computed each source index as a 32-bit `%`, which became eight sets of dividers. The index is now a 4-bit sum with one conditional subtraction.

## The head loop

The release is a loop over each port's head pointer: the head selects a store entry, the entry's presence decides the release, and the release moves the head. The presence bits are 64 flops per port, not RAM, so the loop is the head register, a 64-to-1 select and an increment, and the store and stamp RAMs are read at the registered head in the decision cycle with their data used one cycle later. The end queue decision compares the end read pointer with the registered head, one cycle behind. No path carries the head through a RAM read and back in one cycle.

The critical path is 12.48 ns of which 9.94 ns is routing and 2.1 ns logic over ten LUT levels. It starts at a flop in the input buffer and arbiter logic and ends at a flop of the same logic. Neither end is the head register.

## Latency

A result offered in cycle 0 with no competitor is held in its input buffer at the end of cycle 0, written in cycle 1, decided in cycle 2, read from the store in cycle 3 and visible on `result_valid` in cycle 4. Each competing source served ahead of it adds one cycle, at most four with five sources on a port. The end record of the same frame is visible in cycle 5 at the earliest. This is within the 5 cycles for the class arbiter and 4 for the release that the latency table allows.

## Open points

The unit uses 32 EBR and 8,154 LUT4 sites against the customer's estimate of 16 and 3,000. Each port's store holds 64 results of 88 bits, which takes three 36-bit block RAMs, and the stamp store takes a fourth. The write select of five 94-bit sources per port and the 512 presence bits take most of the logic. Only seed 1 was run, and nextpnr reports no hold slack for passing paths.

## Registered lane ready, shared engine bus, lap marks

The lane's `lane_res_ready` is now the inverse of the lane input buffer's flop, because it crosses back to the lane at the side edge, so a lane hands over at most one result every second cycle. Engine results reach the ports over one shared bus, chosen round robin among the engines, and each port's class arbiter alternates between its lane buffer and that bus. Each reorder entry holds the lap bit of the head at its write instead of a presence bit that the release clears: an entry is present when its mark equals the head's lap, and a sequence number behind the head belongs to the next lap. The port arrays are copied into packed arrays first, which Icarus 13 needs.

    make -C flow ooc UNIT=rejoin FREQ=67 SEED=<1..3> FILES="rtl/core/rejoin.sv"

| Run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| before (final above) | 1 | 80.14 | 8,154 | 5,712 | 128 | 32 |
| lane ready registered (commit 0012b48) | 1 | 77.65 | 8,144 | 5,712 | 128 | 32 |
| shared engine bus and lap marks | 1 / 2 / 3 | 76.44 / 80.61 / 84.10 | 5,094 | 5,698 | 128 | 32 |

    Info: Max frequency for clock 'clk': 76.44 MHz (PASS at 67.00 MHz)

The limiting path on seed 1 runs from an engine buffer's held flag through the bus choice and a port's arbitration into a lap mark, 13.08 ns with 10.11 ns of routing. A serialized engine result waits for at most three others and its port's lane result, which stays within the class arbiter's 5 cycles of the latency budget. All 33 CI cases pass. The 32 block RAMs and the read-collision logic of the RAM cell are discussed in `runs/area_core_units.md`.
