# Planted faults in the new units

Rows m006 to m012 were drawn with `scripts/mutants.py draw --scope rtl --file <unit>`, one per new unit
(seed 3, and seed 4 for the replacement of m008), and committed in the table before this run. The draw
now gives each new unit the cases that reach it, because the smoke and short_mix cases read no register
outside the trace and statistics ranges and run no MDIO frame.

m008 (`unused_result = 1'b1;` in `trace_capture`) is equivalent: the signal only gathers the result
fields that the record does not carry, for lint, and drives nothing. It stays in the table with that
verdict, and m011 was drawn in its place.

Command: `python3 scripts/mutants.py run --ids m006 m007 m009 m010 m011 m012`, on commit `824fff5`'s
RTL (the table commit).

```
base build sv: passes (9 s)
base check lint: passes (19 s)
base check tb smoke,registers: passes (101 s)
base check tb smoke,short_mix: passes (11 s)
base check tb smoke,trace_readback_live: passes (25 s)
base check tb registers,mdio: passes (18 s)
base check tb smoke,trace_trigger_match,trace_wrap: passes (16 s)
base check tb mdio: passes (9 s)
caught     m006 rtl/core/host_bridge.sv:410 stick_signal '1: line 410; by tb smoke,registers (204 s)
caught     m007 rtl/core/statistics.sv:422 stick_signal '1: line 422; by tb smoke,short_mix (102 s)
caught     m009 rtl/core/sdram_ctrl.sv:283 invert_condition: line 283; by tb smoke,trace_readback_live (138 s)
caught     m010 rtl/core/register_block.sv:124 stick_signal '1: line 124; by tb registers,mdio (151 s)
caught     m011 rtl/core/trace_capture.sv:235 stick_signal '1: line 235; by tb smoke,trace_trigger_match,trace_wrap (179 s)
caught     m012 rtl/core/mdio_master.sv:74 constant_step +1: line 74; by tb mdio (151 s)
6 passed, 0 failed
```

Row m002 was looked at again now that `ECC_INJECT` exists and the case `ecc_inject` drives the
corrected and uncorrectable counters. Its fault ties the header FIFO's output `ecc_fixed_event` to a
constant in the port connection of `parser_core`, which Verilator still rejects (PORTSHORT), so the
row keeps its verdict `not built`.
