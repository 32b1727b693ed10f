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
TOOL_THREADS ?= $(THREADS)

include flow/tech/tech.mk
-include tools/tools.mk

export THREADS NETLIST SDC TECH

.PHONY: all tech synth floorplan pdn place picture check-floorplan check-floorplan-bad check-tools bench early signoff ci model FORCE

all: place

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

$(LAYOUT)/floorplan.inputs: FORCE $(NETLIST) $(TECH) $(TECH_DIR)/inputs.sha256 flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl
	$(stamp)

$(LAYOUT)/floorplan.odb $(LAYOUT)/floorplan.def &: $(LAYOUT)/floorplan.inputs
	$(call layout_stage,floorplan)

pdn: $(LAYOUT)/pdn.odb

$(LAYOUT)/pdn.inputs: FORCE $(LAYOUT)/floorplan.odb $(TECH) $(TECH_DIR)/inputs.sha256 flow/settings.tcl flow/pdn.tcl
	$(stamp)

$(LAYOUT)/pdn.odb $(LAYOUT)/pdn.def &: $(LAYOUT)/pdn.inputs
	$(call layout_stage,pdn)

place: $(LAYOUT)/place.odb

$(LAYOUT)/place.inputs: FORCE $(LAYOUT)/pdn.odb $(TECH) $(TECH_DIR)/inputs.sha256 $(SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl
	$(stamp)

$(LAYOUT)/place.odb $(LAYOUT)/place.def $(LAYOUT)/place.v &: $(LAYOUT)/place.inputs
	$(call layout_stage,place)

picture: $(LAYOUT)/place.png

$(LAYOUT)/place.png: $(LAYOUT)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(LAYOUT)/picture.log

check-floorplan: $(LAYOUT)/place.def $(TECH)
	CHECK_DEF=$(LAYOUT)/place.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# shows the check failing on a floorplan that breaks its rules; a crash of the check does not count
check-floorplan-bad: $(TECH)
	@mkdir -p $(LAYOUT)
	CHECK_DEF=tests/cases/floorplan_bad.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT)/check_floorplan_bad.log 2>&1; status=$$?; grep -E '^(FAIL|check_floorplan)' $(LAYOUT)/check_floorplan_bad.log; \
	    test $$status -ne 0 && grep -Eq '^check_floorplan: [0-9]+ checks, [1-9][0-9]* failed$$' $(LAYOUT)/check_floorplan_bad.log

# sign-off and continuous integration
SIGNOFF_CONFIG := signoff/hohoe_ptw.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

check-tools:
	@for tool in signoff openroad verilator python3 tclsh sha256sum; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(MAKE) -s tools-present

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(LAYOUT)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/place.def

signoff:
	signoff run $(SIGNOFF_CONFIG)

ci:
	@passed=0; failed=0; \
	for step in "signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)" "$(MAKE) place" \
	            "$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT)/place.v" "$(MAKE) early" \
	            "$(MAKE) check-floorplan" "$(MAKE) check-floorplan-bad"; do \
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
