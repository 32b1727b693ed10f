LATCHUP_DIR = $(BUILD)/latchup
LATCHUP_TIMEOUT ?= 3600
# a corner of the south band beside the walk cache, with 483 tap cells in the release layout
LATCHUP_BAD_BOX ?= 0 0 70 66
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
LATCHUP_DECK_WINDOW ?= c11r02
LATCHUP_DECK_HALO ?= 1
# The deck asks for 8 threads, so it is held to 4 cores.
LATCHUP_DECK_CPUS ?= 0-3

.PHONY: drc-latchup drc-latchup-bad drc-latchup-deck

# ACTIVE.LUP.1 over the whole die, in the deck's form and as a distance to the nearest tap
drc-latchup:
	@test -f $(LAYOUT)/final.gds || { echo "drc-latchup: no $(LAYOUT)/final.gds"; exit 1; }
	@rm -rf $(LATCHUP_DIR)/die && mkdir -p $(LATCHUP_DIR)/die
	$(PYTHON_EXE) scripts/drc_latchup.py --gds $(LAYOUT)/final.gds --out $(LATCHUP_DIR)/die \
	    --timeout $(LATCHUP_TIMEOUT) 2>&1 | tee $(LATCHUP_DIR)/die/check.log

# the layout without the tap cells of one box must fail there, and nowhere else
drc-latchup-bad:
	@test -f $(LAYOUT)/final.gds || { echo "drc-latchup-bad: no $(LAYOUT)/final.gds"; exit 1; }
	@rm -rf $(LATCHUP_DIR)/bad && mkdir -p $(LATCHUP_DIR)/bad
	@$(PYTHON_EXE) tests/cases/gds_no_taps.py $(LAYOUT)/final.gds $(LATCHUP_BAD_BOX) $(LATCHUP_DIR)/bad/final.gds
	@$(PYTHON_EXE) scripts/drc_latchup.py --gds $(LATCHUP_DIR)/bad/final.gds --out $(LATCHUP_DIR)/bad/check \
	    --timeout $(LATCHUP_TIMEOUT) > $(LATCHUP_DIR)/bad/check.log 2>&1; \
	status=$$?; grep -E '^(markers|farthest|drc_latchup: )' $(LATCHUP_DIR)/bad/check.log; \
	test $$status -eq 1 || { echo "drc-latchup-bad: the check ended with $$status, see $(LATCHUP_DIR)/bad/check.log"; exit 1; }; \
	set -- $(LATCHUP_BAD_BOX); \
	awk -v left=$$1 -v bottom=$$2 -v right=$$3 -v top=$$4 ' \
	    /^#/ { next } \
	    { x = ($$4 + $$6) / 2; y = ($$5 + $$7) / 2; if (x >= left && x <= right && y >= bottom && y <= top) inside++; else outside++ } \
	    END { printf "drc-latchup-bad: %d markers inside the box, %d outside\n", inside, outside; exit !(inside > 0 && outside == 0) }' \
	    $(LATCHUP_DIR)/bad/check/markers.txt || { echo "drc-latchup-bad: the markers do not lie in the box alone"; exit 1; }; \
	echo "drc-latchup-bad: the check failed inside ($(LATCHUP_BAD_BOX)) um alone, as it must"

# The deck and the deck's form of the check on one clip. The deck's form must cover exactly the deck's
# markers, so the check ends in 0 or 1 here and never in 2.
drc-latchup-deck:
	@test -f $(LAYOUT)/final.gds || { echo "drc-latchup-deck: no $(LAYOUT)/final.gds"; exit 1; }
	@rm -rf $(LATCHUP_DIR)/deck && mkdir -p $(LATCHUP_DIR)/deck
	@$(PYTHON_EXE) scripts/drc_latchup.py --gds $(LAYOUT)/final.gds --window $(LATCHUP_DECK_WINDOW) \
	    --halo $(LATCHUP_DECK_HALO) --write-clip $(LATCHUP_DIR)/deck/clip.gds --out $(LATCHUP_DIR)/deck/clip \
	    > $(LATCHUP_DIR)/deck/clip.log 2>&1; test $$? -ne 2 || { tail -1 $(LATCHUP_DIR)/deck/clip.log; exit 1; }
	@start=$$(date +%s); \
	timeout $(LATCHUP_TIMEOUT) taskset -c $(LATCHUP_DECK_CPUS) klayout -b -r $(DRC_DECK) \
	    -rd in_gds=$(abspath $(LATCHUP_DIR))/deck/clip.gds -rd report_file=$(abspath $(LATCHUP_DIR))/deck/deck.lyrdb \
	    > $(LATCHUP_DIR)/deck/deck.log 2>&1; status=$$?; \
	echo "drc-latchup-deck: the deck ended with $$status after $$(( $$(date +%s) - start )) s on $(LATCHUP_DECK_WINDOW) and $(LATCHUP_DECK_HALO) um around it"; \
	test $$status -eq 0 -a -f $(LATCHUP_DIR)/deck/deck.lyrdb || { echo "drc-latchup-deck: FAIL, see $(LATCHUP_DIR)/deck/deck.log"; exit 1; }
	@$(PYTHON_EXE) scripts/drc_latchup.py --gds $(LATCHUP_DIR)/deck/clip.gds --out $(LATCHUP_DIR)/deck/compare \
	    --deck-report $(LATCHUP_DIR)/deck/deck.lyrdb > $(LATCHUP_DIR)/deck/compare.log 2>&1; \
	status=$$?; grep -E '^(deck|drc_latchup): ' $(LATCHUP_DIR)/deck/compare.log; \
	test $$status -ne 2 && grep -q '^deck: ' $(LATCHUP_DIR)/deck/compare.log || \
	    { echo "drc-latchup-deck: FAIL, see $(LATCHUP_DIR)/deck/compare.log"; exit 1; }; \
	echo "drc-latchup-deck: the deck's form agrees with the deck on $(LATCHUP_DECK_WINDOW)"
