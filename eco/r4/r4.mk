# ----------------------------------------------------------------------
# r4.mk
# Build steps of revision 4
# ----------------------------------------------------------------------

.PHONY: r4 r4-checks frozen-reference release-1.5-check

r4:
	$(MAKE) PRODUCT=needlefish_bf_r4 route

# The frozen block's routed DEF holds the ports, pins, pin order and
# outline that revision 4 and the power-recovered layout keep. It is
# rebuilt and held to release 1.1's digests before a sign-off reads it.
frozen-reference:
	$(MAKE) PRODUCT=needlefish_bf route release-files-check

ifeq ($(PRODUCT),needlefish_bf_r4)

# The patched copies come before synthesis and the bench read them.
$(SYNTH_DIR)/inputs.sum: $(R4_DIR)/patched
ci-function: $(R4_DIR)/patched

signoff: frozen-reference

# The hand-off constraints are those of the frozen grades, under the
# revision's names.
define r4_handoff_sdc
$(BUILD)/views/sdc/%_r4.$(1).SS.sdc $(BUILD)/views/sdc/%_r4.$(1).TT.sdc $(BUILD)/views/sdc/%_r4.$(1).FF.sdc &: \
    constraints/%.$(1).sdc $(SDC_FILES) flow/handoff_sdc.tcl $(BUILD)/views/$(PRODUCT).spef $(HANDOFF_SEQ)
	$$(call handoff_sdcs,$$<,$(BUILD)/views/sdc/$$*_r4.$(1))
endef
$(eval $(call r4_handoff_sdc,func))
$(eval $(call r4_handoff_sdc,shift))

# Detailed placement adds the spare clusters.
FLOW_EXTRA = eco/r2/spares.tcl

endif

# ----------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------

r4-checks: r4-bench-negative

# ----------------------------------------------------------------------
# Files of release 1.5
# ----------------------------------------------------------------------

# The offered layouts' files against the digests of the release run,
# once every product is built.
release-1.5-check:
	python3 scripts/check_release_files.py --reference tests/release/release_1.5.txt
