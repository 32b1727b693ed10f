# A change of function after layout, patched into a routed database with the rest of the layout held.
# The change and its sign-off are parameters: ECO_PATCHES (patches to rtl/, tb/ and model/, -p1),
# ECO_DESIGN_JSON (the design file that names the patched copies), ECO_CONFIG and ECO_FROZEN (its sign-off
# configuration and the frozen table that this layout must give), ECO_PREFIX (names of the patch's cells)
# and ECO_REGISTERS (name pattern of the registers that the change adds). ECO_BASE is the routed database.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_BASE ?= $(LAYOUT)/final.odb
ECO_PATCHES ?=
ECO_DESIGN_JSON ?=
ECO_CONFIG ?=
ECO_FROZEN ?=
ECO_PREFIX ?= eco_
ECO_REGISTERS ?=
ECO_NETLIST := $(ECO)/synth/hohoe_ptw.v
export ECO_BASE ECO_PREFIX ECO_REGISTERS

.PHONY: eco-src eco-synth eco-parameters

eco-parameters:
	@test -n "$(ECO_PATCHES)" -a -n "$(ECO_DESIGN_JSON)" -a -n "$(ECO_CONFIG)" -a -n "$(ECO_FROZEN)" -a -n "$(ECO_REGISTERS)" || \
	    { echo "eco: set ECO_PATCHES, ECO_DESIGN_JSON, ECO_CONFIG, ECO_FROZEN and ECO_REGISTERS for the change"; exit 1; }

# the sources with the change applied, in a copy
eco-src: $(ECO_SRC)/inputs.sha256

$(ECO_SRC)/inputs.sha256: FORCE eco-parameters $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(ECO_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE eco-parameters,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else \
	    rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model && mkdir -p $(ECO_SRC)/model && \
	    cp -a rtl tb $(ECO_SRC)/ && cp -a model/*.sv $(ECO_SRC)/model/ && \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	    mv $@.next $@; fi

# the changed RTL through the same synthesis script and settings
eco-synth: $(ECO_NETLIST)

ifndef ECO_SYNTHESIS
$(ECO_NETLIST): $(ECO_SRC)/inputs.sha256 FORCE
	@$(MAKE) --no-print-directory ECO_SYNTHESIS=1 DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO)/synth $@
endif

# the patch: the cones of the registers that the change adds or reads the new ones
ECO_PATCH := $(ECO)/patch/patch.tsv

eco-cones: $(ECO_PATCH)

$(ECO_PATCH): $(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py scripts/netlist.py scripts/lef.py $(TECH)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_cones.py $(TECH_DIR)/lef.txt $(NETLIST) $(ECO_NETLIST) $@ | tee $(ECO)/patch/cones.log

# layout stages on the base's final database, each saving its own
ECO_LAYOUT := $(ECO)/layout
ECO_STAGES := eco_patch eco_scan eco_place eco_route eco_repair eco_finish
ECO_COMMON := $(TECH) $(TECH_DIR)/inputs.sha256 flow/settings.tcl eco/settings.tcl

define eco_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(ECO_LAYOUT)
	$(PNR) eco/$(1).tcl 2>&1 | tee $(ECO_LAYOUT)/eco_$(1).log
endef

.PHONY: eco-cones eco-layout eco-frozen eco-signoff $(ECO_STAGES)

# the checks' own make calls name the changed layout as theirs and make none of it
ifndef ECO_CHECKING

eco_patch: $(ECO_LAYOUT)/eco_patch.odb
$(ECO_LAYOUT)/eco_patch.inputs: FORCE $(ECO_BASE) $(ECO_PATCH) $(ECO_COMMON) eco/patch.tcl
	$(stamp)
$(ECO_LAYOUT)/eco_patch.odb: $(ECO_LAYOUT)/eco_patch.inputs
	$(call eco_stage,patch)

eco_scan: $(ECO_LAYOUT)/eco_scan.odb
$(ECO_LAYOUT)/eco_scan.inputs: FORCE $(ECO_LAYOUT)/eco_patch.odb $(ECO_COMMON) eco/scan.tcl
	$(stamp)
$(ECO_LAYOUT)/eco_scan.odb: $(ECO_LAYOUT)/eco_scan.inputs
	$(call eco_stage,scan)

eco_place: $(ECO_LAYOUT)/eco_place.odb
$(ECO_LAYOUT)/eco_place.inputs: FORCE $(ECO_LAYOUT)/eco_scan.odb $(ECO_COMMON) eco/place.tcl eco/cells.tcl
	$(stamp)
$(ECO_LAYOUT)/eco_place.odb: $(ECO_LAYOUT)/eco_place.inputs
	$(call eco_stage,place)

eco_route: $(ECO_LAYOUT)/eco_route.odb
$(ECO_LAYOUT)/eco_route.inputs: FORCE $(ECO_LAYOUT)/eco_place.odb $(ECO_COMMON) eco/route.tcl
	$(stamp)
$(ECO_LAYOUT)/eco_route.odb: $(ECO_LAYOUT)/eco_route.inputs
	$(call eco_stage,route)

# the base timed as the repair stage times the changed block
$(ECO_LAYOUT)/eco_base.inputs: FORCE $(ECO_BASE) $(ECO_COMMON) $(SDC) $(TIMING_HOOK) eco/base_timing.tcl
	$(stamp)
$(ECO_LAYOUT)/eco_base.timing: $(ECO_LAYOUT)/eco_base.inputs
	$(call eco_stage,base_timing)

eco_repair: $(ECO_LAYOUT)/eco_repair.odb
$(ECO_LAYOUT)/eco_repair.inputs: FORCE $(ECO_LAYOUT)/eco_route.odb $(ECO_LAYOUT)/eco_base.timing $(ECO_COMMON) $(SDC) \
    $(TIMING_HOOK) $(REPAIR_HOOK) eco/repair.tcl eco/cells.tcl flow/repair.tcl flow/hold.tcl
	$(stamp)
$(ECO_LAYOUT)/eco_repair.odb: $(ECO_LAYOUT)/eco_repair.inputs
	$(call eco_stage,repair)

eco_finish: $(ECO_LAYOUT)/final.gds
$(ECO_LAYOUT)/eco_finish.inputs: FORCE $(ECO_LAYOUT)/eco_repair.odb $(ECO_COMMON) eco/finish.tcl eco/cells.tcl flow/merge_gds.py
	$(stamp)
$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.gds &: $(ECO_LAYOUT)/eco_finish.inputs
	$(call eco_stage,finish)

endif

eco-layout: $(ECO_LAYOUT)/final.gds eco-frozen

# The frozen check's exceptions follow from the stages' records; the committed list must be the one that
# this layout gives.
eco-frozen: $(ECO_LAYOUT)/final.gds scripts/eco_frozen.py
	@$(PYTHON_EXE) scripts/eco_frozen.py $(ECO_LAYOUT) $(ECO)/frozen.toml --registers '$(ECO_REGISTERS)'
	@cmp -s $(ECO)/frozen.toml $(ECO_FROZEN) || { diff $(ECO_FROZEN) $(ECO)/frozen.toml | head -20; \
	    echo "eco-frozen: $(ECO_FROZEN) differs from the one this layout gives ($(ECO)/frozen.toml)"; exit 1; }

# the sign-off command on the changed block, then the project's own checks that judge a final layout
ECO_SIGNOFF_RUN = $(BUILD)/signoff/$(shell sed -n 's/^name = "\(.*\)"/\1/p' $(ECO_CONFIG) 2>/dev/null) $(ECO)/signoff.log
ECO_CHECK_VARS = LAYOUT=$(ECO_LAYOUT) CHECKS_FROM=$(ECO_LAYOUT) CHECKS_DIR=$(ECO)/checks CHECKS_STITCH=eco_scan.chains \
    RC_DIR=$(ECO)/rc MARGIN_ROUTED=$(ECO_LAYOUT)/final.odb VIEWS=$(ECO)/views VIEWS_BAD=$(ECO)/views_bad \
    DRC_REST_DIR=$(ECO)/drc_rest LATCHUP_DIR=$(ECO)/latchup
# the changed block's final files are the ECO stages' and are never made by the base's rules
ECO_HELD = $(addprefix -o $(ECO_LAYOUT)/,final.odb final.def final.v final.gds)
ECO_OWN_CHECKS ?= checks checks-bad drc-rest drc-rest-bad drc-latchup drc-latchup-bad rc-layers-final \
    views views-check views-check-bad views-timing views-timing-bad

.PHONY: eco-checks eco-check-floorplan

eco-check-floorplan: $(ECO_LAYOUT)/final.def $(TECH)
	CHECK_DEF=$(ECO_LAYOUT)/final.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# one of the base's checks on the changed block
eco-check-%:
	@$(MAKE) --no-print-directory ECO_CHECKING=1 $(ECO_HELD) $(ECO_CHECK_VARS) DRC_RUN='$(ECO_SIGNOFF_RUN)' $*

eco-checks:
	@passed=0; failed=0; failures=""; \
	for step in eco-check-floorplan $(addprefix eco-check-,$(ECO_OWN_CHECKS)); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures\n  $$step"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 || { printf "eco-checks: failed:$$failures\n"; exit 1; }

eco-signoff:
	@$(MAKE) --no-print-directory eco-layout eco-picture || { echo "eco-signoff: the changed layout did not build"; exit 1; }
	@passed=0; failed=0; failures=""; \
	echo "== signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)"; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO)/signoff.log; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(ECO)/signoff.log | tail -1); \
	if test "$$(echo $$verdict | cut -d' ' -f2)" = PASS; then passed=1; \
	else failed=1; failures="\n  sign-off command: $${verdict:-no verdict}"; fi; \
	if $(MAKE) --no-print-directory eco-checks; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures\n  eco-checks"; fi; \
	echo "eco-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 || { printf "eco-signoff: failed:$$failures\n"; exit 1; }

# the whole block in both modes at ss and ff, before and after the change, for the run record
.PHONY: eco-timing eco-picture
eco-timing: $(ECO_LAYOUT)/final.odb
	@for layout in $(LAYOUT) $(ECO_LAYOUT); do for mode in func shift; do \
	    ECO_TIMING_LAYOUT=$$layout ECO_TIMING_MODE=$$mode ECO_TIMING_OUT=$(ECO)/timing/$$(basename $$(dirname $$layout))_$$mode \
	    $(PNR) eco/timing.tcl > $(ECO)/timing_$$mode.log 2>&1 || { tail -5 $(ECO)/timing_$$mode.log; exit 1; }; \
	    grep '^eco timing' $(ECO)/timing_$$mode.log; done; done

# the changed block with the patch's and the repair's cells marked
eco-picture: $(ECO_LAYOUT)/final.png

ifndef ECO_CHECKING
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def eco/picture.tcl scripts/png_mark.py
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit eco/picture.tcl 2>&1 | tee $(ECO_LAYOUT)/picture.log
	$(PYTHON_EXE) scripts/png_mark.py --def $(ECO_LAYOUT)/final.def --picture $(ECO_LAYOUT)/final_plain.png --out $@ \
	    --pattern '$(ECO_PREFIX)[0-9]*' --pattern '$(ECO_PREFIX)hold*' --pattern '$(ECO_PREFIX)isolate*' --pattern '$(ECO_REGISTERS)'
endif

# the changed block's hand-off views in build/eco/views, with their checks
.PHONY: eco-views
eco-views:
	@$(MAKE) --no-print-directory eco-check-views eco-check-views-check eco-check-views-timing

# the release bars on the changed block, in a folder of its own
.PHONY: eco-release
eco-release:
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(ECO)/release 2>&1 | tee $(ECO)/release.log
