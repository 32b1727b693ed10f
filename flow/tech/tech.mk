TECH_DIR ?= build/tech
TECH_GENERATOR ?= flow/tech/generate.tcl

# the kit is read at build time, so the names and sizes of its files are part of the stamp
$(TECH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo '$(FLOW_HOME) $(PDK_ROOT)'; sha256sum $(TECH_GENERATOR) flow/tech/rc_table.csv flow/tech/rc_synthesis.csv; \
	   find -L $(FLOW_HOME)/platforms/asap7/lib/NLDM $(FLOW_HOME)/platforms/asap7/lef $(FLOW_HOME)/platforms/asap7/gds \
	     $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(PDK_ROOT)/asap7/klayout -type f -printf '%p %s\n' | sort; } \
	   | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

$(TECH_DIR)/tech.tcl: $(TECH_DIR)/inputs.sha256
	tclsh $(TECH_GENERATOR) $(TECH_DIR)
	touch $@

.PHONY: tech FORCE
tech: $(TECH_DIR)/tech.tcl
FORCE:
