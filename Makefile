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

.PHONY: test lint model-test labeler-test pin-test

# Run the continuous integration set
test: lint model-test labeler-test pin-test

lint:
	@echo "lint: verilator on $(words $(RTL_SOURCES)) files"
	verilator $(LINT_FLAGS) $(RTL_SOURCES)

model-test:
	$(PYTHON) -m pytest -v model/tests tests/cases

pin-test: pincheck
	$(PYTHON) -m pytest -v tests/test_check_pins.py

labeler-test:
	$(PYTHON) -m pytest -v tests/labeler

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
