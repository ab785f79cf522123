# Traffic-sign detection subsystem

PYTHON ?= python3
BUILD  := build
export PYTHONPATH := $(CURDIR)/model:$(CURDIR)

RTL_PACKAGE := rtl/tsd_pkg.sv rtl/host/host_pkg.sv
RTL_SHARED  := rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv rtl/lib/async_fifo.sv
RTL_WRAPPERS := rtl/lib/sram_1r1w.sv rtl/lib/sram_2c.sv rtl/lib/clock_gate.sv rtl/lib/clock_divider.sv
RTL_UNITS   := $(sort $(wildcard rtl/*/*.sv))
RTL_UNITS   := $(filter-out $(RTL_PACKAGE) $(RTL_SHARED) $(RTL_WRAPPERS),$(RTL_UNITS))
RTL_SOURCES := $(RTL_PACKAGE) $(RTL_SHARED) $(RTL_WRAPPERS) $(RTL_UNITS) rtl/tsd_top.sv

include fpga/fpga.mk

LINT_FLAGS := --lint-only -Wall -Wno-SYMRSVDWORD --top-module tsd_top

.PHONY: test lint model-test labeler-test pin-test gate-test top-test mutation

# Run the continuous integration set, with the bitstream beside the simulations
CI_TARGETS := ci-bitstream lint model-test labeler-test pin-test gate-test top-test mutation

test:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(CI_TARGETS)) $(CI_TARGETS) \
	  && echo "test: CI set passed in $$(( $$(date +%s) - start )) s"

lint:
	@echo "lint: verilator on $(words $(RTL_SOURCES)) files"
	verilator $(LINT_FLAGS) $(RTL_SOURCES)

model-test:
	$(PYTHON) -m pytest -v model/tests tests/cases

pin-test: pincheck
	$(PYTHON) -m pytest -v tests/test_check_pins.py

gate-test:
	$(PYTHON) -m pytest -v tests/test_check_clock_enables.py

labeler-test:
	$(PYTHON) -m pytest -v tests/labeler

top-test:
	$(PYTHON) -m pytest -v tests/top

mutation:
	$(PYTHON) scripts/mutate.py run --python $(PYTHON)

# Run the full-size checks of a release, each one target
.PHONY: release sim-full xcheck coverage labeler-full netlist-smoke pnr-seeds placement

RELEASE_RUNS := sim-full xcheck coverage labeler-full netlist-smoke pnr-seeds

release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(words $(RELEASE_RUNS)) $(RELEASE_RUNS); status=$$?; \
	$(MAKE) --no-print-directory pack iocheck placement || status=1; \
	echo "release: finished in $$(( $$(date +%s) - start )) s with status $$status"; exit $$status

sim-full:
	$(PYTHON) tests/top/test_top.py full acceptance0 acceptance1 acceptance2 deadline deadline_line_rate host_wait_drain merge_comb

xcheck:
	$(PYTHON) tests/top/test_top.py xcheck

coverage:
	$(PYTHON) tests/top/test_top.py --coverage

labeler-full:
	FULL=1 $(PYTHON) -m pytest -v tests/labeler

netlist-smoke:
	$(PYTHON) tests/netlist/run_netlist.py

# Route four seeds side by side, then summarize them all
RELEASE_SEEDS := 2 1 3 4

pnr-seeds: synth
	@for seed in $(RELEASE_SEEDS); do \
	  echo "pnr-seeds: starting seed $$seed"; \
	  $(MAKE) --no-print-directory pnr SEED=$$seed > $(FPGA_BUILD)/pnr-seed$$seed.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/seed_summary.py $(FPGA_BUILD) $(RELEASE_SEEDS)

placement: $(SEED_BUILD)/fpga_top_routed.json
	$(PYTHON) scripts/placement_picture.py $< doc/figures/placement.png

# Run the model on four full frames of three cameras
MODEL_FULL := $(BUILD)/model-full
MODEL_FULL_SCENES := city_day forest_road dusk

.PHONY: model-full
model-full:
	@mkdir -p $(MODEL_FULL)
	@for scene in $(MODEL_FULL_SCENES); do \
	  echo "model-full: generating $$scene"; \
	  $(PYTHON) tests/cases/scenes.py --scene $$scene --width 1920 --height 1080 --count 4 --out $(MODEL_FULL)/$$scene || exit 1; \
	done
	@channel=0; for scene in $(MODEL_FULL_SCENES); do \
	  echo "model-full: channel $$channel from $$scene"; \
	  /usr/bin/time -f "model-full: channel $$channel took %e s" \
	    $(PYTHON) -m tsd_model expect --frames $(MODEL_FULL)/$$scene --channel $$channel \
	      --out $(MODEL_FULL)/expected_$$channel.txt || exit 1; \
	  channel=$$((channel + 1)); \
	done
