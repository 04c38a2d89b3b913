TOP := iolite_svd
BUILD := build/$(TOP)
TRIALS := build/synth_trials
THREADS := 8
# The layout repeats exactly at a fixed THREADS. The sign-off's checks run
# side by side on cores of their own.
SIGNOFF_JOBS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/$(TOP).toml

include tools/tools.mk

# kit
# RVT comes after LVT and SLVT and is barred from mapping. It is read for the
# port drivers of the constraints and for cells that the RTL instantiates.
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
SLOW_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))
SLOW_LIBS += $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# Flip-flops are kept to DFFHQN, whose scan twin SDFH the layout swaps in
# after the floorplan; latches, scan cells and clock gates are never inferred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# raised from 0.04 to hold SLVT under the specification's share of cells
LEAK_PRICE := 0.3

# design
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); print(value if isinstance(value, str) else " ".join(value))')
RTL := $(call design_field,["files"])
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# stamps
# A stamp holds the hashes of a stage's inputs and the words that steer it,
# and is rewritten only when one of them changes, so a stage is redone for
# a change of content and never for a date alone.
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# a stage that fails leaves no checkpoint for the next call to trust
.DELETE_ON_ERROR:

# synthesis
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(TOP) $(DONT_USE) $(LEAK_PRICE) $(SLOW_LIBS),$(SYNTH_INPUTS))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(BUILD)/synth,$(TOP),,)
	cp $(BUILD)/synth/synth.v $@

.PHONY: synth
synth: $(BUILD)/1_synth.v

# equivalence with the RTL, of the synthesized netlist and of a layout's
.PHONY: equiv equiv-layout
LAYOUT_NETLIST ?= $(BUILD)/eco.v

equiv: $(BUILD)/1_synth.v
	$(call prove,$(BUILD)/equiv,$(BUILD)/1_synth.v,$(BUILD)/synth/stages,)

equiv-layout: $(LAYOUT_NETLIST)
	$(call prove,$(BUILD)/equiv_layout,$(LAYOUT_NETLIST),$(BUILD)/synth/stages,scan)

# Trial builds at each lane count, with every lane kept as a module of its
# own so that its cells can be counted apart from the rest.
LANE_COUNTS := 1 2 3 4
LANE_MODULE ?= svd_lane

.PHONY: lane-trials
lane-trials: $(foreach lanes,$(LANE_COUNTS),$(TRIALS)/lanes_$(lanes)/figures.txt)

$(TRIALS)/lanes_%/figures.txt: $(SYNTH_INPUTS)
	$(call synthesize,$(TRIALS)/lanes_$*,$(TOP),LANES=$*,$(LANE_MODULE))

# layout stages
# Each stage is one script, which reads the checkpoint before it from
# RESULTS_DIR and writes its own there. A stamp names the checkpoint before
# it as a prerequisite only to order the stages; its hash decides.
export PLATFORM_DIR
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export NETLIST := $(BUILD)/1_synth.v
export SDC_FILE := $(FUNC_SDC)

FLOORPLAN_DB := $(BUILD)/2_1_floorplan.odb
PDN_DB := $(BUILD)/2_2_pdn.odb
COLUMNS_DB := $(BUILD)/3_1_columns.odb
SPARES_DB := $(BUILD)/3_1_spares.odb
SPARE_TABLE := $(BUILD)/3_1_spares.tsv
GLOBAL_PLACE_DB := $(BUILD)/3_2_global_place.odb
PLACE_DB := $(BUILD)/3_3_place.odb
PLACE_DEF := $(BUILD)/3_place.def

FLOW_COMMON := flow/settings.tcl $(FUNC_SDC)

$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins_frozen.tcl $(NETLIST))

$(FLOORPLAN_DB): $(BUILD)/floorplan.stamp
	$(call layout,flow/floorplan.tcl,$(BUILD)/2_1_floorplan.log)

$(BUILD)/pdn.stamp: $(FLOORPLAN_DB) FORCE
	$(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl $(FLOORPLAN_DB))

$(PDN_DB): $(BUILD)/pdn.stamp
	$(call layout,flow/pdn.tcl,$(BUILD)/2_2_pdn.log)

$(BUILD)/columns.stamp: $(PDN_DB) FORCE
	$(call stamp,columns,$(FLOW_COMMON) flow/columns.tcl $(PDN_DB))

$(COLUMNS_DB): $(BUILD)/columns.stamp
	$(call layout,flow/columns.tcl,$(BUILD)/3_1_columns.log)

$(BUILD)/spares.stamp: $(COLUMNS_DB) FORCE
	$(call stamp,spares,$(FLOW_COMMON) flow/spares.tcl $(COLUMNS_DB))

$(SPARES_DB) $(SPARE_TABLE) &: $(BUILD)/spares.stamp
	$(call layout,flow/spares.tcl,$(BUILD)/3_1_spares.log)

$(BUILD)/global_place.stamp: $(SPARES_DB) FORCE
	$(call stamp,global_place,$(FLOW_COMMON) flow/global_place.tcl flow/scan.tcl $(SPARES_DB))

$(GLOBAL_PLACE_DB): $(BUILD)/global_place.stamp
	$(call layout,flow/global_place.tcl,$(BUILD)/3_2_global_place.log)

$(BUILD)/detail_place.stamp: $(GLOBAL_PLACE_DB) FORCE
	$(call stamp,detail_place,$(FLOW_COMMON) flow/detail_place.tcl flow/cut_counts.tcl $(GLOBAL_PLACE_DB))

$(PLACE_DB) $(PLACE_DEF) &: $(BUILD)/detail_place.stamp
	$(call layout,flow/detail_place.tcl,$(BUILD)/3_3_place.log)

CTS_DB := $(BUILD)/7_cts.odb
GLOBAL_ROUTE_DB := $(BUILD)/8_global_route.odb
ROUTED_DB := $(BUILD)/9_routed.odb
FINAL_DB := $(BUILD)/10_final.odb
FINAL_DEF := $(BUILD)/final.def

ROUTE_COMMON := $(FLOW_COMMON) flow/settings_route.tcl tools/layout_hooks.tcl

$(BUILD)/cts.stamp: $(PLACE_DB) FORCE
	$(call stamp,cts,$(ROUTE_COMMON) flow/cts.tcl $(PLACE_DB))

$(CTS_DB): $(BUILD)/cts.stamp
	$(call layout,flow/cts.tcl,$(BUILD)/7_cts.log)

$(BUILD)/global_route.stamp: $(CTS_DB) FORCE
	$(call stamp,global_route,$(ROUTE_COMMON) flow/global_route.tcl flow/cut_counts.tcl $(CTS_DB))

$(GLOBAL_ROUTE_DB): $(BUILD)/global_route.stamp
	$(call layout,flow/global_route.tcl,$(BUILD)/8_global_route.log)

$(BUILD)/detail_route.stamp: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,detail_route,$(ROUTE_COMMON) flow/detail_route.tcl $(GLOBAL_ROUTE_DB))

$(ROUTED_DB): $(BUILD)/detail_route.stamp
	$(call layout,flow/detail_route.tcl,$(BUILD)/9_detail_route.log)

$(BUILD)/final.stamp: $(ROUTED_DB) FORCE
	$(call stamp,final,$(ROUTE_COMMON) flow/final.tcl $(ROUTED_DB))

$(FINAL_DB) $(FINAL_DEF) &: $(BUILD)/final.stamp
	$(call layout,flow/final.tcl,$(BUILD)/10_final.log)

# The ECO stage repairs what extraction of the final layout shows, and
# passes a clean layout through unchanged, so its database is the one that
# sign-off and the hand-off read.
ECO_DB := $(BUILD)/11_eco.odb
ECO_DEF := $(BUILD)/eco.def
ECO_GDS := $(BUILD)/eco.gds

$(BUILD)/eco.stamp: $(FINAL_DB) FORCE
	$(call stamp,eco,$(ROUTE_COMMON) flow/eco.tcl $(FINAL_DB))

$(ECO_DB) $(ECO_DEF) $(BUILD)/eco.v $(BUILD)/eco.spef &: $(BUILD)/eco.stamp
	$(call layout,flow/eco.tcl,$(BUILD)/11_eco.log)

$(BUILD)/gds.stamp: $(ECO_DEF) FORCE
	$(call stamp,gds,flow/gds.py $(ECO_DEF))

$(ECO_GDS): $(BUILD)/gds.stamp
	$(PYTHON) flow/gds.py $(ECO_DEF) $@ > $(BUILD)/gds.log

# released routed layouts, the starts of the frozen checks
# Each is rebuilt from its release's commit in a work tree of its own, in
# an environment that holds only the paths, at the thread count that the
# release ran with, and must match the layout of its sign-off runs:
# release 2.0 that of signoff-7 and release-2.0, release 2.1 that of
# signoff-8 and release-2.1. A work tree that holds its layout is checked
# again without a new build. Both may build at once under make -j, so the
# work trees are added one at a time.
define rebuild_base
	@if [ ! -f $(1)/tree/build/iolite_svd/eco.def ]; then \
	  rm -rf $(1) && mkdir -p $(1) && \
	  flock build/.worktrees.lock sh -c 'git worktree prune && git worktree add --detach $(1)/tree $(2)' && \
	  ( cd $(1)/tree && env -i PATH="$$PATH" HOME="$$HOME" $(if $(FLOW_HOME),FLOW_HOME=$(FLOW_HOME)) \
	    make eco THREADS=8 > ../build.log 2>&1 ) || { tail -20 $(1)/build.log; exit 1; }; \
	fi
	@found=$$(sha256sum $(1)/tree/build/iolite_svd/eco.def | cut -d ' ' -f 1); \
	if [ "$$found" != "$(3)" ]; then \
	  echo "FAIL base: the layout rebuilt from $(2) has sha256 $$found, not $(3)"; exit 1; fi
	cp $(1)/tree/build/iolite_svd/eco.def $(1)/eco.def
	@echo "PASS base: the layout rebuilt from $(2) has sha256 $(3)"
endef

BASE_COMMIT := 7f98783
BASE_SHA256 := 3277ae0219a0857250bfbfd806f7219a141f441edf6c914ac38306a5933a05d2
BASE_DIR := build/base_2.0
BASE_DEF := $(BASE_DIR)/eco.def

BASE21_COMMIT := f0e1aaa
BASE21_SHA256 := c59049350ee5086becaf06cbbeef53da4352ecb1e42ed96bf3dccc3c76ad4483
BASE21_DIR := build/base_2.1
BASE21_DEF := $(BASE21_DIR)/eco.def

.PHONY: base base-2.1
base: $(BASE_DEF)
base-2.1: $(BASE21_DEF)

$(BASE_DEF):
	$(call rebuild_base,$(BASE_DIR),$(BASE_COMMIT),$(BASE_SHA256))

$(BASE21_DEF):
	$(call rebuild_base,$(BASE21_DIR),$(BASE21_COMMIT),$(BASE21_SHA256))

.PHONY: floorplan pdn spares place cts route final eco gds
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
spares: $(SPARES_DB)
place: $(PLACE_DB) $(PLACE_DEF)
cts: $(CTS_DB)
route: $(ROUTED_DB)
final: $(FINAL_DB) $(FINAL_DEF)
eco: $(ECO_DB) $(ECO_DEF)
gds: $(ECO_GDS)

# clock report of the last layout
.PHONY: clock-report
clock-report: export CLOCK_REPORT_DB := $(ECO_DB)
clock-report: export CLOCK_REPORT_SPEF := $(BUILD)/eco.spef
clock-report: $(ECO_DB)
	$(call layout,flow/clock_report.tcl,$(BUILD)/clock_report.log)
	@cat $(REPORTS_DIR)/clock_report.rpt

# pictures of the last layout
# The open OpenROAD draws the routed wires, since the layout tool draws
# none. The floorplan is drawn from the DEF, and the congestion map from
# the gcell figures that the layout tool reads out of the global route.
PICTURES_DIR ?= $(BUILD)/pictures
PICTURES_LAYOUT ?= release 1.0
PICTURES_DEF ?= $(ECO_DEF)
PICTURES_PLAN ?= $(BUILD)/3_1_columns.tsv
PICTURES_ROUTE_DB ?= $(GLOBAL_ROUTE_DB)

.PHONY: picture picture-floorplan picture-congestion pictures
picture: export PICTURE_DEF := $(PICTURES_DEF)
picture: export PICTURE_PNG := $(PICTURES_DIR)/layout.png
picture: export QT_QPA_PLATFORM := offscreen
picture: $(PICTURES_DEF)
	@mkdir -p $(PICTURES_DIR)
	openroad -exit -no_splash -log $(PICTURES_DIR)/layout.log flow/picture.tcl > /dev/null
	@ls -l $(PICTURES_DIR)/layout.png

picture-floorplan: $(PICTURES_DEF) $(PICTURES_PLAN)
	@mkdir -p $(PICTURES_DIR)
	$(PYTHON) flow/picture_floorplan.py --def $(PICTURES_DEF) --plan $(PICTURES_PLAN) \
	  --layout "$(PICTURES_LAYOUT)" --out $(PICTURES_DIR)/floorplan.png

picture-congestion: export CONGESTION_DB := $(PICTURES_ROUTE_DB)
picture-congestion: export CONGESTION_TABLE := $(PICTURES_DIR)/congestion.tsv
picture-congestion: $(PICTURES_ROUTE_DB)
	@mkdir -p $(PICTURES_DIR)
	$(call layout,flow/congestion_map.tcl,$(PICTURES_DIR)/congestion_map.log)
	$(PYTHON) flow/picture_congestion.py --table $(PICTURES_DIR)/congestion.tsv \
	  --layout "$(PICTURES_LAYOUT)" --out $(PICTURES_DIR)/congestion.png

pictures: picture picture-floorplan picture-congestion

# power by component and unit of a whole sign-off run, with the enable duty of
# each SRAM and clock gate from the run's activity
POWER_RUN ?= $(BUILD)/signoff

.PHONY: power-report
power-report:
	$(PYTHON) scripts/power_report.py $(POWER_RUN) --tsv $(POWER_RUN)/power_units.tsv > $(POWER_RUN)/power_report.txt
	@cat $(POWER_RUN)/power_report.txt

# pins of the LEF abstract by interface, edge and layer
PIN_LEF ?= release/iolite_svd.lef

.PHONY: pin-table
pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_LEF)

# hand-off views, each timing model in a session of its own
export HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff handoff-slow handoff-fast
handoff-slow: export HANDOFF_CORNER := slow
handoff-fast: export HANDOFF_CORNER := fast
handoff-slow handoff-fast: $(ECO_DB) $(ECO_GDS)
	$(call layout,flow/handoff.tcl,$(BUILD)/12_$@.log)

handoff: handoff-slow handoff-fast
	$(MAKE) --no-print-directory handoff-sdc columns-handoff
	cp $(ECO_GDS) $(HANDOFF_DIR)/$(TOP).gds
	$(MAKE) --no-print-directory check-abstract check-lef-pins
	@ls -l $(HANDOFF_DIR)

# abstract against the keep-out and pins of the layout
ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(TOP).lef

.PHONY: check-abstract
check-abstract:
	$(PYTHON) flow/check_abstract.py --lef $(ABSTRACT_LEF) --def $(ECO_DEF)

# pins and size of the abstract against release 2.0's, which a top places
.PHONY: check-lef-pins
check-lef-pins:
	@mkdir -p $(BUILD)
	git show $(BASE_COMMIT):release/$(TOP).lef > $(BUILD)/base_release.lef
	$(PYTHON) flow/compare_lef_pins.py $(BUILD)/base_release.lef $(ABSTRACT_LEF)

# release views
# They are committed, and the sign-off holds them equal to the ones just
# built ([[rebuilt]] in its configuration).
RELEASE_DIR ?= release
RELEASE_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib

.PHONY: release
release: handoff
	@mkdir -p $(RELEASE_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(RELEASE_VIEWS)) $(RELEASE_DIR)/
	@ls -l $(addprefix $(RELEASE_DIR)/,$(RELEASE_VIEWS))

# placement script for the top
# The hand-off copies of the column and spare stages are generated with a
# DEF of the power grid stage, and are checked by a run in a folder outside
# the repository, with nothing from the flow but the kit, against the
# flow's plan and spare table.
COLUMNS_RUN ?= /tmp/$(TOP)_columns

.PHONY: columns-handoff check-columns-handoff
columns-handoff: $(PDN_DB)
	@mkdir -p $(HANDOFF_DIR)
	$(call layout,flow/columns_handoff.tcl,$(BUILD)/12_columns_handoff.log)
	@tail -1 $(BUILD)/12_columns_handoff.log

# The runs get an empty environment but for PATH and PLATFORM_DIR, so that
# they cannot lean on the variables that the flow exports.
check-columns-handoff: columns-handoff $(COLUMNS_DB) $(SPARE_TABLE)
	rm -rf $(COLUMNS_RUN)
	mkdir -p $(COLUMNS_RUN)
	cp $(HANDOFF_DIR)/columns.tcl $(HANDOFF_DIR)/spares.tcl $(HANDOFF_DIR)/$(TOP)_pdn.def $(COLUMNS_RUN)/
	cd $(COLUMNS_RUN) && env -i PATH="$$PATH" PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log columns.log columns.tcl > /dev/null \
	  || { tail -30 $(COLUMNS_RUN)/columns.log; exit 1; }
	$(PYTHON) flow/compare_columns.py $(COLUMNS_RUN)/$(TOP)_columns.tsv $(BUILD)/3_1_columns.tsv \
	  --log $(COLUMNS_RUN)/columns.log --def $(COLUMNS_RUN)/$(TOP)_columns.def
	cd $(COLUMNS_RUN) && env -i PATH="$$PATH" PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log spares.log spares.tcl > /dev/null \
	  || { tail -30 $(COLUMNS_RUN)/spares.log; exit 1; }
	$(PYTHON) flow/compare_spares.py $(COLUMNS_RUN)/$(TOP)_spares.tsv $(SPARE_TABLE) \
	  --log $(COLUMNS_RUN)/spares.log --def $(COLUMNS_RUN)/$(TOP)_spares.def \
	  --columns-def $(COLUMNS_RUN)/$(TOP)_columns.def

# hand-off SDC and the checks of the hand-off timing views
# The targets name no layout file as a prerequisite, so that they never
# rebuild a stage. They read the ECO database and its views as they stand.
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
TIMING_DIR ?= $(BUILD)/handoff_timing
HANDOFF_CHECK_DIR ?= /tmp/$(TOP)_handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
corner_tag = $(if $(filter slow,$(1)),ss,ff)
corner_kit = $(if $(filter slow,$(1)),SS,FF)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(mode)_$(call corner_tag,$(corner)).sdc))

# The kit's libraries of one corner, named file by file, since the fast
# corner holds two dates of one group.
KIT_GROUPS := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SIMPLE:211120.lib.gz SEQ:220123.lib
kit_libs = $(foreach vt,LVT SLVT RVT,$(foreach entry,$(KIT_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(entry)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(entry))))) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# plain SDC, one file a mode and corner
define handoff_sdc_rule
.PHONY: handoff-sdc-$(1)-$(2)
handoff-sdc-$(1)-$(2): export HANDOFF_MODE := $(1)
handoff-sdc-$(1)-$(2): export HANDOFF_CORNER := $(2)
handoff-sdc-$(1)-$(2): export HANDOFF_DIR := $(HANDOFF_SDC_DIR)
handoff-sdc-$(1)-$(2):
	@mkdir -p $(TIMING_DIR)
	$$(call layout,flow/handoff_sdc.tcl,$(TIMING_DIR)/handoff_sdc_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

.PHONY: handoff-sdc
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(mode)-$(corner)))
	$(PYTHON) flow/check_plain_sdc.py --repository . $(HANDOFF_SDCS)

# The views are read in a folder outside the repository, with the kit's
# libraries only, and the script that times them is copied there too.
CHECK_FOLDER = $(abspath $(HANDOFF_CHECK_DIR))
CHECK_VIEWS = $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP)_ff.lib

.PHONY: handoff-check-copy
handoff-check-copy:
	@case "$(CHECK_FOLDER)/" in "$(CURDIR)/"*|"$(realpath $(CURDIR))/"*|"$(realpath build)/"*|//) \
	  echo "HANDOFF_CHECK_DIR $(CHECK_FOLDER) is not outside the repository and its build"; exit 1;; esac
	rm -rf $(CHECK_FOLDER)
	mkdir -p $(CHECK_FOLDER)
	cp $(CHECK_VIEWS) $(HANDOFF_SDCS) flow/port_timing.tcl $(CHECK_FOLDER)/
	$(PYTHON) flow/check_plain_sdc.py --repository . $(addprefix $(CHECK_FOLDER)/,$(notdir $(HANDOFF_SDCS)))

# $(call timing_session,TARGET,LIBS,SDC,TABLE): the exports of one session
define timing_session
$(1): export TIMING_LIBS := $(2)
$(1): export TIMING_SDC := $(3)
$(1): export TIMING_TABLE := $(4)
endef

define handoff_read_rule
.PHONY: handoff-read-$(1)-$(2) handoff-flat-$(1)-$(2)
$(call timing_session,handoff-read-$(1)-$(2),$(call kit_libs,$(call corner_kit,$(2))),$(CHECK_FOLDER)/$(1)_$(3).sdc,$(CHECK_FOLDER)/$(1)_$(3).tsv)
handoff-read-$(1)-$(2): export TIMING_FOLDER := $(CHECK_FOLDER)
handoff-read-$(1)-$(2): export TIMING_NETLIST := $(CHECK_FOLDER)/$(TOP).v
handoff-read-$(1)-$(2): export TIMING_SPEF := $(CHECK_FOLDER)/$(TOP).spef
handoff-read-$(1)-$(2): handoff-check-copy
	$$(call layout,$(CHECK_FOLDER)/port_timing.tcl,$(CHECK_FOLDER)/$(1)_$(3).log)

$(call timing_session,handoff-flat-$(1)-$(2),$(call kit_libs,$(call corner_kit,$(2))),$(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)),$(TIMING_DIR)/flat_$(1)_$(3).tsv)
handoff-flat-$(1)-$(2): export TIMING_DB := $(ECO_DB)
handoff-flat-$(1)-$(2): export TIMING_SPEF := $(BUILD)/eco.spef
handoff-flat-$(1)-$(2): export TIMING_PROPAGATE := 1
handoff-flat-$(1)-$(2): export TIMING_TABLE_NO_CREDIT := $(TIMING_DIR)/flat_$(1)_$(3)_no_credit.tsv
handoff-flat-$(1)-$(2):
	@mkdir -p $(TIMING_DIR)
	$$(call layout,flow/port_timing.tcl,$(TIMING_DIR)/flat_$(1)_$(3).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_read_rule,$(mode),$(corner),$(call corner_tag,$(corner))))))

# port slacks of the hand-off SDC against the flow SDC, each mode and corner
.PHONY: handoff-check
handoff-check: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-read-$(mode)-$(corner) handoff-flat-$(mode)-$(corner)))
	@status=0; \
	for mode in $(HANDOFF_MODES); do for tag in ss ff; do \
	  $(PYTHON) flow/check_reads.py $(CHECK_FOLDER)/$${mode}_$$tag.log --within $(CHECK_FOLDER) --within $(PLATFORM_DIR) \
	    --expect $(TOP).v --expect $(TOP).spef --expect $${mode}_$$tag.sdc || status=1; \
	  $(PYTHON) flow/compare_ports.py --rule handoff --names flow,handoff \
	    --title "$$mode $$tag, hand-off SDC against the flow SDC" \
	    --exact $(TIMING_DIR)/flat_$${mode}_$${tag}_no_credit.tsv --report $(TIMING_DIR)/handoff_$${mode}_$$tag.rpt \
	    $(TIMING_DIR)/flat_$${mode}_$$tag.tsv $(CHECK_FOLDER)/$${mode}_$$tag.tsv || status=1; \
	done; done; \
	exit $$status

# the timing models in a wrapper at the top, against the netlist, both under
# the hand-off SDC of their corner
define handoff_model_rule
.PHONY: handoff-model-$(1)
$(call timing_session,handoff-model-$(1),$(call kit_libs,$(call corner_kit,$(1))),$(CHECK_FOLDER)/func_$(2).sdc,$(CHECK_FOLDER)/model_func_$(2).tsv)
handoff-model-$(1): export TIMING_FOLDER := $(CHECK_FOLDER)
handoff-model-$(1): export TIMING_MODEL := $(CHECK_FOLDER)/$(TOP)_$(2).lib
handoff-model-$(1): handoff-check-copy
	$$(call layout,$(CHECK_FOLDER)/port_timing.tcl,$(CHECK_FOLDER)/model_func_$(2).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner),$(call corner_tag,$(corner)))))

.PHONY: handoff-model
handoff-model: $(foreach corner,$(HANDOFF_CORNERS),handoff-read-func-$(corner) handoff-model-$(corner))
	@mkdir -p $(TIMING_DIR)
	@status=0; \
	for tag in ss ff; do \
	  $(PYTHON) flow/check_reads.py $(CHECK_FOLDER)/model_func_$$tag.log --within $(CHECK_FOLDER) --within $(PLATFORM_DIR) \
	    --expect $(TOP)_$$tag.lib --expect func_$$tag.sdc || status=1; \
	  $(PYTHON) flow/compare_ports.py --rule model --model $(CHECK_FOLDER)/$(TOP)_$$tag.lib --names netlist,model \
	    --title "func $$tag, timing model against the netlist" \
	    --report $(TIMING_DIR)/model_func_$$tag.rpt $(CHECK_FOLDER)/func_$$tag.tsv $(CHECK_FOLDER)/model_func_$$tag.tsv || status=1; \
	done; \
	exit $$status

# slack by path group, for each mode and corner in a session of its own
# The sessions run in the open OpenROAD, whose timer is the sign-off's. The
# layout tool times an output port whose budget counts from a reference pin
# against that pin's early clock arrival, and reads every egress output
# about 30 ps worse than sign-off at SS.
# The layout, parasitics and figures are those of the last whole sign-off
# run, which the next such run replaces. The layout is the DEF that the run
# extracted, since the build folder may hold a newer layout by then.
SLACK_DIR ?= $(BUILD)/slack
SLACK_SIGNOFF ?= $(BUILD)/signoff
SLACK_LAYOUT ?= $(SLACK_SIGNOFF)/layout/final.def
SLACK_SPEF_DIR ?= $(SLACK_SIGNOFF)/parasitics
SLACK_REPORT ?= $(SLACK_SIGNOFF)/report.json
SLACK_SDCS ?= $(FUNC_SDC) $(SHIFT_SDC)
SLACK_CORNERS ?= SS TT FF

.PHONY: slack
slack:
	@mkdir -p $(SLACK_DIR)
	@for sdc in $(SLACK_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  for corner in $(SLACK_CORNERS); do \
	    log=$(SLACK_DIR)/$${mode}_$$corner.log; \
	    echo "slack by path group: mode $$mode, corner $$corner"; \
	    SDC_FILE=$$sdc SLACK_CORNER=$$corner SLACK_DEF=$(SLACK_LAYOUT) SLACK_SPEF_DIR=$(SLACK_SPEF_DIR) \
	    SLACK_REPORT=$(SLACK_REPORT) SLACK_OUT=$(SLACK_DIR) $(if $(SLACK_PATHS),SLACK_PATHS=$(SLACK_PATHS)) \
	    openroad -exit -no_splash -threads $(THREADS) flow/slack_groups.tcl > $$log 2>&1 \
	      || { grep -E '^(Error|\[ERROR)' $$log || tail -5 $$log; exit 1; }; \
	    test -s $(SLACK_DIR)/$${mode}_$$corner.tsv || { echo "$$log: no table written"; exit 1; }; \
	    test -s $(SLACK_DIR)/$${mode}_$${corner}_near.tsv || { echo "$$log: no list of near endpoints written"; exit 1; }; \
	    grep ' apart$$' $$log || true; \
	  done; \
	done
	@{ echo "# gathered by make slack from the tables of each mode and corner in $(SLACK_DIR)"; \
	  for sdc in $(SLACK_SDCS); do for corner in $(SLACK_CORNERS); do \
	    grep -v '^#' $(SLACK_DIR)/$$(basename $$sdc .sdc)_$$corner.tsv; \
	  done; done | awk 'NR == 1 || $$1 != "mode"'; \
	} > $(SLACK_DIR)/slack.tsv
	@{ echo "# gathered by make slack: endpoints under 10 ps in a group, each mode and corner"; \
	  for sdc in $(SLACK_SDCS); do for corner in $(SLACK_CORNERS); do \
	    grep -v '^#' $(SLACK_DIR)/$$(basename $$sdc .sdc)_$${corner}_near.tsv; \
	  done; done | awk 'NR == 1 || $$1 != "mode"'; \
	} > $(SLACK_DIR)/near.tsv
	@grep -v '^#' $(SLACK_DIR)/slack.tsv | cut -f 1-9 | column -t
	@$(if $(SLACK_PATHS),{ echo "# gathered by make slack: the paths of $(SLACK_PATHS) in each mode and corner"; \
	  for sdc in $(SLACK_SDCS); do for corner in $(SLACK_CORNERS); do \
	    grep -v '^#' $(SLACK_DIR)/$$(basename $$sdc .sdc)_$${corner}_named.tsv; \
	  done; done | awk 'NR == 1 || $$1 != "mode"'; } > $(SLACK_DIR)/named.tsv && \
	  grep -v '^#' $(SLACK_DIR)/named.tsv | cut -f 1-5 | column -t,true)

# worst paths between the rotations and each lane, in func, setup at SS and
# hold at FF, each corner in a session of its own, on the layout and
# parasitics of the last whole sign-off run, as make slack reads them
ROTATION_DIR ?= $(BUILD)/rotation
ROTATION_CORNERS ?= SS FF

.PHONY: rotation-paths
rotation-paths:
	@mkdir -p $(ROTATION_DIR)
	@for corner in $(ROTATION_CORNERS); do \
	  log=$(ROTATION_DIR)/func_$$corner.log; \
	  echo "rotation paths: mode func, corner $$corner"; \
	  SDC_FILE=$(FUNC_SDC) ROTATION_CORNER=$$corner ROTATION_DEF=$(SLACK_LAYOUT) \
	  ROTATION_SPEF_DIR=$(SLACK_SPEF_DIR) ROTATION_OUT=$(ROTATION_DIR) \
	  openroad -exit -no_splash -threads $(THREADS) flow/rotation_paths.tcl > $$log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $$log || tail -5 $$log; exit 1; }; \
	  test -s $(ROTATION_DIR)/func_$$corner.tsv || { echo "$$log: no table written"; exit 1; }; \
	  grep '^rotation:' $$log || true; \
	done
	@{ echo "# gathered by make rotation-paths from the tables of each corner in $(ROTATION_DIR)"; \
	  for corner in $(ROTATION_CORNERS); do grep -v '^#' $(ROTATION_DIR)/func_$$corner.tsv; done \
	    | awk 'NR == 1 || $$1 != "mode"'; \
	} > $(ROTATION_DIR)/rotation.tsv
	@grep -v '^#' $(ROTATION_DIR)/rotation.tsv | cut -f 2-9,16 | column -t -s "$$(printf '\t')"

# spare cells of the last layout against the table of the spare stage, and
# their inventory with the unit nearest each one
SPARE_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SPARE_LAYOUT ?= $(ECO_DEF)
SPARE_RUN ?= last layout
SPARE_INVENTORY ?= $(BUILD)/spare_inventory.tsv

.PHONY: check-spares spare-inventory
check-spares: $(SPARE_LAYOUT)
	$(PYTHON) flow/check_spares.py --table $(SPARE_TABLE) --def $(SPARE_LAYOUT) --lef $(SPARE_LEF)

spare-inventory: $(SPARE_LAYOUT)
	$(PYTHON) scripts/spare_inventory.py --def $(SPARE_LAYOUT) --table $(SPARE_TABLE) \
	  --run "$(SPARE_RUN)" --out $(SPARE_INVENTORY)

# checks on the placed design
.PHONY: check-floorplan early
check-floorplan: $(PLACE_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(PLACE_DEF)

early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_early

# The feed points of the sign-off configuration must be those under the
# bump pads of the current outline, which follows the netlist until it is
# frozen.
POWER_DIR := $(BUILD)/power

.PHONY: check-power-sources
check-power-sources: $(PDN_DB)
	$(PYTHON) scripts/bump_sources.py $(BUILD)/2_floorplan.def --out $(POWER_DIR) --expect $(BUILD)/2_2_power_sources.tsv
	@$(PYTHON) -c 'import sys, tomllib; \
	  given, found = (tomllib.load(open(path, "rb")).get("power", {}).get("sources") for path in sys.argv[1:]); \
	  sys.exit(0 if given == found else "FAIL power sources: $(CONFIG) differs from " + sys.argv[2] + ", which is to be pasted in its place")' \
	  $(CONFIG) $(POWER_DIR)/power_sources.toml
	@echo "PASS power sources: $(CONFIG) feeds the grid under the bump pads"

# project checks of the targets that the sign-off command does not measure
.PHONY: check-slvt ir-drop reset-x scan project-checks
SLVT_LAYOUT ?= $(PLACE_DEF)
IR_LAYOUT ?= $(PLACE_DEF)

check-slvt: $(SLVT_LAYOUT)
	$(PYTHON) scripts/check_slvt.py $(SLVT_LAYOUT)

ir-drop: export IR_LAYOUT := $(IR_LAYOUT)
ir-drop: export IR_POINTS := $(BUILD)/ir_drop/feed_points.tsv
ir-drop: export IR_OUT := $(BUILD)/ir_drop
ir-drop: export IR_THREADS := $(THREADS)
ir-drop: $(IR_LAYOUT) $(PDN_DB)
	$(PYTHON) scripts/bump_sources.py $(IR_LAYOUT) --out $(BUILD)/ir_drop --expect $(BUILD)/2_2_power_sources.tsv
	$(call layout,scripts/ir_drop.tcl,$(BUILD)/ir_drop.log)
	@grep -E '^(PASS|FAIL) ' $(BUILD)/ir_drop.log

reset-x: $(BUILD)/1_synth.v
	$(MAKE) -C tests/reset_x NETLIST=$(BUILD)/1_synth.v

scan: $(ECO_DEF)
	$(MAKE) -C tests/scan NETLIST=$(BUILD)/eco.v

project-checks:
	$(MAKE) check-spares
	$(MAKE) check-slvt SLVT_LAYOUT=$(ECO_DEF)
	$(MAKE) ir-drop IR_LAYOUT=$(ECO_DEF)
	$(MAKE) reset-x
	$(MAKE) scan
	$(MAKE) clock-report

# reference model
.PHONY: model
model:
	$(PYTHON) -m pytest -q model/tests

# top-level testbench in the simulator, one run for each entry of design.json
# The kit's sequential cell models give the clock gate that the RTL instantiates.
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])
MACRO_MODELS := $(shell $(PYTHON) -c 'import tomllib; print(" ".join(path for macro in tomllib.load(open("$(CONFIG)", "rb"))["macro"] for path in macro["model"]))')
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
BENCH_DIR := $(BUILD)/bench

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(RTL) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@number=0; while read -r plusargs; do \
	  number=$$((number + 1)); log=$(BENCH_DIR)/run_$$number.log; \
	  echo "bench run $$number: $$plusargs"; \
	  $(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$number,$$plusargs,$$log); \
	  grep -v '^FIGURE ' $$log | grep -v '^\s*$$' | tail -1 | grep -qx 'BENCH PASS' \
	    || { echo "bench run $$number has no BENCH PASS"; tail -5 $$log; exit 1; }; \
	done < $(BENCH_DIR)/runs.txt

# unit testbenches
.PHONY: units units-arithmetic units-update units-control
units: units-arithmetic units-update units-control

units-arithmetic:
	$(MAKE) -C tests/units

units-update:
	$(MAKE) -C tests/update

units-control:
	SIM="$(SIMULATE)" bash tests/ctrl/run.sh sim

# sign-off checks that need only the sources, coverage among them since RTL freeze
SOURCE_CHECKS := lock,design,bench,coverage,mutants

.PHONY: sources
sources:
	$(SIGNOFF) run $(CONFIG) --only $(SOURCE_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_sources

# sign-off of the whole block, release 2.1 and the change of release 2.3
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds handoff $(BASE_DEF) $(BASE21_DEF) eco-change eco-handoff eco-synth eco-source
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) project-checks || status=1; \
	$(SIGNOFF) run $(CHANGE_CONFIG) -j $(SIGNOFF_JOBS) --out $(CHANGE_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-project-checks || status=1; \
	exit $$status

# routed-layout checks of CI
# Sign-off's own checks judge the last layout of the flow, less the slow
# decks, power and the function on netlists, which make signoff runs. The
# constraint audits (sdc, constrained, exceptions) are left to the early run
# on the placed design, which holds the same constraints in every mode and
# corner. Reference pins and what a port delay counts from are judged only
# by a whole run.
# The routing check runs in a sign-off run of its own beside the others:
# inside one run its windows waited about 26 minutes for job slots behind
# the timing sessions (run release-2.0), and alone it ends in about 15.
LAYOUT_CHECKS := placement,macros,grid,corners,parasitics,slack
ROUTING_CHECKS := routing
ROUTING_JOBS ?= 2

.PHONY: layout-checks routing-checks
layout-checks: $(ECO_DEF)
	$(SIGNOFF) run $(CONFIG) --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_layout

routing-checks: $(ECO_DEF)
	$(SIGNOFF) run $(CONFIG) --only $(ROUTING_CHECKS) -j $(ROUTING_JOBS) --out $(BUILD)/signoff_routing

# continuous integration
# scripts/ci.sh runs the steps below in lanes side by side and counts them.
# A step that checks a database takes it as built, so the nested calls below
# mark it old too.
.PHONY: check-routed equiv-last check-slvt-routed check-spares-routed
check-routed: $(ECO_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(ECO_DEF)

equiv-last: $(ECO_DEF)
	$(MAKE) -o $(BUILD)/eco.v equiv-layout LAYOUT_NETLIST=$(BUILD)/eco.v

check-slvt-routed: $(ECO_DEF)
	$(MAKE) -o $(ECO_DEF) check-slvt SLVT_LAYOUT=$(ECO_DEF)

check-spares-routed: $(ECO_DEF)
	$(MAKE) -o $(ECO_DEF) check-spares

.PHONY: ci
ci:
	@mkdir -p $(BUILD)
	@MAKE="$(MAKE)" bash scripts/ci.sh

.PHONY: clean
clean:
	rm -rf $(BUILD) $(TRIALS)

# the change's sources, releases 2.2 and 2.3
# The change's RTL, reference model, testbench and case generator are
# patches in eco/, applied in name order to a copy of the checkout's own
# files, so that the checkout keeps building release 2.1. The copy's cases
# are written again by its own generator.
ECO_SOURCE := build/eco_source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell git ls-files rtl model tb tests design.json 2>/dev/null)

$(ECO_SOURCE)/source.stamp: FORCE
	$(call stamp,eco source,$(ECO_PATCHES) $(ECO_COPIED))

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/tree
	mkdir -p $(ECO_SOURCE)/tree
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)/tree
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE)/tree -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE)/tree && $(PYTHON) tests/make_cases.py > /dev/null
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/tree/design.json $(ECO_SOURCE)/tree > $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

# release 2.3: STATUS.stalled and the sigma floor by a metal-only change on
# release 2.1
# The change starts from the checkout's own routed layout, which must be
# release 2.1's file, so that CI needs no second build of the flow; the
# sign-off's frozen check compares the result with the layout rebuilt from
# release 2.1's commit (make base-2.1). The change's data is
# flow/stall_flag.tcl and its stage flow/metal_change.tcl.
CHANGE_DIR := build/$(TOP)_eco
CHANGE_DATA := flow/stall_flag.tcl flow/sigma_floor.tcl
CHANGE_CONFIG := signoff/$(TOP)_eco.toml
CHANGE_BASE := $(CHANGE_DIR)/base/11_eco.odb $(CHANGE_DIR)/base/eco.def $(CHANGE_DIR)/base/3_1_spares.tsv
CHANGE_OUTPUTS := $(CHANGE_DIR)/11_eco.odb $(CHANGE_DIR)/eco.def $(CHANGE_DIR)/eco.v $(CHANGE_DIR)/eco.spef \
  $(CHANGE_DIR)/used_spares.tsv $(CHANGE_DIR)/change_nets.txt $(CHANGE_DIR)/chains.tsv
CHANGE_GDS := $(CHANGE_DIR)/eco.gds
ECO_RTL := $(addprefix $(ECO_SOURCE)/tree/,$(RTL))

# The hand-off rules run for the change in a make of their own with the
# change's folder as BUILD, which leaves out the rules below.
ifneq ($(BUILD),$(CHANGE_DIR))

$(CHANGE_DIR)/base.stamp: $(ECO_DB) $(ECO_DEF) $(SPARE_TABLE) FORCE
	$(call stamp,change base,$(ECO_DB) $(ECO_DEF) $(SPARE_TABLE))

$(CHANGE_BASE) &: $(CHANGE_DIR)/base.stamp
	@found=$$(sha256sum $(ECO_DEF) | cut -d ' ' -f 1); \
	if [ "$$found" != "$(BASE21_SHA256)" ]; then \
	  echo "FAIL change base: $(ECO_DEF) has sha256 $$found, not release 2.1's $(BASE21_SHA256)"; exit 1; fi
	@mkdir -p $(CHANGE_DIR)/base
	cp $(ECO_DB) $(CHANGE_DIR)/base/11_eco.odb
	cp $(ECO_DEF) $(CHANGE_DIR)/base/eco.def
	cp $(SPARE_TABLE) $(CHANGE_DIR)/base/3_1_spares.tsv
	@echo "PASS change base: $(ECO_DEF) is release 2.1's layout"

$(CHANGE_DIR)/change.stamp: $(CHANGE_BASE) FORCE
	$(call stamp,metal change,$(ROUTE_COMMON) flow/metal_change.tcl $(CHANGE_DATA) $(CHANGE_BASE))

$(CHANGE_OUTPUTS): export CHANGE_DIR := $(CHANGE_DIR)
$(CHANGE_OUTPUTS): export CHANGE_DATA := $(CHANGE_DATA)
$(CHANGE_OUTPUTS) &: $(CHANGE_DIR)/change.stamp
	$(call layout,flow/metal_change.tcl,$(CHANGE_DIR)/11_metal_change.log)
	@grep '^metal change:' $(CHANGE_DIR)/11_metal_change.log
	@$(PYTHON) scripts/check_change_nets.py $(CHANGE_CONFIG) $(CHANGE_DIR)/change_nets.txt

$(CHANGE_DIR)/gds.stamp: $(CHANGE_DIR)/eco.def FORCE
	$(call stamp,change gds,flow/gds.py $(CHANGE_DIR)/eco.def)

$(CHANGE_GDS): $(CHANGE_DIR)/gds.stamp
	$(PYTHON) flow/gds.py $(CHANGE_DIR)/eco.def $@ > $(CHANGE_DIR)/gds.log

# the reference of the change's equivalence
# The patched RTL is synthesized whole, and its added and changed registers
# are spliced with their cones into release 2.1's synthesized netlist, which
# the layout keeps; a separate synthesis differs from it everywhere, and its
# multipliers could not be proved against the layout.
$(CHANGE_DIR)/synth.stamp: $(ECO_SOURCE)/design.json FORCE
	$(call stamp,$(TOP) $(DONT_USE) $(LEAK_PRICE) $(SLOW_LIBS),$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(CHANGE_DIR)/synth/synth.v: private RTL := $(ECO_RTL)
$(CHANGE_DIR)/synth/synth.v: $(CHANGE_DIR)/synth.stamp
	$(call synthesize,$(CHANGE_DIR)/synth,$(TOP),,)

$(CHANGE_DIR)/splice.stamp: $(CHANGE_DIR)/synth/synth.v $(BUILD)/1_synth.v FORCE
	$(call stamp,splice,scripts/eco_netlist.py $(CHANGE_DIR)/synth/synth.v $(BUILD)/1_synth.v)

$(CHANGE_DIR)/1_synth.v: $(CHANGE_DIR)/splice.stamp
	$(PYTHON) scripts/eco_netlist.py $(BUILD)/1_synth.v $(CHANGE_DIR)/synth/synth.v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --out $@ --registers $(CHANGE_DIR)/spliced_registers.txt

# the stages that guide the proofs against the patched RTL: release 2.1's
# synthesis stages, which lead to the netlist that the layout keeps, with
# the registers that the splice took and their cones from the patched RTL's
# stages (a guide only: the proof takes nothing in it as true)
$(CHANGE_DIR)/stages.stamp: $(CHANGE_DIR)/1_synth.v FORCE
	$(call stamp,stages,scripts/eco_stages.py $(CHANGE_DIR)/spliced_registers.txt $(CHANGE_DIR)/synth/synth.v $(BUILD)/1_synth.v)

$(CHANGE_DIR)/stages/ladder.txt: $(CHANGE_DIR)/stages.stamp
	rm -rf $(CHANGE_DIR)/stages
	$(PYTHON) scripts/eco_stages.py $(BUILD)/synth/stages $(CHANGE_DIR)/synth/stages \
	  --registers $(CHANGE_DIR)/spliced_registers.txt --out $(CHANGE_DIR)/stages

.PHONY: eco-change eco-rtl-synth eco-synth eco-stages eco-equiv eco-equiv-synth eco-equiv-rtl eco-spares eco-scan eco-floorplan
eco-change: $(CHANGE_OUTPUTS) $(CHANGE_GDS)
eco-rtl-synth: $(CHANGE_DIR)/synth/synth.v
eco-synth: $(CHANGE_DIR)/1_synth.v

eco-stages: $(CHANGE_DIR)/stages/ladder.txt

# Proofs of the change against the patched RTL, guided by the spliced
# stages: the spliced reference (files.synth of the change's sign-off), and
# the changed layout's netlist with its scan chains. eco-equiv proves the
# layout's netlist equal to the spliced reference, guided by release 2.1's
# own stages.
eco-equiv-synth: private RTL := $(ECO_RTL)
eco-equiv-synth: $(CHANGE_DIR)/1_synth.v $(CHANGE_DIR)/stages/ladder.txt
	$(call prove,$(CHANGE_DIR)/equiv_synth,$(CHANGE_DIR)/1_synth.v,$(CHANGE_DIR)/stages,)

eco-equiv-rtl: private RTL := $(ECO_RTL)
eco-equiv-rtl: $(CHANGE_DIR)/eco.v $(CHANGE_DIR)/stages/ladder.txt
	$(call prove,$(CHANGE_DIR)/equiv_rtl,$(CHANGE_DIR)/eco.v,$(CHANGE_DIR)/stages,scan)

eco-equiv: $(CHANGE_DIR)/eco.v $(CHANGE_DIR)/1_synth.v
	$(call prove_netlists,$(CHANGE_DIR)/equiv_layout,$(CHANGE_DIR)/1_synth.v,$(CHANGE_DIR)/eco.v,$(BUILD)/synth/stages)

eco-spares: $(CHANGE_DIR)/eco.def
	$(PYTHON) flow/check_spares.py --table $(CHANGE_DIR)/base/3_1_spares.tsv --def $(CHANGE_DIR)/eco.def \
	  --lef $(SPARE_LEF) --used $(CHANGE_DIR)/used_spares.tsv

eco-scan: $(CHANGE_DIR)/eco.v
	$(MAKE) -C tests/scan NETLIST=$(CHANGE_DIR)/eco.v BUILD=$(abspath $(CHANGE_DIR))/checks/scan

eco-floorplan: $(CHANGE_DIR)/eco.def
	$(PYTHON) flow/check_floorplan.py --def $(CHANGE_DIR)/eco.def

# release 2.3's views, written from the changed layout by the hand-off
# rules with the change's folder as the build; the placement script of the
# hand-off stays release 2.1's, and the LEF must be release 2.1's file
CHANGE_MAKE := $(MAKE) --no-print-directory BUILD=$(CHANGE_DIR) -o $(CHANGE_DIR)/11_eco.odb \
  -o $(CHANGE_DIR)/eco.def -o $(CHANGE_DIR)/eco.gds -o $(CHANGE_DIR)/eco.spef

.PHONY: eco-handoff eco-release
eco-handoff: $(CHANGE_OUTPUTS) $(CHANGE_GDS)
	$(CHANGE_MAKE) handoff-slow handoff-fast handoff-sdc
	cp $(CHANGE_GDS) $(CHANGE_DIR)/handoff/$(TOP).gds
	$(CHANGE_MAKE) check-abstract check-lef-pins
	cmp $(RELEASE_DIR)/$(TOP).lef $(CHANGE_DIR)/handoff/$(TOP).lef
	@echo "PASS eco-handoff: the LEF of the change is release 2.1's"
	@ls -l $(CHANGE_DIR)/handoff

eco-release: eco-handoff
	@mkdir -p $(RELEASE_DIR)/2.3
	cp $(CHANGE_DIR)/handoff/$(TOP)_ss.lib $(CHANGE_DIR)/handoff/$(TOP)_ff.lib $(RELEASE_DIR)/2.3/

# the change's own checks of the targets that the sign-off does not measure
.PHONY: eco-project-checks
eco-project-checks:
	$(MAKE) eco-spares
	$(MAKE) eco-floorplan
	$(MAKE) check-slvt SLVT_LAYOUT=$(CHANGE_DIR)/eco.def
	$(MAKE) ir-drop IR_LAYOUT=$(CHANGE_DIR)/eco.def
	$(MAKE) reset-x-eco
	$(MAKE) eco-scan

.PHONY: reset-x-eco
reset-x-eco: $(CHANGE_DIR)/1_synth.v
	$(MAKE) -C tests/reset_x NETLIST=$(CHANGE_DIR)/1_synth.v RTL="$(abspath $(ECO_RTL))" BUILD=$(abspath $(CHANGE_DIR))/checks/reset_x

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run $(CHANGE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHANGE_DIR)/signoff_sources

.PHONY: eco-model
eco-model: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE)/tree && $(PYTHON) -m pytest -q model/tests

# the update engine testbench on the patched RTL and model, whose floor
# cases write the sigma floor
.PHONY: eco-units
eco-units: $(ECO_SOURCE)/design.json
	$(MAKE) -C tests/update sim SOURCE=$(abspath $(ECO_SOURCE)/tree) BUILD=$(abspath $(CHANGE_DIR))/checks/update

# the change's nets, its spares and the DRC windows that its nets cross,
# filled where a run of CHANGE_DRC_RUNS checked them
CHANGE_DRC_RUNS ?= $(CHANGE_DIR)/signoff $(wildcard $(CHANGE_DIR)/drc_seed*)
DRC_WINDOWS_JOBS ?= 4
CHANGE_PICTURE_TITLE ?= release 2.3: the nets of the change and the DRC windows that they cross

.PHONY: picture-change drc-windows-change
picture-change: $(CHANGE_DIR)/eco.def
	@mkdir -p $(CHANGE_DIR)/pictures
	$(PYTHON) scripts/picture_change.py --def $(CHANGE_DIR)/eco.def --nets $(CHANGE_DIR)/change_nets.txt \
	  --spares $(CHANGE_DIR)/base/3_1_spares.tsv --used $(CHANGE_DIR)/used_spares.tsv --runs $(CHANGE_DRC_RUNS) --jobs $(DRC_WINDOWS_JOBS) \
	  --title "$(CHANGE_PICTURE_TITLE)" --out $(CHANGE_DIR)/pictures/change.png

drc-windows-change: $(CHANGE_DIR)/eco.def
	$(PYTHON) scripts/drc_windows.py $(CHANGE_DRC_RUNS) --jobs $(DRC_WINDOWS_JOBS) --die 330.534 184.68 --def $(CHANGE_DIR)/eco.def \
	  --nets $(CHANGE_DIR)/change_nets.txt --map

# slack by group, and the change's own paths, on the layout and parasitics
# of the change's last whole sign-off run
.PHONY: eco-slack
eco-slack:
	$(MAKE) --no-print-directory slack SLACK_SIGNOFF=$(CHANGE_DIR)/signoff SLACK_DIR=$(CHANGE_DIR)/slack \
	  SLACK_PATHS=flow/sigma_paths.tcl

endif

