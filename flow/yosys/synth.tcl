yosys -import

set top $::env(TOP)
set out $::env(OUT)
set cells_bb [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v

# modules mapped on their own (synth_own.tcl), as MODULE=NETLIST pairs in OWN_MAPPED: each is a black
# box here and its mapped netlist is flattened into the design after mapping
set own {}
set blackboxed {}
if {[info exists ::env(OWN_MAPPED)]} {
  foreach item $::env(OWN_MAPPED) {
    lassign [split $item =] module netlist
    lappend own $module $netlist
    lappend blackboxed --blackboxed-module $module
  }
}

read_slang {*}$blackboxed -v $cells_bb -v [file dirname [info script]]/io_buffers.v {*}$::env(FILES) --top $top

# read_slang records a black box's localparams as instance parameters; a module mapped on its own has
# no parameters, so they are dropped before hierarchy checks the instance against the black box
foreach {module netlist} $own {
  tee -q -o $out.$module.dump dump t:$module
  set handle [open $out.$module.dump]
  set dumped [read $handle]
  close $handle
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dumped] {
    setparam -unset $name t:$module
  }
}

# the gate pass sits after memory collection and before memory and flop mapping
synth_ecp5 -nowidelut -top $top -run begin:map_ram
yosys gate_to_enable {*}$::env(GATE_OPTIONS)
synth_ecp5 -nowidelut -top $top -run map_ram:

if {[llength $own]} {
  foreach {module netlist} $own {
    select -assert-count 1 t:$module
    delete =$module
    read_json $netlist
    # flatten would add the instance's source to every cell of the module, which then names two
    # units (flow/floorplan_png.py); the instance's source is dropped first
    setattr -unset src t:$module
  }
  hierarchy -top $top
  flatten -noscopeinfo
  opt_clean
  foreach {module netlist} $own {
    select -assert-none t:$module
  }
}

tee -o ${out}_utilization.txt stat
write_json ${out}.json
