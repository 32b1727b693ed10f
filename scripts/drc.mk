DRC_JOBS ?= 2
DRC_PARALLEL ?= 3
DRC_MAX_SEEDS ?= 60
DRC_WINDOWS_DIR = $(BUILD)/drc_windows

.PHONY: drc-windows drc-windows-bad

# further draws of the sign-off DRC check until every window has been drawn
# Each draw is a whole run of the command in its own folder. The folder is cleared first, so that the
# union belongs to the layout as it stands.
drc-windows:
	@test -f $(LAYOUT)/final.gds || { echo "drc-windows: no $(LAYOUT)/final.gds"; exit 1; }
	@rm -rf $(DRC_WINDOWS_DIR) && mkdir -p $(DRC_WINDOWS_DIR)
	@seed=1; status=3; \
	while test $$status -eq 3 -a $$seed -le $(DRC_MAX_SEEDS); do \
	    last=$$((seed + $(DRC_PARALLEL) - 1)); test $$last -le $(DRC_MAX_SEEDS) || last=$(DRC_MAX_SEEDS); \
	    echo "drc-windows: seeds $$seed to $$last from $$(date -u +%T)"; \
	    for run in $$(seq $$seed $$last); do \
	        signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only drc --seed $$run --out $(DRC_WINDOWS_DIR)/seed_$$run \
	            -j $(DRC_JOBS) > $(DRC_WINDOWS_DIR)/seed_$$run.log 2>&1 & \
	    done; \
	    wait; seed=$$((last + 1)); \
	    $(PYTHON_EXE) scripts/drc_windows.py --covered $(DRC_WINDOWS_DIR); status=$$?; \
	done; \
	test $$status -ne 3 || echo "drc-windows: stopped after seed $(DRC_MAX_SEEDS)"
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_DIR)

# a draw whose log ends in no verdict, with the clips of seed 1
drc-windows-bad:
	@test -f $(DRC_WINDOWS_DIR)/seed_1/report.json || { echo "drc-windows-bad: run make drc-windows first"; exit 1; }
	@rm -rf $(DRC_WINDOWS_DIR)_bad && mkdir -p $(DRC_WINDOWS_DIR)_bad/seed_1
	@ln -s $(abspath $(DRC_WINDOWS_DIR))/seed_1/drc $(DRC_WINDOWS_DIR)_bad/seed_1/drc
	@cp $(DRC_WINDOWS_DIR)/seed_1/report.json $(DRC_WINDOWS_DIR)_bad/seed_1/
	@grep -v '^SIGNOFF ' $(DRC_WINDOWS_DIR)/seed_1.log > $(DRC_WINDOWS_DIR)_bad/seed_1.log
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_DIR)_bad; status=$$?; \
	test $$status -eq 2 || { echo "drc-windows-bad: the reader ended with $$status"; exit 1; }
