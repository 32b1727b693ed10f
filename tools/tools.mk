TOOL_THREADS ?= 4
SYNTH_THREADS ?= $(TOOL_THREADS)
PNR_THREADS ?= $(TOOL_THREADS)
SIM_THREADS ?= $(TOOL_THREADS)
EQUIV_THREADS ?= $(TOOL_THREADS)

# tools
SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
SIM = poppy sim --threads $(SIM_THREADS)
EQUIV = tclsh tools/equiv.tcl

# the router's own repair options, which every layout stage from placement on takes
export REPAIR_HOOK = tools/repair_hook.tcl
$(LAYOUT)/place.inputs $(LAYOUT)/cts.inputs $(LAYOUT)/global_route.inputs $(LAYOUT)/eco.inputs: tools/repair_hook.tcl

# the router's timer settings for every layout stage, the stage analyses and the timing models
export TIMING_HOOK = tools/timing_hook.tcl
$(LAYOUT)/place.inputs $(LAYOUT)/cts.inputs $(LAYOUT)/global_route.inputs $(LAYOUT)/detail_route.inputs \
    $(LAYOUT)/eco.inputs: tools/timing_hook.tcl

# design
TOP ?= hohoe_ptw
DESIGN_JSON ?= design.json
TECH_DIR ?= build/tech
design_field = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda node, key: node[key], sys.argv[1:], json.load(open("$(DESIGN_JSON)"))); \
    print(" ".join(value) if isinstance(value, list) else value)' $(1) 2>/dev/null)
ifndef SYNTH_SOURCES
SYNTH_SOURCES := $(call design_field,files)
endif
ifndef BENCH_TOP
BENCH_TOP := $(call design_field,bench top)
endif
ifndef BENCH_SOURCES
BENCH_SOURCES := $(call design_field,bench files)
endif
ifndef BENCH_INCLUDES
BENCH_INCLUDES := $(call design_field,bench inc)
endif
ifndef BENCH_TIMESCALE
BENCH_TIMESCALE := $(call design_field,bench timescale)
endif

# a stage runs again when the hash of its inputs changes, whatever their dates
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

define write_list
	@mkdir -p $(@D)
	@printf '%s\n' $(2) > $(1).next
	@if cmp -s $(1).next $(1); then rm -f $(1).next; else mv $(1).next $(1); fi
endef

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_VTS ?= L SL
SYNTH_TECH = $(addprefix $(TECH_DIR)/,lib_ss.txt dont_use_synthesis.txt lef.txt rc_synthesis.tcl)

$(SYNTH_DIR)/inputs.sha256: $(TECH_DIR)/tech.tcl FORCE
	@test -n "$(SYNTH_SOURCES)" || { echo "synthesis: no RTL sources in $(DESIGN_JSON)"; exit 1; }
	$(call write_list,$(SYNTH_DIR)/sources.f,$(SYNTH_SOURCES))
	$(call content_stamp,$(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_TECH),$(TOP) $(SYNTH_VTS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR)/sources.f $(SYNTH_SDC) $(TECH_DIR) $(SYNTH_DIR) $(SYNTH_THREADS) \
	    "$(SYNTH_VTS)" > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_DIR)/$(TOP).v
	cp $(SYNTH_SDC) $@

# equivalence of the flow's last netlist with the RTL
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_BUDGET_S ?= 3600

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v FORCE
	$(call content_stamp,$(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v $(SYNTH_SOURCES) $(SYNTH_DIR)/stages/hints.lec \
	    tools/equiv.tcl tools/equiv.job tools/equiv_layout.job $(TECH_DIR)/lib_ss.txt,$(TOP) $(EQUIV_BUDGET_S))

# the synthesized netlist is proved against the RTL, then the flow's last netlist against the synthesized one
$(EQUIV_DIR)/proved: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV) $(TOP) $(SYNTH_DIR)/sources.f $(SYNTH_DIR)/$(TOP).v $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(TECH_DIR) \
	    $(EQUIV_DIR) $(EQUIV_THREADS) $(EQUIV_BUDGET_S)
	touch $@

# simulator runs, on the RTL and on the synthesized netlist
SIM_DIR ?= build/sim
SIM_ARGS ?= +test=workload
SIM_MODELS ?= sim/fakeram_256x64.v sim/fakeram7_128x64.v
SIM_SETTINGS = $(addprefix -I,$(abspath $(BENCH_INCLUDES))) $(addprefix --timescale ,$(BENCH_TIMESCALE))
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# the kit has simulation models for its RVT cells only, so the other flavours get models from their liberty
$(SIM_DIR)/cells.v: $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	$(SYNTH) models $$(grep -E '_(LVT|SLVT)_SS_' $(TECH_DIR)/lib_ss.txt | sed 's/^/--lib /') -o $@ > $(SIM_DIR)/models.log 2>&1

sim-rtl:
	@mkdir -p $(SIM_DIR)
	cd $(SIM_DIR) && $(SIM) $(SIM_SETTINGS) $(addprefix -v ,$(KIT_MODELS)) $(abspath $(SIM_MODELS) $(SYNTH_SOURCES) \
	    $(BENCH_SOURCES)) --top $(BENCH_TOP) $(SIM_ARGS)

sim-synth: $(SYNTH_DIR)/$(TOP).v $(SIM_DIR)/cells.v
	cd $(SIM_DIR) && $(SIM) $(SIM_SETTINGS) -nospecify -v cells.v $(addprefix -v ,$(KIT_MODELS)) \
	    $(abspath $(SIM_MODELS) $(SYNTH_DIR)/$(TOP).v $(BENCH_SOURCES)) --top $(BENCH_TOP) $(SIM_ARGS)

.PHONY: synth equiv sim-rtl sim-synth FORCE
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc
equiv: $(EQUIV_DIR)/proved
FORCE:

# the four tools must be installed, with nothing standing in
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# synthesized area of each unit, for the band heights
# Logic is optimised across the units as in the block's synthesis, then grouped back into them.
UNIT_AREA_DIR ?= build/unit_areas

$(UNIT_AREA_DIR)/units.txt: $(SYNTH_DIR)/inputs.sha256 tools/unit_areas.tcl
	@mkdir -p $(@D)
	rm -rf $@ $(UNIT_AREA_DIR)/stages
	$(SYNTH) tools/unit_areas.tcl $(TOP) $(SYNTH_DIR)/sources.f $(SYNTH_SDC) $(TECH_DIR) $(UNIT_AREA_DIR) $(SYNTH_THREADS) \
	    "$(SYNTH_VTS)" > $(UNIT_AREA_DIR)/run.log 2>&1 || { tail -20 $(UNIT_AREA_DIR)/run.log; exit 1; }
	@grep -h "FLOW-040" $(UNIT_AREA_DIR)/run.log

.PHONY: unit-areas
unit-areas: $(UNIT_AREA_DIR)/units.txt
	$(PYTHON_EXE) scripts/unit_areas.py $< --csv flow/unit_areas.csv
