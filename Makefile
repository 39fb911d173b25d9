# ============================================================================
# Makefile
# Build stages of the dfdiv macro
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
BUILD           ?= build
DIGITS_PER_PASS ?= 16
THREADS         ?= 8
CPUS            ?= 0-7

TOOLS_DIR = tools

.DEFAULT_GOAL := all
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

include flow/cells.mk
include flow/post_route.mk
include $(TOOLS_DIR)/tools.mk

PIN = taskset -c $(CPUS)

# Timer for the project's own checks on the final layout
TIMER ?= openroad

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only when
# their content or the given settings change. A touched but unchanged file,
# or a fresh checkout, then leaves a built stage alone.
STAMPS = $(BUILD)/stamps

# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(STAMPS)/$1.sha256: $2 FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $2; echo '$3'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$1: inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route eco recover coupling final signoff picture check-floorplan check-cells check-clocks check-resets \
        report-paths report-cells report-clock-loads report-clock-trace \
        check-tools widths clean FORCE
all: final

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES  = $(sort $(wildcard rtl/*.sv))
SYNTH_DIR  = $(BUILD)/synth

# Slow corner of each flavour, then the SRAM view.
SLOW_VIEWS = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
             OA_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib \
             SIMPLE_%VT_SS_nldm_211120.lib.gz
SYNTH_LIBS = $(foreach vt,$(VT_TAGS),$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_VIEWS)))) \
             $(SRAM_LIB)
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT_TAGS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(SRAM_LEF)

synth: $(SYNTH_DIR)/dfdiv.v

$(eval $(call stamp,synth,$(RTL_FILES) constraints/dfdiv_func.sdc flow/cells.mk $(SYNTH_SCRIPT),DIGITS_PER_PASS=$(DIGITS_PER_PASS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  SYNTH_GATE_CELL=$(SYNTH_GATE_CELL) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(SYNTH_GATE_EXCEPT)))

$(SYNTH_DIR)/dfdiv.v: $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@DESIGN_NAME=dfdiv RESULTS_DIR=$(@D) DIGITS_PER_PASS=$(DIGITS_PER_PASS) NUM_CORES=$(THREADS) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_GATE_CELL=$(SYNTH_GATE_CELL) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
	SYNTH_GATE_EXCEPT="$(SYNTH_GATE_EXCEPT)" \
	STAGES_DIR=$(@D)/stages \
	LIB_FILES="$(SYNTH_LIBS)" LEF_FILES="$(SYNTH_LEFS)" DONT_USE_CELLS="$(DESIGN_DONT_USE)" \
	VERILOG_FILES="$(RTL_FILES)" SDC_FILE=constraints/dfdiv_func.sdc \
	$(PIN) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY)" $(@D)/synth.log

# Each width in its own folder, for the sizing table
WIDTHS ?= 8 10 12 14 16
widths:
	for width in $(WIDTHS); do \
	  $(MAKE) --no-print-directory synth BUILD=$(BUILD)/widths/$$width DIGITS_PER_PASS=$$width || exit 1; \
	  python3 scripts/vt_share.py --label "width $$width" $(BUILD)/widths/$$width/synth/dfdiv.v; \
	done

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage runs the OpenROAD flow in its own folder, started from a copy
# of the previous stage's database, so a change reruns only what follows it.
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=$(THREADS) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/dfdiv.v)
stage_dirs = RESULTS_DIR=$(abspath $(BUILD)/$1) LOG_DIR=$(abspath $(BUILD)/$1/logs) \
             REPORTS_DIR=$(abspath $(BUILD)/$1/reports) OBJECTS_DIR=$(abspath $(BUILD)/$1/objects)

FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place

FLOORPLAN_SCRIPTS = flow/config.mk flow/cells.mk flow/outline.tcl flow/scan.tcl flow/scan_swap.tcl \
                    flow/pins.tcl flow/macros.tcl flow/pdn.tcl constraints/dfdiv_func.sdc

floorplan: $(FLOORPLAN_DIR)/dfdiv_floorplan.def

$(eval $(call stamp,floorplan,$(SYNTH_DIR)/dfdiv.v $(FLOORPLAN_SCRIPTS)))

$(FLOORPLAN_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(ORFS) $(call stage_dirs,floorplan) do-yosys do-1_synth do-floorplan

$(FLOORPLAN_DIR)/dfdiv_floorplan.def: $(FLOORPLAN_DIR)/2_floorplan.odb
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(@D)/logs/write_def.log 2>&1

place: $(PLACE_DIR)/dfdiv_placed.def

$(eval $(call stamp,place,$(FLOORPLAN_DIR)/2_floorplan.odb flow/scan_stitch.tcl flow/config.mk))

$(PLACE_DIR)/3_place.odb: $(STAMPS)/place.sha256 $(FLOORPLAN_DIR)/dfdiv_floorplan.def
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(FLOORPLAN_DIR)/2_floorplan.odb $(FLOORPLAN_DIR)/2_floorplan.sdc $(@D)/
	$(ORFS) $(call stage_dirs,place) do-place

$(PLACE_DIR)/dfdiv_placed.def: $(PLACE_DIR)/3_place.odb
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(@D)/logs/write_def.log 2>&1

# Clock trees, routing and the final layout follow the same pattern. The ECO
# stage starts from the routed database and hands its result to the final
# stage, so the final layout always carries the last ECO.
CTS_DIR   = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
ECO_DIR   = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final

cts: $(CTS_DIR)/4_cts.odb

$(eval $(call stamp,cts,$(PLACE_DIR)/3_place.odb $(PLACE_DIR)/3_place.sdc flow/cts.mk flow/cts_tree.tcl \
                        flow/cts_hang.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/scan.tcl \
                        constraints/dfdiv_func.sdc $(TOOLS_DIR)/tools.mk))

$(CTS_DIR)/4_cts.odb: $(STAMPS)/cts.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(PLACE_DIR)/3_place.odb $(PLACE_DIR)/3_place.sdc $(@D)/
	$(ORFS) $(call stage_dirs,cts) do-cts

route: $(ROUTE_DIR)/5_route.odb

$(eval $(call stamp,route,$(CTS_DIR)/4_cts.odb $(CTS_DIR)/4_cts.sdc flow/route.mk))

$(ROUTE_DIR)/5_route.odb: $(STAMPS)/route.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(CTS_DIR)/4_cts.odb $(CTS_DIR)/4_cts.sdc $(@D)/
	$(ORFS) $(call stage_dirs,route) do-route

eco: $(ECO_DIR)/5_route.odb

# The flow repairs the functional mode only, so scan shift gets its first
# hold repair here, on extracted wires.
ECO_MODES = shift func

$(eval $(call stamp,eco,$(ROUTE_DIR)/5_route.odb $(ROUTE_DIR)/5_route.sdc flow/route.mk flow/eco.tcl \
                        $(foreach mode,$(ECO_MODES),constraints/dfdiv_$(mode).sdc)))

$(ECO_DIR)/5_route.odb: $(STAMPS)/eco.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)/logs
	cp $(ROUTE_DIR)/5_route.odb $(ROUTE_DIR)/5_route.sdc $(@D)/
	for mode in $(ECO_MODES); do \
	  $(ORFS) $(call stage_dirs,eco) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco_$$mode \
	    ECO_SDC=$(abspath constraints)/dfdiv_$$mode.sdc > /dev/null || exit 1; \
	  grep "^ECO" $(@D)/logs/eco_$$mode.log; \
	done

# Power recovery gives the slack beyond its margin to power, and the
# coupling stage then cures the nets ahead of asynchronous set and reset
# pins, both on the routed database.
RECOVER_DIR  = $(BUILD)/recover
COUPLING_DIR = $(BUILD)/coupling

recover: $(RECOVER_DIR)/5_route.odb

RECOVER_SETTINGS = RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) RECOVER_HOLD_MARGIN=$(RECOVER_HOLD_MARGIN) \
                   RECOVER_SLEW_MARGIN=$(RECOVER_SLEW_MARGIN)

$(eval $(call stamp,recover,$(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route.sdc flow/post_route.mk flow/recover.tcl \
                            constraints/dfdiv_func.sdc,$(RECOVER_SETTINGS)))

$(RECOVER_DIR)/5_route.odb: $(STAMPS)/recover.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)/logs
	cp $(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route.sdc $(@D)/
	$(ORFS) $(call stage_dirs,recover) run RUN_SCRIPT=$(abspath flow/recover.tcl) RUN_LOG_NAME_STEM=recover \
	  RECOVER_SDC=$(abspath constraints/dfdiv_func.sdc) $(RECOVER_SETTINGS) > /dev/null \
	  || { grep -h "^Error\|^Recovery" $(@D)/logs/recover.log | tail -5; exit 1; }
	@grep -h "^Recovery" $(@D)/logs/recover.log

coupling: $(COUPLING_DIR)/5_route.odb

COUPLING_SETTINGS = COUPLING_BUFFER=$(COUPLING_BUFFER) COUPLING_NEIGHBOUR_SHARE=$(COUPLING_NEIGHBOUR_SHARE) \
                    COUPLING_ROUNDS=$(COUPLING_ROUNDS)

$(eval $(call stamp,coupling,$(RECOVER_DIR)/5_route.odb $(RECOVER_DIR)/5_route.sdc flow/post_route.mk \
                             flow/coupling_eco.tcl $(TOOLS_DIR)/coupling.tcl,$(COUPLING_SETTINGS)))

$(COUPLING_DIR)/5_route.odb: $(STAMPS)/coupling.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)/logs
	cp $(RECOVER_DIR)/5_route.sdc $(@D)/
	$(ORFS) $(call stage_dirs,coupling) run RUN_SCRIPT=$(abspath flow/coupling_eco.tcl) RUN_LOG_NAME_STEM=coupling_eco \
	  COUPLING_START=$(abspath $(RECOVER_DIR)/5_route.odb) $(COUPLING_SETTINGS) > /dev/null \
	  || { grep -h "^Error\|^Coupling" $(@D)/logs/coupling_eco.log | tail -8; exit 1; }
	@grep -h "^Coupling check\|^Coupling round\|^Coupling route\|^Coupling timing after" $(@D)/logs/coupling_eco.log

# The final stage only adds fill and writes the DEF, GDS and netlist.
LAST_ROUTE_DIR = $(COUPLING_DIR)

final: $(FINAL_DIR)/dfdiv_final.def $(FINAL_DIR)/dfdiv.gds

$(eval $(call stamp,final,$(LAST_ROUTE_DIR)/5_route.odb $(LAST_ROUTE_DIR)/5_route.sdc flow/route.mk flow/final_layers.tcl))

$(FINAL_DIR)/6_final.odb: $(STAMPS)/final.sha256
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(LAST_ROUTE_DIR)/5_route.odb $(LAST_ROUTE_DIR)/5_route.sdc $(@D)/
	$(ORFS) $(call stage_dirs,final) do-finish do-gds

$(FINAL_DIR)/dfdiv_final.def: $(FINAL_DIR)/6_final.odb
	cp $(@D)/6_final.def $@

$(FINAL_DIR)/dfdiv.gds: $(FINAL_DIR)/6_final.odb
	cp $(@D)/6_final.gds $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/dfdiv_placed.def $(FLOORPLAN_DIR)/dfdiv_floorplan.def
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOORPLAN_DIR)/dfdiv_floorplan.def $(PLACE_DIR)/dfdiv_placed.def

check-cells: $(SYNTH_DIR)/dfdiv.v $(PLACE_DIR)/dfdiv_placed.def
	python3 scripts/vt_share.py --label synthesis $(SYNTH_DIR)/dfdiv.v
	python3 scripts/vt_share.py --label placement $(PLACE_DIR)/dfdiv_placed.def

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The layout, the project's own checks of it and of its views, the scan
# shift and reset simulations of the final netlist, the equivalence proof,
# then the sign-off command. A whole sign-off run takes about 36 GB, so a
# second one is refused while another is under way on the machine. Earlier
# releases rebuild by checkout of their own commits. SIGNOFF_FLAGS passes
# options to the command, e.g. SIGNOFF_FLAGS="-j 8 --record".
signoff: final check-floorplan check-cells check-clocks check-resets views check-arcs check-pins \
         check-abstract check-insertion scan-sim xcheck equiv
	@! pgrep -f "signoff[ ]run" > /dev/null || { echo "a sign-off run is under way"; exit 1; }
	signoff run signoff/dfdiv.toml $(SIGNOFF_FLAGS)

# Insertion delay, skew and port-register spread on the final layout, then
# the insertion at each clock port slew of CLOCK_SLEWS without the driving
# cell. The limits can be tightened here, e.g. CLOCK_WINDOW="320 360" or
# SLEW_WINDOW="310 370".
check-clocks: $(FINAL_DIR)/dfdiv_final.def
	$(ORFS) $(call stage_dirs,final) run OPENROAD_EXE=$(TIMER) RUN_LOG_NAME_STEM=clock_check \
	  RUN_SCRIPT=$(abspath scripts/clock_check.tcl) CHECK_DEF=$(abspath $<) \
	  CHECK_SPEF=$(abspath $(FINAL_DIR)/6_final.spef) SDC_FILE=$(abspath constraints/dfdiv_func.sdc) \
	  CLOCK_WINDOW="$(CLOCK_WINDOW)" CLOCK_SKEW=$(CLOCK_SKEW) PORT_SPREAD=$(PORT_SPREAD) \
	  CLOCK_SLEWS="$(CLOCK_SLEWS)" SLEW_WINDOW="$(SLEW_WINDOW)"

# Reset pins to issue_ready, reg_ack and reg_rdata on the final layout at
# SS, through the synchronizers' clears, against the leads of the SDC.
# RESET_SDC can name another constraint file.
RESET_SDC ?= constraints/dfdiv_func.sdc

check-resets: $(FINAL_DIR)/dfdiv_final.def
	@$(ORFS) $(call stage_dirs,final) run OPENROAD_EXE=$(TIMER) RUN_LOG_NAME_STEM=reset_paths \
	  RUN_SCRIPT=$(abspath scripts/reset_paths.tcl) CHECK_DEF=$(abspath $<) \
	  CHECK_SPEF=$(abspath $(FINAL_DIR)/6_final.spef) SDC_FILE=$(abspath $(RESET_SDC)) > /dev/null; \
	  status=$$?; grep -h "^pass\|^FAIL\|^reset paths\|^RESET" $(FINAL_DIR)/logs/reset_paths.log; \
	  grep -q "^RESET PATHS PASSED" $(FINAL_DIR)/logs/reset_paths.log && [ $$status -eq 0 ]

# Five worst setup paths at SS and hold paths at FF on the final layout, each
# corner in a session of its own, then what limits each path
report-paths: $(FINAL_DIR)/dfdiv_final.def
	for corner in slow fast; do \
	  $(ORFS) $(call stage_dirs,final) run OPENROAD_EXE=$(TIMER) RUN_LOG_NAME_STEM=worst_paths_$$corner \
	    RUN_SCRIPT=$(abspath scripts/worst_paths.tcl) CHECK_DEF=$(abspath $<) \
	    CHECK_SPEF=$(abspath $(FINAL_DIR)/6_final.spef) SDC_FILE=$(abspath constraints/dfdiv_func.sdc) \
	    PATHS_CORNER=$$corner > /dev/null || { tail -3 $(FINAL_DIR)/logs/worst_paths_$$corner.log; exit 1; }; \
	done
	python3 scripts/path_classes.py $(FINAL_DIR)/reports/worst_setup_slow.txt $(FINAL_DIR)/reports/worst_hold_fast.txt

# Clock buffers on the final layout that drive less than the smallest load
# of their delay table, where the timer extrapolates
report-clock-loads: $(FINAL_DIR)/dfdiv_final.def
	$(ORFS) $(call stage_dirs,final) run OPENROAD_EXE=$(TIMER) RUN_LOG_NAME_STEM=clock_loads \
	  RUN_SCRIPT=$(abspath scripts/clock_loads.tcl) CHECK_DEF=$(abspath $<) \
	  CHECK_SPEF=$(abspath $(FINAL_DIR)/6_final.spef) CLOCK_LOADS=$(abspath $(FINAL_DIR)/reports/clock_loads.txt) \
	  > /dev/null || { tail -3 $(FINAL_DIR)/logs/clock_loads.log; exit 1; }
	python3 scripts/clock_loads.py $(FINAL_DIR)/reports/clock_loads.txt --liberty $(SYNTH_LIBS)

# Clock path of one register on the final layout, e.g.
# TRACE_PIN='u_seed.data_select[11]*/CLK' TRACE_SLEW=40; without TRACE_SLEW
# the SDC's driving cell stays on the clock ports. A pattern stands in for
# the dollar sign of the flop names, which the shell would expand.
report-clock-trace: $(FINAL_DIR)/dfdiv_final.def
	$(ORFS) $(call stage_dirs,final) run OPENROAD_EXE=$(TIMER) RUN_LOG_NAME_STEM=clock_trace \
	  RUN_SCRIPT=$(abspath scripts/clock_trace.tcl) CHECK_DEF=$(abspath $<) \
	  CHECK_SPEF=$(abspath $(FINAL_DIR)/6_final.spef) SDC_FILE=$(abspath constraints/dfdiv_func.sdc) \
	  TRACE_PIN='$(TRACE_PIN)' TRACE_SLEW='$(TRACE_SLEW)'

# Cells that the layout added to the synthesized netlist, by class
report-cells: $(SYNTH_DIR)/dfdiv.v $(FINAL_DIR)/dfdiv_final.def
	python3 scripts/cell_classes.py $^

# The final layout with its cells coloured by unit, as committed in
# doc/figures
picture: $(FINAL_DIR)/dfdiv_final.def
	klayout -zz -r scripts/layout_picture.py -rd layout=$< -rd png=doc/figures/layout_release16.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(RECOVER_DIR) \
	  $(COUPLING_DIR) $(FINAL_DIR) $(STAMPS)

include $(TOOLS_DIR)/equiv.mk
include $(TOOLS_DIR)/sim.mk
include flow/views.mk
include flow/power.mk
