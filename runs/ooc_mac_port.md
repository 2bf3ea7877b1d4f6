# RGMII MAC, out-of-context timing

The MAC (`mac_port` with `mac_rx`, `mac_buffer`, `mac_pause_image`, `mac_tx`, `mac_image_byte` and `crc32_byte`) was synthesized with the project flow, which adds the ECP5 cell library and the gate pass:

    make -C flow ooc UNIT=mac_port FREQ=67 FILES="rtl/core/crc32_byte.sv rtl/core/mac_buffer.sv rtl/core/mac_image_byte.sv rtl/core/mac_pause_image.sv rtl/core/mac_port.sv rtl/core/mac_rx.sv rtl/core/mac_tx.sv"

The `ooc` target gives every clock the same frequency, so the netlist it wrote was placed again with each clock at its own target. The pre-pack script holds three lines:

    ctx.addClock("clk", 67)
    ctx.addClock("rx_clk", 167)
    ctx.addClock("tx_clk", 167)

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json mac_port.json --out-of-context --pre-pack clocks.py --placer static --seed <n>

The receive and transmit clocks both run at 125 MHz, and both are timed at 167 MHz, a third above. The core side is timed at 67 MHz.

## Result

| Seed | clk (67 MHz) | rx_clk (167 MHz) | tx_clk (167 MHz) |
|---|---|---|---|
| 1 | 102.46 MHz | 183.35 MHz | 214.68 MHz |
| 2 | 105.36 MHz | 180.18 MHz | 203.83 MHz |
| 3 | 104.43 MHz | 175.01 MHz | 204.37 MHz |

    Info: Max frequency for clock 'rx_clk': 183.35 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'tx_clk': 214.68 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock    'clk': 102.46 MHz (PASS at 67.00 MHz)

| Resource | Used | Customer estimate |
|---|---|---|
| LUT4 (placed, with carry and LUT RAM sites) | 1,395 | 2,400 |
| FF | 1,158 | |
| LUT RAM slices | 13 | |
| EBR | 4 | 4 |

The core path that limits timing starts at the frame buffer output (5.05 ns clock to output of an unregistered DP16KD port) and runs through the end-status merge into the output queue. The receive limit is the registered room check of the crossing FIFO (subtract and compare, 5.45 ns), and the transmit limit is the PAUSE byte select (4.66 ns).

The routed crossings are short against the 6 ns period of the faster clock of each pair:

| Crossing | Worst routed path |
|---|---|
| core to rx_clk, FIFO reset | 1.98 ns, link enable into the reset synchronizer |
| core to tx_clk, PAUSE image | 1.52 ns, image source into the transmit copy |
| rx_clk to core, write pointer | 1.09 ns, Gray write pointer into its synchronizer |
| tx_clk to core, PAUSE events | 1.09 ns, event toggle into its synchronizer |

The start stamp counter was placed alone at 167 MHz on seed 1 from its own synthesis and reached 244.26 MHz.

## Cause and fix

The first placement, with the generic cells, failed both fast clocks. The receive path ran from the read-pointer synchronizer through the Gray decode, the room subtraction and the write decision into the enables of the FIFO write stage. The room check was moved into a register of its own. It counts one entry short, because an entry can be added while the check is a cycle old. The preamble and SFD compares were moved into the line capture registers, the 2,000-byte limit became a flag set one byte early, and the write-stage entry is now chosen by the state and RX_DV alone, with no priority chain.

The transmit path ran from the frame counter through the 64-way byte select of the PAUSE image. The bytes now leave through a one-cycle register ahead of the output registers, the source, quanta and FCS bytes sit in a 96-bit shift register loaded during the preamble, and its shift flag is decoded one byte ahead so that no decode drives the 96 enables.

| Run | clk | rx_clk | tx_clk |
|---|---|---|---|
| first, generic cells, seed 1 | 101.25 MHz | 118.99 MHz, fail | 137.25 MHz, fail |
| room check registered, byte register on transmit | 106.88 MHz | 150.69 MHz, fail | 132.86 MHz, fail |
| flat write decision, shift register on transmit | 102.09 MHz | 179.34 MHz | 197.67 MHz |
| ECP5 cells and gate pass | 99.71 MHz | 185.22 MHz | 166.56 MHz, fail |
| shift flag decoded ahead (final) | 102.46 MHz | 183.35 MHz | 214.68 MHz |

## Open points

Hold is not reported by nextpnr for passing paths, so no hold figure is given. The crossing FIFO is written on rx_clk and read asynchronously in the core, and that read path from the LUT RAM write is not timed as a crossing. Its data is read only after the Gray write pointer has passed two core flops, so it is settled for at least one core period. The generic clock gate cannot pass through `synth_ecp5` without the gate pass, because its latch fails the final check.

## Receive error on an aborted frame

On a clock-loss or receive-domain-reset abort, `mac_buffer` wrote an end status with only the length and `abort`, so an RX_ER seen earlier in the frame was lost. The end status must carry `rx_error` whenever RX_ER was seen during the frame (Parser prototype interface, `end_status_t`).

Every crossing FIFO entry carries the receive side's running `rx_error`. The core side now keeps the OR of `rx_error` over the data entries taken since the frame's start entry, and both abort paths (link down, and an open frame ended by the next start) write it into the end status. The start entry is not used, because it still carries the previous frame's flag. `fcs_error` and `giant` stay clear on an abort. An RX_ER on the last few bytes before a clock stop never crosses, so it is not reported, in the same way as those bytes are not delivered.

The MAC development testbench now sends the receive-reset abort with RX_ER on byte 100, and sends a frame with RX_ER just ahead of the clock-loss abort, which must then come out without `rx_error`. It also checks that no abort carries `fcs_error` or `giant`.

| Testbench run | Result |
|---|---|
| committed `mac_buffer` | FAIL, "frame 114 abort rx_error 0 expected 1" |
| fixed | PASS, 143 frames, 3 aborts, 3 frames with `rx_error` |
| fixed, flag not cleared at the start entry | FAIL, "frame 121 abort rx_error 1 expected 0" |

The timing was run again with the flow's clock option in place of the pre-pack script:

    make -C flow ooc UNIT=mac_port FREQ=67 CLOCKS="rx_clk=167 tx_clk=167 clk=67" FILES="..."

| Seed | clk (67 MHz) | rx_clk (167 MHz) | tx_clk (167 MHz) |
|---|---|---|---|
| 1, before | 102.46 MHz | 183.35 MHz | 214.68 MHz |
| 2, before | 105.36 MHz | 180.18 MHz | 203.83 MHz |
| 3, before | 104.43 MHz | 175.01 MHz | 204.37 MHz |
| 1, after | 105.46 MHz | 182.88 MHz | 223.02 MHz |
| 2, after | 103.23 MHz | 179.37 MHz | 223.61 MHz |
| 3, after | 97.48 MHz | 178.86 MHz | 232.94 MHz |

    Info: Max frequency for clock 'rx_clk': 178.86 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock    'clk': 97.48 MHz (PASS at 67.00 MHz)

The MAC uses 1,392 LUT4, 1,159 FF, 13 LUT RAM slices and 4 EBR after the change (1,395 LUT4 and 1,158 FF before). The receive logic is unchanged. The core clock on seed 3 fell to 97.48 MHz, which is still 30 MHz above its target, and its path was not traced.

The reference model sets `rx_error` on an aborted frame whenever RX_ER lies among the bytes sent before the clock stopped, including the few bytes that never cross. No run here put RX_ER in that range, so the difference was not exercised.

## End status of a frame cut by a full crossing FIFO

The crossing FIFO fills only while the port's core side is stopped, which only a clear port bit of `UNIT_ENABLE` does. The receive side then ends the frame with an end entry carrying `abort` in place of the word that does not fit, and that entry carried the receive side's byte count, 7 bytes past the words that had crossed (the word that did not fit and three bytes held behind it). The lane saw the whole words, so the window length was right and the end record's length was not.

`mac_buffer` now takes the length of an end entry with `abort` from its own count of the data words taken, as the clock-loss and receive-reset aborts already did. The receive side is unchanged. The new unit bench `tests/units/mac_fifo_full` drives line-rate frames into `mac_port` and closes its gate for 0.1 to 4 us at random, and it checks every frame against the bytes sent, the length and flags of every cut against the bytes the lane took, the `rx_error` rule on either side of the cut byte, the events, and that frames are lost whole only around a gate.

| Bench run, seed 1 | Result |
|---|---|
| previous `mac_buffer` | FAIL, 658 failures, one per cut, "frame 7: aborted with length 687, 680 bytes delivered" |
| fixed | PASS, 1,165 whole, 659 cut (0 to 1,984 bytes delivered), 176 lost at their SFD |
| fixed, length check removed (`if (1'b0)`) | caught, 659 failures |
| fixed, `rx_error` of the crossed words only | caught, 44 failures at bytes `length` + 3 to + 6 |
| `mac_rx` room check at 15 entries | caught, 140 failures and FIFO overflow assertions |

The first row comes from the bench built by hand without the run script's random initial values, which moves one cut. With the room check at 14 entries the bench saw no overflow, so the check keeps at least one entry more than the end entry needs. A frame that starts while the gate is closed delivers at most 52 bytes (13 words) and is a runt on every seed. The bench also counts cycles of the ungated clock in which an event bit stays high while the gate is closed: 259, 4 and 69 on seeds 1 to 3.

A copy of the tree, with the model's refusal of port bits lifted and not committed, ran a case with 1,518-byte frames on ports 0 and 1 and `UNIT_ENABLE` 0x7FFE written at 40 us for 3 us. Frame 1 of port 0 ended with `abort` after 1,028 bytes and an end record of length 1,035 before the fix and 1,028 after, and port 1 was unchanged. The scoreboard's new comparison of every aborted length with the bytes that reached the lane failed on the first and passed on the second. In CI it is exercised by the clock-loss and reset cuts, and with the clock-loss length raised by 4 in `mac_buffer` it alone failed `reset_rx0` and `r8_domain_resets`.

The MAC was placed out of context with the flow's clock option as above:

| Seed | clk before | clk after | rx_clk before | rx_clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|---|---|
| 1 | 107.30 MHz | 101.68 MHz | 176.40 MHz | 182.08 MHz | 218.91 MHz | 226.81 MHz |
| 2 | 111.35 MHz | 105.11 MHz | 183.45 MHz | 175.44 MHz | 229.57 MHz | 238.89 MHz |
| 3 | 101.90 MHz | 102.61 MHz | 174.25 MHz | 183.18 MHz | 234.91 MHz | 228.62 MHz |

    fmax clk                                        101.68 MHz target    67.00 MHz PASS
    fmax rx_clk                                     182.08 MHz target   167.00 MHz PASS

The MAC uses 1,398 LUT4 after the change against 1,375 before, with 1,093 FF both times. `flow/logic_depth.py` on the seed 1 netlists gives 5 LUT levels on `rx_clk` (the CRC) and 9 on the core clock (the crossing FIFO read into the frame buffer's write data) both before and after. The receive logic is unchanged, so its figures move with placement only. No top-level case reaches the cut, and the lane's outputs under a closed port gate were not simulated.
