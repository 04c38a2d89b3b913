# Scan shift through every chain of a netlist with its scan flip-flops stitched.
#   make -C tests/scan                                  the last netlist of the layout
#   make -C tests/scan NETLIST=build/pd/run/3_place.v   another netlist

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk
BUILD ?= $(ROOT)/build/checks/scan
NETLIST ?= build/iolite_svd/eco.v
SEED ?= 1
CHAINS := 16

BENCH := $(ROOT)/tests/scan/tb_scan.sv
MACRO_MODELS := $(ROOT)/rtl/model/fakeram_256x128.v $(ROOT)/rtl/model/fakeram_256x64.v
NETLIST_PATH := $(if $(filter /%,$(NETLIST)),$(NETLIST),$(ROOT)/$(NETLIST))

# The kit's cell models are RVT only. The netlist's LVT and SLVT cells get
# renamed copies, without the shared primitives, which may be defined once.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_CELLS)/empty.v)
CELLS := $(BUILD)/cells

# cell names at the start of an instance
SCAN_FLOP := ^\s*SDF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\b
OTHER_FLOP := ^\s*(DFF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\b

.PHONY: all FORCE
all: $(BUILD)/scan.log

$(CELLS)/models.txt: $(KIT_MODELS)
	@mkdir -p $(CELLS)
	@rm -f $(CELLS)/*.v
	@test -n "$(KIT_MODELS)" || { echo "FAIL scan: no cell models in $(KIT_CELLS)"; exit 1; }
	@for model in $(KIT_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CELLS)/$$name.v; \
	  for flavour in L SL; do \
	    awk '/^[ \t]*primitive/ { skip = 1 } !skip { print } /^[ \t]*endprimitive/ { skip = 0 }' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(CELLS)/$${name}_$$flavour.v; \
	  done; \
	done
	@ls $(CELLS)/*.v > $@

# Unused spare flip-flops, with the clock on their island's tie, stay off
# the chains. A spare that a change clocks counts as any other flip-flop.
SPARE_PREFIX ?= spare_
UNUSED_SPARE := $(SCAN_FLOP)\s+$(SPARE_PREFIX)\S+\s+\(\.CLK\($(SPARE_PREFIX)\S+_tie[0-9]+_low\)

# Every flip-flop but the spares must be a scan flip-flop, and the longest
# chain that is looked for is twice an even share.
$(BUILD)/scan.log: FORCE $(CELLS)/models.txt
	@test -f $(NETLIST_PATH) || { echo "FAIL scan: no netlist $(NETLIST)"; exit 1; }
	@{ cat $(CELLS)/models.txt; printf '%s\n' $(MACRO_MODELS) $(NETLIST_PATH) $(BENCH); } > $(BUILD)/netlist.f
	@spares=$$(grep -cE '$(UNUSED_SPARE)' $(NETLIST_PATH)); \
	flops=$$(($$(grep -cE '$(SCAN_FLOP)' $(NETLIST_PATH)) - spares)); \
	others=$$(grep -cE '$(OTHER_FLOP)' $(NETLIST_PATH)); \
	test $$flops -gt 0 || { echo "FAIL scan: $(NETLIST) has no scan flip-flop"; exit 1; }; \
	test $$others -eq 0 || { echo "FAIL scan: $(NETLIST) has $$others flip-flops without scan"; exit 1; }; \
	echo "scan: $$spares unused spare flip-flops stay off the chains"; \
	longest=$$((2 * flops / ($(CHAINS) - 1) + 64)); \
	cd $(BUILD) && $(call simulate,$(BUILD)/netlist.f,tb_scan,$(SEED),+flops=$$flops +max_length=$$longest +seed=$(SEED),$@)
	@grep -h '^chain \|^PASS' $@
