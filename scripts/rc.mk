RC_DIR ?= $(BUILD)/rc
RC_TABLE ?= flow/tech/rc_table.csv
RC_ROUTED ?= $(LAYOUT)/detail_route.odb
MARGIN_ROUTED ?= $(LAYOUT)/final.odb
RC_ENDPOINTS ?= 200
RC_RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
STAGE_MARGINS ?= flow/stage_margins.tcl
GR_LENGTHS ?= flow/gr_length_table.csv
RC_GLOBAL_ROUTED ?= $(LAYOUT)/global_route.odb
RC_KIT_DIR = $(FLOW_HOME)/platforms/asap7
RC_LEFS = $(RC_KIT_DIR)/lef/asap7_tech_1x_201209.lef

# the three stages repair with their margins, and global route with its length correction
$(LAYOUT)/place.inputs $(LAYOUT)/cts.inputs $(LAYOUT)/global_route.inputs: $(STAGE_MARGINS) scripts/stage_margin.tcl
$(LAYOUT)/global_route.inputs: $(GR_LENGTHS) scripts/rc_gr_correction.tcl

.PHONY: rc-table rc-check rc-check-bad stage-margins margin-check margin-check-bad

# extraction of a routed database and its worst endpoints
# It builds nothing and runs again whenever the database or the set-up is newer than its last result.
define rc_extract
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@test -f $(1) || { echo "rc: no $(1)"; exit 1; }
	@test -f $(TECH) || { echo "rc: no $(TECH)"; exit 1; }
	@mkdir -p $(2)
	@if test $(2)/routed.spef -nt $(1) -a $(2)/routed.spef -nt $(TECH) -a $(2)/routed.spef -nt scripts/rc_extract.tcl; then \
	    echo "rc: extraction of $(1) is up to date"; \
	else \
	    rm -f $(2)/routed.spef; \
	    echo "RC_ROUTED=$(1) RC_OUT=$(2) $(PNR) scripts/rc_extract.tcl"; \
	    RC_ROUTED=$(1) RC_OUT=$(2) RC_ENDPOINTS=$(RC_ENDPOINTS) $(PNR) scripts/rc_extract.tcl > $(2)/extract.log 2>&1 || \
	        { tail -5 $(2)/extract.log; rm -f $(2)/routed.spef; exit 1; }; \
	fi
	@grep '^rc_extract:' $(2)/extract.log
endef

# slack of the listed endpoints at the end of a stage, with $(3) the added uncertainty, $(4) the clock gate
# advances that placement times with and $(5) a suffix of the output's name
define stage_slack
	@mkdir -p $(RC_DIR)/stages
	STAGE=$(1) STAGE_DB=$(LAYOUT)/$(1).odb STAGE_ENDPOINTS=$(2)/endpoints.tsv STAGE_MARGIN=$(3) STAGE_ADVANCES=$(4) \
	    STAGE_OUT=$(RC_DIR)/stages/$(1)_$(3)$(5).tsv $(PNR) scripts/stage_slack.tcl > $(RC_DIR)/stages/$(1)_$(3)$(5).log 2>&1 || \
	    { tail -5 $(RC_DIR)/stages/$(1)_$(3)$(5).log; exit 1; }
	@grep '^stage_slack:' $(RC_DIR)/stages/$(1)_$(3)$(5).log
endef

# the same on the final layout's cells, timed as the stage times them
define stage_slack_final
	@mkdir -p $(RC_DIR)/stages
	STAGE=$(1) STAGE_DB=$(MARGIN_ROUTED) STAGE_ROUTE_AGAIN=1 STAGE_ENDPOINTS=$(2)/endpoints.tsv STAGE_MARGIN=$(3) \
	    STAGE_ADVANCES=$(4) STAGE_OUT=$(RC_DIR)/stages/$(1)_$(3)_final.tsv $(PNR) scripts/stage_slack.tcl \
	    > $(RC_DIR)/stages/$(1)_$(3)_final.log 2>&1 || { tail -5 $(RC_DIR)/stages/$(1)_$(3)_final.log; exit 1; }
	@grep '^stage_slack:' $(RC_DIR)/stages/$(1)_$(3)_final.log
endef

margin_of = $(shell sed -n 's/^set stage_margins($(1)) \([0-9.]*\)$$/\1/p' $(STAGE_MARGINS))

.PHONY: rc-extract-routed rc-extract-final
rc-extract-routed:
	$(call rc_extract,$(RC_ROUTED),$(RC_DIR)/routed)

rc-extract-final:
	$(call rc_extract,$(MARGIN_ROUTED),$(RC_DIR)/final)

# committed RC table, fitted to this build's routed layout and the earlier extractions in RC_TABLE_POOL
# RC_TABLE_COMBINE=centre fits each layout alone and sets every value at the centre of the fits, where
# its largest distance to any of them is least. RC_TABLE_PART=signal keeps the table's clock rows.
# RC_TABLE_RUN names the pool in the table's header.
RC_TABLE_POOL ?=
RC_TABLE_COMBINE ?= pool
RC_TABLE_PART ?= all
RC_TABLE_RUN ?= $(notdir $(RC_ROUTED)) of $(RC_RUN)
rc-table: rc-extract-routed
	$(PYTHON_EXE) scripts/rc_fit.py table --layout $(RC_DIR)/routed/routed.def $(RC_DIR)/routed/routed.spef \
	    $(foreach folder,$(RC_TABLE_POOL),--layout $(folder)/routed.def $(folder)/routed.spef) --lef $(RC_LEFS) \
	    --rules $(RC_KIT_DIR)/rcx_patterns.rules --set-rc $(RC_KIT_DIR)/setRC.tcl --combine $(RC_TABLE_COMBINE) --part $(RC_TABLE_PART) \
	    --run "$(RC_TABLE_RUN)" --output $(RC_TABLE)

# each layer's own fit on several builds side by side, and the tables named against every one
# RC_SPREAD takes NAME=FOLDER words, each folder an extraction (rc/final of a build after
# make rc-extract-final), and RC_SPREAD_TABLES takes LABEL=CSV words. RC_SPREAD_NEIGHBOURS=1 adds each
# layer's share of signal wire with another wire on a track beside it, about a minute a build.
RC_SPREAD ?=
RC_SPREAD_TABLES ?= committed=$(RC_TABLE)
RC_SPREAD_NEIGHBOURS ?=
.PHONY: rc-spread
rc-spread:
	@test -n "$(RC_SPREAD)" || { echo "rc-spread: RC_SPREAD names no build"; exit 1; }
	$(PYTHON_EXE) scripts/rc_fit.py spread --lef $(RC_LEFS) \
	    $(foreach build,$(RC_SPREAD),--build $(firstword $(subst =, ,$(build))) \
	        $(lastword $(subst =, ,$(build)))/routed.def $(lastword $(subst =, ,$(build)))/routed.spef) \
	    $(foreach table,$(RC_SPREAD_TABLES),--table $(subst =, ,$(table))) $(if $(RC_SPREAD_NEIGHBOURS),--neighbours)

# synthesis's own layer values, a copy of the committed table as it stands
# Synthesis keeps them when the table is refitted, so that a refit does not change the netlist.
RC_SYNTHESIS ?= flow/tech/rc_synthesis.csv
.PHONY: rc-synthesis-set
rc-synthesis-set:
	@test -f $(RC_TABLE) || { echo "rc: no $(RC_TABLE)"; exit 1; }
	{ echo "# copied by make rc-synthesis-set from $(RC_TABLE) of $(RC_RUN), for synthesis alone; do not edit"; \
	  cat $(RC_TABLE); } > $(RC_SYNTHESIS)

# the build's layer values against a fresh fit, then global-route slack against extracted slack
rc-check: rc-extract-routed
	@status=0; \
	$(PYTHON_EXE) scripts/rc_fit.py check --layout $(RC_DIR)/routed/routed.def $(RC_DIR)/routed/routed.spef --lef $(RC_LEFS) \
	    --table $(TECH_DIR)/rc.csv || status=1; \
	$(MAKE) --no-print-directory rc-gr-slack || status=1; \
	test $$status -eq 0

.PHONY: rc-gr-slack
rc-gr-slack: rc-extract-routed
	$(call stage_slack,global_route,$(RC_DIR)/routed,0,,_routed)
	$(PYTHON_EXE) scripts/stage_margins.py correlate --extracted $(RC_DIR)/routed/endpoints.tsv \
	    --stage global_route=$(RC_DIR)/stages/global_route_0_routed.tsv

# each layer's length in the global-route estimate, for the length correction
.PHONY: rc-gr-estimates
rc-gr-estimates:
	@test -f $(RC_GLOBAL_ROUTED) || { echo "rc: no $(RC_GLOBAL_ROUTED)"; exit 1; }
	@mkdir -p $(RC_DIR)/gr_lengths
	RC_GLOBAL_ROUTED=$(RC_GLOBAL_ROUTED) RC_OUT=$(RC_DIR)/gr_lengths $(PNR) scripts/rc_gr_lengths.tcl \
	    > $(RC_DIR)/gr_lengths/estimate.log 2>&1 || { tail -5 $(RC_DIR)/gr_lengths/estimate.log; exit 1; }

# committed length correction, routed length over estimated length by layer, signal and clock nets
# RC_POOL names the rc folders of earlier builds, each after make rc-gr-lengths or rc-load-split there,
# whose lengths and path nets are summed with this build's. RC_POOL_RUN names them in the table's header.
RC_POOL ?=
RC_POOL_RUN ?=
.PHONY: rc-gr-lengths
rc-gr-lengths: rc-extract-routed rc-gr-estimates
	$(PYTHON_EXE) scripts/rc_gr_lengths.py --estimates $(RC_DIR)/gr_lengths --layout $(RC_DIR)/routed/routed.def \
	    $(foreach folder,$(RC_POOL),--estimates $(folder)/gr_lengths --layout $(folder)/routed/routed.def) \
	    --lef $(RC_LEFS) --run "$(notdir $(RC_GLOBAL_ROUTED)) and $(notdir $(RC_ROUTED)) of $(RC_RUN)$(if $(RC_POOL_RUN), and $(RC_POOL_RUN))" \
	    --output $(GR_LENGTHS)

# clock rows and clock factors of the committed tables, signal rows kept
.PHONY: rc-clock-tables
rc-clock-tables: rc-extract-routed rc-gr-estimates
	$(PYTHON_EXE) scripts/rc_fit.py table --part clock --layout $(RC_DIR)/routed/routed.def $(RC_DIR)/routed/routed.spef \
	    --lef $(RC_LEFS) --rules $(RC_KIT_DIR)/rcx_patterns.rules --set-rc $(RC_KIT_DIR)/setRC.tcl \
	    --run "$(notdir $(RC_ROUTED)) of $(RC_RUN)" --output $(RC_TABLE)
	$(PYTHON_EXE) scripts/rc_gr_lengths.py --part clock --estimates $(RC_DIR)/gr_lengths \
	    --layout $(RC_DIR)/routed/routed.def --lef $(RC_LEFS) \
	    --run "$(notdir $(RC_GLOBAL_ROUTED)) and $(notdir $(RC_ROUTED)) of $(RC_RUN)" --output $(GR_LENGTHS)

# the layer values against a fresh fit on the released layout, each with its routed signal length
.PHONY: rc-layers-final
rc-layers-final: rc-extract-final
	$(PYTHON_EXE) scripts/rc_fit.py check --layout $(RC_DIR)/final/routed.def $(RC_DIR)/final/routed.spef --lef $(RC_LEFS) \
	    --table $(TECH_DIR)/rc.csv

# a table with every capacitance 20% high must fail the layer comparison
rc-check-bad: rc-extract-routed
	@mkdir -p $(RC_DIR)/bad
	$(PYTHON_EXE) tests/cases/rc_table_scaled.py $(TECH_DIR)/rc.csv $(RC_DIR)/bad/rc_table.csv 1.2
	@$(PYTHON_EXE) scripts/rc_fit.py check --layout $(RC_DIR)/routed/routed.def $(RC_DIR)/routed/routed.spef --lef $(RC_LEFS) \
	    --table $(RC_DIR)/bad/rc_table.csv > $(RC_DIR)/bad/rc_check.log 2>&1; status=$$?; \
	grep '^rc_fit: \(PASS\|FAIL\)' $(RC_DIR)/bad/rc_check.log; \
	test $$status -ne 0 && grep -Eq '^rc_fit: FAIL, [0-9]+ figures outside 5%: M2 C fF/um \+[0-9.]+%' $(RC_DIR)/bad/rc_check.log

# clock arrival at each clock gate against the registers, on the extracted final layout
# GATE_POOL names the clock_gates.tsv of earlier builds, kept by margin-keep, and each gate takes its
# largest advance over them and this build.
GATE_POOL ?=
.PHONY: rc-clock-gates
rc-clock-gates: rc-extract-final
	STAGE_DB=$(MARGIN_ROUTED) STAGE_SPEF=$(RC_DIR)/final/routed.spef STAGE_OUT=$(RC_DIR)/final/clock_gates.tsv \
	    $(PNR) scripts/stage_clock_gates.tcl > $(RC_DIR)/final/clock_gates.log 2>&1 || \
	    { tail -5 $(RC_DIR)/final/clock_gates.log; exit 1; }
	@grep '^stage_clock_gates:' $(RC_DIR)/final/clock_gates.log
	$(PYTHON_EXE) scripts/stage_margins.py advance --gates $(RC_DIR)/final/clock_gates.tsv \
	    $(foreach file,$(GATE_POOL),--gates $(file)) --output $(RC_DIR)/final/clock_gates.tcl

# committed margin table and clock model, from each stage's own database against the final layout's
# extraction
# The cells that later stages add or resize are part of each stage's shift, since the table is judged
# on the stages' own databases. stage-shift splits them out.
stage-margins: rc-clock-gates
	$(call stage_slack,place,$(RC_DIR)/final,0,$(RC_DIR)/final/clock_gates.tcl)
	$(call stage_slack,cts,$(RC_DIR)/final,0)
	$(call stage_slack,global_route,$(RC_DIR)/final,0)
	$(PYTHON_EXE) scripts/stage_margins.py table --extracted $(RC_DIR)/final/endpoints.tsv \
	    --stage place=$(RC_DIR)/stages/place_0.tsv --stage cts=$(RC_DIR)/stages/cts_0.tsv \
	    --stage global_route=$(RC_DIR)/stages/global_route_0.tsv --run "$(notdir $(MARGIN_ROUTED)) of $(RC_RUN)" \
	    --gates $(RC_DIR)/final/clock_gates.tsv $(foreach file,$(GATE_POOL),--gates $(file)) \
	    $(foreach build,$(MARGIN_POOL),--pool "$(build)") --output $(STAGE_MARGINS)

# hold allowance of each input port, from its own capture registers on the final layout
# Placement pads each input port on its own net to the hold target plus this allowance. The classes name
# the ports in placement's report and give the allowance of a port that has none of its own.
# HOLD_POOL names the port_hold.tsv of earlier builds as NAME=FILE, and each port takes the mean of its
# allowance over them and this build.
HOLD_ALLOWANCE ?= flow/hold_allowance.tcl
HOLD_POOL ?=
HOLD_CLASSES ?= l1=l1_* axi=axi_* bus=bus_in* register=reg_* scan=scan_in*
$(LAYOUT)/place.inputs $(LAYOUT)/cts.inputs $(LAYOUT)/global_route.inputs: $(HOLD_ALLOWANCE)
.PHONY: hold-allowance
hold-allowance: rc-extract-final
	HOLD_DB=$(MARGIN_ROUTED) HOLD_SPEF=$(RC_DIR)/final/routed.spef HOLD_OUT=$(RC_DIR)/final/port_hold.tsv \
	    $(PNR) scripts/port_hold.tcl > $(RC_DIR)/final/port_hold.log 2>&1 || { tail -5 $(RC_DIR)/final/port_hold.log; exit 1; }
	@grep '^port_hold:' $(RC_DIR)/final/port_hold.log
	$(PYTHON_EXE) scripts/port_hold.py $(RC_DIR)/final/port_hold.tsv $(foreach class,$(HOLD_CLASSES),--class '$(class)') \
	    $(foreach build,$(HOLD_POOL),--pool '$(build)') --run "$(notdir $(MARGIN_ROUTED)) of $(RC_RUN)" --output $(HOLD_ALLOWANCE)

# hold-path tables of the layouts behind the committed allowances
# hold-keep keeps this build's table in flow/hold_pool, and hold-allowance-tables writes the allowances
# again from the kept tables alone, HOLD_TABLE_RUN in the place of this build.
HOLD_TABLES := flow/hold_pool
HOLD_TABLE_RUN ?= ba013fa
HOLD_TABLE_POOL ?= 7fb4c48 bec27f6 6764034 c99c09b 98fea63 ff16991 62c4b93 6903a14 00a216d 9e87fe0
.PHONY: hold-keep hold-allowance-tables
hold-keep:
	@test -f $(RC_DIR)/final/port_hold.tsv || { echo "hold-keep: no $(RC_DIR)/final/port_hold.tsv, run make hold-allowance first"; exit 1; }
	@mkdir -p $(HOLD_TABLES)
	{ echo "# generated by make hold-allowance on final.odb of $(RC_RUN) (final.def sha256 $$(sha256sum $(LAYOUT)/final.def | cut -c1-8)), kept by make hold-keep; do not edit"; \
	  cat $(RC_DIR)/final/port_hold.tsv; } > $(HOLD_TABLES)/$(RC_RUN).tsv

hold-allowance-tables:
	$(PYTHON_EXE) scripts/port_hold.py $(HOLD_TABLES)/$(HOLD_TABLE_RUN).tsv $(foreach class,$(HOLD_CLASSES),--class '$(class)') \
	    $(foreach build,$(HOLD_TABLE_POOL),--pool '$(build)=$(HOLD_TABLES)/$(build).tsv') --run "final.odb of $(HOLD_TABLE_RUN)" \
	    --output $(HOLD_ALLOWANCE)

# hold slack of every input port at ss, tt and ff in both modes, on the extracted final layout
# ss and ff are timed in one session, as the layout stages time them, since the reference register of the
# input delays depends on the corners of the session. tt gets a session of its own.
PORT_SLACK_DIR ?= $(RC_DIR)/final/port_slack
PORT_MARGIN = $(shell sed -n 's/^set eco(port_hold_margin) \([0-9.]*\)$$/\1/p' flow/settings.tcl)
PORT_BAND ?= 10

# port_slack DATABASE FOLDER MODES SPEF: one session a mode and corner set, then the table and the verdict
define port_slack
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@test -f $(1) || { echo "port_slack: no $(1)"; exit 1; }
	@test -n "$(PORT_MARGIN)" || { echo "port_slack: no eco(port_hold_margin) in flow/settings.tcl"; exit 1; }
	@mkdir -p $(2)
	@for mode in $(3); do for corners in "ss ff" tt; do \
	    part=$${mode}_$$(echo $$corners | tr ' ' _); \
	    PORT_DB=$(1) PORT_SPEF=$(4) PORT_SDC=constraints/$$mode.sdc PORT_MODE=$$mode PORT_CLASSES="$(HOLD_CLASSES)" \
	        PORT_CORNERS="$$corners" PORT_OUT=$(2)/$$part.tsv $(PNR) scripts/port_slack.tcl > $(2)/$$part.log 2>&1 || \
	        { tail -5 $(2)/$$part.log; exit 1; }; \
	    grep '^port_slack:' $(2)/$$part.log; done; done
	$(PYTHON_EXE) scripts/port_slack.py $(foreach mode,$(3),$(2)/$(mode)_ss_ff.tsv $(2)/$(mode)_tt.tsv) \
	    $(foreach class,$(HOLD_CLASSES),--class '$(class)') --modes '$(strip $(3))' \
	    --margin $(PORT_MARGIN) --band $(PORT_BAND) --refit $(LAYOUT)/reports/cts_port_refit.tsv \
	    --run "$(notdir $(1)) of $(RC_RUN)" --output $(2)/ports.tsv
endef

.PHONY: port-slack port-slack-bad
port-slack: rc-extract-final
	$(call port_slack,$(MARGIN_ROUTED),$(PORT_SLACK_DIR),func shift,$(RC_DIR)/final/routed.spef)

# the final layout without its delay cells on the port nets must fail, in functional mode
bad_port_slack = ^port_slack: FAIL, [0-9]+ ports below their [0-9.]+ ps margin
port-slack-bad: rc-extract-final
	@mkdir -p $(CHECKS_BAD)
	PORT_DB=$(MARGIN_ROUTED) PORT_OUT=$(CHECKS_BAD)/port_delays_removed.odb $(PNR) tests/cases/port_delays_removed.tcl \
	    > $(CHECKS_BAD)/port_delays_removed.log 2>&1 || { tail -5 $(CHECKS_BAD)/port_delays_removed.log; exit 1; }
	@grep '^port_delays_removed:' $(CHECKS_BAD)/port_delays_removed.log
	$(call expect_failure,port_slack,$(MAKE) --no-print-directory port-slack-bad-run)

.PHONY: port-slack-bad-run
port-slack-bad-run:
	$(call port_slack,$(CHECKS_BAD)/port_delays_removed.odb,$(CHECKS_BAD)/port_slack,func,$(RC_DIR)/final/routed.spef)

# the assertion of core_rst_n at the core ports' handshake outputs, through the synchronizer's clear pin, at
# ss and ff in both modes on the extracted final layout, against the reset's bound less the port's output delay
RESET_DIR ?= $(RC_DIR)/final/reset_ports
RESET_OUTPUTS := axi_arvalid axi_rready $(foreach port,0 1 2 3,l1_$(port)_req_ready l1_$(port)_rsp_valid)

# reset_ports DATABASE FOLDER MODES SPEF
define reset_ports
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@test -f $(1) || { echo "reset_ports: no $(1)"; exit 1; }
	@mkdir -p $(2)
	@for mode in $(3); do \
	    RESET_DB=$(1) RESET_SPEF=$(4) RESET_SDC=constraints/$$mode.sdc RESET_MODE=$$mode RESET_OUTPUTS="$(RESET_OUTPUTS)" \
	        $(PNR) scripts/reset_ports.tcl > $(2)/$$mode.log 2>&1; status=$$?; \
	    grep '^reset_ports:' $(2)/$$mode.log; \
	    grep -Eq '^reset_ports: (PASS|FAIL)' $(2)/$$mode.log || { echo "reset_ports: no verdict, see $(2)/$$mode.log"; exit 1; }; \
	    test $$status -eq 0 || exit 1; done
endef

.PHONY: reset-ports reset-ports-bad reset-ports-bad-run
reset-ports: rc-extract-final
	$(call reset_ports,$(MARGIN_ROUTED),$(RESET_DIR),func shift,$(RC_DIR)/final/routed.spef)

# the final layout with the port enable's release stage cut off its loads must fail
bad_reset_ports = ^reset_ports: FAIL, 20 of 20 port and corner pairs without a met path
reset-ports-bad: rc-extract-final
	@mkdir -p $(CHECKS_BAD)
	RESET_DB=$(MARGIN_ROUTED) RESET_OUT=$(CHECKS_BAD)/port_enable_cut.odb $(PNR) tests/cases/port_enable_cut.tcl \
	    > $(CHECKS_BAD)/port_enable_cut.log 2>&1 || { tail -5 $(CHECKS_BAD)/port_enable_cut.log; exit 1; }
	@grep '^port_enable_cut:' $(CHECKS_BAD)/port_enable_cut.log
	$(call expect_failure,reset_ports,$(MAKE) --no-print-directory reset-ports-bad-run)

reset-ports-bad-run:
	$(call reset_ports,$(CHECKS_BAD)/port_enable_cut.odb,$(CHECKS_BAD)/reset_ports,func,$(RC_DIR)/final/routed.spef)

# the worst setup paths at ss on the extracted final layout, with the delay cells on each
.PHONY: worst-paths
worst-paths: rc-extract-final
	WORST_DB=$(MARGIN_ROUTED) WORST_SPEF=$(RC_DIR)/final/routed.spef WORST_OUT=$(RC_DIR)/final/worst_paths.tsv \
	    $(PNR) scripts/worst_paths.tcl > $(RC_DIR)/final/worst_paths.log 2>&1 || { tail -5 $(RC_DIR)/final/worst_paths.log; exit 1; }
	@cat $(RC_DIR)/final/worst_paths.tsv

# this build's measurement, kept for a later margin table
# After make margin-keep MARGIN_KEEP=FOLDER, make stage-margins MARGIN_POOL="NAME=FOLDER ..." gives
# margins that cover the largest shift of every build named, and GATE_POOL=FOLDER/clock_gates.tsv the
# largest advance of each clock gate.
MARGIN_POOL ?=
.PHONY: margin-keep
margin-keep:
	@test -n "$(MARGIN_KEEP)" || { echo "margin-keep: MARGIN_KEEP names no folder"; exit 1; }
	@for file in $(RC_DIR)/final/endpoints.tsv $(foreach stage,place cts global_route,$(RC_DIR)/stages/$(stage)_0.tsv); do \
	    test -f $$file || { echo "margin-keep: no $$file; run make stage-margins first"; exit 1; }; done
	mkdir -p $(MARGIN_KEEP)
	cp $(RC_DIR)/final/endpoints.tsv $(foreach stage,place cts global_route,$(RC_DIR)/stages/$(stage)_0.tsv) $(MARGIN_KEEP)/
	cp $(RC_DIR)/final/clock_gates.tsv $(MARGIN_KEEP)/

# each stage's own database with its margin against extraction on the final layout
# The same estimate on the final layout's cells is printed after it as a diagnosis, and not judged.
margin-check: rc-extract-final
	@test -f $(STAGE_MARGINS) || { echo "margin-check: no $(STAGE_MARGINS)"; exit 1; }
	@for stage in place cts global_route; do \
	    grep -Eq "^set stage_margins\($$stage\) [0-9.]+$$" $(STAGE_MARGINS) || \
	        { echo "margin-check: $(STAGE_MARGINS) has no margin for $$stage"; exit 1; }; done
	$(call stage_slack_final,place,$(RC_DIR)/final,$(call margin_of,place),$(STAGE_MARGINS))
	$(call stage_slack_final,cts,$(RC_DIR)/final,$(call margin_of,cts))
	$(call stage_slack_final,global_route,$(RC_DIR)/final,$(call margin_of,global_route))
	@echo "margin-check: each stage's estimate on the final layout's cells, not judged"
	@$(PYTHON_EXE) scripts/stage_margins.py check --extracted $(RC_DIR)/final/endpoints.tsv \
	    --stage place=$(RC_DIR)/stages/place_$(call margin_of,place)_final.tsv \
	    --stage cts=$(RC_DIR)/stages/cts_$(call margin_of,cts)_final.tsv \
	    --stage global_route=$(RC_DIR)/stages/global_route_$(call margin_of,global_route)_final.tsv \
	    | sed 's/^stage_margins: /stage_margins, not judged: /'; true
	$(call stage_slack,place,$(RC_DIR)/final,$(call margin_of,place),$(STAGE_MARGINS))
	$(call stage_slack,cts,$(RC_DIR)/final,$(call margin_of,cts))
	$(call stage_slack,global_route,$(RC_DIR)/final,$(call margin_of,global_route))
	@echo "margin-check: each stage's own database"
	$(PYTHON_EXE) scripts/stage_margins.py check --extracted $(RC_DIR)/final/endpoints.tsv \
	    --stage place=$(RC_DIR)/stages/place_$(call margin_of,place).tsv \
	    --stage cts=$(RC_DIR)/stages/cts_$(call margin_of,cts).tsv \
	    --stage global_route=$(RC_DIR)/stages/global_route_$(call margin_of,global_route).tsv

# the table with every margin and clock gate advance at 0 must fail where a stage reads more than 20 ps
# better than extraction
margin-check-bad: rc-extract-final
	@mkdir -p $(RC_DIR)/bad
	$(PYTHON_EXE) tests/cases/stage_margins_zeroed.py $(STAGE_MARGINS) $(RC_DIR)/bad/stage_margins_zero.tcl
	@$(MAKE) --no-print-directory margin-check STAGE_MARGINS=$(RC_DIR)/bad/stage_margins_zero.tcl \
	    > $(RC_DIR)/bad/margin_check.log 2>&1; status=$$?; \
	grep '^stage_margins: \(PASS\|FAIL\)' $(RC_DIR)/bad/margin_check.log; \
	test $$status -ne 0 && grep -Eq '^stage_margins: FAIL, [0-9]+ endpoints more than 20 ps better than extraction' \
	    $(RC_DIR)/bad/margin_check.log

# each stage's shift from extraction on the worst endpoints, by clock arrival, wire and path cells
# The path cells are split into those kept, resized, added and removed after the stage. The same split
# is then made on the final layout's cells, timed as the stage times them.
.PHONY: stage-shift
stage-shift: rc-extract-final
	@mkdir -p $(RC_DIR)/shift
	STAGE_DB=$(MARGIN_ROUTED) STAGE_SPEF=$(RC_DIR)/final/routed.spef STAGE_ENDPOINTS=$(RC_DIR)/final/endpoints.tsv \
	    STAGE_PATHS=$(RC_DIR)/shift/extracted.tsv $(PNR) scripts/stage_paths_routed.tcl > $(RC_DIR)/shift/extracted.log 2>&1 || \
	    { tail -5 $(RC_DIR)/shift/extracted.log; exit 1; }
	@for stage in place cts global_route; do \
	    STAGE=$$stage STAGE_DB=$(LAYOUT)/$$stage.odb STAGE_ENDPOINTS=$(RC_DIR)/final/endpoints.tsv STAGE_MARGIN=0 \
	        STAGE_ADVANCES=$(STAGE_MARGINS) STAGE_OUT=$(RC_DIR)/shift/$${stage}_slack.tsv STAGE_PATHS=$(RC_DIR)/shift/$$stage.tsv \
	        STAGE_FROM=$(RC_DIR)/shift/extracted.tsv \
	        $(PNR) scripts/stage_slack.tcl > $(RC_DIR)/shift/$$stage.log 2>&1 || { tail -5 $(RC_DIR)/shift/$$stage.log; exit 1; }; \
	    $(PYTHON_EXE) scripts/stage_shift.py --stage $(RC_DIR)/shift/$$stage.tsv --extracted $(RC_DIR)/shift/extracted.tsv \
	        --label $$stage --output $(RC_DIR)/shift/$${stage}_shares.tsv || exit 1; \
	    STAGE=$$stage STAGE_DB=$(MARGIN_ROUTED) STAGE_ROUTE_AGAIN=1 STAGE_ENDPOINTS=$(RC_DIR)/final/endpoints.tsv \
	        STAGE_MARGIN=0 STAGE_ADVANCES=$(STAGE_MARGINS) STAGE_OUT=$(RC_DIR)/shift/$${stage}_final_slack.tsv \
	        STAGE_PATHS=$(RC_DIR)/shift/$${stage}_final.tsv STAGE_FROM=$(RC_DIR)/shift/extracted.tsv \
	        $(PNR) scripts/stage_slack.tcl > $(RC_DIR)/shift/$${stage}_final.log 2>&1 || \
	        { tail -5 $(RC_DIR)/shift/$${stage}_final.log; exit 1; }; \
	    $(PYTHON_EXE) scripts/stage_shift.py --stage $(RC_DIR)/shift/$${stage}_final.tsv \
	        --extracted $(RC_DIR)/shift/extracted.tsv --label "$$stage, on the final cells" \
	        --output $(RC_DIR)/shift/$${stage}_final_shares.tsv || exit 1; done

# load split of the worst paths' nets, global-route estimate against extraction
# It times the endpoints of the routed extraction on global_route.odb and compares with the stage slack
# of the last make rc-gr-slack. Each term is then taken out of the estimate of those nets and timed.
RC_SPLIT_DIR ?= $(RC_DIR)/load_split

.PHONY: rc-load-split
rc-load-split: rc-extract-routed
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	@test -f $(RC_GLOBAL_ROUTED) || { echo "rc: no $(RC_GLOBAL_ROUTED)"; exit 1; }
	@test -f $(RC_DIR)/stages/global_route_0_routed.tsv || { echo "rc: no global-route slack; run make rc-gr-slack first"; exit 1; }
	@rm -rf $(RC_SPLIT_DIR) && mkdir -p $(RC_SPLIT_DIR)
	RC_GLOBAL_ROUTED=$(RC_GLOBAL_ROUTED) RC_SPEF=$(RC_DIR)/routed/routed.spef RC_ENDPOINTS=$(RC_DIR)/routed/endpoints.tsv \
	    RC_GR_LENGTHS=$(GR_LENGTHS) RC_OUT=$(RC_SPLIT_DIR) $(PNR) scripts/rc_load_split.tcl > $(RC_SPLIT_DIR)/split.log 2>&1 || \
	    { tail -5 $(RC_SPLIT_DIR)/split.log; exit 1; }
	@grep '^rc_load_split:' $(RC_SPLIT_DIR)/split.log
	$(PYTHON_EXE) scripts/rc_load_split.py split --split $(RC_SPLIT_DIR) --layout $(RC_DIR)/routed/routed.def \
	    $(RC_DIR)/routed/routed.spef --lef $(RC_LEFS) --table $(TECH_DIR)/rc.csv --lengths $(GR_LENGTHS) \
	    --stage-slack $(RC_DIR)/stages/global_route_0_routed.tsv --run "$(notdir $(RC_GLOBAL_ROUTED)) and $(notdir $(RC_ROUTED)) of $(RC_RUN)" \
	    --output $(RC_SPLIT_DIR)/nets.tsv
	RC_GLOBAL_ROUTED=$(RC_GLOBAL_ROUTED) RC_SPEF=$(RC_DIR)/routed/routed.spef RC_ENDPOINTS=$(RC_DIR)/routed/endpoints.tsv \
	    RC_GR_LENGTHS=$(GR_LENGTHS) RC_OUT=$(RC_SPLIT_DIR) RC_SPLIT_VARIANTS=$(RC_SPLIT_DIR)/variants $(PNR) scripts/rc_load_split.tcl \
	    > $(RC_SPLIT_DIR)/variants.log 2>&1 || { tail -5 $(RC_SPLIT_DIR)/variants.log; exit 1; }
	@grep '^rc_load_split:' $(RC_SPLIT_DIR)/variants.log
	$(PYTHON_EXE) scripts/rc_load_split.py table --split $(RC_SPLIT_DIR) --nets $(RC_SPLIT_DIR)/nets.tsv

# a length table with every signal factor 20% high must fail the rebuild of the estimate from its probes
.PHONY: rc-load-split-bad
rc-load-split-bad:
	@test -f $(RC_SPLIT_DIR)/nets.tsv || { echo "rc: no $(RC_SPLIT_DIR)/nets.tsv; run make rc-load-split first"; exit 1; }
	@mkdir -p $(RC_DIR)/bad
	awk -F, 'BEGIN { OFS = "," } /^M[0-9],/ { $$4 = sprintf("%.4f", 1.2 * $$4) } { print }' $(GR_LENGTHS) \
	    > $(RC_DIR)/bad/gr_length_table.csv
	@$(PYTHON_EXE) scripts/rc_load_split.py split --split $(RC_SPLIT_DIR) --layout $(RC_DIR)/routed/routed.def \
	    $(RC_DIR)/routed/routed.spef --lef $(RC_LEFS) --table $(TECH_DIR)/rc.csv --lengths $(RC_DIR)/bad/gr_length_table.csv \
	    --stage-slack $(RC_DIR)/stages/global_route_0_routed.tsv --run "bad length table" --output $(RC_DIR)/bad/load_split.tsv \
	    > $(RC_DIR)/bad/load_split.log 2>&1; status=$$?; \
	grep '^rc_load_split: FAIL' $(RC_DIR)/bad/load_split.log; \
	test $$status -ne 0 && grep -Eq '^rc_load_split: FAIL, the probes rebuild the estimate.s wire capacitance \+[0-9.]+% off' \
	    $(RC_DIR)/bad/load_split.log

# critical factor of the length table, from the last load split
.PHONY: rc-gr-critical
rc-gr-critical:
	@test -f $(RC_SPLIT_DIR)/nets.tsv || { echo "rc: no $(RC_SPLIT_DIR)/nets.tsv; run make rc-load-split first"; exit 1; }
	$(PYTHON_EXE) scripts/rc_gr_lengths.py --part critical --split-nets $(RC_SPLIT_DIR)/nets.tsv \
	    $(foreach folder,$(RC_POOL),--split-nets $(folder)/load_split/nets.tsv) --endpoints $(RC_ENDPOINTS) \
	    --run "$(notdir $(RC_GLOBAL_ROUTED)) and $(notdir $(RC_ROUTED)) of $(RC_RUN)$(if $(RC_POOL_RUN), and $(RC_POOL_RUN))" \
	    --output $(GR_LENGTHS)
