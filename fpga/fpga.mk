# FPGA flow for the LFE5U-85F-8 CABGA381

FPGA_BUILD  ?= build/fpga
SEED        ?= 2
UNIT        ?=
FREQ        ?=
YOSYS_SHARE := $(shell yosys-config --datdir)
TRELLIS_DB  ?= /usr/local/share/trellis/database

FPGA_DEVICE := --85k --package CABGA381 --speed 8
FPGA_LPF    := fpga/tsd.lpf
FPGA_CLOCKS ?= sdram_clk core_clk 'usb_clk|usb_clkout' cam0_pclk cam1_pclk cam2_pclk

# sources, with the ECP5 wrappers in place of the ASIC ones
FPGA_PACKAGE := rtl/tsd_pkg.sv rtl/host/host_pkg.sv
FPGA_SHARED  := rtl/lib/async_fifo.sv rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv
FPGA_LIB     := $(sort $(wildcard fpga/lib/*.sv))
FPGA_RTL     ?= $(sort $(filter-out $(FPGA_PACKAGE) rtl/lib/%,$(shell find rtl -name '*.sv')))
FPGA_SOURCES := $(FPGA_PACKAGE) $(FPGA_SHARED) $(FPGA_LIB) $(FPGA_RTL)
FPGA_SLANG_FLAGS ?=
FPGA_READ    := read_slang $(FPGA_SLANG_FLAGS) -I rtl -v $(YOSYS_SHARE)/ecp5/cells_bb.v $(FPGA_SOURCES)

SEED_BUILD := $(FPGA_BUILD)/seed$(SEED)

.PHONY: synth pnr iocheck pack pincheck fpga-lint ooc ci-bitstream

# synthesis
synth: $(FPGA_BUILD)/fpga_top.json

$(FPGA_BUILD)/fpga_top.json: $(FPGA_SOURCES) fpga/fpga_top.sv fpga/check_memories.py
	mkdir -p $(FPGA_BUILD)
	yosys -q -l $(FPGA_BUILD)/synth.log -p "$(FPGA_READ) fpga/fpga_top.sv --top fpga_top; \
	  synth_ecp5 -nowidelut -top fpga_top -json $@.tmp; tee -o $(FPGA_BUILD)/utilization.txt stat" \
	  || { grep -i -B2 error $(FPGA_BUILD)/synth.log; exit 1; }
	$(PYTHON) fpga/check_memories.py $(FPGA_BUILD)/synth.log
	cat $(FPGA_BUILD)/utilization.txt
	mv $@.tmp $@

# place and route, one seed per folder so seeds can run side by side
# The floorplan binds every block RAM and multiplier before the static placer
# starts, because the placer cannot spread 82 % of the block RAMs below its
# overlap limit on its own. One thread each keeps four seeds on four cores.
FPGA_FLOORPLAN := fpga/floorplan.py
PNR_THREADS    ?= 1

pnr: $(SEED_BUILD)/fpga_top_routed.json

$(SEED_BUILD)/fpga_top_routed.json: $(FPGA_BUILD)/fpga_top.json $(FPGA_LPF) $(FPGA_FLOORPLAN) scripts/timing_summary.py
	mkdir -p $(SEED_BUILD)
	nextpnr-ecp5 $(FPGA_DEVICE) --json $< --lpf $(FPGA_LPF) --pre-place $(FPGA_FLOORPLAN) \
	  --placer static --router router1 --seed $(SEED) --threads $(PNR_THREADS) \
	  --report $(SEED_BUILD)/report.json --write $(SEED_BUILD)/routed.json.tmp \
	  --textcfg $(SEED_BUILD)/fpga_top.config -l $(SEED_BUILD)/pnr.log
	$(PYTHON) scripts/timing_summary.py $(SEED_BUILD)/report.json $(FPGA_CLOCKS) --log $(SEED_BUILD)/pnr.log
	mv $(SEED_BUILD)/routed.json.tmp $@

# registers of the pins in I/O cells
iocheck: $(SEED_BUILD)/fpga_top_routed.json
	$(PYTHON) fpga/check_io_registers.py $<

# bitstream
pack: $(SEED_BUILD)/fpga_top.bit

$(SEED_BUILD)/fpga_top.bit: $(SEED_BUILD)/fpga_top_routed.json
	ecppack --compress --input $(SEED_BUILD)/fpga_top.config --bit $@

# bitstream of the committed seed in a folder of its own, beside make test
CI_FPGA_BUILD ?= build/fpga-ci

ci-bitstream:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory pack iocheck FPGA_BUILD=$(CI_FPGA_BUILD) SEED=$(SEED) PNR_THREADS=2 \
	  && echo "ci-bitstream: seed $(SEED) placed, routed, packed and checked in $$(( $$(date +%s) - start )) s"

# constraints against the bank plan
pincheck:
	$(PYTHON) scripts/check_pins.py --lpf $(FPGA_LPF) --top fpga/fpga_top.sv --database $(TRELLIS_DB) \
	  --doc doc/pinout.rst

# lint with the ECP5 cells as libraries
FPGA_CELLS := $(YOSYS_SHARE)/ecp5/cells_bb.v fpga/lib/ecp5_io_cells.sv

fpga-lint:
	verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module fpga_top fpga/cells.vlt $(filter-out fpga/lib/ecp5_io_cells.sv,$(FPGA_SOURCES)) \
	  fpga/fpga_top.sv $(addprefix -v ,$(FPGA_CELLS))

# out-of-context timing of one module
# FREQ is the target of the unit's main clock. The other clocks of a unit keep the targets of
# the clock plan, a third above their own frequency.
OOC_BUILD := $(FPGA_BUILD)/ooc/$(UNIT)
OOC_CLOCKS_memory_subsystem := core_clk=66.7 usb_clk=80
OOC_CLOCKS_host_bridge      := core_clk=66.7
OOC_CLOCKS ?= $(OOC_CLOCKS_$(UNIT))

ooc:
	test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "usage: make ooc UNIT=<module> FREQ=<MHz>"; exit 2; }
	mkdir -p $(OOC_BUILD)
	yosys -q -l $(OOC_BUILD)/synth.log -p "$(FPGA_READ) --top $(UNIT); \
	  synth_ecp5 -nowidelut -top $(UNIT) -json $(OOC_BUILD)/$(UNIT).json; tee -o $(OOC_BUILD)/utilization.txt stat" \
	  || { grep -i -B2 error $(OOC_BUILD)/synth.log; exit 1; }
	$(PYTHON) fpga/check_memories.py $(OOC_BUILD)/synth.log
	OOC_CLOCKS='$(OOC_CLOCKS)' nextpnr-ecp5 $(FPGA_DEVICE) --json $(OOC_BUILD)/$(UNIT).json --out-of-context \
	  --freq $(FREQ) --pre-pack fpga/ooc_clocks.py \
	  --placer static --seed $(SEED) --report $(OOC_BUILD)/report.json -l $(OOC_BUILD)/pnr.log
	$(PYTHON) scripts/timing_summary.py $(OOC_BUILD)/report.json --any
