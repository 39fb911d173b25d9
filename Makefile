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
include $(TOOLS_DIR)/tools.mk

PIN = taskset -c $(CPUS)

.PHONY: all synth floorplan place check-floorplan check-cells check-tools widths clean
all: place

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

$(SYNTH_DIR)/dfdiv.v: $(RTL_FILES) constraints/dfdiv_func.sdc flow/cells.mk $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	@DESIGN_NAME=dfdiv RESULTS_DIR=$(@D) DIGITS_PER_PASS=$(DIGITS_PER_PASS) NUM_CORES=$(THREADS) \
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

$(FLOORPLAN_DIR)/2_floorplan.odb: $(SYNTH_DIR)/dfdiv.v $(FLOORPLAN_SCRIPTS)
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(ORFS) $(call stage_dirs,floorplan) do-yosys do-1_synth do-floorplan

$(FLOORPLAN_DIR)/dfdiv_floorplan.def: $(FLOORPLAN_DIR)/2_floorplan.odb
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(@D)/logs/write_def.log 2>&1

place: $(PLACE_DIR)/dfdiv_placed.def

$(PLACE_DIR)/3_place.odb: $(FLOORPLAN_DIR)/dfdiv_floorplan.def flow/scan_stitch.tcl flow/config.mk
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(FLOORPLAN_DIR)/2_floorplan.odb $(FLOORPLAN_DIR)/2_floorplan.sdc $(@D)/
	$(ORFS) $(call stage_dirs,place) do-place

$(PLACE_DIR)/dfdiv_placed.def: $(PLACE_DIR)/3_place.odb
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(@D)/logs/write_def.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/dfdiv_placed.def $(FLOORPLAN_DIR)/dfdiv_floorplan.def
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOORPLAN_DIR)/dfdiv_floorplan.def $(PLACE_DIR)/dfdiv_placed.def

check-cells: $(SYNTH_DIR)/dfdiv.v $(PLACE_DIR)/dfdiv_placed.def
	python3 scripts/vt_share.py --label synthesis $(SYNTH_DIR)/dfdiv.v
	python3 scripts/vt_share.py --label placement $(PLACE_DIR)/dfdiv_placed.def

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR)
