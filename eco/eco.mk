# release 1.3: CTX_CONFIG frag_off as a functional ECO on the routed release 1.2 database

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := eco/design.json
ECO_NETLIST := $(ECO)/synth/hohoe_ptw.v

.PHONY: eco-src eco-synth

# the frozen sources with the change applied, in a copy
eco-src: $(ECO_SRC)/inputs.sha256

$(ECO_SRC)/inputs.sha256: FORCE $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(ECO_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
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
