# Command lines of the team's tools. The Makefile names none of them and
# calls these, so that a change of tool stays inside this file.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

empty :=
space := $(empty) $(empty)
comma := ,

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesis: $(call synthesize,OUT,TOP,PARAMETERS,KEEP)
# The script reads its inputs from the environment.
define synthesize
@mkdir -p $(1)
@echo "synthesis of $(2) $(3) in $(1)"
@SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_PARAMETERS="$(3)" SYNTH_KEEP="$(4)" \
SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIBS)" \
SYNTH_DONT_USE="$(DONT_USE)" SYNTH_LEAK_PRICE=$(LEAK_PRICE) SYNTH_THREADS=$(THREADS) \
$(SYNTHESIS_TOOL) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
@grep -h 'FLOW-04[0-2]' $(1)/synth.log
@cat $(1)/figures.txt
endef

# place and route: $(call layout,SCRIPT,LOG)
# Each stage script reads and writes its own checkpoint in $(BUILD), and
# reaches the tool's own commands through the procedures of LAYOUT_HOOKS.
export LAYOUT_HOOKS := $(TOOLS_DIR)/layout_hooks.tcl

define layout
@echo "$(1)"
@$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
  || { tail -30 $(2); exit 1; }
endef

# simulation: $(call simulate,FILELIST,TOP,SEED,PLUSARGS,LOG)
# SIMULATE is the bare command, for scripts that add -f, --top and plusargs.
SIMULATE := $(SIMULATOR) sim --threads 1

define simulate
$(SIMULATE) -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1 \
  || { tail -20 $(5); exit 1; }
endef

# equivalence of a netlist with the RTL: $(call prove,OUT,NETLIST,STAGES,SCAN)
# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with its inputs one folder below. The RTL
# leaves a constant x in the top, hence golden_x dont_care. With SCAN given,
# the netlist's chains are stitched: scan_en is held low, and scan_out is
# taken off both sides, since the RTL ties it low.
define prove
@rm -rf $(1)
@mkdir -p $(1)/in
@echo "equivalence of $(2) with the RTL in $(1)"
@$(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach library,$(SLOW_LIBS),--lib $(library)) \
  $(if $(4),--remove-port scan_out) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL) > $(1)/ref.log 2>&1 \
  || { tail -5 $(1)/ref.log; exit 1; }
@$(if $(4),$(PYTHON) -c "$$without_scan_out" $(2) $(1)/in/netlist.v,cp $(2) $(1)/in/netlist.v)
@cp -r $(3) $(1)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach library,$(SLOW_LIBS),'$(library)')))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'reg_clk']"; \
  echo "control_rule: off"; \
  $(if $(4),echo "constants: {scan_en: 0}";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
@cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1 \
  || { tail -5 eqcheck.log; exit 1; }
@grep -ho "Verdict: [A-Z]*.*exit [0-9]*)" $(1)/eqcheck.log
endef

# equivalence of a layout's netlist with a synthesized one:
# $(call prove_netlists,OUT,GOLDEN,NETLIST,STAGES)
# Both lose the scan_out port, and scan_en is held low, as in prove.
define prove_netlists
@rm -rf $(1)
@mkdir -p $(1)/in
@echo "equivalence of $(3) with $(2) in $(1)"
@$(PYTHON) -c "$$without_scan_out" $(2) $(1)/in/golden.v
@$(PYTHON) -c "$$without_scan_out" $(3) $(1)/in/netlist.v
@cp -r $(4) $(1)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/golden.v']"; \
  echo "  - ['in/netlist.v']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach library,$(SLOW_LIBS),'$(library)')))]"; \
  echo "mode: replace"; \
  echo "clock: ['clk', 'reg_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
@cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1 \
  || { tail -5 eqcheck.log; exit 1; }
@grep -ho "Verdict: [A-Z]*.*exit [0-9]*)" $(1)/eqcheck.log
endef

# a copy of a layout's netlist without the scan_out port
# The port's bits stay as a wire, since port buffers and assigns drive them.
define without_scan_out
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
text, declarations = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)$$", r"\1wire\2", text, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit(f"{sys.argv[1]}: scan_out is not the last port of the top, declared once")
open(sys.argv[2], "w").write(text)
endef
export without_scan_out
