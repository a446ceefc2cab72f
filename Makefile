RTL := $(sort $(shell find rtl -name '*.v'))
LPF := constraints/kob.lpf
SEED ?= 3
SEEDS ?= 3 5 1 4
BRAM_READ ?= yosys
GATE_BRAM_READ ?= $(BRAM_READ)
VERILATOR_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-SYNCASYNCNET --timing -Irtl/lib
STAGE := python3 scripts/stage.py
NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8
export PYTHONPATH := $(CURDIR)/model

ifneq ($(words $(BRAM_READ)) $(filter-out yosys exchanged,$(BRAM_READ)),1 )
$(error BRAM_READ must be yosys or exchanged, not '$(BRAM_READ)')
endif

.PHONY: FORCE all ci lint test test-model test-pins test-units test-top synth pack pnr pnr-seeds pnr-figures bit model mutants long coverage gate icarus release clean ooc

all: lint test synth pack

lint:
	$(VERILATOR_LINT) tb/models/ecp5_sim.v $(RTL) --top-module kob_top

test: test-model test-pins test-units test-top

test-model:
	python3 -m pytest -q tests/model
	python3 model/check_faults.py

test-pins:
	python3 -m pytest -q tests/test_pins.py tests/test_floorplan.py tests/test_report_pnr.py tests/test_check_resets.py \
	    tests/test_check_reset_use.py \
	    tests/test_check_bram.py tests/test_io_config.py tests/test_unit_utilization.py tests/test_hold_slack.py \
	    tests/test_release_summary.py tests/test_check_tools.py tests/test_case_settings.py tests/test_case_summary.py \
	    tests/test_dirty_run.py

test-units:
	scripts/run_units.sh

test-top:
	scripts/run_top.sh ci

synth: build/synth/kob_top.json

# rewritten only when BRAM_READ changes, so that the netlist is remade for the other order
build/stamps/bram_read: FORCE
	@mkdir -p $(@D)
	@echo $(BRAM_READ) | cmp -s - $@ || echo $(BRAM_READ) > $@

build/synth/kob_top.json: $(RTL) scripts/synth.sh scripts/bram_map.v scripts/check_bram.py scripts/check_reset_use.py \
    build/stamps/bram_read
	$(STAGE) synth --in $(RTL) scripts/synth.sh scripts/bram_map.v --out $@ build/synth/bram_read.txt -- \
	    scripts/synth.sh $(BRAM_READ)
	python3 scripts/report_synth.py build/synth/stat.txt
	python3 scripts/check_resets.py build/synth/kob_top.json
	python3 scripts/check_reset_use.py build/synth/kob_top.json
	python3 scripts/check_bram.py --read-order $(BRAM_READ) build/synth/kob_top.json

pack: build/synth/kob_top.json $(LPF)
	@mkdir -p build/pack
	$(STAGE) pack --in build/synth/kob_top.json $(LPF) -- \
	    $(NEXTPNR) --json build/synth/kob_top.json --lpf $(LPF) --pack-only \
	    --log build/pack/pack.log --quiet
	python3 scripts/check_pins.py $(LPF) --netlist build/synth/kob_top.json

PNR_INPUTS := build/synth/kob_top.json $(LPF) scripts/pnr.sh scripts/floorplan.py

pnr: build/synth/kob_top.json $(LPF)
	$(STAGE) pnr-seed$(SEED) --in $(PNR_INPUTS) --out build/pnr/seed$(SEED)/status.txt -- scripts/pnr.sh $(SEED)
	python3 scripts/report_pnr.py build/pnr/seed$(SEED)

pnr-seeds: build/synth/kob_top.json $(LPF)
	for seed in $(SEEDS); do \
	    $(STAGE) pnr-seed$$seed --in $(PNR_INPUTS) --out build/pnr/seed$$seed/status.txt -- scripts/pnr.sh $$seed & \
	done; wait
	python3 scripts/report_pnr.py $(addprefix build/pnr/seed,$(SEEDS))

PNR_RUN ?= build/pnr/seed$(SEED)
SKEW_NS ?= 0.45

pnr-figures:
	@mkdir -p build/figures
	python3 scripts/io_config.py $(PNR_RUN)/kob_top.config $(LPF) --bitstream $(PNR_RUN)/kob_top.bit > build/figures/io_config.txt
	python3 scripts/unit_utilization.py $(PNR_RUN)/routed.json --report $(PNR_RUN)/report.json --rst > build/figures/unit_utilization.txt
	python3 scripts/hold_slack.py $(PNR_RUN)/report.json $(PNR_RUN)/routed.json --skew $(SKEW_NS) > build/figures/hold_slack.txt
	tail -n 3 build/figures/io_config.txt build/figures/hold_slack.txt

bit: pnr

ooc:
	scripts/ooc_units.sh

model:
	$(MAKE) -C murphi

mutants:
	python3 scripts/mutants.py run

long:
	python3 scripts/gen_cases.py --long --duration-us 27000
	scripts/run_top.sh long build/model/long

coverage:
	scripts/run_top.sh coverage 90

gate: synth
	GATE_BRAM_READ=$(GATE_BRAM_READ) scripts/run_top.sh gate basic

icarus:
	scripts/run_top.sh icarus resets

release:
	scripts/release.sh "$(SEEDS)" $(SEED) $(BRAM_READ)

clean:
	rm -rf build/*

# longest first, for make -j
ci: test-top test-units mutants synth test-pins test-model lint pack
