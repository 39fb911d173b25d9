# ============================================================================
# views.mk
# Hand-off views of the final layout and their checks
# ============================================================================

VIEWS_DIR    ?= $(BUILD)/views
VIEW_CORNERS  = ss tt ff

# Upper end of the clock slew range at the clk and reg_clk pins (ps)
CLOCK_SLEW_MAX = 50

.PHONY: views check-arcs check-pins check-abstract check-insertion

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The views read the final layout as it stands and never ask make to
# rebuild it. A stamp of its files and of the view scripts decides what is
# written again.
FINAL_LAYOUT = $(FINAL_DIR)/6_final.odb
FINAL_SPEF   = $(FINAL_DIR)/6_final.spef
SCAN_CHAINS  = $(CTS_DIR)/dfdiv_scan_chains.txt
FINAL_FILES  = $(FINAL_LAYOUT) $(FINAL_SPEF) $(FINAL_DIR)/6_final.v $(FINAL_DIR)/dfdiv.gds $(SCAN_CHAINS)
VIEW_SOURCES = flow/views.mk flow/views_lib.tcl flow/views_lef.tcl scripts/views_files.py flow/cells.mk \
               $(TOOLS_DIR)/tools.mk constraints/dfdiv_func.sdc constraints/dfdiv_shift.sdc

# Each corner takes the synthesis list of the slow corner with its own
# corner tag, then the SRAM view, which is typical only.
corner_libs = $(foreach vt,$(VT_TAGS),$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
                $(subst _SS_,_$1_,$(subst %,$(vt),$(SLOW_VIEWS))))) $(SRAM_LIB)
VIEW_LIBS_ss = $(call corner_libs,SS)
VIEW_LIBS_tt = $(call corner_libs,TT)
VIEW_LIBS_ff = $(call corner_libs,FF)

VIEW_RUN = $(PIN) $(LAYOUT_RUN) -threads $(THREADS)

$(VIEWS_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)/logs
	@for file in $(FINAL_FILES); do \
	  test -f $$file || { echo "views: $$file is missing, so the final layout must be built first"; exit 1; }; \
	done
	@sha256sum $(FINAL_FILES) $(VIEW_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_FILES = $(VIEWS_DIR)/dfdiv.gds $(VIEWS_DIR)/dfdiv.lef $(VIEWS_DIR)/dfdiv.v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dfdiv_$(corner).lib $(VIEWS_DIR)/dfdiv_$(corner).spef) \
             $(VIEWS_DIR)/dfdiv_func.sdc $(VIEWS_DIR)/dfdiv_shift.sdc $(VIEWS_DIR)/dfdiv_scan_chains.txt

views: $(VIEW_FILES)

$(VIEWS_DIR)/dfdiv.gds: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_DIR)/dfdiv.gds $@

$(VIEWS_DIR)/dfdiv.v: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_DIR)/6_final.v $@

$(VIEWS_DIR)/dfdiv_%.sdc: constraints/dfdiv_%.sdc $(VIEWS_DIR)/inputs.sha256
	cp $< $@

# The chains are stitched in the clock tree stage, and later stages only add
# buffers on their links, so the order written there holds for the final
# layout.
$(VIEWS_DIR)/dfdiv_scan_chains.txt: $(VIEWS_DIR)/inputs.sha256
	cp $(SCAN_CHAINS) $@

# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics.
$(VIEWS_DIR)/dfdiv_%.spef: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_SPEF) $@

$(VIEWS_DIR)/dfdiv_views.sdc: constraints/dfdiv_func.sdc $(VIEWS_DIR)/inputs.sha256
	python3 scripts/views_files.py sdc $< -o $@

$(VIEWS_DIR)/dfdiv.lef: $(VIEWS_DIR)/inputs.sha256
	FINAL_DB=$(FINAL_LAYOUT) VIEW_LEF_BLOCKED=$(@D)/abstract_blocked.lef VIEW_LEF_SHAPES=$(@D)/abstract_shapes.lef \
	  $(VIEW_RUN) flow/views_lef.tcl > $(@D)/logs/lef.log 2>&1 || (tail -20 $(@D)/logs/lef.log; exit 1)
	python3 scripts/views_files.py lef $(@D)/abstract_blocked.lef $(@D)/abstract_shapes.lef --grid-layers M8 M9 -o $@

# One session per corner, each with that corner's libraries alone
$(VIEWS_DIR)/dfdiv_%.lib: $(VIEWS_DIR)/dfdiv_views.sdc $(VIEWS_DIR)/inputs.sha256
	rm -f $@.written
	VIEW_LIBS="$(VIEW_LIBS_$*)" FINAL_DB=$(FINAL_LAYOUT) FINAL_SPEF=$(FINAL_SPEF) VIEW_SDC=$< \
	  VIEW_LIBRARY=dfdiv_$* VIEW_LIB=$@.written \
	  $(VIEW_RUN) flow/views_lib.tcl > $(@D)/logs/lib_$*.log 2>&1 || (tail -20 $(@D)/logs/lib_$*.log; exit 1)
	python3 scripts/views_files.py liberty $@.written --layout $(FINAL_LAYOUT) --spef $(FINAL_SPEF) \
	  --sdc $< --sdc-source constraints/dfdiv_func.sdc --clock-max-transition $(CLOCK_SLEW_MAX) -o $@
	rm $@.written

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Flat timing runs in the router, which takes the netlist with the cell
# LEFs. ARCS_TIMER can name another OpenROAD timer.
ARCS_TIMER ?= $(VIEW_RUN)

check-arcs: $(VIEW_FILES) $(VIEWS_DIR)/dfdiv_views.sdc
	python3 scripts/check_arcs.py --timer "$(ARCS_TIMER)" --netlist $(VIEWS_DIR)/dfdiv.v \
	  --sdc $(VIEWS_DIR)/dfdiv_views.sdc $(foreach lef,$(SYNTH_LEFS),--lef $(lef)) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) --liberty $(VIEWS_DIR)/dfdiv_$(corner).lib \
	    --spef $(VIEWS_DIR)/dfdiv_$(corner).spef --libs "$(VIEW_LIBS_$(corner))") \
	  --work $(VIEWS_DIR)/arcs

check-pins: $(VIEWS_DIR)/dfdiv.lef
	python3 scripts/check_pins.py $< --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef --rtl rtl/dfdiv.sv

# Pins and supply pins as released in 1.3 and 1.4: names, directions, order,
# layers, shape sizes and die edges, and the operand A and result pairs on
# one track. The outline follows the netlist at the starting utilization, so
# the die size and the pin positions along each edge are not compared. The
# obstructions are left out, because they follow the cells of each layout.
ABSTRACT_REFERENCE = tests/cases/abstract_release13.lef

check-abstract: $(VIEWS_DIR)/dfdiv.lef
	python3 scripts/check_abstract.py $< --reference $(ABSTRACT_REFERENCE) --new-outline

# Earliest and latest clock arrival of each model at clock slews of 10 ps,
# 40 ps and the top of the range, with SS held to the guarded window
check-insertion: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dfdiv_$(corner).lib)
	python3 scripts/check_insertion.py --judge ss --window 305 375 --slews 10 40 $(CLOCK_SLEW_MAX) \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(VIEWS_DIR)/dfdiv_$(corner).lib)
