$(LAYOUT)/place.inputs: flow/spares.tcl

.PHONY: spare-check spare-check-bad spare-stages spare-dry-run scan-shift-place

# distance of every cell to its nearest spare group, and the groups whole, on the placed or a later DEF
SPARE_DEF ?= $(LAYOUT)/place.def

spare-check: $(TECH)
	@test -f $(SPARE_DEF) || { echo "spare_check: no $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(LAYOUT)/reports
	SPARE_DEF=$(SPARE_DEF) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/spare_check.tcl \
	    > $(LAYOUT)/reports/spare_check.log 2>&1; status=$$?; grep '^spare_check' $(LAYOUT)/reports/spare_check.log; \
	    test $$status -eq 0 && grep -Eq '^spare_check: PASS' $(LAYOUT)/reports/spare_check.log

# the west third of the core without its spares must fail on distance; a crash does not count
SPARE_BAD_BOX ?= 0 0 66 134

spare-check-bad: $(TECH)
	@test -f $(SPARE_DEF) || { echo "spare_check: no $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(LAYOUT)/reports
	SPARE_DEF=$(SPARE_DEF) SPARE_DELETE_BOX="$(SPARE_BAD_BOX)" $(OPENROAD) -no_init -threads $(THREADS) -exit \
	    scripts/spare_check.tcl > $(LAYOUT)/reports/spare_check_bad.log 2>&1; status=$$?; \
	grep '^spare_check' $(LAYOUT)/reports/spare_check_bad.log; \
	test $$status -ne 0 && grep -Eq '^spare_check: FAIL, [0-9]+ cells lie farther than' $(LAYOUT)/reports/spare_check_bad.log

# the spares as every stage left them
SPARE_STAGES ?= place cts global_route detail_route eco final

spare-stages:
	@for stage in $(SPARE_STAGES); do echo "== $$stage"; \
	    $(MAKE) --no-print-directory spare-check SPARE_DEF=$(LAYOUT)/$$stage.def || exit 1; done

# scan shift simulation on the placed netlist, against the chains as placement reported them
# The placed netlist still holds the tap cells, which have no model, so a copy goes without them.
SPARE_TRIAL ?= $(BUILD)/spare_trial

scan-shift-place: CHECKS_DIR = $(SPARE_TRIAL)
scan-shift-place: $(SIM_DIR)/cells.v $(TECH)
	@mkdir -p $(SPARE_TRIAL)/layout $(SPARE_TRIAL)/scan_shift
	@cp -p $(LAYOUT)/place.log $(SPARE_TRIAL)/layout/place.log
	@grep -v '^ TAPCELL_' $(LAYOUT)/place.v > $(SPARE_TRIAL)/layout/place.v
	@$(call scan_shift,$(SPARE_TRIAL)/layout/place.v,$(SPARE_TRIAL)/scan_shift)

# Release 1.3's change of function mapped onto the spares of the placed layout. The base is the RTL
# with the change taken out again, through the same synthesis, and the cones come from the cone finder
# of the ECO flow. The rolled-in RTL holds the changed logic, so the placed layout shows where it sits.
SPARE_DRY ?= $(BUILD)/spare_dry
SPARE_CHANGE ?= 5a815f6:eco/frag_off_rtl.patch
SPARE_REACH := $(shell sed -n 's/^set spare(reach) //p' flow/settings.tcl)

$(SPARE_DRY)/rtl.sha256: $(SYNTH_SOURCES)
	@mkdir -p $(SPARE_DRY)
	rm -rf $(SPARE_DRY)/rtl && cp -a rtl $(SPARE_DRY)/rtl
	git show $(SPARE_CHANGE) > $(SPARE_DRY)/change.patch
	patch -s -R -p1 -d $(SPARE_DRY) < $(SPARE_DRY)/change.patch
	sha256sum $(SPARE_DRY)/rtl/*.sv > $@

ifndef SPARE_BASE_SYNTHESIS
$(SPARE_DRY)/base/$(TOP).v: $(SPARE_DRY)/rtl.sha256
	@$(MAKE) --no-print-directory SPARE_BASE_SYNTHESIS=1 SYNTH_DIR=$(SPARE_DRY)/base \
	    SYNTH_SOURCES="$(addprefix $(SPARE_DRY)/,$(SYNTH_SOURCES))" $@
endif

$(SPARE_DRY)/patch.tsv: $(SPARE_DRY)/base/$(TOP).v $(NETLIST) scripts/eco_cones.py $(TECH)
	$(PYTHON_EXE) scripts/eco_cones.py $(TECH_DIR)/lef.txt $(SPARE_DRY)/base/$(TOP).v $(NETLIST) $@ > $(SPARE_DRY)/cones.log

spare-dry-run: $(SPARE_DRY)/patch.tsv $(LAYOUT)/place.def scripts/spare_dry_run.py
	@for reach in $(SPARE_REACH) $$(( $(SPARE_REACH) * 2 )); do \
	    $(PYTHON_EXE) scripts/spare_dry_run.py $(SPARE_DRY)/patch.tsv $(SPARE_DRY)/base/$(TOP).v $(LAYOUT)/place.def \
	        --reach $$reach | tee $(SPARE_DRY)/dry_run_$$reach.txt || exit 1; done

# spare flops, which the equivalence job leaves out of the layout's netlist
export EQUIV_SPARE_FLOPS := spare_[0-9]+_SDFH

# the final layout with every spare cell marked
.PHONY: spare-picture
spare-picture: $(LAYOUT)/final_spares.png

$(LAYOUT)/final_spares.png: $(LAYOUT)/final.def scripts/spare_picture.tcl scripts/png_mark.py
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/spare_picture.tcl 2>&1 | \
	    tee $(LAYOUT)/spare_picture.log
	$(PYTHON_EXE) scripts/png_mark.py --def $(LAYOUT)/final.def --picture $(LAYOUT)/final_spares_plain.png --out $@ \
	    --pattern 'spare_*'
