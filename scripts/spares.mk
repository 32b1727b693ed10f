$(LAYOUT)/place.inputs: flow/spares.tcl

.PHONY: spare-check spare-check-bad spare-stages spare-dry-run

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
