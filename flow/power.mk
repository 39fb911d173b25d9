# ============================================================================
# power.mk
# Power of the final layout by cell class
# ============================================================================

# The breakdown reads the sign-off run's parasitics, workload activity and
# SRAM view, and a layout database with the same cell names. Each of them
# can be named for another release, e.g.
# POWER_SIGNOFF=build/signoff/dfdiv-eco2 POWER_DB=build/patch2/final/6_final.odb
# for release 1.3.
POWER_SIGNOFF   ?= $(BUILD)/signoff/dfdiv
POWER_DB        ?= $(FINAL_DIR)/6_final.odb
POWER_SPEF      ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY  ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_MACRO_LIB ?= $(POWER_SIGNOFF)/power/macro0.lib
POWER_REFERENCE ?= $(POWER_SIGNOFF)/report.json
POWER_LIMITS    ?= signoff/dfdiv.limits.toml
POWER_OUT       ?= $(BUILD)/power
POWER_REPORT    ?= $(POWER_OUT)/power_breakdown.txt

# Allowed miss of the sign-off total (%)
POWER_TOLERANCE ?= 1

POWER_CLOCK_PORTS = clk reg_clk
POWER_CORNERS     = tt ss ff

.PHONY: report-power

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# One corner's cell libraries per session with the SRAM view of sign-off,
# which is typical only and so serves every corner.
power_libs   = $(filter-out $(SRAM_LIB),$(call corner_libs,$1)) $(POWER_MACRO_LIB)
POWER_LIBS_tt = $(call power_libs,TT)
POWER_LIBS_ss = $(call power_libs,SS)
POWER_LIBS_ff = $(call power_libs,FF)

POWER_FILES   = $(POWER_DB) $(POWER_SPEF) $(POWER_ACTIVITY) $(POWER_MACRO_LIB)
POWER_SOURCES = flow/power.mk scripts/power_breakdown.tcl

# As for the views, the inputs are read as they stand and never rebuilt.
$(POWER_OUT)/inputs.sha256: FORCE
	@mkdir -p $(@D)/logs
	@for file in $(POWER_FILES) $(POWER_REFERENCE); do \
	  test -f $$file || { echo "power: $$file is missing"; exit 1; }; \
	done
	@sha256sum $(POWER_FILES) $(POWER_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power: inputs changed"; fi

# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

POWER_RUN = $(PIN) $(LAYOUT_RUN) -threads $(THREADS)
power_env = POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
            POWER_OUT=$(POWER_OUT) POWER_CLOCK_PORTS="$(POWER_CLOCK_PORTS)" POWER_CORNER=$1 \
            POWER_LIBS="$(POWER_LIBS_$1)"

# TT takes the second pass for the clock pins and writes the pin list.
$(POWER_OUT)/instances_tt.tsv: $(POWER_OUT)/inputs.sha256
	rm -f $@
	$(call power_env,tt) POWER_CLOCK_PASS=1 $(POWER_RUN) scripts/power_breakdown.tcl \
	  > $(@D)/logs/tt.log 2>&1 || (tail -20 $(@D)/logs/tt.log; exit 1)
	@grep -h "^power breakdown" $(@D)/logs/tt.log

$(POWER_OUT)/instances_%.tsv: $(POWER_OUT)/inputs.sha256
	rm -f $@
	$(call power_env,$*) $(POWER_RUN) scripts/power_breakdown.tcl \
	  > $(@D)/logs/$*.log 2>&1 || (tail -20 $(@D)/logs/$*.log; exit 1)
	@grep -h "^power breakdown" $(@D)/logs/$*.log

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

report-power: $(foreach corner,$(POWER_CORNERS),$(POWER_OUT)/instances_$(corner).tsv)
	python3 scripts/power_breakdown.py $(POWER_OUT) --limits $(POWER_LIMITS) --reference $(POWER_REFERENCE) \
	  --tolerance $(POWER_TOLERANCE) --corners $(filter-out tt,$(POWER_CORNERS)) -o $(POWER_REPORT) \
	  --command "$(strip make report-power $(MAKEOVERRIDES))" \
	  --inputs "$(POWER_DB) $(POWER_SPEF) $(POWER_ACTIVITY) $(POWER_MACRO_LIB) $(POWER_LIMITS)"
