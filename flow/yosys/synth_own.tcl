yosys -import

# One module mapped on its own, for the whole-design synthesis to insert after its mapping (synth.tcl).
# ABC maps a module against the depth of its own deepest path; in the flat design that is a core_clk
# path of about 15 LUTs, and the logic of a faster clock is then mapped deeper than it needs to be.
# The cell library's blackbox modules are dropped so that the netlist holds only the mapped module.
set module $::env(MODULE)
read_slang {*}$::env(FILES) --top $module
synth_ecp5 -nowidelut -top $module
delete =A:blackbox
tee -o $::env(OUT)_utilization.txt stat
write_json $::env(OUT).json
