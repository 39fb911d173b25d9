# ============================================================================
# equiv.mk
# Equivalence of the routed netlist with the RTL
# ============================================================================

EQUIV_TOOL = eqcheck
REF_TOOL   = gatesyn ref

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(shell mkdir -p $(BUILD)/equiv/in && cd $(BUILD)/equiv && pwd -P)

.PHONY: equiv

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The RTL ties scan_out low and the layout drives it from the chains, so the
# port is taken off the reference and off a copy of the netlist.
$(BUILD)/equiv/in/ref.v: $(STAMPS)/synth.sha256
	$(REF_TOOL) --top dfdiv -G DIGITS_PER_PASS=$(DIGITS_PER_PASS) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(RTL_FILES) > $(BUILD)/equiv/ref.log 2>&1 || (tail -20 $(BUILD)/equiv/ref.log; exit 1)

# The inner stages of synthesis guide the search. They are copied, since the
# build folder is a link.
$(BUILD)/equiv/in/stages: $(SYNTH_DIR)/dfdiv.v
	rm -rf $@
	cp -r $(SYNTH_DIR)/stages $@

# ----------------------------------------------------------------------------
# Routed netlist, after the last stage on the routed database
# ----------------------------------------------------------------------------

$(BUILD)/equiv/in/dfdiv_routed.v: $(LAST_ROUTE_DIR)/5_route.odb
	STAGE_DB=$< STAGE_NETLIST=$(EQUIV_DIR)/dfdiv_scan.v $(LAYOUT_RUN) flow/write_netlist.tcl \
	  > $(BUILD)/equiv/write_netlist.log 2>&1 || (tail -20 $(BUILD)/equiv/write_netlist.log; exit 1)
	python3 $(TOOLS_DIR)/equiv/drop_port.py --top dfdiv --port scan_out $(EQUIV_DIR)/dfdiv_scan.v $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

empty :=
space := $(empty) $(empty)
comma := ,

$(BUILD)/equiv/dfdiv.yaml: $(TOOLS_DIR)/equiv/dfdiv.yaml FORCE
	sed -e "s|LIBERTY_FILES|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))|" \
	    -e "s|THREADS|$(THREADS)|" $< > $@

# Only exit 0 passes. A real fault can also end as 2, with no answer.
equiv: $(BUILD)/equiv/in/ref.v $(BUILD)/equiv/in/stages $(BUILD)/equiv/in/dfdiv_routed.v $(BUILD)/equiv/dfdiv.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIV_TOOL) --config dfdiv.yaml \
	  > eqcheck.out 2>&1; status=$$?; tail -15 $(EQUIV_DIR)/eqcheck.out; exit $$status

# ----------------------------------------------------------------------------
# Chain through the synthesized netlist
# ----------------------------------------------------------------------------

# A functional ECO leaves the release's synthesized logic outside its cones,
# and the stages of the new synthesis do not lead from the RTL to that logic,
# so the direct check runs out of budget. The chain proves the routed netlist
# equal to the new synthesized netlist register by register, then that
# netlist equal to the RTL with its own stages as hints.
.PHONY: equiv-chain equiv-routed equiv-synth

$(BUILD)/equiv/in/dfdiv_synth.v: $(SYNTH_DIR)/dfdiv.v
	@mkdir -p $(@D)
	python3 $(TOOLS_DIR)/equiv/drop_port.py --top dfdiv --port scan_out $< $@

$(BUILD)/equiv/dfdiv_%.yaml: $(TOOLS_DIR)/equiv/dfdiv_%.yaml FORCE
	sed -e "s|LIBERTY_FILES|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))|" \
	    -e "s|THREADS|$(THREADS)|" $< > $@

# With paired registers a fault in the cone of a register ends as 2
# (unmatched-registers), and only a fault that reaches a port ends as 1.
equiv-routed: $(BUILD)/equiv/in/dfdiv_routed.v $(BUILD)/equiv/in/dfdiv_synth.v $(BUILD)/equiv/dfdiv_routed.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIV_TOOL) --config dfdiv_routed.yaml \
	  > routed.out 2>&1; status=$$?; tail -8 $(EQUIV_DIR)/routed.out; exit $$status

equiv-synth: $(BUILD)/equiv/in/ref.v $(BUILD)/equiv/in/stages $(BUILD)/equiv/in/dfdiv_synth.v \
             $(BUILD)/equiv/dfdiv_synth.yaml
	cd $(EQUIV_DIR) && $(PIN) $(EQUIV_TOOL) --config dfdiv_synth.yaml \
	  > synth.out 2>&1; status=$$?; tail -8 $(EQUIV_DIR)/synth.out; exit $$status

equiv-chain: equiv-routed equiv-synth
