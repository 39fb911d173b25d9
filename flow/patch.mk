# ============================================================================
# patch.mk
# Functional ECO on the released layout
# ============================================================================

# The ECO starts from the released database as a file, not as a target, so
# that a change of the RTL cannot rebuild the release underneath it.
PATCH_DIR   ?= $(BUILD)/patch
PATCH_TCL   ?= $(PATCH_DIR)/netlist/patch.tcl
PATCH_START ?= $(PATCH_BASE)/6_final.odb
PATCH_SDC   ?= $(basename $(PATCH_START)).sdc

PATCH_ROUTE_DIR    = $(PATCH_DIR)/route
PATCH_COUPLING_DIR = $(PATCH_DIR)/coupling
PATCH_FINAL_DIR    = $(PATCH_DIR)/final

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A new flop takes the nearest clock leaf within this many ps of its clock's
# mean arrival, and must land in the specification's insertion window at SS.
PATCH_CLOCK_TOLERANCE ?= 10
PATCH_CLOCK_WINDOW    ?= 305 375

patch_dirs = RESULTS_DIR=$(abspath $(PATCH_DIR)/$1) LOG_DIR=$(abspath $(PATCH_DIR)/$1/logs) \
             REPORTS_DIR=$(abspath $(PATCH_DIR)/$1/reports) OBJECTS_DIR=$(abspath $(PATCH_DIR)/$1/objects)

.PHONY: patch patch-route patch-coupling patch-final patch-check-clocks patch-scan-sim

patch: patch-final

# ----------------------------------------------------------------------------
# Placement, clock, scan and routing of the patch
# ----------------------------------------------------------------------------

PATCH_ROUTE_INPUTS = $(PATCH_TCL) flow/eco_layout.tcl flow/eco_procs.tcl flow/scan.tcl flow/route.mk \
                     constraints/dfdiv_func.sdc constraints/dfdiv_shift.sdc

# Content stamp as in the Makefile, with the start database hashed but not
# made a prerequisite
$(STAMPS)/$(PATCH_NAME)_route.sha256: $(PATCH_ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@test -f $(PATCH_START) && test -f $(PATCH_SDC) || { echo "no release database $(PATCH_START)"; exit 1; }
	@{ sha256sum $(PATCH_START) $(PATCH_SDC) $(PATCH_ROUTE_INPUTS) && \
	   echo 'PATCH_CLOCK_TOLERANCE=$(PATCH_CLOCK_TOLERANCE) PATCH_CLOCK_WINDOW=$(PATCH_CLOCK_WINDOW)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(PATCH_NAME)_route: inputs changed"; fi

patch-route: $(PATCH_ROUTE_DIR)/5_route.odb

$(PATCH_ROUTE_DIR)/5_route.odb: $(STAMPS)/$(PATCH_NAME)_route.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)/logs
	cp $(PATCH_START) $(@D)/release.odb
	cp $(PATCH_SDC) $(@D)/5_route.sdc
	$(ORFS) $(call patch_dirs,route) run RUN_SCRIPT=$(abspath flow/eco_layout.tcl) RUN_LOG_NAME_STEM=eco_layout \
	  ECO_START=$(abspath $(@D)/release.odb) ECO_PATCH=$(abspath $(PATCH_TCL)) \
	  ECO_CLOCK_TOLERANCE=$(PATCH_CLOCK_TOLERANCE) ECO_CLOCK_WINDOW="$(PATCH_CLOCK_WINDOW)" > /dev/null \
	  || { grep -h "^Error\|^ECO" $(@D)/logs/eco_layout.log | tail -5; exit 1; }
	@grep -h "^ECO step\|^ECO route\|^ECO timing after\|^Scan chain" $(@D)/logs/eco_layout.log

# ----------------------------------------------------------------------------
# Coupling at asynchronous set and reset pins
# ----------------------------------------------------------------------------

# The nets ahead of set and reset pins that the repair flags for coupling get
# a strong buffer beside their driver, or wider spacing where one neighbour
# carries most of their coupling, on the routed database. A patch takes this
# stage when PATCH_LAST_DIR names its folder.
COUPLING_BUFFER          ?= BUFx12f_ASAP7_75t_R
COUPLING_NEIGHBOUR_SHARE ?= 0.3
COUPLING_ROUNDS          ?= 3

COUPLING_SETTINGS = COUPLING_BUFFER=$(COUPLING_BUFFER) COUPLING_NEIGHBOUR_SHARE=$(COUPLING_NEIGHBOUR_SHARE) \
                    COUPLING_ROUNDS=$(COUPLING_ROUNDS)

patch-coupling: $(PATCH_COUPLING_DIR)/5_route.odb

$(eval $(call stamp,$(PATCH_NAME)_coupling,$(PATCH_ROUTE_DIR)/5_route.odb $(PATCH_ROUTE_DIR)/5_route.sdc \
                                flow/coupling_eco.tcl $(TOOLS_DIR)/coupling.tcl,$(COUPLING_SETTINGS)))

$(PATCH_COUPLING_DIR)/5_route.odb: $(STAMPS)/$(PATCH_NAME)_coupling.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)/logs
	cp $(PATCH_ROUTE_DIR)/5_route.sdc $(@D)/
	$(ORFS) $(call patch_dirs,coupling) run RUN_SCRIPT=$(abspath flow/coupling_eco.tcl) RUN_LOG_NAME_STEM=coupling_eco \
	  COUPLING_START=$(abspath $(PATCH_ROUTE_DIR)/5_route.odb) $(COUPLING_SETTINGS) > /dev/null \
	  || { grep -h "^Error\|^Coupling" $(@D)/logs/coupling_eco.log | tail -8; exit 1; }
	@grep -h "^Coupling check\|^Coupling round\|^Coupling route\|^Coupling timing after" $(@D)/logs/coupling_eco.log

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The ECO leaves 5_route.odb filled, as the route stage does, so the final
# stage runs exactly as for the release.
patch-final: $(PATCH_FINAL_DIR)/dfdiv_final.def $(PATCH_FINAL_DIR)/dfdiv.gds

$(eval $(call stamp,$(PATCH_NAME)_final,$(PATCH_LAST_DIR)/5_route.odb $(PATCH_LAST_DIR)/5_route.sdc flow/route.mk \
                                flow/final_layers.tcl))

$(PATCH_FINAL_DIR)/6_final.odb: $(STAMPS)/$(PATCH_NAME)_final.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(PATCH_LAST_DIR)/5_route.odb $(PATCH_LAST_DIR)/5_route.sdc $(@D)/
	$(ORFS) $(call patch_dirs,final) do-finish do-gds

$(PATCH_FINAL_DIR)/dfdiv_final.def: $(PATCH_FINAL_DIR)/6_final.odb
	cp $(@D)/6_final.def $@

$(PATCH_FINAL_DIR)/dfdiv.gds: $(PATCH_FINAL_DIR)/6_final.odb
	cp $(@D)/6_final.gds $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The project's checks run on the patched layout in place of the release.
# The clock check reads the final folder of its BUILD, and the shift
# simulation takes the chain lengths from the ECO's own log.
patch-check-clocks: $(PATCH_FINAL_DIR)/dfdiv_final.def
	$(MAKE) --no-print-directory check-clocks BUILD=$(PATCH_DIR) -o $(PATCH_FINAL_DIR)/dfdiv_final.def

patch-scan-sim: $(PATCH_FINAL_DIR)/6_final.odb
	$(MAKE) --no-print-directory scan-sim SIM_DB=$(PATCH_FINAL_DIR)/6_final.odb \
	  SCAN_LOG=$(PATCH_ROUTE_DIR)/logs/eco_layout.log VERIF_DIR=$(PATCH_DIR)/verif
