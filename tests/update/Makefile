# Update engine testbench, run in the simulator and in Verilator.
#   make -C tests/update          vectors, the simulator at one to four lanes and Verilator at four
#   make -C tests/update lanes    the simulator at one, two and three lanes

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/update
# the tree whose RTL, model and generator are run, a patched copy for the change
SOURCE ?= $(ROOT)
PYTHON ?= python3
VERILATOR ?= verilator
SEED ?= 1
CASES := $(BUILD)/cases
FILES := tests/update/files.f

include $(ROOT)/tools/tools.mk

.PHONY: all vectors sim verilator lanes
all: sim lanes verilator

vectors:
	$(PYTHON) $(SOURCE)/tests/update/generate.py --out $(CASES) --seed $(SEED)

sim: vectors
	cd $(SOURCE) && $(call simulate,$(FILES),tb_update,$(SEED),+cases=$(CASES),$(BUILD)/sim_4.log)
	grep -h "tb_update:" $(BUILD)/sim_4.log

lanes: vectors
	cd $(SOURCE) && $(call simulate,$(FILES),tb_update,$(SEED),-G LANES=3 +cases=$(CASES),$(BUILD)/sim_3.log)
	cd $(SOURCE) && $(call simulate,$(FILES),tb_update,$(SEED),-G LANES=2 +cases=$(CASES),$(BUILD)/sim_2.log)
	cd $(SOURCE) && $(call simulate,$(FILES),tb_update,$(SEED),-G LANES=1 +cases=$(CASES),$(BUILD)/sim_1.log)
	grep -h "tb_update:" $(BUILD)/sim_3.log $(BUILD)/sim_2.log $(BUILD)/sim_1.log

verilator: vectors
	mkdir -p $(BUILD)/verilator
	cd $(SOURCE) && $(VERILATOR) --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_update -Mdir $(BUILD)/verilator -f $(FILES) > $(BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(BUILD)/verilator.log; exit 1; }
	$(BUILD)/verilator/Vtb_update +cases=$(CASES) > $(BUILD)/verilator_run.log 2>&1 \
	  || { tail -20 $(BUILD)/verilator_run.log; exit 1; }
	grep -h "tb_update:" $(BUILD)/verilator_run.log
