tests/flow/area/units.sv
