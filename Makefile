SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build
LAYOUT := $(BUILD)/layout
NETLIST ?= $(BUILD)/synth/hohoe_ptw.v
SDC ?= constraints/func.sdc
TECH_DIR ?= $(BUILD)/tech
TECH ?= $(TECH_DIR)/tech.tcl
OPENROAD ?= openroad
PYTHON_EXE ?= python3
TOOL_THREADS ?= $(THREADS)

include flow/tech/tech.mk
-include tools/tools.mk
-include scripts/checks.mk
include scripts/rc.mk
include scripts/spares.mk
include scripts/drc.mk
include scripts/latchup.mk
-include tools/checks.mk
include flow/views.mk
include eco/eco.mk

export THREADS NETLIST SDC TECH PYTHON_EXE

.PHONY: all tech synth floorplan pdn place cts global_route detail_route eco finish congestion final-picture clock-report clock-report-bad hold-buffers port-hold-cells port-hold-cells-bad picture check-floorplan check-floorplan-bad outline-derivation outline-derivation-bad check-tools bench early signoff ci model FORCE

.DEFAULT_GOAL := all
all: finish

synth: $(NETLIST)

# A stage is redone when the content of its inputs changes, not their dates. Each stage keeps a stamp
# of the hashes of its inputs, rewritten only when they differ, and make looks at the stamp's date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	$(PNR) flow/$(1).tcl 2>&1 | tee $(LAYOUT)/$(1).log
	@! grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)' $(LAYOUT)/$(1).log || \
	    { echo "$(1): a constraint matches nothing"; exit 1; }
endef

floorplan: $(LAYOUT)/floorplan.odb

$(LAYOUT)/floorplan.inputs: FORCE $(NETLIST) $(TECH) $(TECH_DIR)/inputs.sha256 flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/unit_areas.csv \
    scripts/outline_derivation.tcl
	$(stamp)

$(LAYOUT)/floorplan.odb $(LAYOUT)/floorplan.def &: $(LAYOUT)/floorplan.inputs
	$(call layout_stage,floorplan)

pdn: $(LAYOUT)/pdn.odb

$(LAYOUT)/pdn.inputs: FORCE $(LAYOUT)/floorplan.odb $(TECH) $(TECH_DIR)/inputs.sha256 flow/settings.tcl flow/pdn.tcl
	$(stamp)

$(LAYOUT)/pdn.odb $(LAYOUT)/pdn.def &: $(LAYOUT)/pdn.inputs
	$(call layout_stage,pdn)

place: $(LAYOUT)/place.odb

$(LAYOUT)/place.inputs: FORCE $(LAYOUT)/pdn.odb $(TECH) $(TECH_DIR)/inputs.sha256 $(SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/structures.tcl \
    flow/repair.tcl flow/hold.tcl
	$(stamp)

$(LAYOUT)/place.odb $(LAYOUT)/place.def $(LAYOUT)/place.v &: $(LAYOUT)/place.inputs
	$(call layout_stage,place)

picture: $(LAYOUT)/place.png

$(LAYOUT)/place.png: $(LAYOUT)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(LAYOUT)/picture.log

cts: $(LAYOUT)/cts.odb

$(LAYOUT)/cts.inputs: FORCE $(LAYOUT)/place.odb $(TECH) $(TECH_DIR)/inputs.sha256 $(SDC) flow/settings.tcl flow/cts.tcl flow/structures.tcl \
    flow/repair.tcl flow/hold.tcl
	$(stamp)

$(LAYOUT)/cts.odb $(LAYOUT)/cts.def &: $(LAYOUT)/cts.inputs
	$(call layout_stage,cts)

global_route: $(LAYOUT)/global_route.odb

$(LAYOUT)/global_route.inputs: FORCE $(LAYOUT)/cts.odb $(TECH) $(TECH_DIR)/inputs.sha256 $(SDC) flow/settings.tcl flow/global_route.tcl flow/structures.tcl \
    flow/repair.tcl flow/hold.tcl
	$(stamp)

$(LAYOUT)/global_route.odb $(LAYOUT)/global_route.def $(LAYOUT)/global_route.guide &: $(LAYOUT)/global_route.inputs
	$(call layout_stage,global_route)

detail_route: $(LAYOUT)/detail_route.odb

$(LAYOUT)/detail_route.inputs: FORCE $(LAYOUT)/global_route.odb $(TECH) $(TECH_DIR)/inputs.sha256 $(SDC) flow/settings.tcl flow/detail_route.tcl
	$(stamp)

$(LAYOUT)/detail_route.odb $(LAYOUT)/detail_route.def &: $(LAYOUT)/detail_route.inputs
	$(call layout_stage,detail_route)

eco: $(LAYOUT)/eco.odb

$(LAYOUT)/eco.inputs: FORCE $(LAYOUT)/detail_route.odb $(TECH) $(TECH_DIR)/inputs.sha256 $(SDC) flow/settings.tcl flow/eco.tcl flow/repair.tcl flow/hold.tcl
	$(stamp)

$(LAYOUT)/eco.odb $(LAYOUT)/eco.def &: $(LAYOUT)/eco.inputs
	$(call layout_stage,eco)

finish: $(LAYOUT)/final.gds

$(LAYOUT)/finish.inputs: FORCE $(LAYOUT)/eco.odb $(TECH) $(TECH_DIR)/inputs.sha256 flow/settings.tcl flow/finish.tcl flow/merge_gds.py
	$(stamp)

$(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.gds &: $(LAYOUT)/finish.inputs
	$(call layout_stage,finish)

final-picture: $(LAYOUT)/final.png

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl \
	    2>&1 | tee $(LAYOUT)/final_picture.log

congestion: $(LAYOUT)/global_route.png

$(LAYOUT)/global_route.png: $(LAYOUT)/global_route.guide $(LAYOUT)/global_route.def flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py $(LAYOUT)/global_route.guide $(LAYOUT)/global_route.def $(TECH_DIR)/lef.txt \
	    $(LAYOUT)/reports/global_route_congestion.rpt $@

# insertion delay and skew of each clock at each corner, macro pins included
CLOCK_DEF ?= $(LAYOUT)/final.def
CLOCK_CORNERS ?= ss tt ff

# reads the layout as it stands, and rebuilds nothing
clock-report:
	@test -f $(CLOCK_DEF) || { echo "clock-report: no $(CLOCK_DEF)"; exit 1; }
	@mkdir -p $(LAYOUT)/reports
	@for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_report.tcl \
	        > $(LAYOUT)/reports/clock_$$corner.log 2>&1 || { tail -3 $(LAYOUT)/reports/clock_$$corner.log; exit 1; }; \
	    sed -n '/^clock /,$$p' $(LAYOUT)/reports/clock_$$corner.log; done

# delay cells of hold repair in the final layout, by the kind of path that each serves
hold-buffers:
	@test -f $(CLOCK_DEF) || { echo "hold-buffers: no $(CLOCK_DEF)"; exit 1; }
	HOLD_DEF=$(CLOCK_DEF) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/hold_buffers.tcl 2>&1 | grep '^hold_buffers'

# The delay cells on the input-port rows must stay below release 1.2's count (plan review of release 1.4,
# finding F5), each row reported beside release 1.2's.
PORT_CELL_BOUND ?= 1713
PORT_CELL_REFERENCE ?= {input port, axi} 457 {input port, l1} 200 {input port, reg} 11 {input port, scan} 17 \
    {through-bus in} 1028
port_hold_cells = HOLD_DEF=$(1) HOLD_BOUND=$(PORT_CELL_BOUND) HOLD_REFERENCE='$(PORT_CELL_REFERENCE)' \
    HOLD_REFERENCE_RUN='release 1.2' $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/hold_buffers.tcl

port-hold-cells:
	@test -f $(LAYOUT)/final.def || { echo "port_hold_cells: FAIL, no $(LAYOUT)/final.def"; exit 1; }
	@mkdir -p $(LAYOUT)/reports
	@$(call port_hold_cells,$(LAYOUT)/final.def) > $(LAYOUT)/reports/port_hold_cells.log 2>&1; status=$$?; \
	grep -E '^(hold_buffers|port_hold_cells)' $(LAYOUT)/reports/port_hold_cells.log; \
	grep -Eq '^port_hold_cells: PASS, ' $(LAYOUT)/reports/port_hold_cells.log && test $$status -eq 0

# the final layout with a second delay cell behind each one on the port nets must fail
bad_port_hold_cells = ^port_hold_cells: FAIL, [0-9]+ delay cells on the input-port rows
port-hold-cells-bad:
	@test -f $(LAYOUT)/final.def || { echo "port_hold_cells: FAIL, no $(LAYOUT)/final.def"; exit 1; }
	@mkdir -p $(CHECKS_BAD)
	HOLD_DEF=$(LAYOUT)/final.def HOLD_OUT=$(CHECKS_BAD)/port_delays_doubled.def $(OPENROAD) -no_init -exit \
	    tests/cases/port_delays_doubled.tcl > $(CHECKS_BAD)/port_delays_doubled.log 2>&1 || \
	    { tail -5 $(CHECKS_BAD)/port_delays_doubled.log; exit 1; }
	@grep '^port_delays_doubled:' $(CHECKS_BAD)/port_delays_doubled.log
	$(call expect_failure,port_hold_cells,$(call port_hold_cells,$(CHECKS_BAD)/port_delays_doubled.def))

# shows the report failing on a layout whose registers hang on the clock ports; a crash does not count
clock-report-bad:
	@test -f $(LAYOUT)/place.def || { echo "clock-report-bad: no $(LAYOUT)/place.def"; exit 1; }
	@mkdir -p $(LAYOUT)/reports
	CLOCK_DEF=$(LAYOUT)/place.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_report.tcl \
	    > $(LAYOUT)/reports/clock_bad.log 2>&1; status=$$?; grep '^clock_report' $(LAYOUT)/reports/clock_bad.log; \
	    test $$status -ne 0 && grep -Eq '^clock_report: [0-9]+ register or macro clock pins hang on a clock port' $(LAYOUT)/reports/clock_bad.log

check-floorplan: $(LAYOUT)/place.def $(TECH)
	CHECK_DEF=$(LAYOUT)/place.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# shows the check failing on a floorplan that breaks its rules; a crash of the check does not count
check-floorplan-bad: $(TECH)
	@mkdir -p $(LAYOUT)
	CHECK_DEF=tests/cases/floorplan_bad.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT)/check_floorplan_bad.log 2>&1; status=$$?; grep -E '^(FAIL|check_floorplan)' $(LAYOUT)/check_floorplan_bad.log; \
	    test $$status -ne 0 && grep -Eq '^check_floorplan: [0-9]+ checks, [1-9][0-9]* failed$$' $(LAYOUT)/check_floorplan_bad.log

# the synthesized netlist against the fixed outline, and a shrunk outline that it must fail on
outline-derivation: $(NETLIST) $(TECH)
	$(OPENROAD) -no_init -threads $(THREADS) -exit scripts/outline_derivation_run.tcl 2>&1 | grep '^outline'

outline-derivation-bad: $(NETLIST) $(TECH)
	@mkdir -p $(LAYOUT)
	OUTLINE_SETTINGS=tests/cases/outline_shrunk.tcl $(OPENROAD) -no_init -threads $(THREADS) -exit \
	    scripts/outline_derivation_run.tcl > $(LAYOUT)/outline_derivation_bad.log 2>&1; status=$$?; \
	grep '^outline' $(LAYOUT)/outline_derivation_bad.log; \
	test $$status -ne 0 && grep -Eq '^outline_derivation: FAIL, outline: the netlist fills [0-9.]+% of the fixed core' \
	    $(LAYOUT)/outline_derivation_bad.log

# sign-off and continuous integration
SIGNOFF_CONFIG := signoff/hohoe_ptw.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage,faults

check-tools:
	@for tool in signoff openroad verilator python3 tclsh sha256sum patch; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(MAKE) -s tools-present

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(LAYOUT)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/place.def

# The whole sign-off: the layout from synthesis to GDS, the sign-off command over every mode and corner, and the
# project's own checks with their bad cases. Every step runs, and the summary counts the ones that failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_OWN_CHECKS ?= checks checks-bad clock-report clock-report-bad check-floorplan check-floorplan-bad \
    outline-derivation outline-derivation-bad \
    rc-check rc-check-bad rc-layers-final margin-check margin-check-bad views views-check views-check-bad views-timing \
    views-timing-bad walker-check walker-check-bad drc-rest drc-rest-bad drc-latchup drc-latchup-bad \
    spare-stages spare-check-bad port-slack port-slack-bad port-hold-cells port-hold-cells-bad reset-ports reset-ports-bad

signoff:
	@$(MAKE) --no-print-directory finish final-picture || { echo "signoff: the layout did not build"; exit 1; }
	@passed=0; failed=0; failures=""; \
	echo "== signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(BUILD)/signoff.log | tail -1); \
	if test "$${verdict%% *}" = SIGNOFF -a "$$(echo $$verdict | cut -d' ' -f2)" = PASS; then passed=1; \
	else failed=1; failures="\n  sign-off command: $${verdict:-no verdict}"; fi; \
	for step in $(foreach check,$(SIGNOFF_OWN_CHECKS),"$(MAKE) --no-print-directory $(check)"); do \
	    echo "== $$step"; \
	    if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures\n  $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 || { printf "signoff: failed:$$failures\n"; exit 1; }

ci:
	@passed=0; failed=0; \
	for step in "signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)" "$(MAKE) place" \
	            "$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT)/place.v" "$(MAKE) early" \
	            "$(MAKE) check-floorplan" "$(MAKE) check-floorplan-bad" "$(MAKE) spare-check" "$(MAKE) spare-check-bad"; do \
	    echo "== $$step"; \
	    if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ifneq ($(wildcard model/protocol/model.mk),)
include model/protocol/model.mk
else
model:
	@echo "model: model/protocol/model.mk is not there yet"; exit 1
endif
