# debrief-proto

An FPGA prototype of a switch ASIC's two-stage packet parser on a Lattice
ECP5 LFE5U-85F, speed grade 7, CABGA554. Eight RGMII gigabit ports feed a
50 MHz core. Each port has a MAC with a speed bridge and a front parser lane
that classifies every frame start by short-header class. Frames with long or
nested headers go through SECDED-protected header FIFOs to a pool of four
two-context deep parser engines, and a per-port class arbiter and in-order
rejoin release each port's results and end records in frame order. IEEE 1588
event messages get a class of their own on the fast path. A trace unit writes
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
| `doc/floorplan.rst` | floorplan intent |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/order_models.rst` | the Murphi order models, what they cover and leave out |
| `doc/reference_model.rst`, `doc/case_files.rst` | the reference model and the case file formats |
| `doc/testbench.rst`, `doc/test_plan.rst` | the top-level testbench and every case |
| `doc/mutation.rst` | planted-fault checks |

## Build and test

The tools are those of the build machine: Yosys with `read_slang`,
nextpnr-ecp5 and ecppack, Verilator 5, Icarus Verilog, Python 3.11 (standard
library only), GNU make and g++. `rumur` (Debian package) is needed for
`make model` only.

| Command | What it does |
|---|---|
| `make test` | the CI checks below, ending with `N passed, N failed` |
| `make lint` | Verilator lint of the core and of the FPGA top |
| `make coverage` | line coverage of the RTL under every CI case |
| `make cases` | the reference model writes every case into `build/cases` |
| `make model` | both Murphi order models and their broken variants (outside CI) |
| `make pnr` | full synthesis, place and route on the committed seed, about an hour (outside CI) |
| `make seeds` | place and route on the committed seed and three others side by side, with the crossing check and one table (outside CI) |
| `make release` | every full-size result from committed files, the netlist smoke case included |
| `make -C flow help` | the flow's targets, among them out-of-context runs of single units and the area table |

`make test` (which `.ci/run` calls) runs, in order: the pin plan check against
the Trellis database, the flow-settings check, the flow scripts' tests on
bad inputs, the global-network test, lint, the reference model's and host
tool's unit tests, the gated-clock pass test, the unit benches of the
host-side units and the pin models' self-tests, the top-level testbench
cases with the host checker, the four-state run on the RTL, full synthesis
with `synth_ecp5`, packing for the device, and the planted-fault checks.
Synthesis runs beside the simulations. From a clean checkout with an empty
`HOME` it took 15 minutes and ended with `458 passed, 0 failed`.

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
python3 -m parser_host --device /dev/usbfifo0 status              # armed, triggered, indices, drops
python3 -m parser_host --device /dev/usbfifo0 dump 0 32           # 32 records from index 0, decoded
python3 -m parser_host --device /dev/usbfifo0 stats 3             # the 22 counters of port 3
```

`arm` sets the trigger match (ports, classes and flags; no flags matches any
record), the pre-trigger count and the ring depth, and arms the trace. When
the trigger has fired and the capture has stopped, `status` gives the
trigger index, and `dump` reads the records around it. The device path is
that of the board's USB FIFO driver; `/dev/usbfifo0` is an example.

## Status

The figures below are for the RTL of commit `d19d0e6`, except where a row's
run record names another commit. Each row names the run record in `runs/`
that holds the figure, or CI where the check runs on every landing.

| Target | Figure | Run record | State |
|---|---|---|---|
| Every clock met, hold included, on the committed seed and at least one of three others | seed 1: core_clk 53.91 MHz (50), fast_clk 119.01 (100), tx_clk 207.86 (125), receive clocks 155.01 to 181.55 (125.06), usb_clk 71.72 (60); seeds 2, 3 and 4 meet every clock as well (core_clk 54.86 to 58.12 MHz, fast_clk 109.61 to 121.09) | `runs/pnr_complete.md` (run B) | met |
| Every clock on a global network, block RAM clocks on networks 0 to 7 (R11) | 14 clocks on globals, usb_clk, fast_clk and core_clk on 0 to 2, on every seed | `runs/pnr_complete.md` | met |
| Every crossing listed, synchronized and bounded in routed delays, USB phase paths against the edge separation (S2) | 1,807 paths in 52 clock pairs within their bounds on every seed, the 16 USB capture-to-launch paths with at least 0.43 ns of setup slack (seed 3) against the 5.0 ns between the phases | `runs/pnr_complete.md`, `runs/flow_crossings.md` | met |
| Interface timing budgets with assumed figures marked (USB FIFO, SDRAM) | USB, from the routed seed 1: capture setup 3.20 ns, capture hold 4.58, launch setup 0.80, launch hold 3.41, every margin met on all four seeds; SDRAM: 1.5, 2.2, 1.4 and 2.1 ns, from assumed figures only, because nextpnr does not time the I/O logic and pads | `runs/budget_interfaces.md` | met |
| Unit timing out of context, a third above the clock | MAC 97.5 to 105.5 MHz core, 178.9 to 182.9 receive; lane 74.9 to 75.7; header FIFOs 80.3 to 82.3; deep engine 77.9 to 80.9; deep pool 73.6 to 74.2; rejoin 76.4 to 84.1; trace 73.1 to 79.7 core, 162 to 167 fast; SDRAM controller 148 to 160; host bridge 105 to 117 usb, 189 to 201 fast; statistics 79.3 to 83.1; register block 181 to 193 | `runs/ooc_*.md` | met |
| Latency at the stated mix, 100 cycles after the last header byte | 46 cycles largest, 40,000 frames, a quarter deep, all ports at line rate | `runs/verif_line_rate.md` | met in simulation |
| Trace at the worst-case packet rate, no record lost, SDRAM at 70% efficiency or better | 100,000 minimum frames on eight ports, 0 dropped, record FIFO peak 7 of 512, 84.6% of the cycles with a waiting record carried write data (98.4% with the FIFO kept full) | `runs/verif_trace_rate.md`, `runs/ooc_sdram_ctrl.md` | met in simulation |
| Top-level testbench at the pins, every CI case, with the host checker | 45 passed, 0 failed: 41 cases and 4 copies with a broken expectation that must fail | CI | met |
| Statistics against the reference model, trace records matched by port and start stamp (R5) | every case reads all 176 counters and reads back its trace records through the USB pins | CI | met |
| Unit benches of the host-side units, pin model self-tests | 139 passed, 0 failed, each model's checks failing on bad inputs | CI | met |
| Reference model and host tool unit tests | 215 passed, 0 failed | CI | met |
| Testbench line coverage of the RTL, 90% | 96.6% of 3,047 lines | `runs/verif_coverage.md` | met |
| Four-state run on the RTL, no unknown control output after reset | 24 passed, 0 failed | `runs/verif_four_state.md` | met |
| Smoke case on the synthesized netlist | passed, and its broken copy fails | `runs/verif_netlist_smoke.md` | met, in `make release` |
| Planted faults caught by CI | 10 of 10 active rows caught (m001, m003 to m007, m009 to m012) | `runs/mutants_new_units.md`, CI | met |
| Order models complete with no error, broken variants caught | message model 5,883,582 states in 289 s, pipeline model 6,750 states | `runs/model_order.md` | met |
| Resources against the customer's estimates | 50,873 LUTs against 52,400 and 147 block RAMs against 130 (71% of 208) | `runs/area_design.md`, `runs/area_core_units.md` | estimates only, see known issues |

## Known issues

1. **Full place and route takes 30 to 90 minutes per seed, against a
   40-minute aim.** On the complete design (73.6% of the logic cells, 71% of
   the block RAMs) placement takes 12 to 18 minutes and router1 16 to 27
   minutes on three seeds and 72 minutes on the fourth
   (`runs/pnr_complete.md`). router2 did not converge on the earlier design
   and the static placer stalls on the block RAM overlap, so the flow uses
   the heap placer and router1.
2. **Not every USB pin is in an I/O register.** An ECP5 I/O logic cell has
   one clock, so `usb_d` cannot be captured on `usb_clk` and launched on
   `usb_clk_launch` in the same cell. Its output and output-enable flops are
   in the I/O logic, and its capture flop is in the fabric beside the pin,
   with a routed pin-to-flop delay that the USB budget uses (R12).
3. **The host bridge writes at most 20 MB/s** (one byte every three usb
   cycles), because the transmit flag it sees is three chip edges old and a
   byte may be refused at any edge. A full 32 MiB trace takes about 1.7 s to
   read back.
4. **The first-cycle access after a core or fast domain reset is shown only
   in the unit benches.** At the pins the host bridge forwards a request
   only after it has seen the domain out of reset, so the first request
   reaches the core 22 cycles and the SDRAM controller 48 cycles after the
   release (`reset_first_access`). The usb port is tested at its first edge
   at the pins, and the statistics, register block, trace unit and SDRAM
   controller benches drive and check the first edge themselves.
5. **Resources above the customer's estimates**, which are estimates only:
   147 block RAMs against 130. The header FIFOs take 10,970 LUTs and 72 block
   RAMs against 3,200 and 48 (the 8-to-4 crossbar and the SECDED logic alone
   exceed the estimate, and the arrival cycles keep 32 bits per word because
   the lane can stall in mid-window), the rejoin 32 block RAMs against 16, and
   the host bridge, registers and statistics 4,376 LUTs against 2,800 (the
   lossless pending counts of the statistics). The design as a whole takes
   50,873 LUTs against the 52,400 estimated.
6. **Gating the header FIFOs while tickets are pending repeats a ticket.**
   If the host clears `UNIT_ENABLE` bit 8 while a window ticket is waiting,
   the dispatcher takes the same ticket again two cycles later, because the
   gated FIFO cannot register the take. No case gates the header FIFOs in
   traffic.
7. **Trace records at the edges of a fast-domain reset or a gated trace
   clock.** Records stored in the two or three core cycles before the core
   side sees a fast reset take an index and are lost without being counted,
   and end records released while the trace clock is gated are neither
   stored nor counted. The record FIFO needs fast resets of about four core
   cycles or more, which `reset_ctrl` always gives.
8. **Hold is not reported on passing paths.** nextpnr 0.11 prints a hold
   path only when hold fails, so no worst hold slack is available. The
   crossing check assumes 0.4 ns of skew and 0 ns of hold between the USB
   phases, because the report gives neither for unrelated clocks. nextpnr
   gives no timing for the I/O logic registers, the pads and the global
   networks, so those figures of the interface budgets stay assumed, and the
   SDRAM budget has no routed figure at all.
9. **RGMII receive delay is an assumption.** The Trellis database has no
   bits for the calibrated DELAYG modes, so the data delay is set to 64 taps,
   the centre of a window derived from routed pip sums (all database
   defaults) and assumed clock tree, tap step and PHY figures, with 0.18 ns of
   margin each side, and nextpnr does not time this path.
10. **Order models cut to fit five minutes.** The pipeline model covers one
    port with two engines, and the message model has no frame identity bit,
    no early window close and no reset (see the order models manual). The
    message model takes 289 s against the 300 s limit of `make model`.
11. **Clock monitor start-up.** After a core reset every port starts up, so
    a clock that is present but out of band passes frames for up to one
    1.31 ms window before it is taken down.
12. **The SDRAM write-efficiency figure of the testbench understates the
    controller** at low load: it counts write beats over the cycles in which
    a record waited, so it reads 84.6% at the worst-case packet rate, where
    the FIFO never held more than 7 records, against 98.4% with the FIFO
    kept full in the unit bench.
13. **Simulation speed** is 23 to 33 simulated microseconds per second with
    the host-side units and pin models, so the long rate cases take 5 and 13
    minutes and are outside CI.
14. **Verilator lint waivers** are kept in `rtl/lint.vlt`, each with its
    reason; the synthesis netlist has no further waivers.
15. **The planted-fault table was committed after its first run.** Its four
    first rows were drawn before that run and were not changed; the rows
    added since were committed before they ran. Row m002 still does not
    elaborate (an output port tied to a constant) and stays retired.
