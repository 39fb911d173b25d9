# ============================================================================
# eco.mk
# Register-port patch carried into the released layout
# ============================================================================

# The frozen sources stay as they are, so that the stages above still rebuild
# the released database. The patch is applied to a copy, which is synthesized
# on its own, and its netlist difference is written into the routed database.
PATCH_DIR   = $(BUILD)/patch
PATCH_SRC   = $(PATCH_DIR)/src
PATCH_FILE  = eco/regport.patch
PATCH_TREES = rtl tb tests design.json

.PHONY: patch-copy patch-synth patch-netlist

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

patch-copy: $(PATCH_DIR)/design.json

$(eval $(call stamp,patch-copy,$(PATCH_FILE) scripts/patch_design.py $(shell find $(PATCH_TREES) -type f | sort)))

$(PATCH_DIR)/design.json: $(STAMPS)/patch-copy.sha256
	rm -rf $(PATCH_SRC)
	@mkdir -p $(PATCH_SRC)
	cp -r $(PATCH_TREES) $(PATCH_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(PATCH_SRC) < $(PATCH_FILE)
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

$(PATCH_DIR)/netlist/patch.tcl: $(PATCH_DIR)/synth/dfdiv.v $(SYNTH_DIR)/dfdiv.v $(FINAL_DIR)/6_final.odb \
                                scripts/netlist_patch.py
	@mkdir -p $(@D)
	python3 scripts/netlist_patch.py --old-synth $(SYNTH_DIR)/dfdiv.v --new-synth $(PATCH_DIR)/synth/dfdiv.v \
	  --layout $(FINAL_DIR)/6_final.v --liberty $(SYNTH_LIBS) --tcl $@ --report $(@D)/patch.txt
