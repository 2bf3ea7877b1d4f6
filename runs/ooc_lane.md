# Front lane, out-of-context timing

The front lane (`front_lane` with `lane_walk`) was synthesized and placed alone with the project flow:

    make -C flow ooc UNIT=front_lane FREQ=67 FILES="rtl/core/lane_walk.sv rtl/core/front_lane.sv"

The run used the ECP5 cell library, the gate pass with port enables, seed 1 and the static placer. The target is 67 MHz, a third above the 50 MHz core clock.

## Result

| Run | Fmax | LUT4 sites | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|
| first synthesis | stopped in the gate pass | | | | |
| final | 74.33 MHz | 1,831 | 1,120 | 24 | 0 |

Synthesis gives 1,359 LUT4, 111 CCU2C, 24 TRELLIS_DPR16X4 and 1,120 flops. The LUT4 figure above is the placed count, which includes the carry and distributed RAM sites.

    Info: Max frequency for clock 'clk': 74.33 MHz (PASS at 67.00 MHz)

## Cause and fix

The first synthesis stopped in the gate pass with an uncaught exception. The pass does not handle a register array written element by element in a loop, which yosys turns into a memory with one write port per element (a four-entry test case of this kind is rejected with a false falling-edge error). The header bytes, arrival cycles and the deep-frame queue were rewritten as packed arrays, which stay flops, and the pass then ran cleanly.

The critical path starts at the held header bytes, runs through the three parallel walks (no tag, one tag, two tags), the tag select and the carry compare of the byte count with the walk's need, and ends at the decision registers. It is 13.45 ns, 1.5 ns inside the 14.9 ns target. Each walk has fixed offsets, so no byte is reached through a variable index.

## Open points

The lane uses 1,831 LUT4 sites against the customer's estimate of 1,100, and no block RAM against the estimate of one. The 8-byte ring that holds a frame until its class is known is 16 entries of 96 bits in distributed RAM. The three walks take most of the logic. Only seed 1 was run.

## Arrival cycles in LUT RAM

The 20 arrival cycles of the first 80 bytes moved from flops and a 20-to-1 select into a 20 x 16 LUT RAM, read at the word of the decided `header_last`.

    make -C flow ooc UNIT=front_lane FREQ=67 SEED=<1..3> FILES="rtl/core/lane_walk.sv rtl/core/front_lane.sv"

| Run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| before (final above) | 1 | 74.33 | 1,831 | 1,120 | 24 | 0 |
| LUT RAM read at the decision register | 1 / 2 / 3 | 67.54 / 67.31 / 66.61, seed 3 fails | 1,632 | 800 | 32 | 0 |
| read address gated by `decision_valid` | 1 / 2 / 3 | 75.57 / 74.85 / 75.69 | 1,632 | 800 | 32 | 0 |

    Info: Max frequency for clock 'clk': 74.85 MHz (PASS at 67.00 MHz)

In the first attempt Yosys merged the decision register into the LUT RAM's read port (`merged address FF to cell` in the synthesis log) and then placed the read data flop behind the RAM, so the RAM was read at the walk's output in the decision cycle. The path ran from the byte count through the walk, the decision and the RAM into the result registers, 14.86 ns. A `keep` attribute on a separate index register did not stop the merge. The address is now the registered `header_last` gated by `decision_valid`, which the merge does not take, and the limiting path is again the walk into the decision registers, 13.36 ns on seed 2. The arrival value is used only with `decision_valid`, so the gate changes no result. All 33 CI cases pass.
