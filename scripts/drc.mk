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

# The draw never reaches windows with few or no cells, such as those over the memories. The flow's deck
# then runs on each window that no run drew, and markers in rules that the runs judged fail the check.
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_REST_JOBS ?= 8
DRC_REST_DIR = $(BUILD)/drc_rest
DRC_RUN ?= $(BUILD)/signoff/hohoe_ptw $(BUILD)/signoff.log
# One run draws too few windows to meet every rule that the check leaves unjudged, so the rules of the
# seeds' runs on the release layout are added (make drc-unjudged-rules writes them).
DRC_UNJUDGED = scripts/drc_unjudged_rules.txt
# a window over a memory, clear of M1 to M4
DRC_BAD_WINDOW ?= c05r09

.PHONY: drc-rest drc-rest-bad drc-windows-rest drc-unjudged-rules

# the rules that the seeds' runs left unjudged
drc-unjudged-rules:
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_DIR) --rules $(DRC_UNJUDGED) > $(DRC_WINDOWS_DIR)/rules.log; \
	status=$$?; tail -1 $(DRC_WINDOWS_DIR)/rules.log; test $$status -ne 2

# the windows that the last whole sign-off run did not draw
drc-rest:
	@test -f $(LAYOUT)/final.gds || { echo "drc-rest: no $(LAYOUT)/final.gds"; exit 1; }
	@rm -rf $(DRC_REST_DIR) && mkdir -p $(DRC_REST_DIR)
	@$(PYTHON_EXE) scripts/drc_windows.py --run $(DRC_RUN) --drawn $(DRC_REST_DIR)/drawn.json \
	    > $(DRC_REST_DIR)/draws.log; status=$$?; tail -1 $(DRC_REST_DIR)/draws.log; test $$status -ne 2
	$(PYTHON_EXE) scripts/drc_rest.py --drawn $(DRC_REST_DIR)/drawn.json --gds $(LAYOUT)/final.gds --deck $(DRC_DECK) \
	    --unjudged $(DRC_UNJUDGED) --out $(DRC_REST_DIR)/windows --jobs $(DRC_REST_JOBS) 2>&1 | tee $(DRC_REST_DIR)/check.log

# the windows that no seed of make drc-windows drew
drc-windows-rest:
	@rm -rf $(DRC_WINDOWS_DIR)_rest && mkdir -p $(DRC_WINDOWS_DIR)_rest
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_DIR) --drawn $(DRC_WINDOWS_DIR)_rest/drawn.json \
	    > $(DRC_WINDOWS_DIR)_rest/draws.log; status=$$?; tail -1 $(DRC_WINDOWS_DIR)_rest/draws.log; test $$status -ne 2
	$(PYTHON_EXE) scripts/drc_rest.py --drawn $(DRC_WINDOWS_DIR)_rest/drawn.json --gds $(LAYOUT)/final.gds \
	    --deck $(DRC_DECK) --unjudged $(DRC_UNJUDGED) --out $(DRC_WINDOWS_DIR)_rest/windows --jobs $(DRC_REST_JOBS) 2>&1 \
	    | tee $(DRC_WINDOWS_DIR)_rest/check.log

# a 10 nm M2 wire over a memory must fail there, in M2 rules alone
drc-rest-bad:
	@test -f $(DRC_REST_DIR)/drawn.json || { echo "drc-rest-bad: run make drc-rest first"; exit 1; }
	@rm -rf $(DRC_REST_DIR)_bad && mkdir -p $(DRC_REST_DIR)_bad
	@box=$$($(PYTHON_EXE) -c 'import json, sys; sys.path.insert(0, "scripts"); import drc_rest; \
	    print(*drc_rest.window_box(json.load(open("$(DRC_REST_DIR)/drawn.json")), "$(DRC_BAD_WINDOW)"))') && \
	$(PYTHON_EXE) tests/cases/gds_narrow_wire.py $(LAYOUT)/final.gds $$box $(DRC_REST_DIR)_bad/final.gds
	@$(PYTHON_EXE) scripts/drc_rest.py --drawn $(DRC_REST_DIR)/drawn.json --gds $(DRC_REST_DIR)_bad/final.gds \
	    --deck $(DRC_DECK) --unjudged $(DRC_UNJUDGED) --out $(DRC_REST_DIR)_bad/windows --windows $(DRC_BAD_WINDOW) > $(DRC_REST_DIR)_bad/check.log 2>&1; \
	status=$$?; grep -E '^(judged|drc_rest: FAIL)' $(DRC_REST_DIR)_bad/check.log; \
	test $$status -eq 1 || { echo "drc-rest-bad: the check ended with $$status, see $(DRC_REST_DIR)_bad/check.log"; exit 1; }; \
	grep -q '^judged: $(DRC_BAD_WINDOW) M2\.W\.1 ' $(DRC_REST_DIR)_bad/check.log || \
	    { echo "drc-rest-bad: no M2.W.1 marker in $(DRC_BAD_WINDOW)"; exit 1; }; \
	! grep '^judged: ' $(DRC_REST_DIR)_bad/check.log | grep -v '^judged: $(DRC_BAD_WINDOW) M2\.' || \
	    { echo "drc-rest-bad: failed for another reason"; exit 1; }; \
	echo "drc-rest-bad: the check failed on the narrow M2 wire in $(DRC_BAD_WINDOW) alone, as it must"
