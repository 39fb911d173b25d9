# ============================================================================
# short_reset.mk
# Short-reset patch carried into release 1.2's layout
# ============================================================================

# Release 1.3 applies eco/short_reset.patch after eco/regport.patch, and
# carries the difference into release 1.2's final database by the stages of
# eco.mk and patch.mk, run again with the settings below in build/patch2.
# Release 1.2's layout is built first and only read. The coupling stage then
# works on the routed result before the final stage.
PATCH2_SETTINGS = PATCH_NAME=patch2 PATCH_FILES="eco/regport.patch eco/short_reset.patch" \
                  PATCH_BASE=$(BUILD)/patch/final PATCH_BASE_SYNTH=$(BUILD)/patch/synth/dfdiv.v \
                  PATCH_FROZEN=signoff/dfdiv_eco2_frozen.toml PATCH_LAST_DIR=$(BUILD)/patch2/coupling

# Frozen table of the second patch, which starts from release 1.2's final DEF
ifeq ($(PATCH_NAME),patch2)
PATCH_FROZEN_TARGET = patch2-frozen
PATCH_FROZEN_FLAGS  = --start '$$build/patch/final/dfdiv_final.def' \
                      --reason 'the patch removes {removed} cells of release 1.2, the dead gates of the rewired cones of the reset-span gating, and adds {flops} flops, so the clock trees keep their sinks; the coupling stage adds only buffers'
endif

PATCH2_SOURCE_TARGETS = patch2-copy patch2-synth
PATCH2_LAYOUT_TARGETS = patch2-netlist patch2-route patch2-coupling patch2-final patch2-checks \
                        patch2-check-clocks patch2-scan-sim patch2-xcheck patch2-equiv patch2-views \
                        patch2-frozen check-patch2-frozen report-patch2-changes patch2-picture

.PHONY: $(PATCH2_SOURCE_TARGETS) $(PATCH2_LAYOUT_TARGETS)

$(PATCH2_SOURCE_TARGETS):
	$(MAKE) --no-print-directory $(PATCH2_SETTINGS) $(subst patch2,patch,$@)

$(PATCH2_LAYOUT_TARGETS): patch-final
	$(MAKE) --no-print-directory $(PATCH2_SETTINGS) $(subst patch2,patch,$@)
