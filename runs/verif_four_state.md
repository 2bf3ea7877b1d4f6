# Four-state run of fpga_top

## On the RTL of the complete design

The constructs in the table further down were rewritten in plain SystemVerilog that Icarus 13
compiles, in the deep pool and the rejoin and in the host-side units added later (statistics, register
block and trace unit), so the run now simulates the RTL itself: `fpga_top`, every core file of
`rtl/files.f`, the generic cells and the ECP5 simulation models. The netlist run of the first version
stays available as `tests/xcheck/run.py --netlist`. A check that fails on any `$error` of the design's
own assertions was added, and the arming condition now waits for all eight transmit resets.

`python3 tests/xcheck/run.py` on commit be8f017 (the complete design):

    PASS checks: no error from the design's checks
    PASS resets: released
    PASS frames: 6 results and 6 end records on port 0
    PASS rgmii_txc: 7495 samples, none unknown
    PASS sdram_control: 3748 samples, none unknown
    PASS sdram_address: 3748 samples, none unknown
    PASS usb_strobes: 3749 samples, none unknown
    PASS led: 3748 samples, none unknown
    24 passed, 0 failed (15 s)

The SDRAM and USB control pins now come from the SDRAM controller and the host bridge through their
I/O registers, and none is unknown after reset. Icarus still ignores `unique` on a `case` in the lane
(a notice), so no uniqueness check runs there in this simulator.

## First version, on the core's netlist

The first attempt compiled the RTL directly with `iverilog -g2012`, the generic cells and the ECP5 simulation models. Icarus 13 stops in the deep pool and the rejoin, and none of these files may be changed for the simulator.

| File and line (commit 8a059d2) | Construct | Icarus 13 |
|---|---|---|
| deep_engine.sv 107, 109, 116, 118, 137, 154, 288, 903, 978 | assignment pattern with member names, `'{kind: kind, offset: offset}` | syntax error |
| deep_engine.sv 281, deep_pool.sv 41, 42 | `'{default: '0}` on an unpacked array | syntax error |
| deep_engine.sv 354, 358 | unpacked array localparam (`SIZE`, `EXTENSION_FIXED`) | not supported |
| deep_engine.sv 993 to 1011, deep_dispatch.sv 69 to 75 | concurrent assertions with implication, `$stable`, a reduction after `disable iff` | syntax error or not supported |
| deep_engine.sv 418 | whole unpacked array assigned (`b <= extract_bytes`) | type mismatch |
| deep_engine.sv 772, 784, 789, 792, 947 | enum assigned from a conditional of enum constants | needs an explicit cast |
| deep_engine.sv 841 | member of an indexed packed struct array as a loop-indexed target | not constant, then an internal assertion |
| deep_dispatch.sv 26, rejoin.sv 154 | member of an element of an unpacked array of structures (`ticket[j].open_cycle`, `alloc[p].seq`) | internal assertion, elab_expr.cc:2677 |

The rows below the first four were found in a private copy with the earlier ones rewritten, and the last row also stops a build in which the whole deep pool is replaced by a stub. The RTL is legal SystemVerilog, and Verilator and the synthesis frontend read it.

The run therefore reads the core with the synthesis frontend (`read_slang`, `SYNTHESIS` defined, generic cells included), keeps it at `proc`, `bwmuxmap` and `opt -keepdc`, and writes it as one Verilog module, which Icarus simulates inside the unchanged `fpga_top` and ECP5 models. With `opt_clean` alone in place of `opt -keepdc` the netlist had 130,000 lines and Icarus took about three minutes to compile it on a loaded machine. With `opt -keepdc` it has 75,000 lines and compiles in about 20 s.

    PASS resets: released
    PASS frames: 6 results and 6 end records on port 0
    PASS rgmii_txc: 7495 samples, none unknown
    PASS result_valid: 3760 samples, none unknown
    23 passed, 0 failed (56 s)

With `--planted` the copy of the top without the `rgmii_txc_3` assignment fails that check alone:

    FAIL rgmii_txc: unknown in 7495 of 7495 samples, first at 1232.000 ns
    22 passed, 1 failed (51 s)
    PASS planted: undriven rgmii_txc_3 caught by the rgmii_txc check

The same copy given with `--top` exits with status 1. What the run does not cover: the core's own RTL under four-state semantics (only its netlist), the SDRAM and USB outputs beyond their present constant values (the controller and the host bridge are not built yet), the bidirectional data pins, and reset of one domain alone.
