SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD := build
TOP := router_top
DEVICE := --85k --package CABGA554
SPEED ?= 8
SEED ?= 1
ifeq ($(filter 6 7 8,$(SPEED)),)
  $(error SPEED must be an ECP5 speed grade, 6, 7 or 8)
endif
# Grade 8 keeps the folders of release 1.0, and every other grade has its own
# netlist and routes, so the grades can run side by side.
GRADE := $(if $(filter-out 8,$(SPEED)),_grade$(SPEED))
SYNTH_DIR := $(BUILD)/synth$(GRADE)
PNR_DIR := $(BUILD)/pnr$(GRADE)
RELEASE_SEEDS := 1 2 3 4
RTL_FILES := $(shell sed -e 's/\#.*//' flow/rtl_files.f)
SIM_PRIMITIVES := tb/primitives/ecp5_sim_pkg.sv tb/primitives/EHXPLLL.sv tb/primitives/IDDRX1F.sv \
                  tb/primitives/ODDRX1F.sv tb/primitives/DCCA.sv tb/primitives/DELAYG.sv \
                  tb/primitives/DELAYF.sv
LPF := constraints/router.lpf
STAGE := flow/stage.sh

.PHONY: all ci lint unit model-unit constraints sim-ci synth pack mutants \
        release full-sim coverage netlist-sim four-state hold-check pnr pnr-seeds crossings io-paths bitstream \
        model ooc clean

all: ci

# CI
# make -j runs the independent checks side by side; each unit testbench writes
# its own log under build/unit and prints its closing line.
UNIT_NAMES := $(patsubst tb/unit/%/run.sh,%,$(wildcard tb/unit/*/run.sh))

ci: lint unit model-unit sim-ci synth pack constraints mutants hold-check

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD --timing \
	  flow/lint.vlt -f flow/rtl_files.f $(SIM_PRIMITIVES) --top-module $(TOP)

unit: $(addprefix unit-,$(UNIT_NAMES))

unit-%:
	@mkdir -p $(BUILD)/unit
	@status=0; bash tb/unit/$*/run.sh > $(BUILD)/unit/$*.log 2>&1 || status=$$?; \
	  python3 tools/unit_result.py $* $(BUILD)/unit/$*.log $$status || \
	  { tail -30 $(BUILD)/unit/$*.log; echo "log in $(BUILD)/unit/$*.log"; exit 1; }

model-unit:
	bash tests/unit/run.sh

sim-ci:
	bash tb/run_case.sh smoke_short --sim verilator --scale ci
	bash tb/run_case.sh tb_host_path --sim verilator --scale ci

# SYNTHESIS AND PLACEMENT
$(SYNTH_DIR)/$(TOP).json: $(RTL_FILES) flow/synth.tcl flow/ecp5_blackboxes.sv flow/rtl_files.f
	mkdir -p $(SYNTH_DIR)
	$(STAGE) synth$(GRADE) $@ -- $(RTL_FILES) flow/synth.tcl flow/ecp5_blackboxes.sv flow/rtl_files.f -- \
	  env SPEED=$(SPEED) SYNTH_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

synth: $(SYNTH_DIR)/$(TOP).json
	grep -A40 "Printing statistics" $(SYNTH_DIR)/yosys.log | grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" || true

pack: $(SYNTH_DIR)/$(TOP).json $(LPF)
	mkdir -p $(BUILD)/pack$(GRADE)
	nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack$(GRADE)/nextpnr.log
	grep -E "Device utilisation" -A30 $(BUILD)/pack$(GRADE)/nextpnr.log | head -40

constraints: $(SYNTH_DIR)/$(TOP).json
	python3 tools/check_constraints.py --lpf $(LPF) --pinout constraints/pinout.csv --netlist $<

mutants: $(SYNTH_DIR)/$(TOP).json
	SPEED=$(SPEED) python3 mutants/run_mutants.py

# RELEASE
pnr: $(PNR_DIR)/seed$(SEED)/$(TOP).config

FLOORPLAN := flow/floorplan.py

$(PNR_DIR)/seed%/$(TOP).config: $(SYNTH_DIR)/$(TOP).json $(LPF) $(FLOORPLAN)
	mkdir -p $(dir $@)
	$(STAGE) pnr$(GRADE)_seed$* $@ --verdict 1 -- $< $(LPF) $(FLOORPLAN) -- \
	  nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json $< --lpf $(LPF) --seed $* \
	  --placer static --pre-place $(FLOORPLAN) --report $(dir $@)report.json --detailed-timing-report \
	  --textcfg $@ --write $(dir $@)routed.json --sdf $(dir $@)routed.sdf --log $(dir $@)nextpnr.log

# HOLD CHECK
# nextpnr lists hold violations only when it finds some, so a quiet seed log
# counts only while this case still makes it report one.
hold-check:
	SPEED=$(SPEED) bash flow/hold_case/run.sh

# nextpnr exits 1 on a missed clock after writing its reports, so the seeds
# are routed side by side with -k and the summary judges them.
pnr-seeds: hold-check
	-$(MAKE) -k -j4 SPEED=$(SPEED) $(foreach seed,$(RELEASE_SEEDS),$(PNR_DIR)/seed$(seed)/$(TOP).config)
	python3 tools/timing_summary.py --clocks flow/clocks.csv --markdown $(PNR_DIR)/timing_summary.md \
	  $(foreach seed,$(SEED) $(filter-out $(SEED),$(RELEASE_SEEDS)),$(PNR_DIR)/seed$(seed))

# A route that misses a clock still leaves all its outputs (stage.sh --verdict),
# so the targets below read the last completed route of the seed, whatever
# its timing.
ROUTE := $(PNR_DIR)/seed$(SEED)

# The crossing report takes the clock skew of the grade named in the routed
# netlist, so a route is never judged against another grade's figure.
crossings:
	-$(MAKE) SPEED=$(SPEED) $(ROUTE)/$(TOP).config
	test -f $(ROUTE)/$(TOP).config
	python3 tools/crossing_report.py $(ROUTE)/routed.json --sdf $(ROUTE)/routed.sdf \
	  --list flow/crossings.csv --clocks flow/clocks.csv | tee $(ROUTE)/crossings.txt
	python3 tools/placement_picture.py $(ROUTE)/routed.json $(ROUTE)/placement.png --floorplan $(FLOORPLAN)

# Pin-to-register paths of SPI and MDIO for the budgets of the I/O timing note
io-paths:
	-$(MAKE) SPEED=$(SPEED) $(ROUTE)/$(TOP).config
	test -f $(ROUTE)/$(TOP).config
	python3 tools/io_paths.py $(ROUTE)/routed.sdf --speed $(SPEED) | tee $(ROUTE)/io_paths.txt

bitstream:
	-$(MAKE) SPEED=$(SPEED) $(ROUTE)/$(TOP).config
	test -f $(ROUTE)/$(TOP).config
	ecppack --compress $(ROUTE)/$(TOP).config $(ROUTE)/$(TOP).bit

full-sim:
	bash tb/run_full.sh

# Line coverage of the RTL, every case at full size (runs/coverage)
coverage:
	bash tb/run_coverage.sh

# smoke_short on the synthesized netlist with the ECP5 cell models; the
# Verilator build of the netlist takes about an hour
netlist-sim:
	SPEED=$(SPEED) bash tb/run_netlist.sh smoke_short

# Icarus run of the top level in four states, failing on the first unknown
# control output after the board reset, and its planted undriven output
four-state:
	$(MAKE) -C tb/fourstate run planted

# Every part of a release side by side, with a summary (flow/release.sh)
release:
	SPEED=$(SPEED) bash flow/release.sh

# UNIT TIMING
ooc:
	python3 flow/ooc/run_ooc.py --speed $(SPEED) --build $(BUILD)/ooc$(if $(filter-out 8,$(SPEED)),_grade$(SPEED)) $(OOC_ARGS)

# PROTOCOL MODELS
-include formal/model.mk

clean:
	rm -rf $(BUILD)/*
