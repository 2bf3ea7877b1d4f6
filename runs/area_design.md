# Resources per unit against the customer's estimates

`synth_ecp5` flattens the design (`flow/yosys/synth.tcl` runs it without `-noflatten`), so the whole-design statistics have no per-unit figures. `make -C flow area` (`flow/area.py`) therefore synthesizes each unit of the customer's table alone with the flow's own script and options (the ECP5 cell library, the gate pass with port enables, as `make -C flow ooc` does), and sets the sum against the flat synthesis of the whole design that `make -C flow synth` writes.

LUTs are LUT4 cells plus two per CCU2C, which is the figure the estimates compare with. LUT RAM is counted in TRELLIS_DPR16X4 cells of 16 x 4 bits. A unit synthesized alone keeps logic that the flat synthesis removes, because its inputs are free and its outputs all used, so the rest of the design (the top, clock monitor, reset control, dispatcher, signature register and glue) is the flat total less the units and comes out negative.

## Design of commit 79cabb9

The RTL of commit b8b9f39, taken from a clean export of commit 79cabb9 into the build folder, so that the files being added to the working tree were not read. The flat synthesis took 7 min 54 s and the five unit syntheses under a minute, five at a time.

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 8 | 8,992 | 528 | 104 | 9,272 | 32 | 10,048 | 19,200 / 32 |
| Front parser lane | 8 | 10,872 | 888 | 192 | 8,960 | 0 | 12,648 | 8,800 / 8 |
| Header FIFOs with ECC | 1 | 11,479 | 187 | 0 | 4,412 | 88 | 11,853 | 3,200 / 48 |
| Deep parser engine | 4 | 9,380 | 1,036 | 256 | 3,388 | 4 | 11,452 | 10,400 / 8 |
| Class arbiter and in-order rejoin | 1 | 6,915 | 160 | 128 | 5,712 | 32 | 7,235 | 3,000 / 16 |
| Trace trigger and capture | 1 | | | | | | not built | 3,500 / 12 |
| SDR SDRAM controller | 1 | | | | | | not built | 1,500 / 2 |
| Host bridge, register bus, statistics | 1 | | | | | | not built | 2,800 / 4 |
| rest of the design | | -1,676 | 567 | 0 | -987 | 0 | -542 | |
| whole design, one flat synthesis | | 45,962 | 3,366 | 680 | 30,757 | 156 | 52,694 | 52,400 / 130 |

The built units take 52,694 LUTs against the 52,400 that the customer estimated for the whole design, and 156 block RAMs against 130, with three units still to come. The MACs are at half their estimate. The lanes are 44% over, the header FIFOs 3.7 times over in LUTs and 1.8 times in block RAM (the arrival-cycle, status and ticket memories beside the six data RAMs of each port), and the rejoin 2.4 times over. Where the LUTs of the header FIFOs and the rejoin go was not analysed. The deep engines are 10% over in LUTs and use one block RAM each where two were estimated. The block RAM counts agree with the specification's Resources section (header FIFOs 88, rejoin 32).

## Complete design, commit 0594453

The complete design, with the trace unit, the SDRAM controller, the host bridge, the register block and the statistics in the core, and with the registered pool paths and the smaller rejoin, engine and lane merged (commit 8396d58). It was taken from a clean export of commit 0594453. The flat synthesis took 7 min 36 s and the ten unit syntheses under a minute, four at a time.

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 8 | 8,616 | 528 | 104 | 8,592 | 32 | 9,672 | 19,200 / 32 |
| Front parser lane | 8 | 8,816 | 912 | 256 | 6,400 | 0 | 10,640 | 8,800 / 8 |
| Header FIFOs with ECC | 1 | 10,538 | 216 | 216 | 2,716 | 72 | 10,970 | 3,200 / 48 |
| Deep parser engine | 4 | 9,164 | 696 | 256 | 3,456 | 4 | 10,556 | 10,400 / 8 |
| Class arbiter and in-order rejoin | 1 | 2,733 | 184 | 128 | 3,650 | 32 | 3,101 | 3,000 / 16 |
| Trace trigger and capture | 1 | 2,188 | 290 | 288 | 1,527 | 11 | 2,768 | 3,500 / 12 |
| SDR SDRAM controller | 1 | 478 | 41 | 0 | 447 | 0 | 560 | 1,500 / 2 |
| Host bridge, register bus, statistics | 1 | 3,646 | 365 | 32 | 2,859 | 4 | 4,376 | 2,800 / 4 |
| rest of the design | | -2,606 | 418 | 0 | -1,568 | -8 | -1,770 | |
| whole design, one flat synthesis | | 43,573 | 3,650 | 1,280 | 28,079 | 147 | 50,873 | 52,400 / 130 |

The complete design takes 50,873 LUTs against the 52,400 estimated and 147 block RAMs against 130 (13% over), which is 71% of the device's 208. By unit, the MACs are at half their LUT estimate, the lanes 21% over, the header FIFOs 3.4 times over in LUTs and 1.5 times in block RAM, the engines and the rejoin within 3% of their LUT estimates, and the host row 56% over. The rejoin holds twice its 16 estimated block RAMs and the engines half their 8. The trace unit, the SDRAM controller and the host row together take 7,704 LUTs against 7,800 and 15 block RAMs against 18. Out of context the units hold 8 block RAMs more than the flat design, so some memories are mapped differently, or removed, in context. That was not traced further.

| Design | LUTs | LUT RAM | FF | EBR |
|---|---|---|---|---|
| commit 79cabb9, without the trace, SDRAM and host units | 52,694 | 680 | 30,757 | 156 |
| commit 0594453, complete | 50,873 | 1,280 | 28,079 | 147 |
| customer's estimate | 52,400 | | | 130 |
| release 1.0, commit 637e2bb | 50,898 | 1,312 | 28,778 | 147 |

## Release 1.0, commit 637e2bb

The flat synthesis is that of the release run (`runs/release_1_0.md`), and the units were synthesized
alone with `make -C flow area` from the same commit. Against the complete design above, the header FIFOs
keep their clock until idle and offer no slot while gated (+10 LUTs out of context), the trace unit
counts every record at a fast reset or a gated clock (+64 LUTs, +32 LUT RAM), and the eight per-port
copies of the PAUSE and MAC address settings are now kept (the flat synthesis of commit ee110f9 had
631 more flops than that of run B, which had merged the eight copies into one set).

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 8 | 8,616 | 528 | 104 | 8,592 | 32 | 9,672 | 19,200 / 32 |
| Front parser lane | 8 | 8,816 | 912 | 256 | 6,400 | 0 | 10,640 | 8,800 / 8 |
| Header FIFOs with ECC | 1 | 10,552 | 214 | 216 | 2,736 | 72 | 10,980 | 3,200 / 48 |
| Deep parser engine | 4 | 9,164 | 696 | 256 | 3,456 | 4 | 10,556 | 10,400 / 8 |
| Class arbiter and in-order rejoin | 1 | 2,733 | 184 | 128 | 3,650 | 32 | 3,101 | 3,000 / 16 |
| Trace trigger and capture | 1 | 2,200 | 316 | 320 | 1,512 | 11 | 2,832 | 3,500 / 12 |
| SDR SDRAM controller | 1 | 472 | 41 | 0 | 447 | 0 | 554 | 1,500 / 2 |
| Host bridge, register bus, statistics | 1 | 3,646 | 365 | 32 | 2,859 | 4 | 4,376 | 2,800 / 4 |
| rest of the design |  | -2,695 | 441 | 0 | -874 | -8 | -1,813 |  |
| whole design, one flat synthesis |  | 43,504 | 3,697 | 1,312 | 28,778 | 147 | 50,898 | 52,400 / 130 |

The design takes 50,898 LUTs against the 52,400 estimated and 147 block RAMs against 130.

## Release 1.1, RTL of commit 11a2ac1

The GENEVE step and the two-tag step in the deep engines, the L2 control rule in the lanes and the
header FIFOs' per-port unit-bit flops. The release 1.0 table above was made again from a clean checkout
of commit 637e2bb with the same Yosys (0.69) as this one, and every figure matched. Both tables come from
`make -C flow synth` and `make -C flow area`.

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 8 | 8,616 | 528 | 104 | 8,592 | 32 | 9,672 | 19,200 / 32 |
| Front parser lane | 8 | 9,328 | 912 | 256 | 6,752 | 0 | 11,152 | 8,800 / 8 |
| Header FIFOs with ECC | 1 | 10,517 | 215 | 216 | 2,744 | 72 | 10,947 | 3,200 / 48 |
| Deep parser engine | 4 | 9,960 | 784 | 256 | 3,540 | 4 | 11,528 | 10,400 / 8 |
| Class arbiter and in-order rejoin | 1 | 2,733 | 184 | 128 | 3,650 | 32 | 3,101 | 3,000 / 16 |
| Trace trigger and capture | 1 | 2,200 | 316 | 320 | 1,512 | 11 | 2,832 | 3,500 / 12 |
| SDR SDRAM controller | 1 | 472 | 41 | 0 | 447 | 0 | 554 | 1,500 / 2 |
| Host bridge, register bus, statistics | 1 | 3,646 | 365 | 32 | 2,859 | 4 | 4,376 | 2,800 / 4 |
| rest of the design |  | -2,948 | 436 | 0 | -870 | -8 | -2,076 |  |
| whole design, one flat synthesis |  | 44,524 | 3,781 | 1,312 | 29,226 | 147 | 52,086 | 52,400 / 130 |

| Unit, each | Release 1.0 LUTs | Release 1.1 LUTs | Growth | Limit | Block RAM, multipliers |
|---|---|---|---|---|---|
| front parser lane | 1,330 | 1,394 | 4.8% | 1,463 | 0 and 0, unchanged |
| deep parser engine | 2,639 | 2,882 | 9.2% | 2,902 | 1 and 0, unchanged |

The lane keeps 44 more flops for the destination address bytes that rule 6 reads. The engine grew by
181 LUTs for the GENEVE step and the MPLS fit rule and by 62 more for the two-tag step, which leaves 20
LUTs below its limit. Three other codings of the two-tag step came out at 2,884 to 2,923 LUTs
(`runs/ooc_release_1_1.md`). The header FIFOs lost 33 LUTs, and the flat design gained 448 flops, of
which 7 are the unit-bit copies and the rest the lanes' and engines'. The design takes 52,086 LUTs
against the 52,400 estimated and 147 block RAMs against 130.

## Release 1.1, commit fe9b2aa

The release commit differs from 11a2ac1 only in the SDRAM controller's command decision (the same
function, with `keep` on its decision nets, `ooc_sdram_ctrl.md`). `make -C flow area` ran in the clone of
release run C on that run's flat synthesis. The lane, engine and every other unit match the table above,
and the SDRAM controller row and the totals change:

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| SDR SDRAM controller | 1 | 483 | 41 | 0 | 447 | 0 | 565 | 1,500 / 2 |
| rest of the design |  | -2,899 | 433 | 0 | -870 | -8 | -2,033 |  |
| whole design, one flat synthesis |  | 44,584 | 3,778 | 1,312 | 29,226 | 147 | 52,140 | 52,400 / 130 |

The release takes 52,140 LUTs against the 52,400 estimated and 147 block RAMs against 130, with the lane
at 1,394 LUTs (limit 1,463) and the engine at 2,882 (limit 2,902).

## Release 1.2, RTL of commit 49db280

The header FIFO read response carries `aborted`, and the deep engine latches it. `make -C flow synth` and
`make -C flow area` ran on this commit with the same Yosys as the tables above. Only the header FIFO and
engine rows, the rest and the totals differ from release 1.1:

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| Header FIFOs with ECC | 1 | 10,562 | 213 | 216 | 2,756 | 72 | 10,988 | 3,200 / 48 |
| Deep parser engine | 4 | 9,952 | 780 | 256 | 3,540 | 4 | 11,512 | 10,400 / 8 |
| rest of the design |  | -2,923 | 439 | 0 | -870 | -8 | -2,045 |  |
| whole design, one flat synthesis |  | 44,597 | 3,778 | 1,312 | 29,238 | 147 | 52,153 | 52,400 / 130 |

| Unit, each | Release 1.0 LUTs | Release 1.2 LUTs | Growth | Limit | Block RAM, multipliers |
|---|---|---|---|---|---|
| front parser lane | 1,330 | 1,394 | 4.8% | 1,463 | 0 and 0, unchanged |
| deep parser engine | 2,639 | 2,878 | 9.1% | 2,902 | 1 and 0, unchanged |

The engine is 4 LUTs smaller than in release 1.1 with a set-only abort bit, and the header FIFOs gain 41
LUTs and 12 flops (`runs/ooc_release_1_2.md`). The design takes 52,153 LUTs against the 52,400 estimated
and 147 block RAMs against 130.

## Release 1.2 receive delay, RTL of commit 6dac8f6

The MAC's lost-start event, counter 22 in the statistics, `RX_DELAY[p]` in the register block and the
eight `rx_delay_ctrl` controllers in the FPGA top. `make -C flow synth` and `make -C flow area` ran in
the build folder of the routed run in `runs/flow_rx_delay.md` (the area script with two jobs). Rows
that are not listed match the release 1.1 table of commit fe9b2aa.

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 8 | 8,856 | 528 | 104 | 8,744 | 32 | 9,912 | 19,200 / 32 |
| Host bridge, register bus, statistics | 1 | 3,839 | 366 | 32 | 2,931 | 4 | 4,571 | 2,800 / 4 |
| rest of the design |  | -2,720 | 529 | 0 | -699 | -8 | -1,662 |  |
| whole design, one flat synthesis |  | 45,196 | 3,875 | 1,312 | 29,621 | 147 | 52,946 | 52,400 / 130 |

| Part | Release 1.1, LUTs | This RTL, LUTs | Change |
|---|---|---|---|
| MACs, eight | 9,672 | 9,912 | +240 |
| host bridge, register block, statistics | 4,376 | 4,571 | +195 |
| rest of the design, with the eight controllers | -2,033 | -1,662 | +371 |
| whole design | 52,140 | 52,946 | +806 |

The controllers are not a unit of the customer's table and fall into the rest of the design. Out of
context each takes 52 LUTs and 21 flops (`runs/ooc_rx_delay.md`), 416 LUTs for the eight. The flat
design gains 395 flops and no block RAM, LUT RAM or multiplier. It now takes 52,946 LUTs, 546 above the
52,400 that the customer estimated, and 147 block RAMs against 130.

## Release 1.2, RTL of commit e0a75e4

The release commit, with the aborted bit of the header FIFO response and the receive delay together.
`make -C flow area` ran on a synthesis of this RTL in a work tree of the release commit. The eight receive
delay controllers fall into the rest of the design.

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 8 | 8,856 | 528 | 104 | 8,744 | 32 | 9,912 | 19,200 / 32 |
| Front parser lane | 8 | 9,328 | 912 | 256 | 6,752 | 0 | 11,152 | 8,800 / 8 |
| Header FIFOs with ECC | 1 | 10,562 | 213 | 216 | 2,756 | 72 | 10,988 | 3,200 / 48 |
| Deep parser engine | 4 | 9,952 | 780 | 256 | 3,540 | 4 | 11,512 | 10,400 / 8 |
| Class arbiter and in-order rejoin | 1 | 2,733 | 184 | 128 | 3,650 | 32 | 3,101 | 3,000 / 16 |
| Trace trigger and capture | 1 | 2,200 | 316 | 320 | 1,512 | 11 | 2,832 | 3,500 / 12 |
| SDR SDRAM controller | 1 | 483 | 41 | 0 | 447 | 0 | 565 | 1,500 / 2 |
| Host bridge, register bus, statistics | 1 | 3,838 | 366 | 32 | 2,931 | 4 | 4,570 | 2,800 / 4 |
| rest of the design |  | -2,805 | 534 | 0 | -700 | -8 | -1,737 |  |
| whole design, one flat synthesis |  | 45,147 | 3,874 | 1,312 | 29,632 | 147 | 52,895 | 52,400 / 130 |

The design takes 52,895 LUTs against the 52,400 estimated and 147 block RAMs against 130. The front lane
is 1,394 LUTs (limit 1,463) and the deep engine 2,878 (limit 2,902), as in the separate runs above.

## Release 1.2 run D, commit 5b418a8

The SDRAM controller's command decision without its priority masks, and the controller mapped on its own
in the whole-design synthesis (`sdram_decision.md`). `make -C flow area`'s script (`flow/area.py`) ran
with the synthesis report of release run D (`--design` set to that run's `fpga_top_utilization.txt`).
Only two rows changed against commit e0a75e4:

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| SDR SDRAM controller | 1 | 463 | 41 | 0 | 447 | 0 | 545 | 1,500 / 2 |
| whole design, one flat synthesis |  | 45,219 | 3,862 | 1,312 | 29,633 | 147 | 52,943 | 52,400 / 130 |

The design takes 52,943 LUTs against the 52,400 estimated and 147 block RAMs against 130: 48 LUTs more
than at commit e0a75e4, although the controller synthesized alone is 20 smaller, because mapped apart it
no longer shares logic with its neighbours in the flat mapping. The front lane and the deep engine are
unchanged (1,394 and 2,878 LUTs).

## Release 1.3 run E, commit a86971e

`make -C flow area` in the release run's clean clone after its seeds part, with that run's synthesis report:

| Unit | Count | LUT4 | CCU2C | LUT RAM | FF | EBR | LUTs | Estimate, LUTs / EBR |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 8 | 9,040 | 528 | 104 | 8,744 | 32 | 10,096 | 19,200 / 32 |
| Front parser lane | 8 | 9,328 | 912 | 256 | 6,752 | 0 | 11,152 | 8,800 / 8 |
| Header FIFOs with ECC | 1 | 10,562 | 213 | 216 | 2,756 | 72 | 10,988 | 3,200 / 48 |
| Deep parser engine | 4 | 9,952 | 780 | 256 | 3,540 | 4 | 11,512 | 10,400 / 8 |
| Class arbiter and in-order rejoin | 1 | 2,733 | 184 | 128 | 3,650 | 32 | 3,101 | 3,000 / 16 |
| Trace trigger and capture | 1 | 2,223 | 331 | 320 | 1,539 | 11 | 2,885 | 3,500 / 12 |
| SDR SDRAM controller | 1 | 463 | 41 | 0 | 447 | 0 | 545 | 1,500 / 2 |
| Host bridge, register bus, statistics | 1 | 3,998 | 381 | 32 | 2,990 | 4 | 4,760 | 2,800 / 4 |
| rest of the design |  | -2,887 | 526 | 0 | -700 | -8 | -1,835 |  |
| whole design, one flat synthesis |  | 45,412 | 3,896 | 1,312 | 29,718 | 147 | 53,204 | 52,400 / 130 |

The design takes 53,204 LUTs and 147 block RAMs, 261 LUTs and no block RAM more than release 1.2 run D. The
host group grew by 190 LUTs (the bridge's replay buffer and order count), the trace unit by 53 (the valid
count and the memory reset bit) and the MACs by 184 (the length of a cut frame taken from the core side's
word count). The front lane is 1,394 LUTs (limit 1,463) and the deep engine 2,878 (limit 2,902), unchanged.
