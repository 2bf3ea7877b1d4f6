# Smoke case on the synthesized netlist

`python3 tests/netlist/run.py --build build/lead/netlist -j 6` synthesized the complete design with the
flow's own script (`make -C flow synth` into the build folder), wrote the netlist with Yosys's
`write_verilog`, built the top-level testbench on it with Verilator and ran the `smoke` case and its
broken-expectation copy at the FPGA pins. Commit be8f017 (the RTL of commit d19d0e6).

    synthesis: 385 s
    netlist: 8 s
    build: 509 s
    PASS netlist smoke: frames 20 sequenced 20 results 20 ends 20 dropped 0 cut 0 runts 0 pauses 0 max_latency 29 mismatches 0 model_errors 0 sim_ns 237315 (23 s)
    PASS netlist scoreboard_bad_class: scoreboard caught 'class is' (23 s)
    netlist smoke took 928 s in all
    2 passed, 0 failed

The netlist simulates with Yosys's ECP5 fabric cell models read from the installed Yosys, a block RAM
model of the project (`tests/netlist/dp16kd.sv`, because Yosys's DP16KD model is a blackbox), and the
project's pad models. The observation signals that the scoreboard reads inside the core are kept by a
bound module and presented under `u_dut.u_core`, which adds 49 LUT4 to this netlist only. The USB,
SDRAM and MDIO models ran against the netlist's pins with no model error, so the smoke case's host
commands were answered by the synthesized host bridge. The host checker was not run on this netlist.

The run takes about 15 minutes, mostly the C++ build of the flattened netlist at `-O1` (at `-O2` the
compiler ran for more than 36 minutes on one file), so it is part of `make release` and not of CI.
