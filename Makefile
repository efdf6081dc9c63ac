# Build, test and sign-off targets of the trace probe.

BUILD     ?= build
PYTHON    ?= python3
SEED      ?= 1
SEEDS     ?= 1 2 3 4
DEVICE    := --85k --package CABGA554 --speed 8
RTL_PKGS   = rtl/tp_pkg.sv $(sort $(filter-out rtl/tp_pkg.sv,$(wildcard rtl/*_pkg.sv)))
RTL        = $(RTL_PKGS) $(sort $(filter-out $(RTL_PKGS),$(wildcard rtl/*.sv)))
export TMPDIR ?= /tmp

.PHONY: all test lint unit-test unit-rtl tb-test synth pack pnr bitstream usercode flash-image release model clean \
        pinplan mutants mutant-rtl mutant-four-state ooc ooc-all utilization

all: test

# CI
test: lint unit-test unit-rtl tb-test synth pack

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Irtl $(RTL) flow/ecp5_cells.sv --top-module tp_top

unit-test:
	$(PYTHON) -m pytest -q tests/model tests/tools

unit-rtl:
	$(PYTHON) tests/unit/run.py --jobs 8

tb-test:
	$(PYTHON) -m pytest -q tests/test_top.py tests/test_netlist_cells.py

# SYNTHESIS
$(BUILD)/synth/tp_top.json: $(RTL) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	RTL="$(RTL)" OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) tools/check_synth.py $(BUILD)/synth/yosys.log
	$(PYTHON) tools/check_replicas.py $(BUILD)/synth/tp_top.json
	$(PYTHON) flow/map_sites.py $(BUILD)/synth/tp_top.json

synth: $(BUILD)/synth/tp_top.json

# Packing onto the device checks fit, pins and I/O standards without placing.
PACK_JSON ?= $(BUILD)/synth/tp_top.json

pack: $(PACK_JSON) flow/tp_top.lpf
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(PACK_JSON) --lpf flow/tp_top.lpf --pack-only \
	  --log $(BUILD)/pack/nextpnr.log
	$(PYTHON) tools/check_pack.py $(BUILD)/pack/nextpnr.log flow/tp_top.lpf
	$(PYTHON) tools/check_lpf_clocks.py flow/tp_top.lpf --plan doc/clocks_resets.rst

# PLANTED FAULTS
# Each row of the fault table is applied to a copy of the tree, which its check must fail.
# Every row runs at once on a machine with a core for each, because the rows caught by a late
# watch case set the wall time.
MUTANT_JOBS ?= $(shell nproc)

mutants: $(BUILD)/synth/tp_top.json
	$(PYTHON) tools/mutate.py run --build $(BUILD)/mutants --python $(PYTHON) --jobs $(MUTANT_JOBS) \
	  --pack-json $(abspath $(BUILD)/synth/tp_top.json)

# The unit benches that compile the faulty file run as well, because the top-level cases reach
# some paths of a unit only rarely. Benches of one or two runs go ahead of the top-level cases,
# the long regressions after them.
MUTANT_QUICK_BENCHES ?=
MUTANT_BENCHES       ?=

mutant-rtl:
	$(PYTHON) tb/run.py build || { echo MUTANT-BUILD-FAILED; exit 1; }
	$(if $(strip $(MUTANT_QUICK_BENCHES)),$(PYTHON) tests/unit/run.py --jobs 1 $(MUTANT_QUICK_BENCHES))
	TB_FIRST_FAILURE=1 $(PYTHON) -m pytest -q -x tests/test_top.py -k test_case
	$(if $(strip $(MUTANT_BENCHES)),$(PYTHON) tests/unit/run.py --jobs 1 $(MUTANT_BENCHES))

# A reset fault leaves a register unknown, which only the four-state run shows.
mutant-four-state:
	$(PYTHON) tb/run.py build || { echo MUTANT-BUILD-FAILED; exit 1; }
	$(PYTHON) tb/run.py icarus --elaborated || { grep -m 3 "SMOKE FAIL" build/tb/icarus_elaborated/run.log; exit 1; }

# PLACE AND ROUTE
# flow/map_sites.py moves each last-value bank's block RAMs to one group of adjacent sites after placement.
# FLOORPLAN=1 adds the lane regions of flow/floorplan.py, which the sign-off runs leave out because
# they cost core clock timing (doc/floorplan.rst).
FLOORPLAN ?=
pnr: $(BUILD)/synth/tp_top.json flow/tp_top.lpf flow/map_sites.py flow/floorplan.py
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf flow/tp_top.lpf --pre-route flow/map_sites.py \
	  $(if $(FLOORPLAN),--pre-place flow/floorplan.py) \
	  --placer static --seed $(SEED) $(PNR_FLAGS) --textcfg $(BUILD)/pnr/seed$(SEED)/tp_top.config \
	  --report $(BUILD)/pnr/seed$(SEED)/report.json --write $(BUILD)/pnr/seed$(SEED)/routed.json \
	  --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log

# The bitstream's USERCODE is the register bank's VERSION, read from the RTL. ecppack takes it in
# decimal only.
VERSION_HEX = $(shell sed -n "s/^ *localparam logic \[31:0\] VERSION_VALUE *= *32'h\([0-9A-Fa-f_]*\) *;.*/\1/p" \
                rtl/tp_regs.sv 2>/dev/null | tr -d _)
VERSION_FOUND = test -n "$(VERSION_HEX)" || { echo "$@: no VERSION_VALUE localparam in rtl/tp_regs.sv" >&2; exit 1; }

usercode:
	@$(VERSION_FOUND)
	@echo $$((0x$(VERSION_HEX)))

bitstream: pnr
	@$(VERSION_FOUND)
	ecppack --compress --usercode $$((0x$(VERSION_HEX))) $(BUILD)/pnr/seed$(SEED)/tp_top.config \
	  $(BUILD)/pnr/seed$(SEED)/tp_top.bit

# FLASH IMAGE
# The update and golden bitstreams default to the committed seed's, which is placed and routed if absent.
GOLDEN      ?= $(BUILD)/pnr/seed$(SEED)/tp_top.bit
UPDATE      ?= $(GOLDEN)
FLASH_IMAGE ?= $(BUILD)/flash/tp_flash.bin

$(BUILD)/pnr/seed$(SEED)/tp_top.bit:
	$(MAKE) bitstream SEED=$(SEED)

flash-image: $(GOLDEN) $(UPDATE)
	mkdir -p $(dir $(FLASH_IMAGE))
	$(PYTHON) tools/flash_image.py --update $(UPDATE) --golden $(GOLDEN) --output $(FLASH_IMAGE)
	$(PYTHON) tools/check_flash_image.py $(FLASH_IMAGE)

pinplan:
	$(PYTHON) tools/pinplan.py

# OUT-OF-CONTEXT UNITS
# Each unit is synthesized alone and placed and routed with its clocks a third above
# their device targets. Ports stay unplaced, so only paths between registers are timed.
# nextpnr may finish on a missed clock, so that a short unit still gets its figure, and
# tools/ooc_table.py fails the target instead.
OOC_UNITS          ?= lane trace_decoder trace_rx map_unit capture tp_regs host_port sdram_ctrl
OOC_JOBS           ?= 4
OOC_PLACER         ?= static
# The static placer leaves a sixth of the map unit's block RAMs overlapping on seeds 1 to 3
# once the distribution tree keeps its copies, so the map unit is placed with HeAP.
OOC_PLACER_map_unit = heap
OOC_PLACE_map_unit  = --pre-place flow/map_sites.py
OOC_CLOCKS_lane           = core_clk=120
OOC_CLOCKS_trace_decoder  = core_clk=120
OOC_CLOCKS_trace_rx       = trace_clk=133 core_clk=120
OOC_CLOCKS_map_unit       = core_clk=120
OOC_CLOCKS_capture        = core_clk=120
OOC_CLOCKS_tp_regs        = clk=120
OOC_CLOCKS_host_port      = host_clk=133 core_clk=120 sdram_clk=165
OOC_CLOCKS_sdram_ctrl     = core_clk=120 sdram_clk=165

$(BUILD)/ooc/%/report.json: $(RTL) flow/ooc_synth.tcl flow/ooc_clocks.py flow/map_sites.py
	rm -f $@
	mkdir -p $(BUILD)/ooc/$*
	RTL="$(RTL)" UNIT=$* OUT=$(BUILD)/ooc/$* yosys -q -l $(BUILD)/ooc/$*/yosys.log -c flow/ooc_synth.tcl
	$(PYTHON) tools/check_synth.py $(BUILD)/ooc/$*/yosys.log
	echo "$(OOC_CLOCKS_$*)" > $(BUILD)/ooc/$*/clocks.txt
	OOC_CLOCKS="$(OOC_CLOCKS_$*)" nextpnr-ecp5 $(DEVICE) --json $(BUILD)/ooc/$*/$*.json \
	  --out-of-context --placer $(or $(OOC_PLACER_$*),$(OOC_PLACER)) --pre-pack flow/ooc_clocks.py $(OOC_PLACE_$*) --timing-allow-fail $(OOC_FLAGS) \
	  --report $(BUILD)/ooc/$*/report.json --log $(BUILD)/ooc/$*/nextpnr.log > /dev/null

ooc: $(BUILD)/ooc/$(UNIT)/report.json
	$(PYTHON) tools/ooc_table.py $(BUILD)/ooc $(UNIT)

ooc-all:
	$(MAKE) -k -j$(OOC_JOBS) $(foreach unit,$(OOC_UNITS),$(BUILD)/ooc/$(unit)/report.json)
	$(PYTHON) tools/ooc_table.py $(BUILD)/ooc $(OOC_UNITS)

# UNIT UTILIZATION
# The hierarchy is kept through synthesis, so every unit instance has its own cell counts.
# runs/unit_utilization.md is the table frozen at release 1.0 and is never rewritten. The current
# table goes to runs/unit_utilization_1_1.md and is compared with it under the growth rule.
GROWTH_TABLE ?= $(BUILD)/utilization/growth.md

utilization: $(RTL) flow/unit_stat.tcl
	mkdir -p $(BUILD)/utilization
	rm -f $(BUILD)/utilization/stat.json $(BUILD)/utilization/table.md $(GROWTH_TABLE)
	RTL="$(RTL)" OUT=$(BUILD)/utilization yosys -q -l $(BUILD)/utilization/yosys.log -c flow/unit_stat.tcl
	$(PYTHON) tools/check_synth.py $(BUILD)/utilization/yosys.log
	$(PYTHON) tools/unit_utilization.py $(BUILD)/utilization/stat.json > $(BUILD)/utilization/table.md
	cp $(BUILD)/utilization/table.md runs/unit_utilization_1_1.md
	$(PYTHON) tools/check_growth.py runs/unit_utilization.md runs/unit_utilization_1_1.md --markdown $(GROWTH_TABLE)

# OUTSIDE CI
model:
	$(MAKE) -C formal model

release:
	$(PYTHON) tools/release.py --seeds "$(SEEDS)"

clean:
	rm -rf $(BUILD)/*
