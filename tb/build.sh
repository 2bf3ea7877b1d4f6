#!/bin/sh
# usage: tb/build.sh [object directory]
set -e
cd "$(dirname "$0")/.."
obj=${1:-build/tb/obj}

# the pool occupancy monitor is bound into deep_pool, so it goes with the rtl, which the netlist
# and coverage builds replace
rtl=$( (grep -v '^[[:space:]]*#' rtl/files.f; ls rtl/cells/generic/*.sv; echo rtl/fpga/sim/ecp5_prims.sv;
  echo tb/pool_occupancy.sv; echo tb/gate_checks.sv; echo tb/lock_checks.sv) | grep -v '^[[:space:]]*$' | awk '!seen[$0]++')

# warnings that do not stop the build:
#   SYMRSVDWORD  the interface fixes the field name abort, which is also a C library word
#   WIDTHEXPAND, WIDTHTRUNC  width findings in the rtl belong to make lint, which runs -Wall on the same files
# --x-initial-edge lets a reset that is low from time zero act at once, as it does in the device.
# Without it a flop with an asynchronous reset keeps its zero until its first clock edge, and a pad
# register on the same clock copies that zero.
# The slow files and the runtime library are compiled at -O2 too. Verilator's makefile leaves the
# slow files unoptimized, and a profile showed library helpers that were not inlined among the
# hottest functions. --threads is left out, because 2 and 4 threads ran 2.0 and 3.5 times slower.
mkdir -p "$obj"
verilator --binary --timing --assert --x-initial-edge \
  --top-module tb_top --timescale 1ps/1ps --sched-zero-delay \
  -Wno-SYMRSVDWORD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -j 3 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O2 -MAKEFLAGS OPT_GLOBAL=-O2 -Mdir "$obj" -o Vtb_top \
  $rtl tb/tb_pkg.sv tb/rgmii_phy.sv tb/sdram_model.sv tb/usb_fifo_model.sv tb/mdio_phy.sv \
  tb/scoreboard.sv tb/tb_top.sv
