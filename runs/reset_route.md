# fast_clk reset route and record FIFO block RAMs

In release 1.3 run E (commit a86971e) the worst `fast_clk` path of seeds 1 to 3 was the filtered board
reset into the readback's board-only reset synchronizer. The filter output (`core_board_rst_n`, a
`fast_clk` register) sat near the left of the die, its shared inverter LUT beside the USB pads at the
bottom right, and the synchronizer beside the host bridge, so nextpnr timed one LUT and up to 8.88 ns
of routing against the 10 ns period:

    Info:   clk-to-q  0.46  0.46 Source board_state_TRELLIS_FF_DI.Q
    Info:    routing  6.80  7.26 Net board_state_TRELLIS_FF_DI_Q (21,44) -> (112,93)
    Info:      logic  0.21  7.47 Source board_state_TRELLIS_FF_DI_Q_LUT4_D.F
    Info:    routing  2.08  9.54 Net board_state_TRELLIS_FF_DI_Q_LUT4_D_Z (112,93) -> (124,69)
    Info:      setup  0.36  9.90 Source u_core.u_host_bridge.u_readback.u_board_fast_sync.stage_TRELLIS_FF_Q.LSR

The same run's `fast_rst_n` reached the readback's fast-side flops from the domain's one synchronizer
over up to 6.67 ns (seed 2), the next reset route in line. On seed 4 the worst path was the record
FIFO's fetch enable into the third of its three block RAMs, which the placer had put at column 46 while
the fetch logic and the other two lay at columns 92 to 100 (3.23 ns on the last route). The third RAM
lay 40 to 60 columns away on every seed (columns 49, 35, 37 and 46).

The other clocks' worst paths of run E are logic, not resets: the core clock in the rejoin, the deep
engines and the statistics (12 to 15 LUT levels), `usb_clk` in the bridge's opcode decode (14), the
receive clocks in each MAC's crossing FIFO room compare or, on seeds 3 and 4 of port 0, its preamble
logic spread over 15 rows, and `tx_clk` in the MAC's transmit side.

## Change

- `reset_ctrl` makes a second `fast_clk` reset, `readback_fast_rst_n`, for the readback's fast side.
  Its synchronizer takes the board reset after a `usb_clk` synchronizer of its own
  (`u_usb_board_sync`) and the held `RESET_FAST` request, so both routes into it are crossings.
  `fast_rst_n` now serves only the SDRAM controller and the record FIFO's read side.
- The readback's board-only synchronizer takes the bridge's `usb_clk` copy of the board reset
  (`board_usb_rst_n`) instead of the filter output.
- `flow/floorplan.py` binds the record FIFO's three block RAMs to the free sites of the block RAM row
  nearest the SDRAM pins, closest to their median column: row 22, columns 78, 80 and 82. It stops
  nextpnr when the FIFO has another number of block RAMs; a copy expecting four stopped with
  `floorplan: trace record fifo has 3 block rams, not 4`.

Synthesis: 45,492 LUT4, 3,896 CCU2C, 1,312 TRELLIS_DPR16X4, 29,722 TRELLIS_FF (four synchronizer flops
more than run E), 147 DP16KD.

## Run R of commit 80999c1

`make -C flow synth`, then `make -C flow -j2 pnr-seed-1 pnr-seed-2` (two nextpnr runs side by side,
heap placer, router1, no allow-fail option), then `crossings.py`, `budgets.py` and `floorplan_png.py` on
each seed by hand. Seeds 3 and 4 were not run.

| | seed 1, run E | seed 1, run R | seed 2, run E | seed 2, run R |
|---|---|---|---|---|
| core_clk, 50.00 MHz | 57.51 | 55.57 | 57.95 | 55.31 |
| fast_clk, 100.00 MHz | 108.75 | 142.25 | 101.02 | 150.44 |
| rgmii_rxc_0 to 7, 125.06 MHz | 169.84 to 186.46 | 126.74 to 185.19 | 167.06 to 188.89 | 167.50 to 178.83 |
| tx_clk, 125.00 MHz | 200.92 | 198.02 | 211.10 | 213.31 |
| usb_clk, 60.00 MHz | 87.94 | 78.54 | 80.37 | 72.80 |
| usb_clk_launch, 60.00 MHz | 370.92 | 369.55 | 399.04 | 406.83 |
| hold | met | met | met | met |
| crossings | 1,963 paths, 0 failed | 1,969, 0 failed | 1,963, 0 failed | 1,969, 0 failed |
| reset synchronizer inputs | 164 | 170 | 164 | 170 |
| USB pad resets, worst (bound 10 ns) | 8.25 ns | 6.53 ns | 8.50 ns | 7.19 ns |
| budgets | met | met | met | met |
| placement | 467 + 591 s | 263 + 361 s | 222 + 635 s | 261 + 418 s |
| routing | 1,114 s | 3,491 s | 1,470 s | 3,968 s |

Worst paths of run R:

| Clock | Seed 1 | Seed 2 |
|---|---|---|
| fast_clk | 7.03 ns, SDRAM controller write flag into `readback_room`, 6 cells | 6.65 ns, SDRAM controller candidate index into `readback_room`, 6 cells |
| core_clk | 18.00 ns, lane 0 walk into its decision flop (synchronous clear at LSR), 26 cells | 18.07 ns, lane 7 header word into its decision flop (LSR), 22 cells |
| usb_clk | 12.73 ns, opcode into the domain write decode, 15 cells | 13.74 ns, opcode into a held reset bit's write decode, 15 cells |
| receive clocks, lowest | port 0, 7.89 ns, `line_dv` into `stage_valid` over rows 64 to 88 | port 3, 5.97 ns, crossing FIFO room compare |
| tx_clk | 5.05 ns, MAC 0 transmit | 4.69 ns, MAC 4 transmit |

    Info: Critical path report for clock '$glbnet$fast_clk' (posedge -> posedge):
    Info:   clk-to-q  0.46  0.46 Source u_core.u_sdram_ctrl.candidate_index_LUT4_Z_1_C_TRELLIS_FF_Q.Q
    Info: 1.71 ns logic, 4.94 ns routing

No reset route is the worst path of any clock on seeds 1 and 2. The core clock's endpoints are
lane decision flops whose LSR pin is a synchronous clear (`SRMODE` `LSR_OVER_CE`) fed by lane logic,
not a reset. The
longest `fast_clk` reset routes are the filter into `u_fast_sync` through its request LUT (5.32 ns
arrival on seed 1, 4.15 on seed 2), `readback_fast_rst_n` to the readback flops (3.87 and 4.62 ns) and
`fast_rst_n` to the record FIFO's read side (3.88 and 4.09 ns). With its reset no longer pulling it, the
readback's fast side was placed at the top beside the SDRAM controller (columns 108 to 114, rows 12 to
23). The record FIFO's RAMs sit at columns 78 to 82 of row 22 on both seeds and the fetch pointer at
columns 91 to 93, rows 12 to 17, and no record FIFO path is a worst path.

## Out of context

`make -C flow ooc` of `host_bridge` (with `reg_crossing` and `host_readback`, usb 80, core 67, fast
133 MHz, static placer, seed 1): usb_clk 107.99, core_clk 378.21, fast_clk 202.92 MHz, against 111.10,
380.52 and 194.17 MHz for the RTL before the change. `reset_ctrl` alone (every clock at least 67 MHz)
passed at over 1,100 MHz on every clock, 44 flops against 40. The record FIFO's RTL is unchanged and was
not run out of context, because its change is a placement constraint of the whole design.

## Other checks

Lint, the host bridge unit bench (56 passed, planted faults not run), the readback ring bench with 8
reads, the four-state run (24 passed), `make -C flow test-scripts` (50 passed), `check-settings`, and
the testbench cases `readback_fast_reset`, `readback_usb_reset`, `reset_fast`, `reset_usb`,
`reset_first_access`, `r8_domain_resets`, `valid_dump_fast_reset`, `trace_fast_edge` and `smoke` with
their host checker cases (14 passed) ran on the change.

## Not checked

Seeds 3 and 4 were not placed, so the aim of no reset route on any seed rests on seeds 1 and 2.
Routing took 58 to 66 minutes per seed against 19 to 25 in run E, with the machine shared. Port 0's
receive clock met by 0.11 ns on seed 1 through its preamble logic spread over 25 rows, and `usb_clk`
is 5 to 8 MHz lower than in run E on both seeds in the bridge's decode; neither path touches the
change, and neither was studied further. CI as a whole, coverage, the netlist smoke case, the long
cases and the planted-fault checks were not run.
