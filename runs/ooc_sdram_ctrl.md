# SDRAM controller, out-of-context timing

The SDRAM controller (`sdram_ctrl`) was synthesized and placed alone with the project flow:

    make -C flow ooc UNIT=sdram_ctrl FREQ=133 FILES="rtl/core/sdram_ctrl.sv"

The run used the ECP5 cell library, the gate pass with port enables, seed 1 and the static placer. The target is 133 MHz, a third above the 100 MHz `fast_clk`.

## Result

| Run | Fmax | LUT4 sites | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|
| first | 94.22 MHz | 508 | 371 | 8 | 0 |
| second | 111.89 MHz | 529 | 450 | 0 | 0 |
| final | 157.28 MHz | 586 | 447 | 0 | 0 |

Synthesis gives 478 LUT4, 41 CCU2C and 447 flops. The final netlist was also placed on seeds 2, 3 and 4, at 159.59, 148.43 and 159.82 MHz.

    Info: Max frequency for clock 'clk': 157.28 MHz (PASS at 133.00 MHz)

## Cause and fix

In the first run one cycle held the whole decision. The burst candidate was selected from the write holding register or the readback index, its bank's open row was read from a LUT RAM and compared, the command was chosen, and the chosen row was written back into the LUT RAM, over eleven LUT levels (10.6 ns).

The decision was split in two. A registered plan holds, for the candidate and for the look-ahead row, whether a burst, an activate or a precharge is wanted, and whether each wait is at most one cycle. The second cycle issues the command from the plan and a few live inputs. A plan is used only when no command went out and no readback started in the cycle it was made, so it is never stale. The open rows are flops. The second run still chose the row and the bank timers through the shared command bank select, and the final run writes each bank's row and timers from the plan and the look-ahead separately.

The final critical path is 6.36 ns, six LUT levels from a plan flop to a clock enable of the output and timer logic.

## Write efficiency

The unit testbench (`tests/units/sdram_ctrl/run.py`) writes records from a record FIFO that is kept full for 200,000 cycles. 196,856 cycles carry write data, 98.43% against the required 70%. Refresh commands are at most 767 cycles apart (limit 781). Row changes cost no cycle, because record `i` lies in bank `i[8:7]`, row `i[21:9]`, and the next bank's row is opened during the bursts of the current one. Each refresh costs about 12 cycles.

## Open points

Only out-of-context timing was run. The pads and the SDRAM interface budget are outside this run, and nextpnr reports no hold slack for passing paths.

## After the last RTL changes

The unit was placed and routed again on seed 1 with the same command (build folder `build/lead/ooc2`) on the RTL of commit 85bbad2, after the registered record-FIFO valid in the read decision.

```
utilization LUT4               580 of  83640   0.7%
utilization FF                 447 of  83640   0.5%
utilization EBR                  0 of    208   0.0%
fmax clk                                        152.07 MHz target   133.00 MHz PASS
```

## Release 1.1: the command decision as masked selections

Release run A of release 1.1 missed `fast_clk` on its committed seed (96.55 MHz) on an 11-LUT path from
the record FIFO's output register through the look-ahead slot test and the command's priority chain
(`runs/release_1_1.md`). The look-ahead slot test is now written from the plan flops, and the command
and address are an or of masked selections, with the same priority. Written that way alone (commit
a63270a), the deepest path into a fabric flop on `fast_clk` fell to 10 LUTs, because synthesis still
folded the selections into the command's output logic. With `keep` on the issue, selection and address
nets (commit fe9b2aa) it is 9, counted over the whole-design netlist of `make -C flow synth` by LUT4
levels between flops with a scratch script that is not in the repository. Yosys proved both versions equivalent to the release 1.0 RTL (`equiv_make`,
`equiv_simple -seq 2`, `equiv_induct -seq 2`: 522 of 522 cells proven), and a copy with one command code
changed left one cell unproven. The sdram_ctrl unit bench (15 checks) and the trace cases passed.

    make -C flow ooc UNIT=sdram_ctrl FREQ=133 FILES="rtl/core/sdram_ctrl.sv" SEED=<n>

| Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 after packing |
|---|---|---|---|---|
| a63270a, rewrite | 161.16 MHz | 161.47 MHz | 153.70 MHz | 572 |
| fe9b2aa, rewrite and keep | 154.99 MHz | 155.64 MHz | 161.24 MHz | 591 |

The target is 133 MHz, and the unit keeps 447 flops.
