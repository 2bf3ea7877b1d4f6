# debrief-proto

An FPGA prototype of a switch ASIC's two-stage packet parser on a Lattice
ECP5 LFE5U-85F, speed grade 7, CABGA554. Eight RGMII gigabit ports feed a
50 MHz core. Each port has a MAC with a speed bridge and a front parser lane
that classifies every frame start by short-header class. Frames with long or
nested headers go through SECDED-protected header FIFOs to a pool of four
two-context deep parser engines, and a per-port class arbiter and in-order
rejoin release each port's results and end records in frame order. IEEE 1588
event messages get a class of their own on the fast path, and so do L2
control frames (bridge-filtered group addresses, MAC control, slow protocols,
EAPOL and LLDP). The engines walk VLAN stacks, MPLS, IPv6 extension chains,
GRE, IP-in-IP, VXLAN and GENEVE with options. A trace unit writes
one 8-byte record per frame into a 16-bit SDR SDRAM, statistics counters in
block RAM count every event per port, and a host bridge on a synchronous USB
FIFO carries register accesses, trace readback and two MDIO masters.

The core (`rtl/core`) is the silicon's RTL. It instantiates generic cells for
memories, clock gates, the clock divider and synchronizers, and the ECP5 cell
library (`rtl/cells/ecp5`) maps them to block RAM, LUT RAM, clock enables and
a PLL with the same ports and read latency. A Yosys pass (`gate_to_enable`)
turns every clock gate into clock enables. Pads, DDR I/O cells, the pad
registers of the SDRAM and USB pins, PLLs A and C and the board reset filter
live in the FPGA top (`rtl/fpga`). `parser_host` is the host tool.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, classes, rates, latency budget, buffers and PAUSE watermarks, trace sizing, resets, clock loss, corrections to the plan |
| `doc/interface.rst` | pins, core ports, every unit boundary, registers, host command protocol, outcomes where requests meet |
| `doc/parse_rules.rst` | the header walk and the front lane's class table |
| `doc/pin_plan.rst` | every pin with ball, bank, I/O standard and role (generated) |
| `doc/clock_reset_plan.rst` | clocks, PLL settings, interface timing budgets, resets, clock monitor, crossings |
| `doc/floorplan.rst` | the placed floorplan of the release: unit regions, block RAM sites, seed comparison, region constraints |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/order_models.rst` | the Murphi order models, what they cover and leave out |
| `doc/reference_model.rst`, `doc/case_files.rst` | the reference model and the case file formats |
| `doc/testbench.rst`, `doc/test_plan.rst` | the top-level testbench and every case |
| `doc/mutation.rst` | planted-fault checks |

## Build and test

The tools are those of the build machine: Yosys with `read_slang`,
nextpnr-ecp5 and ecppack, Verilator 5, Icarus Verilog, SymbiYosys with
Yices and Yosys's ABC, Python 3.11 (standard library only), GNU make and
g++. `rumur` (Debian package) is needed for `make model` and `make release`.

| Command | What it does |
|---|---|
| `make test` | the CI checks below, ending with `N passed, N failed` |
| `make lint` | Verilator lint of the core and of the FPGA top |
| `make coverage` | line coverage of the RTL under every CI case |
| `make cases` | the reference model writes every case into `build/cases` |
| `make model` | both Murphi order models and their broken variants (outside CI) |
| `make engine-check` | the header FIFOs and the deep pool below the top level against the reference model, the CI count of 60,000 windows |
| `make engine-check-long` | the same with 1,000,000 windows in 20 seeds (release) |
| `make pnr` | full synthesis, place and route on the committed seed, about an hour (outside CI) |
| `make seeds` | place and route on the committed seed and three others side by side, with crossings, budgets, bitstreams, unit pictures and one table (outside CI) |
| `make release` | from a clean checkout with `build/` empty: the order models, `make seeds`, every case with the long rate runs, the engine-level check's long count, the readback of the whole trace ring on its unit bench, coverage, the four-state run and the netlist smoke case, side by side, failing if any part fails (2 h 39 min in release 1.4 run J with other runs beside it for its first 45 minutes, 2 h 9 min in run H alone) |
| `make -C flow help` | the flow's targets, among them out-of-context runs of single units and the area table |

`make test` (which `.ci/run` calls) runs, in order: the pin plan check against
the Trellis database, the flow-settings check, the flow scripts' tests on
bad inputs, the global-network test, lint, the reference model's and host
tool's unit tests, the gated-clock pass test, the unit benches (host-side
units, trace unit, header FIFO gating, receive delay controller, MAC with
its core side held, MAC port gate, rejoin gate, statistics at the worst
access pattern, the statistics, the MAC receive side and the MDIO master
against their previous copies cycle for cycle, the MDIO master under a core
reset at every cycle of a frame) and the pin
models' self-tests, the proof of the SDRAM controller's command decision by
k-induction with two broken copies that must fail, the proof of the header
FIFO's SECDED codec at every bit with three broken copies that must fail,
the engine-level check of the header FIFOs and deep pool
against the reference model (60,000 windows with aborts at every length and
bit errors in every word), the top-level testbench cases with the host
checker and the gate checks bound at every gate boundary (the eye scan
among them, driven live by the host tool through the USB pins), the
four-state run on the RTL, full synthesis
with `synth_ecp5`, packing for the device, and the planted-fault checks.
Synthesis runs beside the simulations, the testbench beside the unit benches,
proofs and engine check, the planted faults beside the end of the testbench,
and the synthesis step checks that
every per-port copy kept its own flops (`flow/kept_copies.py`) and that
every register with an asynchronous reset on a PLL output has that PLL's
lock in its reset (`flow/lock_resets.py`). Synthesis maps
the SDRAM controller on its own and inserts it after the design's mapping
(`flow/yosys/synth_own.tcl`), because ABC maps the flat design against the
depth of its slowest clock's paths; `flow/logic_depth.py` counts the LUT
levels between flops of a synthesized netlist (`runs/sdram_decision.md`). From a clean
checkout of commit `4960157` with an empty `HOME`, on the build machine (15
cores) beside one long simulation, it took 984 s (16.4 minutes) and ended
with `939 passed, 0 failed` (832 s alone at `93fad04`); the planted faults start as soon as synthesis has written their
netlist, beside the end of the testbench (`runs/release_1_4.md`).

`build/` is a work folder and is not committed; it may be a link to a cache.

## Host tool

`parser_host` (repository root, Python standard library) talks to the board
through the USB FIFO device file. It holds the register map in one table and
encodes and decodes every command of the host protocol, trace records
included. The tests use the same codec.

```
python3 -m parser_host registers                                  # the register map
python3 -m parser_host --device /dev/usbfifo0 read ID             # a register by name or address
python3 -m parser_host --device /dev/usbfifo0 write SCRATCH 0x1234
python3 -m parser_host --device /dev/usbfifo0 arm --ports 0,3 --classes IPv4 --flags fcs --pretrigger 64
python3 -m parser_host --device /dev/usbfifo0 status              # state bits, indices, drops, valid count, order errors
python3 -m parser_host --device /dev/usbfifo0 dump 0 32           # 32 records from index 0, decoded or marked lost
python3 -m parser_host --device /dev/usbfifo0 stats 3             # the 24 counters of port 3
python3 -m parser_host --device /dev/usbfifo0 rx-delay 3          # port 3's receive delay: count, target, busy
python3 -m parser_host --device /dev/usbfifo0 rx-delay 3 40       # move it to 40 taps and wait for busy to clear
python3 -m parser_host --device /dev/usbfifo0 eye-scan 3 --from 0 --to 127 --step 4 --write
```

`arm` sets the trigger match (ports, classes and flags; no flags matches any
record), the pre-trigger count and the ring depth, and arms the trace. The
class names are `L2`, `ARP`, `IPv4`, `IPv6`, `PTP`, `Deep`, `Error` and
`L2ctrl`. When
the trigger has fired and the capture has stopped, `status` gives the
trigger index, and `dump` reads the records around it. `status` first
prints the `VERSION` it reads and the release that value names; 0x00010000
covers releases 1.0 and 1.1, and class code 7 is decoded as `L2ctrl` on
every image, because release 1.0 never produced it.

`status` prints the state bits (`armed`, `triggered`, `stopped`, `wrapped`,
`memory-reset`, or `idle` when none is set), then one line per figure:
`write_index`, `trigger_index`, `drops`, `depth`, `valid` (`TRACE_VALID`)
and `order_errors` (`ORDER_ERRORS`), each as the name and a decimal value.
It ends with three lines from `GATE_STATUS`: `gates_closed` with the names
of the units whose clock is stopped, `ports_stopping` with the ports whose
bit is clear and whose gate has not yet closed, and `rejoin_stopping` (`yes`
or `no`), each `none` when empty. `arm` ends with the same trace lines, without
the version and the gate lines. `stats` names counter 23 `disabled_drops` (frames dropped
while the port was disabled). Images before release 1.4 are never asked for
`GATE_STATUS` or counter 23.

`dump FIRST COUNT` reads `VERSION` and `TRACE_DEPTH`, then `TRACE_VALID`,
`TRACE_STATUS` and `TRACE_WRITE_INDEX`, then `HOST_CONTROL` and
`ORDER_ERRORS`, in this order, before its first trace read. After its last
trace read it reads `TRACE_VALID`, `TRACE_STATUS` and `TRACE_WRITE_INDEX`
again. The valid range is the `valid` records before the write index
(modulo 2^`depth`), as read before the dump. Ring index `i` lies in it when
`i` is below 2^`depth` and `(write_index - 1 - i) mod 2^depth` is below
`valid`, so an index at or above the ring size is always outside it. Each
record prints one line with its ring index in decimal (modulo 2^22,
right-aligned in eight characters), then either the raw 64-bit value in hex
and the decoded fields, or `lost` and the reason (`      37  lost zero`):

| Reason | When |
|---|---|
| `changed` | the valid count, the memory reset bit or the write index differed between the reads before and after the dump; every record of the dump gets it |
| `invalid` | the index lies outside the valid range |
| `zero` | the record arrived as eight zero bytes, as the bridge sends records owed after a `fast_clk` reset |

The first reason that applies is printed. A last line gives
`records N decoded N lost N`. Lost records do not change the exit status,
which is 0. `dump` reads `ORDER_ERRORS` after every trace read of up to 4,096
records and compares it with the value read last. When it has changed, the
tool prints `order errors N, range FIRST to LAST read again paced` on
standard error, with the value just read as N and the first and last ring
index of that trace read. It then sets paced writing (`HOST_CONTROL` bit 0),
reads `ORDER_ERRORS` again, because the response to the write may itself be
taken out of order, reads the same range again and uses the second copy.
Paced writing then stays on until the board is reset. A read is paced when
the tool has set the bit or `HOST_CONTROL` read it set before the dump. A
change of `ORDER_ERRORS` during a paced read is an error (exit status 1),
and no record is printed. A count that reads 65,535 before the first trace
read is saturated and cannot show a change, so the tool then sets paced
writing before its first trace read and prints `order errors 65535
saturated, every range read paced` on standard error.

Images of releases 1.0 to 1.2 (`VERSION` 0x00010000 or 0x00010002) have no
`HOST_CONTROL`, `ORDER_ERRORS` or `TRACE_VALID`, and their bridge always
writes paced. On them `status` leaves out the `valid` and `order_errors`
lines, and `dump` reads only `VERSION` before its trace reads and marks only
`zero` records. Any other `VERSION`, an unknown one included, is taken to
have the registers of release 1.3.

`eye-scan` steps one port's receive delay over a range of tap counts with
traffic arriving. At each count it clears and, after a dwell, reads the
port's counters of good frames, FCS errors, receive errors, runts and lost
starts, and prints a table. A step is clean when it has at least one good
frame and at least 0.9 of the best step's good frames, and no error or lost
start, because a count far outside the eye loses every start and reads no
error at all. The tool picks the centre of the widest clean run (the lower
middle of an even run, the lowest run on a tie), writes it with `--write`
and otherwise restores the starting count. With no clean step it writes
nothing and exits with status 2. The device path is that of the board's USB
FIFO driver; `/dev/usbfifo0` is an example.

## Status

Release 1.4 makes every clock gate stop only at an idle point, so a write of
`UNIT_ENABLE` at any cycle loses, repeats or changes no frame, result,
credit, event or counter beyond frames dropped whole and counted in counter
23, and it moves the `fast_clk` reset routes next to their synchronizers,
over release 1.3. Every reset released on `core_clk`, `usb_clk` or
`usb_clk_launch` is held until the PLL that makes the clock has locked, and
asserted again when the lock is lost, and a core reset lets an MDIO frame
run to its end, so every MDC level lasts 240 ns. The figures below come from
release run J of commit `f7d5ace` (`runs/release_1_4.md`: `make release`
from a clean checkout with `build/` empty), except where a row names CI or
another run record. Run J passed all nine of its parts. Every clock, hold,
crossing and budget is met on the committed seed and on seeds 3 and 4, and
seed 2 misses `core_clk` by 0.10 ns.
CI rows are checked on every landing. Later commits change documents, run
records, CI scripts and one-line RTL comments only; `make -C flow synth` on
`e6c669a` and on `e1240c4` gives byte-identical netlists, so the design is that
of run J. `VERSION` reads
0x00010004 in release 1.4; 0x00010003 is release 1.3, 0x00010002 release
1.2, and 0x00010000 covers releases 1.0 and 1.1.

| Target | Figure | Run record | State |
|---|---|---|---|
| Every clock met, hold included, on the committed seed and at least one of three others | seed 1: core_clk 51.54 MHz (50), fast_clk 140.55 (100), tx_clk 195.05 (125), receive clocks 174.13 to 206.95 (125.06), usb_clk 79.70 (60); seeds 3 and 4 meet every clock as well (core_clk 52.38 and 52.11, fast_clk 148.61 and 155.42, receive clocks 182.98 and up, usb_clk 70.37 and up); seed 2 meets every clock but core_clk, 49.74 MHz on lane 7's walk into its decision register; hold met on every seed | `runs/release_1_4.md` | met on seeds 1, 3 and 4, seed 2 misses core_clk |
| Every clock on a global network, block RAM clocks on networks 0 to 7 (R11) | 14 clocks on globals, usb_clk, fast_clk and core_clk on 0 to 2, on every seed | `runs/release_1_4.md` | met |
| Every crossing listed, synchronized and bounded in routed delays, USB phase paths against the edge separation (S2), receive delay controls as a class of their own (T3) | 2,019 paths in 52 clock pairs, among them the port gate's admission request, echo and drop count and 172 reset synchronizer inputs, within their bounds on all four seeds, with the 120 receive delay controls (worst `MOVE` or `DIRECTION` 1.99 ns against 9.6, `LOADN` 6.80 ns against 49.6), the USB phase paths with at least 2.72 ns of setup slack, and the usb reset's release at the launch-phase flops timed one launch edge later (1.60 to 2.14 ns arrival, which also meets the 5.0 ns between the phases); the PLL locks into the reset synchronizers and the usb pad registers' reset are listed as asynchronous | `runs/release_1_4.md`, `runs/flow_rx_delay.md` | met |
| Every reset released on a PLL output held until that PLL has locked, and asserted again on a loss of lock | `flow/lock_resets.py` after every synthesis: 7,861 reset flops on the three PLLs' outputs, every one held by its PLL's LOCK in run J (the RTL of run H fails, with PLL B's and PLL C's LOCK unconnected); `usb_late_lock`: PLL C's outputs run 1.37 times too fast until lock (`+pll_unlocked_run`), `usb_clkout` starts 20 us late and stops for 8 us, every usb reset asserted and the strobe pins inactive at every PLL C edge before lock, every command after the lock answered (fails on the RTL of run H) | `runs/release_1_4.md`, CI | met; PLL B in simulation only through the netlist check, see known issues |
| Every MDC high and low level at least 160 ns, across a core reset too | 240 ns in every frame; a core reset lets the frame run to its end on the pins and drops its result (`mdio_core_reset`: four core resets cutting frames 2.3 to 27.5 us in on both masters, 0 errors in 8,653 PHY model checks, every cut write read back whole; `tests/units/mdio_reset`: a core reset at every cycle of read and write frames, outputs equal to the previous master without resets; both fail on the RTL of run H) | `runs/release_1_4.md`, CI | met in simulation |
| Interface timing budgets with assumed figures marked | seed 1: USB capture setup 3.86 ns, hold 4.58, launch setup 0.80, hold 3.41; SDRAM 1.50, 2.20, 1.40 and 2.10 (assumed figures only); RGMII receive 0.18 setup and hold on every port at 64 taps; RGMII transmit skew margin 0.40; every budget met on all four seeds | `runs/release_1_4.md`, `runs/budget_interfaces.md` | met, from assumed figures where nextpnr gives none |
| The bitstream packs | 2,268,471 bytes on each of the four seeds | `runs/release_1_4.md` | met |
| Each changed unit stays within the release 1.1 allowance, no block RAM or multiplier added | lane 1,403 LUTs (limit 1,463), engine 2,878 (limit 2,902), 147 block RAMs as in release 1.2, from `make -C flow area` in run J's clone | `runs/release_1_4.md`, `runs/area_design.md` | met |
| Unit timing out of context, a third above the clock | deep engine 74.91 to 77.48 MHz, header FIFOs 77.54 to 83.44 (release 1.2); MAC 101.69 to 105.64 MHz core, 203.33 to 215.47 receive, 217.44 to 253.23 transmit (3c8ba60), lane 69.84 to 75.24, statistics 77.21 to 79.34 (dbc9bc4), rejoin 77.59 to 84.19 (release 1.4); register block 176.58 to 185.49 (f7d5ace); receive delay controller 240.96 to 259.94 (release 1.2); SDRAM controller 152.49 to 160.28 (release 1.2, at 133 MHz); deep pool 73.6 to 74.2; trace 78.32 to 78.70 core, 162.42 to 165.81 fast (release 1.3); host bridge 107.99 usb, 202.92 fast (release 1.4, seed 1) | `runs/ooc_release_1_4.md`, `runs/ooc_release_1_2.md`, `runs/ooc_rx_delay.md`, `runs/sdram_decision.md`, `runs/ooc_*.md` | met |
| Deep results on windows cut by an abort match the parse rules (T4) | frames aborted after 248, 252 and 256 delivered bytes with a header of every deep chain across the cut, at the pins, the receive clock stopped after each of the four bytes that deliver each length and once by a receive-domain reset at each, 120 aborted frames compared exactly (`abort_cut_248`, `abort_cut_252`, `abort_cut_256`); the engine-level check: 1,000,000 windows with aborts at every length from 60 to 263 and single and double bit errors in every word, 0 mismatched | `runs/release_1_4.md`, `runs/verif_abort_offsets.md`, `runs/verif_engine_check.md` | met |
| Latency at the stated mix, 100 cycles after the last header byte | 43 cycles largest, 40,000 frames, a quarter deep with GENEVE among the deep kinds and L2 control among the short ones, all ports at line rate (`line_rate_mix_long`) | `runs/release_1_4.md` | met in simulation |
| Deep pool at its worst case, a quarter deep with the longest walk | 80,000 frames with 60-tag stacks and GENEVE with options and an inner tag stack as the deep quarter: 0 PAUSE, 0 dropped, 33 cycles, engines busy 1.781; back-to-back deep pairs of 61-tag frames: 32 cycles | `runs/release_1_4.md` | met in simulation |
| Every frame deep on all eight ports at line rate, every engine on (T1) | 64 bytes: 240,000 frames, 0 PAUSE, 0 dropped, 43 cycles, 5.893 contexts busy (5.8 in the specification); 262 bytes with 60 tags: 72,000 frames, 0 PAUSE, 0 dropped, 33 cycles, 6.550 contexts busy (6.7) | `runs/release_1_4.md`, `runs/verif_pool_all_deep.md` | met in simulation |
| Beyond a quarter deep: PAUSE sent and counted, whole losses counted, no frame corrupted, order kept | with three engines gated off: 120 PAUSE frames, 2,037 whole frames dropped and counted, 0 mismatches; with every engine on the pool keeps up at any deep share | `runs/release_1_4.md` | met, with engines gated (see known issues) |
| Trace at the worst-case packet rate, no record lost, SDRAM at 70% efficiency or better | 100,000 minimum frames on eight ports, 0 dropped, largest latency 24 cycles, record FIFO peak 7, SDRAM write efficiency 84.6% | `runs/release_1_4.md`, `runs/ooc_sdram_ctrl.md` | met in simulation |
| Capture window of a quarter second at the worst-case packet rate | 3,000,000 records (252.7 ms of simulated traffic, minimum frames on eight ports) stored with 0 dropped, 3,072 records read back through the USB pins and matched, 8,634 s of simulation | `runs/release_1_4.md`, `runs/verif_trace_quarter_second.md` | met in simulation |
| Receive delay set from the host while traffic runs, eye scan through the USB pins (T2) | the host tool's own scan drives the simulation live: port 2 with its eye at counts 20 to 60, 16 steps, clean run 24 to 56, centre 40 written and read back, other ports unchanged; a port with its clock stopped gives no clean step and no stuck busy bit; each domain reset alone during a move leaves the count at its target; lost starts counted in counter 22 | `runs/verif_eye_scan.md`, CI | met in simulation |
| A garbled `RX_CTL` while a port's delay crosses the edge of its eye gives only the specification's outcomes, other ports unchanged | `eye_edge_rx_ctl`: 24 moves of port 1 across the edge at counts 70 and 71 in traffic, 10 frames ended early (5 with `rx_error`), 40 starts lost, ports 0, 2 and 3 exact | `runs/verif_eye_edge_rx_ctl.md`, CI | met in simulation |
| A port gated and opened in line-rate traffic loses, repeats or changes nothing beyond frames dropped whole and counted (V2, V3) | `port_gate_steps`: 100 stops on all eight ports stepping across frame ends, credit returns and event pulses, 2,400 frames, 130 counted in counter 23, every counter exact; `gate_last_edge` 80 lost starts counted once; `gate_cancel`, `gate_rx_reset`, `gate_core_reset`, `gate_port_engines`; `fifo_full_cut` restated (the frame in progress completes); outside CI `gate_long_drops` 65,763 drops counted exactly and `gate_port_down`; each case for a release 1.3 defect fails on the release 1.3 RTL; MAC gate bench, gate checks bound at every boundary | `runs/verif_gates.md`, `runs/verif_gates_r13.md`, CI | met in simulation, see known issue 26 |
| The rejoin gated in line-rate traffic releases every result once and in order (V1) | `rejoin_gate_steps`: 2,400 frames, 100 gates stepping across starts, allocations, results and releases; `gate_rejoin_and_port`; the rejoin gate bench (about 470 closures a seed, its copy without the lanes' unsequenced term fails) | `runs/verif_gates.md`, CI | met in simulation |
| Trace read of 4,096 records in at most 34,000 usb cycles with the trace stopped | 32,770 bytes in 32,782 usb cycles, 60.0 MB/s (`readback_stopped`) | `runs/verif_readback.md`, CI | met in simulation |
| Readback while records are written at the worst-case packet rate, no record lost, rate against the specification's derived figure | `readback_line_rate`: 14,400 records stored, 0 dropped, 4,096 records in 32,801 usb cycles (59.9 MB/s) against the derived floor of 40.9 MB/s (48,100 cycles) for evenly spread records; its ports send in step | `runs/verif_readback.md`, CI | met in simulation |
| A full ring of 2^22 records read back through the USB pins with the trace stopped | readback bench (bridge, readback path, SDRAM controller and models): 1,024 reads, 33,556,480 bytes in 33,591,722 usb cycles, 559.87 ms, 59.94 MB/s, slowest read 32,782 cycles, 0 bytes wrong; at the device level a ring of 2^18 records, 64 reads at 59.9 MB/s, each within 32,781 cycles (`readback_full_ring`) | `runs/verif_readback_ring.md`, `runs/release_1_4.md` | met in simulation, the whole ring on the bench only |
| Every byte once and in order under refusals of three or more edges ending at every phase; a one-edge refusal counted as an order error and read again paced | `readback_refusals`: 630 refusal runs ending 1, 2, 3 and 4 or more edges after their last write, `ORDER_ERRORS` 0; `readback_order_error`: 8 order errors, the host tool's paced reread gives all 256 records right, fails with the order count removed; the bridge bench predicts 285 order errors exactly and saturates at 65,535 | `runs/verif_readback.md`, CI | met in simulation, the three-edge refusal assumed |
| A usb or `fast_clk` reset in a streamed response follows the interface manual | `readback_usb_reset`: response cut after 4,002 bytes, later commands and the next read right (failed before the readback fix); `readback_fast_reset`: 126 records right, then zero records, length kept | `runs/verif_readback.md`, CI | met in simulation |
| The host can tell which records the memory lost: valid count and memory reset bit, `dump` marks lost records | `valid_fast_before_wrap`, `valid_fast_wrapped_trigger` (trigger record lost, index kept), `valid_dump_fast_reset` (every record `lost changed`, zeros from record 6), `valid_core_reset` (write index and valid 0, every record `lost invalid`), each with the host tool run live; 29 host tool unit tests of `status` and `dump` | `runs/verif_trace_validity.md`, CI | met in simulation |
| Top-level testbench at the pins, every CI case, with the host checker | 92 passed, 0 failed: the cases and the copies with a broken expectation, a moved edge, a changed log, a garbled frame kept, a planted eye, a late zero record or a moved record that must fail | CI | met |
| First transfer after each domain's reset at the pins | receive: a frame at the first `rgmii_rxc` edge after the reset is received whole; transmit: the pending PAUSE request is taken at edge 160 (see known issues); usb at its first edge; core and fast in the unit benches | `runs/verif_first_cycle.md`, CI | met for receive and usb, see known issues |
| A register write never corrupts the parse: header FIFOs gated in traffic with tickets pending | every result, order and counter checked (`fifo_gate_tickets`, 900 frames, 0 mismatches) | CI | met |
| Every trace record stored or counted | the host checker accounts for every record released while armed; `trace_gate_records` 732 stored and 68 counted of 800; fast-reset cuts counted in the trace unit bench | CI | met |
| The SDRAM command decision equals its former priority chain in every reachable state, its issue terms excluding each other | proven by k-induction from the reset (SymbiYosys, Yices), two broken copies fail with a trace from the reset; the command and address flops 5 to 6 LUT levels deep in the whole-design netlist | `runs/sdram_decision.md`, CI | met |
| The SECDED codec corrects every single-bit error and flags every double-bit error, at every bit of the 72 and for every data word | proven by SymbiYosys (ABC `bmc3`, depth 1 of the stateless codec) in about 3 s, three broken copies fail with a counterexample | CI | met |
| Per-port copies kept apart by synthesis | the header FIFOs' unit bit, the lanes' rejoin gate bit, the PAUSE and MAC address settings and each port's data-valid flop with its control copy: one flop for each copied bit in the whole-design netlist (`flow/kept_copies.py` after every synthesis) | `runs/release_1_4.md`, CI | met |
| Statistics against the reference model, trace records matched by port and start stamp (R5) | every case reads all 192 counters and reads back its trace records through the USB pins; the statistics bench folds every counter within 256 cycles at the worst access pattern (V4) | CI | met |
| Unit benches, pin model self-tests | 277 passed, 0 failed, each model's checks failing on bad inputs; the statistics, the MAC receive side and the MDIO master match their previous copies cycle for cycle on random inputs, with broken copies caught | CI | met |
| Reference model and host tool unit tests | 420 passed, 0 failed | CI | met |
| Testbench line coverage of the RTL, 90% | 97.4% of 3,387 lines | `runs/release_1_4.md` | met |
| Four-state run on the RTL, no unknown control output after reset | 24 passed, 0 failed | `runs/release_1_4.md` | met |
| Smoke case on the synthesized netlist | passed, and its broken copy fails | `runs/release_1_4.md` | met |
| Planted faults caught by CI | 37 of 37 active rows caught, among them m039, m041 to m043 and m045 to m047 on the port stop sequence, the rejoin's run and idle terms and the event qualification; m028, m030, m038, m040 and m044 are equivalent | CI, `doc/mutation.rst` | met |
| Order models complete with no error, broken variants caught | message model 5,883,582 states in 258 s, pipeline model 6,750 states | `runs/release_1_4.md` | met |
| Resources against the customer's estimates | 54,042 LUTs against 52,400 and 147 block RAMs against 130 (71% of 208) | `runs/release_1_4.md`, `runs/area_design.md` | estimates only, see known issues |

## Known issues

1. **Full place and route takes up to 74 minutes per seed, against a
   40-minute aim.** In release 1.4 run J placement took 21 to 23 minutes
   and router1 36 to 53 minutes (58 to 74 minutes per seed), with the four
   seeds side by side beside the long simulations and, for the first 45
   minutes, two more place and route runs (`runs/release_1_4.md`); run H,
   without the other runs, took 39 to 55 minutes, and run F, with a CI run
   and another place and route beside it for its first hour, 47 to 83. router2 did not converge on an
   earlier design and the static placer stalls on the block RAM overlap, so
   the flow uses the heap placer and router1.
2. **Not every USB pin is in an I/O register.** An ECP5 I/O logic cell has
   one clock, so `usb_d` cannot be captured on `usb_clk` and launched on
   `usb_clk_launch` in the same cell. Its output and output-enable flops are
   in the I/O logic, and its capture flop is in the fabric beside the pin,
   with a routed pin-to-flop delay that the USB budget uses (R12).
3. **Readback streaming rests on an assumed refusal of three edges.** The
   bridge writes a byte at every usb cycle (4,096 records in 32,782 usb
   cycles in `readback_stopped`, 60.0 MB/s), which holds only while the
   chip keeps `usb_txe_n` high for at least three edges once it refuses,
   as a chip that frees its buffer a USB packet at a time does; no part
   data sheet was read for it. A shorter refusal makes the chip take bytes
   out of order. The bridge counts each in `ORDER_ERRORS` and the host
   tool reads the range again paced (`readback_order_error`), but a board
   whose chip refuses for one or two edges reads at the paced 20 MB/s. A
   full 32 MiB trace reads back in 0.56 s while the trace is stopped (the
   readback bench, `runs/verif_readback_ring.md`). While the trace is armed at the worst-case packet rate the
   readback rate depends on how the ports' records are spread: the
   specification derives 40.9 MB/s for evenly spread records from a cycle
   model of the SDRAM controller's rules, and `readback_line_rate`, whose
   ports send in step, measures 59.9 MB/s. No case makes evenly spread
   records, so the 40.9 MB/s floor is the model's alone.
4. **The first-cycle access after a core or fast domain reset is shown only
   in the unit benches.** At the pins the host bridge forwards a request
   only after it has seen the domain out of reset, so the first request
   reaches the core 22 cycles and the SDRAM controller 48 cycles after the
   release (`reset_first_access`). The usb port is tested at its first edge
   at the pins, and the statistics, register block, trace unit and SDRAM
   controller benches drive and check the first edge themselves.
5. **A PAUSE request pending at a transmit-domain reset is taken 160
   `tx_clk` edges after the release, not in the first cycle.** The reset
   also restarts the PAUSE image handshake, and no PAUSE frame can be formed
   before the image is rebuilt (63 core cycles and the crossing). The
   request's own synchronizer alone would allow edge 3. `first_take_tx`
   checks edge 160 (159 to 161 with the clock phases) and fails one edge
   early. The receive side takes a frame at the first `rgmii_rxc` edge after
   its reset (`first_edge_rx0`); both checks run on port 0 only.
6. **Resources above the customer's estimates**, which are estimates only:
   54,042 LUTs against the 52,400 estimated and 147 block RAMs against 130
   (`make -C flow area` in release 1.4 run J, `runs/release_1_4.md`). The
   header FIFOs take 10,995 LUTs and 72 block RAMs against 3,200 and 48 (the 8-to-4 crossbar and the
   SECDED logic alone exceed the estimate, and the arrival cycles keep 32
   bits per word because the lane can stall in mid-window), the rejoin 32
   block RAMs against 16, and the host bridge, registers and statistics
   5,348 LUTs against 2,800 (the lossless pending counts of the statistics,
   9 bits wide since release 1.4, the receive delay registers and the
   bridge's replay buffer). The front lanes take 11,224 LUTs
   against 8,800 and the deep engines 11,512 against 10,400. The eight
   receive delay controllers, which the estimate does not list, take 52 LUTs
   each out of context.
7. **Gating the header FIFOs stops every lane.** While `UNIT_ENABLE` bit 8
   is clear no slot is offered, so every lane stops at its next frame start,
   short frames included, and the stall backs up into PAUSE and admission
   drops. Windows already open or queued complete unchanged
   (`fifo_gate_tickets`). The reference model bounds the release times in
   this case as loosely as for an engine stall, and its latency is not
   checked.
8. **The trace's fast-reset edge is reached only in the trace unit bench.**
   Records cut from the record FIFO by a fast reset are counted (24 fast
   resets at phases 0.83 ns apart, 397 records cut, every one counted), and
   the bench checks `TRACE_VALID` and the memory reset bit at every reset.
   At the pins the testbench cannot place a fast reset on a chosen cycle,
   so `trace_fast_edge` checks the drop count against the model's range
   only, and the four validity cases (`valid_fast_before_wrap`,
   `valid_fast_wrapped_trigger`, `valid_dump_fast_reset`,
   `valid_core_reset`, `runs/verif_trace_validity.md`) place their resets
   in pauses of the traffic, so that the model knows every lost record. A
   cut record keeps its ring index and its slot is never written, but it
   now lies outside the valid range that `TRACE_VALID` gives, and the host
   tool prints it as lost rather than decoding a stale record. A fast reset
   with records in flight bounds the valid count only by range at the
   pins, and one still seen at the end of a core reset, which must not set
   memory reset, is reached in the unit bench alone.
9. **Hold is not reported on passing paths.** nextpnr 0.11 prints a hold
   path only when hold fails, so no worst hold slack is available. The
   crossing check assumes 0.4 ns of skew and 0 ns of hold between the USB
   phases, because the report gives neither for unrelated clocks. nextpnr
   gives no timing for the I/O logic registers, the pads and the global
   networks, so those figures of the interface budgets stay assumed, and the
   SDRAM budget has no routed figure at all. Every pip on the RGMII clock and
   data routes is a database default of 50 ps, so the routed RGMII figures
   show which cells, clocks and routes are used but not real delays, and the
   transmit skew reads 0.000 ns on every port. The transmit check finds a
   misplaced or misclocked cell, not skew.
10. **The RGMII receive delay starts from an assumed budget and must be
    set on the board.** The 40 receive pins pass through DELAYF cells that
    start at 64 taps, inside a window of 55 to 70 taps derived from routed
    pip sums (all database defaults) and assumed clock tree, tap step and
    PHY figures, with 0.18 ns of margin each side at 64, and nextpnr does
    not time the capture path. Each port's count can be moved while traffic
    runs through `RX_DELAY[p]`, and the host tool's eye scan chooses it, but
    no board has been scanned. The DELAYF pulse width, spacing and
    `DIRECTION` setup and hold are assumed, and the direction and the
    falling-edge move follow the vendor's simulation model, because the
    technical note gives no figures. The testbench's PHY model has a sharp
    eye that inverts every pin outside it, `RX_CTL` included, while a real
    eye's edge reads either way. In `eye_edge_rx_ctl` 24 moves across the
    eye's edge ended 10 frames of the moving port early, 5 of them with
    `rx_error`, and lost 40 starts, with the other ports unchanged. The
    model bounds the moving port's counters by its frames and the passes of
    the edge rather than predicting them, and the case requires each outcome
    only once. A frame started inside another by a byte 0xD5 after the
    sampling point re-enters the eye is accepted but was not reached in any
    run.
11. **The budgets script's bad inputs run outside CI.** They need an excerpt
    of a routed run, which is part of a netlist and is not committed, so
    `make -C flow test-budgets` makes it from the committed seed and
    `make seeds` runs it after the table. CI runs the other flow-script
    tests.
12. **Beyond a quarter deep, PAUSE is shown only with engines gated off.**
    With every engine on the pool keeps up at any deep share, because each
    of its eight contexts is held for less than its port's frame slot: 5.8
    contexts are in use at 64 bytes and 6.7 at 262 bytes with 60 tags
    (Parser prototype specification, Rates). With every frame deep on all
    eight ports at line rate, `pool_all_deep_64` and `pool_all_deep_262`
    send no PAUSE and drop nothing (`runs/verif_pool_all_deep.md`), so the
    requirement that the bridges pause beyond a quarter deep can be shown
    only with part of the pool gated off. `pool_one_engine` shows it with
    three engines gated off: 120 PAUSE frames, 2,037 whole frames dropped
    and counted, no frame corrupted, order kept. In that case the reference
    model's loss bound is loose and only each port's loss count is exact.
    The all-deep cases run the receive clocks at exactly 125 MHz, and sizes
    between 64 and 262 bytes and all-deep label or extension chains were
    not run.
13. **Order models cut to fit five minutes.** The pipeline model covers one
    port with two engines, and the message model has no frame identity bit,
    no early window close and no reset (see the order models manual). The
    message model took 258 s against the 300 s limit of `make model` in
    release 1.4 run J, beside the other release parts (186 s in run H, 171 s
    in release 1.3 run E).
14. **Clock monitor start-up.** After a core reset every port starts up, so
    a clock that is present but out of band passes frames for up to one
    1.31 ms window before it is taken down.
15. **The SDRAM write-efficiency figure of the testbench understates the
    controller** at low load: it counts write beats over the cycles in which
    a record waited, so it reads 84.6% at the worst-case packet rate in
    the quarter-second run, where the record FIFO never held more than 7
    records, against 98.4% with the FIFO kept full in the unit bench.
16. **Simulation speed** is 11 to 29 simulated microseconds per second in
    release 1.4 run J, with twelve long cases beside place and route (24 to
    33 in run H, 11 to 26 in run F with other runs beside it, 19 to 37 in
    release 1.3 run E, 45 to 49 in release 1.1), so the quarter-second
    window took 2 h 24 min and the other rate cases 45 s to 33 minutes, all
    outside CI. The whole
    trace ring would take about 3.9 hours at the device level, so it is
    read on the readback bench.
17. **The floorplan picture assigns some cells by guesswork.** Yosys names
    most flattened cells after a net, so the picture's script assigns a cell
    by its name, its source file or its neighbours; about 9% of the checked
    derived names pointed at the wrong kind of unit, and a mix-up between
    ports or engines of one kind cannot be detected. The regions therefore
    use the central nine tenths of each unit's cells.
18. **Verilator lint waivers** are kept in `rtl/lint.vlt`, each with its
    reason; the synthesis netlist has no further waivers.
19. **The planted-fault table was committed after its first run.** Its four
    first rows were drawn before that run and were not changed; the rows
    added since were committed before they ran. Rows m002 and m013 do not
    elaborate (an output port tied to a constant), m011 was retired when its
    line was deleted with the trace resync rule, and m008, m016 and m028
    are equivalent (m016 changes a walk state that the GENEVE step never
    reads, m028 is the size change of item 21).
20. **The abort cases cut by a receive reset at one offset, from a measured
    forwarding time.** `abort_cut_248`, `abort_cut_252` and `abort_cut_256`
    stop the receive clock after each of the four bytes that deliver the cut
    length L (bytes L + 7 to L + 10) and cut the same chain once more by a
    reset of the port's receive domain after byte L + 10, on all eight
    chains, with all 120 aborted frames compared exactly
    (`runs/verif_abort_offsets.md`). The model places each reset 2.5 to 5.5
    ns after that byte's rising edge from the bridge's forwarding time
    measured in the testbench (226,658 ps after a `usb_clk` edge), so a
    change of the bridge's timing fails these cases until the figure is
    measured again. A reset less than 20 ns after the write of a word may
    or may not keep that word, so the other reset offsets are not run. A
    port stays down 2.64 ms after each stop, so each case now simulates
    8.26 ms and takes about 200 s instead of 7 s. A frame cut by
    a full receive crossing FIFO, which only a cleared port bit of
    `UNIT_ENABLE` brings about, ends with the whole words delivered as its
    length. The unit bench `tests/units/mac_fifo_full` shows it under
    random gating, the reference model gives it (`mac.receive` with
    `full_at`), and the scoreboard compares every aborted length with the
    bytes that reached the lane. At the pins `fifo_full_cut` reaches it once,
    on port 2 with the other ports at line rate, and fails on the release
    1.2 `mac_buffer` (`runs/verif_fifo_full_cut.md`). The model knows when
    the write of `UNIT_ENABLE` reaches the port only to within 7 us, so the
    case's gate lasts 12 us, its cut is checked against a range of 336 to
    1,276 bytes, and the top level reaches no other cut length or RX_ER
    position.
21. **The engine-level check never gates or resets the units, and injected
    errors reach data bits 0 and 1 only.** The header FIFO's injection port
    (`ECC_INJECT`) flips bit 0 of the stored 72-bit word for a single error
    and bits 0 and 1 for a double error, both of them data bits, in the next
    word written on the armed port. No case and no window of the
    engine-level check has a check bit or another data bit in error, and the
    engine-level check's injected errors are unchanged. The codec itself is
    proven at every bit instead (`tests/formal/secded`, in CI): for every
    data word, every single flipped bit of the 72 is corrected and every
    pair of flipped bits is flagged fatal. The ECC event counts and the
    latency are not checked in the engine-level check (the top-level cases
    check them). A size change of the second tag's fit check (row m028, 9
    bytes for 8) is listed as equivalent, because the sizes differ only for
    a window that ends 8 bytes past the step's cursor, where both end the
    walk with the same result fields; a stuck fault on the two-tag step
    (m029) is caught by the engine-level check.
22. **Little margin is left in the changed units.** The deep engine is 24
    LUTs below its growth limit of 2,902 (2,878 LUTs in release 1.2, the
    smallest of five codings of the abort latch). The front lane's lowest
    out-of-context Fmax fell from 74.85 to 69.19 MHz in release 1.1, 2.2 MHz
    above the 67 MHz target, on a path from the held header bytes through
    the walk's byte need into the decision registers; its RTL is unchanged
    in release 1.2 and gives the same figures (`runs/ooc_release_1_2.md`).
    In release 1.4 the lane runs at 69.84 to 75.24 MHz out of context with
    1,403 LUTs in the area script (limit 1,463), and the statistics at
    77.21 to 79.34 MHz after its fold select became a register
    (`runs/ooc_release_1_4.md`). In the whole design core_clk's worst path
    on every seed of runs H and J is a lane walk into its decision register.
    In run J the committed seed meets core_clk by 0.60 ns (51.54 MHz), seeds
    3 and 4 by 0.91 and 0.81 ns, and seed 2 misses it by 0.10 ns (49.74
    MHz), with 15.6 of its 20.1 ns in routing.
23. **The eye scan's defaults are unmeasured.** The dwell (0.1 s), settle
    time (1 ms) and busy timeout (0.1 s) of `eye-scan` have run only
    against the testbench, where the dwell is 15 us. The testbench judges
    each counter read of a scan against the frames the port received
    between the clear and the read with 2 us of slack at each end, so a
    count off by one or two frames passes. After a busy timeout the tool
    leaves the count where the scan stopped.
24. **Only the receive delay controls are bound beside their pins.** The
    pre-place script binds each port's `MOVE` and `DIRECTION` flops with
    their LUTs beside its pins; the other 19 flops of each controller are
    left to the placer. In release 1.4 run J the worst `MOVE` or
    `DIRECTION` arrival is 1.98 to 1.99 ns over the four seeds (5.92 ns in
    release 1.2 run A without the binding), and in release 1.3 run E on seed 1 the controller of port 0 is
    counted with 330 register block LUTs at columns 100 to 119 named after
    its nets (`doc/floorplan.rst`). The binding depends on nextpnr placing a flop with the LUT
    at its input, and its bad-input cases run outside CI because each needs
    a pack of the whole design (`runs/flow_rx_delay.md`).
25. **The SDRAM controller is mapped apart from the design.** The SDRAM
    command decision, 11 LUT levels deep in run A because ABC mapped the
    flat design against its deepest core path, is now 5 to 6 levels: the
    controller is synthesized on its own and inserted after the design's
    mapping (`runs/sdram_decision.md`), which the flow does for this one
    module only; the trace FIFO's Gray decode of the write pointer stays 9
    levels deep. The decision without its priority masks rests on a proof
    by induction that its issue terms exclude each other
    (`tests/formal/sdram_issue`, in CI). In release 1.4 run J `fast_clk`
    meets at 140.55 to 155.42 MHz, with SDRAM controller logic or the trace
    FIFO's read as its worst path on every seed, since the readback's fast
    side has its own synchronizer fed from a usb_clk copy of the board
    reset and the trace FIFO's block RAMs are bound beside the SDRAM pins
    (`runs/reset_route.md`). A cell that no name, source or neighbour
    assigns stops the unit picture script, which runs only in `make
    seeds`; run F's seeds stopped there on one status LED LUT, which is now
    assigned with the rest of the design.
26. **Port and rejoin gates: what the cases leave open.** Since release
    1.4 a port gate closes only when the receive side admits no frame and
    the port is idle, and the rejoin gate only when no lane holds a frame
    started and not yet sequenced (`runs/verif_gates.md`). The gate cases
    pass at the pins and fail on the release 1.3 RTL as they should, but
    the host places each write by its own time, so the core cycle that a
    write reaches is printed rather than chosen, and the reference model
    lets a frame whose SFD falls within 7.4 us of a gate write go either
    way (received whole or counted in counter 23); the sum and every
    counter are exact. No case at the pins sends a PAUSE frame at a gate's
    last edge; the MAC gate bench steps stops across PAUSE frames, whose
    events now come from the ungated clock. A drop or lost start counted by
    the receive side in the few cycles before a link loss is discarded with
    the synchronizer, at most one per loss, as lost starts were before. A
    cancelled stop still waits one admission round trip (about 100 ns), and
    a frame whose SFD falls in it is dropped and counted. The lane's credit
    qualification cannot be shown failing, because a credit rises only at
    an edge that clocks the rejoin and the rejoin's busy term keeps it
    running over the next. The rejoin gate bench keeps every port gate open
    and models the engines; the port and rejoin gates together are run only
    at the pins (`gate_rejoin_and_port`). The full-crossing-FIFO cut of
    release 1.3 is kept as a defensive path that no register setting
    reaches, and only `tests/units/mac_fifo_full` drives it.
27. **Release 1.4 took four release runs.** Run F of `b3daadf` missed
    core_clk on seed 4 (48.20 MHz, the statistics' fold select) and two
    USB phase paths on seed 3 (the usb reset's release at the launch-phase
    flops, -0.29 ns), and two of its parts failed on a harness gap and a
    time-out under load. Run G of `dbc9bc4` missed `rgmii_rxc_1` on the
    committed seed and on seed 3 (120.19 and 119.79 MHz) on a path from the
    one data-valid flop beside the pins into the frame control, and its
    files were lost with the build machine before its quarter-second case
    ended. Run H of `3c8ba60` passed every part, with every clock, hold,
    crossing and budget met on all four seeds, but its RTL released the core
    and usb domains before PLL B and PLL C had locked and let a core reset
    cut an MDC high phase short. Run J of `f7d5ace` signs off the mended RTL.
    The launch-flop reset release is
    timed against one launch edge, which rests on the bridge taking no
    launch-phase action in the first launch edge after a usb reset (the
    host bridge bench checks it); a local reset synchronizer on the launch
    phase was tried and failed the bridge bench, so it is not in the design
    (`doc/clock_reset_plan.rst`).
28. **PLL B's lock is checked on the netlist only.** The top-level
    testbench simulates the core clock with the generic divider, whose lock
    is its own reset, so no simulation runs `core_clk` before lock;
    `flow/lock_resets.py` shows every reset flop on `core_clk` held by PLL
    B's LOCK in the synthesized netlist, and the lock checker bound in the
    testbench checks the three `core_clk` resets against the generic lock
    only. PLL C is shown at the pins (`usb_late_lock`). The lock checker is
    not bound in the netlist smoke run, and release run J's coverage part
    ran `usb_late_lock` without its `+pll_unlocked_run` option, which
    `scripts/coverage.py` passes since the commit after the run. The
    four-state run's optional netlist wrapper (`tests/xcheck/core_netlist.sv`
    for `--netlist`, which no make target runs) lacks the core's receive
    delay, core clock and lock ports, so that option no longer matches the
    core.
29. **A loss of PLL C's lock during a readback or a register request is
    not simulated.** `usb_late_lock` stops `usb_clkout` only while the host
    is idle. A loss in a trace readback resets the readback's fast side
    without the SDRAM controller, and one in a register request resets the
    usb half of the register crossing without its core half; both rest on
    the reasoning of the clock and reset plan (Resets). The loss also clears
    `DOMAIN_RESET`, so a domain that the host held in reset is released.
30. **The MDIO reset case places its cuts from measured delays.**
    `mdio_core_reset` cuts frames on MDC high and low phases from the
    bridge's measured timing (a frame starts 332 ns after its write, the
    core reset asserts 231 to 241 ns after its write); nothing checks where
    a cut lands, so a change of the bridge's timing would move the cuts
    without failing the case. The unit bench `tests/units/mdio_reset` cuts
    at every cycle of a frame instead. After a core reset the master reads
    busy until the cut frame has ended on the pins (up to 30.72 us), so a
    write of `MDIO_LEFT` or `MDIO_RIGHT` in that time is ignored, as any
    write while busy.
31. **`VERSION` reads 0x00010004 before and after the lock and MDIO mend.**
    The RTL of release runs H and J differ in their reset and MDIO
    behaviour but report the same version.
