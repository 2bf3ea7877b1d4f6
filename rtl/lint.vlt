`verilator_config
// the package serves every unit, so each lint run sees parameters it does not use
lint_off -rule UNUSEDPARAM -file "*/parser_pkg.sv"
// abort is the end status field's name in the interface
lint_off -rule SYMRSVDWORD -file "*/parser_pkg.sv"
// the divider's input frequency configures the fpga pll and has no use in the generic cell
lint_off -rule UNUSEDPARAM -file "*/cells/generic/cell_clock_div.sv"
// the crossing fifo's registered link state is both the synchronizers' reset and a qualifier
lint_off -rule SYNCASYNCNET -file "*/mac_rx.sv"
lint_off -rule SYNCASYNCNET -file "*/mac_buffer.sv"
// unused pll outputs and feedback pins
lint_off -rule PINCONNECTEMPTY -file "*/fpga/fpga_top.sv"
// simulation models of vendor cells carry every pin and parameter of the cell
lint_off -file "*/fpga/sim/ecp5_prims.sv"
// the binary stamp count is an observation point of the testbench only
lint_off -rule UNUSEDSIGNAL -file "*/parser_core.sv" -match "*stamp_count*"
