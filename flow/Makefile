BUILD ?= ../build/flow
SEED  ?= $(shell cat seed)

DEVICE  := --85k --package CABGA554 --speed 7
PLUGIN  := $(BUILD)/gate_to_enable.so
PACKAGE := ../rtl/core/parser_pkg.sv
CELLS   := $(sort $(wildcard ../rtl/cells/ecp5/*.sv))

# paths in FILES and rtl/files.f are relative to the repository root
rooted = $(foreach f,$(1),$(if $(filter /%,$(f)),$(f),../$(f)))

.PHONY: help plugin synth pack pnr seeds place-route ooc sta-crossings area test test-scripts test-budgets test-globals check-settings

SHELL := /bin/bash

help:
	@echo "make -C flow ooc UNIT=<module> FREQ=<MHz> FILES=\"rtl/core/<module>.sv ...\""
	@echo "    out-of-context synthesis, gate pass and place and route of one unit;"
	@echo "    parser_pkg.sv and the ECP5 cells are added, paths are from the repository root;"
	@echo "    results in $(BUILD)/ooc/<module>/, Fmax and utilization are printed;"
	@echo "    CLOCKS=\"rx_clk=167 clk=67\" sets single clocks, FREQ applies to the others"
	@echo "make -C flow synth          fpga_top from rtl/files.f to $(BUILD)/fpga_top.json"
	@echo "make -C flow pack           nextpnr --pack-only on the synthesized netlist"
	@echo "make -C flow pnr            full place and route on seed $(SEED), report.py and the bitstream"
	@echo "make -C flow seeds          place and route, crossings, budgets and bitstream on seed $(SEED) and on $(OTHER_SEEDS),"
	@echo "                            four at a time, one table; fails if any step but a missed clock fails"
	@echo "make -C flow sta-crossings  routed delay of every clock-domain crossing path, against its bound"
	@echo "make -C flow area           each unit synthesized out of context, against the customer's estimates"
	@echo "make -C flow test-scripts   crossings, area, budgets and seeds scripts on bad inputs"
	@echo "make -C flow test           gate pass test, with a broken pass that must fail"
	@echo "make -C flow test-globals   global network test, a small design fails without clock_networks.py"
	@echo "make -C flow check-settings device, seeds, forbidden options and clock pin constraints"

plugin: $(PLUGIN)

$(PLUGIN): yosys/gate_to_enable.cc
	@mkdir -p $(BUILD)
	yosys-config --build $@ $<

# whole design, from the file list without the behavioural cells
FILELIST = $(shell sed -e 's/\#.*//' -e 's|//.*||' $(FILE_LIST) | grep -v -e '^[[:space:]]*$$' -e 'rtl/cells/generic/' -e '/sim/')
LPF       := ../constraints/fpga_top.lpf
PLACER    ?= heap
FILE_LIST ?= ../rtl/files.f

# Modules of a faster clock mapped on their own and inserted after the design's mapping, because ABC
# maps against the depth of the design's deepest path (yosys/synth_own.tcl). Each is one file that
# needs only the package.
OWN_MAPPING := sdram_ctrl

synth: $(PLUGIN)
	@test -f $(FILE_LIST) || { echo "$(FILE_LIST) is missing"; exit 1; }
	@mkdir -p $(BUILD)
	for module in $(OWN_MAPPING); do \
	  MODULE=$$module OUT=$(BUILD)/own_$$module FILES="$(PACKAGE) ../rtl/core/$$module.sv" \
	  yosys -q -l $(BUILD)/own_$$module.log -c yosys/synth_own.tcl || exit 1; \
	done
	TOP=fpga_top OUT=$(BUILD)/fpga_top GATE_OPTIONS= \
	OWN_MAPPED="$(foreach m,$(OWN_MAPPING),$(m)=$(BUILD)/own_$(m).json)" \
	FILES="$(PACKAGE) $(CELLS) $(filter-out $(PACKAGE),$(call rooted,$(FILELIST)))" \
	yosys -q -m $(PLUGIN) -l $(BUILD)/synth.log -c yosys/synth.tcl
	@grep "gate_to_enable:" $(BUILD)/synth.log
	python3 kept_copies.py $(BUILD)/fpga_top.json
	python3 lock_resets.py $(BUILD)/fpga_top.json
	@sed -n '/Number of cells\|cells$$/,$$p' $(BUILD)/fpga_top_utilization.txt | grep -E "cells|LUT4|TRELLIS|DP16KD|EHXPLLL|MULT|CCU2C|IOLOGIC|DDR"

pack:
	@test -f $(BUILD)/fpga_top.json || { echo "run make synth first"; exit 1; }
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/fpga_top.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack.log -q
	@sed -n '/Device utilisation/,/^$$/p' $(BUILD)/pack.log

# full place and route; the placement picture goes to runs/ by hand with a run record
pnr:
	$(MAKE) place-route RUN_DIR=$(BUILD) RUN_SEED=$(SEED)

# The committed seed and three others side by side, each nextpnr on one core. A seed that misses a
# clock does not stop the others, because seeds.py applies the rule of the committed seed and one
# other. Every other step runs on every seed, and the target fails after the table if any failed.
seeds:
	@rm -f $(BUILD)/seeds_failed
	$(MAKE) -j4 -k -Otarget pnr-seed-$(SEED) $(foreach s,$(OTHER_SEEDS),pnr-seed-$(s)) || \
	  echo "seeds: place and route failed on a seed, seeds.py applies the clock rule"
	for seed in $(SEED) $(OTHER_SEEDS); do \
	  python3 crossings.py $(BUILD)/seed_$$seed/report.json > $(BUILD)/seed_$$seed/crossings.txt || touch $(BUILD)/seeds_failed; \
	  python3 budgets.py $(BUILD)/seed_$$seed > $(BUILD)/seed_$$seed/budgets.txt || touch $(BUILD)/seeds_failed; \
	  python3 floorplan_png.py $(BUILD)/seed_$$seed/routed.json $(BUILD)/seed_$$seed/units.png --title "seed $$seed" \
	    > $(BUILD)/seed_$$seed/units.txt || touch $(BUILD)/seeds_failed; \
	done
	python3 seeds.py $(BUILD) $(SEED) $(OTHER_SEEDS)
	$(MAKE) test-budgets || touch $(BUILD)/seeds_failed
	@test ! -f $(BUILD)/seeds_failed || { echo "seeds: a crossing, budget, floorplan or budget-test step failed"; exit 1; }

OTHER_SEEDS := 2 3 4

pnr-seed-%:
	@mkdir -p $(BUILD)/seed_$*
	$(MAKE) place-route RUN_DIR=$(BUILD)/seed_$* RUN_SEED=$*

# nextpnr writes its outputs before it fails on a missed clock, so that seed is packed as well
PACK_BITSTREAM = ecppack --input $(RUN_DIR)/fpga_top.config --bit $(RUN_DIR)/fpga_top.bit

place-route:
	@test -f $(BUILD)/fpga_top.json || { echo "run make synth first"; exit 1; }
	rm -f $(RUN_DIR)/report.json $(RUN_DIR)/routed.json $(RUN_DIR)/report.txt $(RUN_DIR)/fpga_top.config $(RUN_DIR)/fpga_top.bit
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/fpga_top.json --lpf $(LPF) --pre-pack clock_networks.py \
	  --placer $(PLACER) --seed $(RUN_SEED) $(if $(wildcard floorplan.py),--pre-place floorplan.py) \
	  --report $(RUN_DIR)/report.json --detailed-timing-report \
	  --placed-svg $(RUN_DIR)/placed.svg --write $(RUN_DIR)/routed.json --textcfg $(RUN_DIR)/fpga_top.config \
	  --log $(RUN_DIR)/pnr.log -q \
	  || { python3 report.py --full $(RUN_DIR) | tee $(RUN_DIR)/report.txt; \
	       test ! -f $(RUN_DIR)/placed.svg || python3 placement_png.py $(RUN_DIR)/placed.svg $(RUN_DIR)/placed.png; \
	       $(PACK_BITSTREAM); \
	       exit 1; }
	python3 placement_png.py $(RUN_DIR)/placed.svg $(RUN_DIR)/placed.png
	python3 report.py --full $(RUN_DIR) | tee $(RUN_DIR)/report.txt; status=$${PIPESTATUS[0]}; \
	  $(PACK_BITSTREAM) && exit $$status

sta-crossings:
	python3 crossings.py $(BUILD)/report.json

# resources of each unit out of context, against the customer's estimates
area: $(PLUGIN)
	@test -f $(BUILD)/fpga_top_utilization.txt || { echo "run make synth first"; exit 1; }
	python3 area.py --build $(BUILD)/area --design $(BUILD)/fpga_top_utilization.txt --plugin $(PLUGIN) \
	  --file-list $(FILE_LIST)

# crossings, area, budgets and seeds scripts on bad inputs
test-scripts:
	python3 ../tests/flow/run_tests.py

# the budgets script's bad inputs, on an excerpt of the committed seed's routed run made here
BUDGETS_FIXTURE = $(abspath $(BUILD))/budgets_fixture

test-budgets:
	@test -f $(BUILD)/seed_$(SEED)/routed.json || { echo "test-budgets: no routed run in $(BUILD)/seed_$(SEED)"; exit 1; }
	rm -rf $(BUDGETS_FIXTURE)
	cd .. && FIXTURE_RUN=$(abspath $(BUILD))/seed_$(SEED) FIXTURE_LABEL="seed $(SEED)" FIXTURE_OUT=$(BUDGETS_FIXTURE) \
	  nextpnr-ecp5 $(DEVICE) --run tests/flow/budgets/make_fixture.py -q
	python3 ../tests/flow/run_tests.py --budgets-fixture $(BUDGETS_FIXTURE)

# one unit out of context
OOC_DIR = $(BUILD)/ooc/$(UNIT)

ooc: $(PLUGIN)
	@test -n "$(UNIT)" -a -n "$(FREQ)" -a -n "$(FILES)" || { $(MAKE) -s help; exit 2; }
	@mkdir -p $(OOC_DIR)
	rm -f $(OOC_DIR)/report.json
	printf '%s\n' $(foreach c,$(CLOCKS),'ctx.addClock("$(word 1,$(subst =, ,$(c)))", $(word 2,$(subst =, ,$(c))))') > $(OOC_DIR)/clocks.py
	TOP=$(UNIT) OUT=$(OOC_DIR)/$(UNIT) GATE_OPTIONS=-port-enables \
	FILES="$(PACKAGE) $(CELLS) $(filter-out $(PACKAGE),$(call rooted,$(FILES)))" \
	yosys -q -m $(PLUGIN) -l $(OOC_DIR)/synth.log -c yosys/synth.tcl
	nextpnr-ecp5 $(DEVICE) --json $(OOC_DIR)/$(UNIT).json --out-of-context \
	  --freq $(FREQ) $(if $(CLOCKS),--pre-pack $(OOC_DIR)/clocks.py) --placer static --seed $(SEED) \
	  --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log -q \
	  || { python3 report.py --ooc $(OOC_DIR); exit 1; }
	python3 report.py --ooc $(OOC_DIR)

# gate pass test, the shipped pass must match and a broken one must be caught
test: $(PLUGIN)
	python3 ../tests/gate_pass/run_test.py --build $(BUILD)/gate_pass --plugin $(PLUGIN)

# global network test on a small design with nine flop-only pin clocks
GLOBALS_DIR   = $(BUILD)/globals_test
GLOBALS_NAMES = ref_clk|usb_clkout|tx_clk|fast_clk|usb_d\[[0-3]\]|led\[[0-3]\]|rgmii_(rxc_[0-7]|rxd_[0-7]\[[0-3]\]|txd_[0-7]\[[0-3]\])
GLOBALS_PNR   = nextpnr-ecp5 $(DEVICE) --json $(GLOBALS_DIR)/globals_top.json --lpf $(GLOBALS_DIR)/globals_top.lpf \
                --seed $(SEED) -q

test-globals:
	@mkdir -p $(GLOBALS_DIR)/without $(GLOBALS_DIR)/with
	yosys -q -l $(GLOBALS_DIR)/synth.log -p "read_slang -v $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v \
	  ../rtl/cells/ecp5/cell_clock_div.sv ../rtl/cells/ecp5/cell_sram_2p.sv globals_test/globals_top.sv --top globals_top; \
	  synth_ecp5 -nowidelut -top globals_top -json $(GLOBALS_DIR)/globals_top.json"
	grep -E '"($(GLOBALS_NAMES))"' $(LPF) > $(GLOBALS_DIR)/globals_top.lpf

	$(GLOBALS_PNR) --report $(GLOBALS_DIR)/without/report.json --write $(GLOBALS_DIR)/without/routed.json \
	  --log $(GLOBALS_DIR)/without/pnr.log
	python3 report.py --full $(GLOBALS_DIR)/without > $(GLOBALS_DIR)/without/report.txt; test $$? -eq 1
	grep -E "^global|FAIL" $(GLOBALS_DIR)/without/report.txt

	$(GLOBALS_PNR) --pre-pack clock_networks.py --report $(GLOBALS_DIR)/with/report.json \
	  --write $(GLOBALS_DIR)/with/routed.json --log $(GLOBALS_DIR)/with/pnr.log
	python3 report.py --full $(GLOBALS_DIR)/with > $(GLOBALS_DIR)/with/report.txt; \
	  status=$$?; grep -E "^global|FAIL|faults" $(GLOBALS_DIR)/with/report.txt; exit $$status
	@echo "test-globals: block RAM and PLL clocks off the globals without the script, on 0 to 7 with it"

# committed flow settings against the specification, read back through make itself
check-settings:
	python3 check_settings.py
