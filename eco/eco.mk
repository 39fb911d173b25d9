# ============================================================================
# eco.mk
# Register-port patch carried into the released layout
# ============================================================================

# The frozen sources stay as they are, so that the stages above still rebuild
# the released database. The patch is applied to a copy, which is synthesized
# on its own, and its netlist difference is written into the routed database.
PATCH_NAME  ?= patch
PATCH_DIR   ?= $(BUILD)/$(PATCH_NAME)
PATCH_SRC    = $(PATCH_DIR)/src
PATCH_FILES ?= eco/regport.patch
PATCH_TREES  = rtl tb tests design.json

# The routed layout and the synthesized netlist that the patch goes into
PATCH_BASE       ?= $(FINAL_DIR)
PATCH_BASE_SYNTH ?= $(SYNTH_DIR)/dfdiv.v
PATCH_FROZEN     ?= signoff/dfdiv_eco_frozen.toml

# Routed database that the final stage takes, after any later ECO stage
PATCH_LAST_DIR   ?= $(PATCH_DIR)/route

.PHONY: patch-copy patch-synth patch-netlist

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

patch-copy: $(PATCH_DIR)/design.json

$(eval $(call stamp,$(PATCH_NAME)-copy,$(PATCH_FILES) scripts/patch_design.py $(shell find $(PATCH_TREES) -type f | sort)))

$(PATCH_DIR)/design.json: $(STAMPS)/$(PATCH_NAME)-copy.sha256
	rm -rf $(PATCH_SRC)
	@mkdir -p $(PATCH_SRC)
	cp -r $(PATCH_TREES) $(PATCH_SRC)/
	for file in $(PATCH_FILES); do patch -p1 --no-backup-if-mismatch -d $(PATCH_SRC) < $$file || exit 1; done
	python3 scripts/patch_design.py $(PATCH_SRC) $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

# Same script and settings as the release, in a build tree of its own
patch-synth: $(PATCH_DIR)/synth/dfdiv.v

$(PATCH_DIR)/synth/dfdiv.v: $(PATCH_DIR)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(PATCH_DIR) \
	  RTL_FILES="$$(ls $(PATCH_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# Registers whose next state changed get their new fan-in cones, new flops
# are added and dead gates are swept, all against the routed release netlist.
patch-netlist: $(PATCH_DIR)/netlist/patch.tcl

# Content stamp as in the Makefile. The routed netlist has no rule of its
# own, so the final database stands in for it as the prerequisite.
PATCH_NETLIST_INPUTS = $(PATCH_DIR)/synth/dfdiv.v $(PATCH_BASE_SYNTH) $(PATCH_BASE)/6_final.v scripts/netlist_patch.py

$(STAMPS)/$(PATCH_NAME)-netlist.sha256: $(PATCH_DIR)/synth/dfdiv.v $(PATCH_BASE_SYNTH) $(PATCH_BASE)/6_final.odb \
                                scripts/netlist_patch.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(PATCH_NETLIST_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(PATCH_NAME)-netlist: inputs changed"; fi

$(PATCH_DIR)/netlist/patch.tcl: $(STAMPS)/$(PATCH_NAME)-netlist.sha256
	@mkdir -p $(@D)
	python3 scripts/netlist_patch.py --old-synth $(PATCH_BASE_SYNTH) --new-synth $(PATCH_DIR)/synth/dfdiv.v \
	  --layout $(PATCH_BASE)/6_final.v --liberty $(SYNTH_LIBS) --tcl $@ --report $(@D)/patch.txt

# ----------------------------------------------------------------------------
# Checks of the patched layout
# ----------------------------------------------------------------------------

# The project's own checks run on the patched layout through the stage
# targets of the release, with the patch's build folder as BUILD. Each names
# the patch's databases as old files, so that make never rebuilds a release
# stage inside the patch's folder.
PATCH_RTL   = $$(ls $(PATCH_SRC)/rtl/*.sv | sort | tr '\n' ' ')
PATCH_KEEP  = -o $(PATCH_LAST_DIR)/5_route.odb -o $(PATCH_DIR)/final/6_final.odb \
              -o $(PATCH_DIR)/final/dfdiv_final.def -o $(PATCH_DIR)/synth/dfdiv.v
PATCH_MAKE  = $(MAKE) --no-print-directory BUILD=$(PATCH_DIR) ECO_DIR=$(PATCH_LAST_DIR) \
              RTL_FILES="$(PATCH_RTL)" $(PATCH_KEEP)

.PHONY: patch-equiv patch-xcheck patch-views patch-checks

# PATCH_KEEP names the route and synthesis results as old files, so make
# can't see that they are newer than the netlists and synthesis stages that
# equivalence reads. Those are written again on every run. The check runs as
# a chain through the patch's synthesized netlist, because the routed netlist
# keeps the release's synthesized logic outside the patched cones. It reads
# the last routed database, after any later ECO stage.
patch-equiv: $(PATCH_LAST_DIR)/5_route.odb
	rm -rf $(PATCH_DIR)/equiv/in/dfdiv_routed.v $(PATCH_DIR)/equiv/in/dfdiv_synth.v $(PATCH_DIR)/equiv/in/stages
	$(PATCH_MAKE) equiv-chain

patch-xcheck: $(PATCH_DIR)/final/6_final.odb
	$(PATCH_MAKE) xcheck SIM_DB=$(PATCH_DIR)/final/6_final.odb VERIF_DIR=$(PATCH_DIR)/verif

patch-views: $(PATCH_DIR)/final/dfdiv_final.def
	$(PATCH_MAKE) views check-arcs check-pins check-insertion

patch-checks: patch-check-clocks patch-scan-sim patch-xcheck patch-equiv

# ----------------------------------------------------------------------------
# Frozen table of the sign-off configuration
# ----------------------------------------------------------------------------

# The committed table must list exactly what the ECO removed and added, so it
# is written again from the ECO's report and compared before sign-off.
.PHONY: patch-frozen check-patch-frozen

# Header, start and reason of the table; the release 1.2 patch takes the
# script's defaults.
PATCH_FROZEN_TARGET ?= patch-frozen
PATCH_FROZEN_FLAGS  ?=
FROZEN_TABLE = python3 scripts/frozen_except.py $(PATCH_DIR)/route/reports/eco_layout.rpt \
               --table $(notdir $(PATCH_FROZEN)) --target $(PATCH_FROZEN_TARGET) $(PATCH_FROZEN_FLAGS)

patch-frozen: $(PATCH_DIR)/route/5_route.odb
	$(FROZEN_TABLE) -o $(PATCH_FROZEN)

check-patch-frozen: $(PATCH_DIR)/route/5_route.odb
	$(FROZEN_TABLE) -o $(PATCH_DIR)/$(notdir $(PATCH_FROZEN))
	@cmp -s $(PATCH_DIR)/$(notdir $(PATCH_FROZEN)) $(PATCH_FROZEN) \
	  || { echo "$(PATCH_FROZEN) differs from the ECO's report: run make $(PATCH_FROZEN_TARGET)"; exit 1; }

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

# Cells added, removed or moved, and release nets whose wiring differs, each
# marked as a net whose pins the patch changed or as a neighbour that the
# router rerouted.
.PHONY: report-patch-changes

report-patch-changes: $(PATCH_DIR)/final/dfdiv_final.def
	python3 scripts/def_compare.py $(PATCH_BASE)/dfdiv_final.def $(PATCH_DIR)/final/dfdiv_final.def \
	  > $(PATCH_DIR)/final/reports/changes.txt
	@head -4 $(PATCH_DIR)/final/reports/changes.txt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The final layout with the cells that the patch and any later ECO stage
# added shown in red, as committed in doc/figures.
.PHONY: patch-picture

patch-picture: $(PATCH_DIR)/final/dfdiv_final.def
	awk '/^Added cells/ {on = 1; next} /^[A-Z]/ {on = 0} on && NF {print $$1}' \
	  $(PATCH_DIR)/route/reports/eco_layout.rpt > $(PATCH_DIR)/final/eco_cells.txt
	if [ -f $(PATCH_LAST_DIR)/reports/coupling_eco.rpt ]; then \
	  awk '/^Cells added/ {on = 1; next} /^[A-Z]/ {on = 0} on && NF {print $$1}' \
	    $(PATCH_LAST_DIR)/reports/coupling_eco.rpt >> $(PATCH_DIR)/final/eco_cells.txt; fi
	klayout -zz -r scripts/layout_picture.py -rd layout=$< -rd png=$(PATCH_DIR)/final/layout_eco.png \
	  -rd highlight=$(PATCH_DIR)/final/eco_cells.txt
