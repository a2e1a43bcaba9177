# Pseudowire termination subsystem

export BUILD ?= build
PYTHON ?= python3
SEED ?= 3
SEEDS ?= 3 1 2 4
NEXTPNR = nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
PNR_THREADS ?= 3

.PHONY: mutants all ci regmap regmap-check regmap-c lint test-model test-unit test-tb test-short test-flow test-full test-corners test-release-cases synth \
        pack pnr-tools pnr pnr-seeds reader-paths bitstream-tools bitstream ooc model model-faults formal-retime formal-retime-faults memtest-full unit-mutants netlist-smoke xcheck coverage pins release release-full release-checks clean

all: ci

# checks run by CI
ci: pins regmap-check regmap-c lint test-model test-unit test-tb test-short test-flow synth pack mutants

pins:
	$(PYTHON) flow/pins.py --check

# register map: regenerate from regmap/pwe_registers.toml, or check the
# committed files, the decoder and the model's constants against it
regmap:
	$(PYTHON) scripts/regmap.py

regmap-check:
	$(PYTHON) scripts/regmap.py --check $(BUILD)/regmap

regmap-c:
	mkdir -p $(BUILD)/regmap
	gcc -std=c99 -Wall -Wextra -Werror -pedantic -Isw/include -o $(BUILD)/regmap/regmap_example \
	  sw/examples/regmap_example.c
	$(BUILD)/regmap/regmap_example

lint:
	$(PYTHON) scripts/lint.py

test-model:
	$(PYTHON) -m pytest -q tests/model

test-unit:
	$(PYTHON) scripts/run_unit_tests.py

test-tb:
	tb/selftest/run_selftests.sh

test-short:
	tb/run_cases.sh short

# The full-length run builds the two-state pin models and the model code at -O2.
# Those pin models have no delay, so the SRAM clock leads by 1.0 ns (34 eighths).
test-full:
	SRAM_CLOCK_PHASE=34 TB_OPT_FAST=-O2 tb/run_cases.sh -j 1 -p -d TB_LIGHT_PINS full \
	  +progress_ports +progress_ns=5000000

test-corners:
	tb/run_cases.sh -d IO_DELAY_MIN corners
	tb/run_cases.sh -d IO_DELAY_MAX corners

# the top-level cases kept outside CI for their length
test-release-cases:
	tb/run_cases.sh release

test-flow:
	$(PYTHON) tests/flow/run.py

mutants:
	$(PYTHON) scripts/mutants.py run

# FPGA flow
$(BUILD)/synth/pwe_fpga_top.json: FORCE
	mkdir -p $(BUILD)/synth
	$(PYTHON) scripts/stage.py synth $@ rtl/files_fpga.f flow/synth.tcl flow/ecp5_io_cells.sv -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/pwe_fpga_top.json

pack: synth
	mkdir -p $(BUILD)/pack
	$(NEXTPNR) --json $(BUILD)/synth/pwe_fpga_top.json --lpf flow/pwe.lpf --pack-only \
	  --log $(BUILD)/pack/nextpnr.log
	$(PYTHON) scripts/check_pack.py $(BUILD)/pack/nextpnr.log

# check the tools of place and route and its reports before synthesis, so
# that a missing one cannot stop a run after routing
PNR_TOOLS = yosys nextpnr-ecp5 rsvg-convert
PNR_MODULES = argparse ast collections hashlib json os re subprocess sys time

pnr-tools:
	@for tool in $(PYTHON) $(PNR_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "pnr: $$tool is not on PATH"; exit 1; }; \
	done
	@nextpnr-ecp5 --help 2>&1 | grep -q -- --post-route || \
	  { echo "pnr: nextpnr-ecp5 is built without Python, which --post-route needs"; exit 1; }
	@for module in $(PNR_MODULES); do \
	  $(PYTHON) -c "import $$module" 2> /dev/null || { echo "pnr: Python module $$module is missing"; exit 1; }; \
	done
	@echo "pnr: $(PNR_TOOLS) and the Python modules are there"

bitstream-tools:
	@command -v ecppack > /dev/null || { echo "bitstream: ecppack is not on PATH"; exit 1; }

$(BUILD)/pnr/seed$(SEED)/pwe_fpga_top.config: pnr-tools FORCE synth
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	CROSSINGS_REPORT=$(BUILD)/pnr/seed$(SEED)/crossings.txt PLACEMENT_DUMP=$(BUILD)/pnr/seed$(SEED) \
	REGISTER_LIST=$(BUILD)/synth/registers.txt \
	$(PYTHON) scripts/stage.py pnr-seed$(SEED) $@ $(BUILD)/synth/pwe_fpga_top.json $(BUILD)/synth/registers.txt flow/pwe.lpf \
	  flow/floorplan.py flow/dump_placement.py flow/post_route.py -- \
	  $(NEXTPNR) --json $(BUILD)/synth/pwe_fpga_top.json --lpf flow/pwe.lpf --seed $(SEED) \
	  --router router2 --threads $(PNR_THREADS) \
	  --pre-place flow/floorplan.py --pre-route flow/dump_placement.py --post-route flow/post_route.py \
	  --report $(BUILD)/pnr/seed$(SEED)/report.json --detailed-timing-report \
	  --sdf $(BUILD)/pnr/seed$(SEED)/timing.sdf --textcfg $@ \
	  --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log

pnr: $(BUILD)/pnr/seed$(SEED)/pwe_fpga_top.config
	$(PYTHON) scripts/placement_picture.py $(BUILD)/pnr/seed$(SEED)/placement.tsv $(BUILD)/pnr/seed$(SEED)/placement.png
	$(PYTHON) scripts/congestion_map.py $(BUILD)/pnr/seed$(SEED) > $(BUILD)/pnr/seed$(SEED)/congestion.txt
	status=0; $(PYTHON) scripts/timing_report.py $(BUILD)/pnr/seed$(SEED) || status=1; \
	$(PYTHON) scripts/bridge_timing.py $(BUILD)/pnr/seed$(SEED) || status=1; exit $$status

pnr-seeds: pnr-tools synth
	-$(MAKE) -k -j4 $(foreach seed,$(SEEDS),pnr-seed-$(seed))
	status=0; $(PYTHON) scripts/timing_report.py $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)) || status=1; \
	$(PYTHON) scripts/bridge_timing.py $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)) || status=1; exit $$status

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# The bitstream is packed from the routed design whatever the sign-off
# checks of make pnr say, so that a board can run it while one is open.
bitstream: bitstream-tools $(BUILD)/pnr/seed$(SEED)/pwe_fpga_top.config
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/pwe_fpga_top.config $(BUILD)/pnr/seed$(SEED)/pwe_fpga_top.bit

ooc:
	$(PYTHON) scripts/run_ooc.py

# paths between the egress readers and the engine on every seed; none may be
# the worst clk_core path (review row E2). A reader reaches the engine only
# through its read-done skid buffer, so the pairs are taken on either side.
READER = ^subsystem\.egress\[[0-9]\]\.reader\.
SKID = ^subsystem\.read_done_skid\[[0-9]\]\.buffer\.
ENGINE = ^subsystem\.engine\.
reader-paths:
	status=0; for seed in $(SEEDS); do \
	  $(PYTHON) scripts/path_groups.py $(BUILD)/pnr/seed$$seed --clock clk_core --not-worst \
	    --from '$(READER)' --to '$(SKID)' --from '$(SKID)' --to '$(READER)' \
	    --from '$(SKID)' --to '$(ENGINE)' --from '$(ENGINE)' --to '$(SKID)' || status=1; \
	done; exit $$status

# verification outside CI
model:
	$(MAKE) -C formal/murphi model BUILD=$(abspath $(BUILD))/murphi

model-faults:
	$(MAKE) -C formal/murphi model-faults BUILD=$(abspath $(BUILD))/murphi

# retiming proofs and their planted faults, FORMAL_JOBS sby runs at once
FORMAL_JOBS ?= 3

formal-retime:
	$(PYTHON) formal/retime/run_proofs.py --build $(abspath $(BUILD))/retime --jobs $(FORMAL_JOBS)

formal-retime-faults:
	$(PYTHON) formal/retime/plant_faults.py --build $(abspath $(BUILD))/retime-faults --jobs $(FORMAL_JOBS)

netlist-smoke: synth
	tb/smoke_netlist.sh

xcheck:
	tb/xcheck.sh

coverage:
	tb/coverage.sh

# every result from committed files, from an empty build folder. The
# full-length run takes about four hours on one core, so the other checks run
# beside it at a lower priority. The target fails if any check fails.
release:
	$(MAKE) -k -j3 release-full release-checks unit-mutants

release-full: test-full

release-checks:
	status=0; \
	renice -n 10 $$$$ > /dev/null; \
	$(MAKE) -k ci model model-faults formal-retime formal-retime-faults ooc memtest-full || status=1; \
	$(MAKE) -k pnr-seeds || status=1; \
	$(MAKE) -k reader-paths || status=1; \
	$(MAKE) -k bitstream test-corners test-release-cases netlist-smoke xcheck coverage || status=1; \
	exit $$status

# planted faults of the engine's and the memory path's unit tests, outside CI
# for their length (each fault builds its testbench again)
unit-mutants:
	status=0; \
	tests/unit/engine/mutants.sh || status=1; \
	tests/unit/memory/mutants.sh || status=1; \
	exit $$status

# Memory test unit: one full pass of every pattern over all three devices
# (1M words each), run outside CI
.PHONY: memtest-full
memtest-full:
	tests/unit/memory/full.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
