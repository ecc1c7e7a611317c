# jacinth-pcr build and test targets
SHELL := /bin/bash
BUILD := build
TOP   := jcr_top
SOURCES = $(shell sed -e 's/\#.*//' -e '/^\s*$$/d' flow/units/top.f)
PORT_SOURCES = $(shell sed -e 's/\#.*//' -e '/^\s*$$/d' flow/units/port.f)

.PHONY: ci test lint pytest unit tb synth pack planted model full pnr docs clean unit-size

ci: lint docs pytest unit tb synth pack planted

test: ci

# the port's out-of-context wrapper too, so that a new port of tx_port or rx_port is never left open in it
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME $(SOURCES) --top-module $(TOP)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME $(PORT_SOURCES) --top-module port_unit

docs:
	python3 tools/doccheck.py doc

pytest:
	python3 -m pytest -q tests/python

unit:
	set -e; for script in tb/unit/*/run.sh; do echo "== $$script"; bash $$script; done

tb:
	python3 tools/known_miss.py smoke

# synth.sh decides from the content of its inputs whether the netlist must be made again
synth:
	bash flow/synth.sh $(BUILD)/synth
	python3 tools/reset_fanout.py $(BUILD)/synth/$(TOP).json
	python3 tools/copy_merge.py $(BUILD)/synth/$(TOP).json
	python3 tools/sync_inputs.py $(BUILD)/synth/$(TOP).json
	python3 tools/control_sets.py $(BUILD)/synth/$(TOP).json

# The global check stops nextpnr after packing, before placement
pack: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/$(TOP).json --lpf constr/jacinth.lpf \
	  --pre-place tools/global_check.py --log $(BUILD)/synth/pack.log > $(BUILD)/synth/pack.out 2>&1 \
	  || { grep "global_check" $(BUILD)/synth/pack.out; exit 1; }
	grep "global_check" $(BUILD)/synth/pack.out
	grep -A40 "Device utilisation" $(BUILD)/synth/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO"

planted:
	python3 tools/plant.py run

model:
	$(MAKE) -C formal/murphi model

# cell counts of the transmit, scheduler, slip loop and receive units, each synthesized alone
unit-size:
	bash flow/unit_size.sh $(BUILD)/unit_size

full: synth
	bash flow/full.sh $(BUILD)/full

clean:
	rm -rf $(BUILD)/*
