# Header FIFOs, out-of-context timing

The header FIFOs (`header_fifo` with eight `hfifo_port` and the `secded_72_64` encoders and decoders) were synthesized with the project flow script (ECP5 cell library, gate pass with port enables) and placed alone at 67 MHz on seed 1:

    TOP=header_fifo OUT=build/lane/final2/header_fifo GATE_OPTIONS=-port-enables FILES="..." \
      yosys -q -m build/lane/gate_to_enable.so -c flow/yosys/synth.tcl
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/lane/final2/header_fifo.json \
      --out-of-context --freq 67 --placer heap --seed 1

The heap placer was used because the static placer of the `ooc` target had not converged after more than 30 minutes on this unit (its overlap stayed near 21% on the block RAMs), and the run was stopped.

## Result

| Run | Read path | Fmax | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| 1 | block RAM, crossbar and decoder in the cycle after the grant | 40.56 MHz, fails | 12,449 | 3,372 | 88 |
| 2 | crossbar registered, decoder in the response cycle | 70.95 MHz | 11,881 | 3,436 | 88 |

    ERROR: Max frequency for clock 'clk': 40.56 MHz (FAIL at 67.00 MHz)
    Info: Max frequency for clock 'clk': 70.95 MHz (PASS at 67.00 MHz)

## Cause and fix

In the first run the path started at a port's block RAM (4.85 ns clock to output), crossed the die to the engine side (3.5 ns of routing), went through the 8-to-1 crossbar, the SECDED decoder and the ECC event adder, and ended at the response register, 24.7 ns in all. The response must come exactly two cycles after the grant, so the register after the decoder was moved in front of it. The crossbar output is now registered in the cycle after the grant, and the decoder and the read state drive the response combinationally in the response cycle. The ECC event counts are registered from the decoded words, so they come one cycle after the responses they count.

The critical path is now the block RAM output through the depth multiplexer of the 1,536-word RAM and the crossbar to its register, 14.09 ns.

## Resources

Each port has 11 block RAMs: six for the 1,536 x 72 data, three for the 1,536 x 32 arrival cycles, one for the window status and one for the ticket fields. That is 88 against the estimate of 48. Synthesis gives 11,511 LUT4 against the estimate of 3,200. A port alone synthesizes to 848 LUT4, of which about 320 keep the per-slot release flags and about 210 are the depth multiplexers of the 512-word blocks. The four crossbar legs and the four decoders take most of the rest.

## Not checked

The combinational path from the crossbar register through the decoder to `rsp` ends in the engines and is not timed here. It must be checked in the full place and route. Only seed 1 was run, and the `ooc` target of the flow was not used because of its placer.

## Read word registered at the port

The full place and route of an earlier netlist reached about 40 MHz on the core clock. Its worst path started at a port's data block RAM (5.05 ns clock to output, no output register), went through the depth multiplexer of the 1,536-word RAM, across the die to an engine's crossbar leg and into the SECDED decoder, 24.8 ns against 20 ns. The RAMs sit at the side edges beside their ports and the engines sit in the middle, so placement cannot shorten this route. The out-of-context run shows the same path in a smaller form:

    Info:   clk-to-q  4.85  4.85 Source g_port[2].u_port.u_data.mem.0.3.DOA11
    Info:      setup  0.00  14.42 Source engine_code_TRELLIS_FF_Q_51.DI

Each `hfifo_port` now registers its read word, arrival cycles and window status in fabric flops right after the depth multiplexer. The route across the die and the crossbar get the second cycle, and the decoder stays in the response cycle, so the response comes exactly three cycles after the grant (`READ_LATENCY` in the package). The block RAM output register was not used, because the generic cell has no such option and both cell libraries must keep the same ports and latency.

The read state, `closed` and `length` are still decided from the open slot and word count registered in the grant cycle, so a word written in the grant cycle still reads as `READ_WAIT`. The RAMs capture the word and the status at the end of the grant cycle as before, and the new register only delays them, so a slot freed and opened again after the grant cannot change a response. An assertion checks that every response comes exactly `READ_LATENCY` cycles after its grant.

The header FIFO was synthesized with the flow script and placed with the heap placer on seeds 1 to 3 side by side, as in the runs above:

| Run | Seed | Fmax, MHz | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| before | 1 / 2 / 3 | 70.95 / 69.33 / 69.26 | 12,123 | 3,436 | 88 |
| read word registered at the port | 1 / 2 / 3 | 74.58 / 75.09 / 72.76 | 12,095 | 4,412 | 88 |

    Info: Max frequency for clock 'clk': 72.76 MHz (PASS at 67.00 MHz)

The 976 new flops are 114 per port and 16 per engine for the extra stage of the grant view. The read path now ends at the port register, and the limiting path runs from the `served` flags through the arbitration and the winner's read address into the address logic of a port's data RAM, 13.74 ns on seed 3 with 11.0 ns of routing.

## Open points

The engines' request registers drive that arbitration and address path from the middle of the die. The inputs of an out-of-context run are not timed, so this path must be checked in the next full place and route, together with the route from the port registers to the crossbar flops. The full place and route was not run with this change.

## Every path to the pool registered, tickets in LUT RAM

The first full place and route passed the core clock by 0.16 ns on a path from a port's ticket block RAM (4.85 ns clock to output) through the dispatcher's oldest-window comparison to an engine's ticket register, 19.84 ns with 11.96 ns of routing. The open point above, the request path from the engines through the arbitration into the RAM address, crossed the die in the same way.

The granted read is now registered beside the arbiter and reaches the port's RAM address in the next cycle. The port decides the read state there, from a copy of its open window delayed by one cycle, which is the window as it stood in the grant cycle, so a word written in the grant cycle still reads as `READ_WAIT`. The response comes four cycles after the grant (`READ_LATENCY` 4 in the package). The tickets moved from block RAM to a 48 x 22 LUT RAM read ahead into ticket flops at the port, and the window status to a 48 x 10 LUT RAM. The dispatcher takes from a flop, the engines release from a flop, and the release slot is decoded once per engine in the middle. The responses no longer mask data and arrival cycles outside `READ_DATA`.

Same commands as above (flow script, heap placer, seeds 1 to 3 side by side, 67 MHz):

| Run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| three-cycle read, the last run above | 1 / 2 / 3 | 74.58 / 75.09 / 72.76 | 12,095 | 4,412 | 0 | 88 |
| registered paths (commit 0012b48) | 1 / 2 / 3 | 82.46 / 82.26 / 81.18 | 13,584 | 4,484 | 216 | 72 |
| with the area changes (commit fa6636f) | 1 / 2 / 3 | 82.24 / 80.27 / 82.27 | 13,413 | 4,484 | 216 | 72 |

    Info: Max frequency for clock 'clk': 80.27 MHz (PASS at 67.00 MHz)

The limiting path on seed 2 now runs from the crossbar register through a decoder into the registered count of uncorrectable words, 12.46 ns with 9.71 ns of routing. The placed LUT4 count rose by about 1,300 because the status and ticket memories take 216 LUT RAM slices and their reads. Where the logic goes is in `runs/area_core_units.md`.

The paths between the ports and the middle are registered at both ends now, but an out-of-context run does not time its inputs and outputs, and the full place and route of this RTL was not run here.

## Unit clock held until the unit is idle

Clearing `UNIT_ENABLE` bit 8 stopped the unit clock at once, so a take, a read, a release or a window word that met the stopped clock was lost, and the dispatcher took the same ticket again. The gate is now driven by a run flop on the ungated clock, set while the bit is set or the unit is busy (a slot in use, a window word written, a read in flight, an ECC event output not zero). No slot is offered to the lanes while the bit is clear. Each port registers its own copy of the bit and its busy flag, so the slot offer and the inputs of the run flop start at flops beside the ports. The behaviour is checked by the unit bench in `tests/units/header_fifo_gate`.

Same commands as above, with the flow script and the heap placer on seeds 1 to 3 at 67 MHz. The run before is the RTL of commit ca037fd, synthesized and placed here, because the block RAM cell has changed since the last row above.

| Run | Seed | Fmax, MHz | LUT4 placed | FF |
|---|---|---|---|---|
| before (commit ca037fd) | 1 / 2 / 3 | 79.99 / 84.15 / 84.03 | 12,540 | 2,716 |
| unit clock held until idle (commit 42e84e8) | 1 / 2 / 3 | 81.88 / 81.23 / 82.21 | 12,550 | 2,736 |

    Info: Max frequency for clock 'clk': 81.23 MHz (PASS at 67.00 MHz)
    Info:      setup  0.00  12.31 Source ecc_fixed_event_TRELLIS_FF_Q_2.DI
    u_gate: 681 loads, 2388 enable sinks, 9 enable copies

The limiting path is the same in every run, from the crossbar register through a decoder into the registered ECC event count, 12.16 to 12.31 ns with about 9.5 ns of routing. The gate pass now finds a flop behind the gate and makes 9 copies of it, where the port enable of the earlier runs needed none.

The paths from the unit bit in `parser_core` to the port copies and from `hf_slot_free` to the lanes are inputs and outputs of this run and are not timed. The full place and route was not run with this change.
