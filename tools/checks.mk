CHECKS_DIR ?= build/checks
CHECKS_LEF_LIST ?= $(TECH_DIR)/lef.txt
CHECKS_TIMEOUT_S ?= 1200

# zero-delay cells from an unknown start
# RVT cells take the kit's models and LVT and SLVT cells models from their Liberty. Their clock gates,
# which the Liberty models leave out, have models of their own.
CHECKS_CELLS = -nospecify -v $(abspath $(SIM_DIR)/cells.v) -v $(abspath sim/clock_gates.v) \
    $(addprefix -v ,$(KIT_MODELS)) $(abspath $(SIM_MODELS))

# checks_simulation FOLDER NETLIST BENCH
checks_simulation = mkdir -p $(1) && cd $(1) && $(SIM) $(CHECKS_CELLS) $(abspath $(2)) $(abspath scripts/$(3).sv) --top $(3)

.PHONY: scan-shift-sim four-state-sim scan-shift-sim-bad four-state-sim-bad

scan_shift = $(PYTHON_EXE) scripts/scan_shift_sim --netlist $(1) --lef-list $(CHECKS_LEF_LIST) \
    --stitch-report $(CHECKS_DIR)/layout/$(CHECKS_STITCH) --log $(2)/run.log --timeout $(CHECKS_TIMEOUT_S) \
    --simulator '$(call checks_simulation,$(2),$(1),scan_shift_tb)'

# +core_first releases the core reset before the cfg reset has acted
CHECKS_FOUR_STATE_ARGS ?=

four_state = $(PYTHON_EXE) scripts/four_state_sim --log $(2)/run.log --timeout $(CHECKS_TIMEOUT_S) \
    --simulator '$(call checks_simulation,$(2),$(1),four_state_tb) $(CHECKS_FOUR_STATE_ARGS)'

scan-shift-sim: $(CHECKS_DIR)/layout/run.txt $(SIM_DIR)/cells.v $(TECH_DIR)/tech.tcl
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@$(call scan_shift,$(CHECKS_DIR)/layout/final.v,$(CHECKS_DIR)/scan_shift)

four-state-sim: $(CHECKS_DIR)/layout/run.txt $(SIM_DIR)/cells.v
	@mkdir -p $(CHECKS_DIR)/four_state
	@$(call four_state,$(CHECKS_DIR)/layout/final.v,$(CHECKS_DIR)/four_state)

scan-shift-sim-bad: $(CHECKS_DIR)/bad/scan_chain_cut.v $(SIM_DIR)/cells.v $(TECH_DIR)/tech.tcl
	$(call expect_failure,scan_shift_sim,$(call scan_shift,$<,$(CHECKS_DIR)/bad/scan_shift))

four-state-sim-bad: $(CHECKS_DIR)/bad/control_output_x.v $(SIM_DIR)/cells.v
	$(call expect_failure,four_state_sim,$(call four_state,$<,$(CHECKS_DIR)/bad/four_state))
