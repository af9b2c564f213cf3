# ----------------------------------------------------------------------
# bf8_r2.mk
# Build steps of the derivative's revision 2
# ----------------------------------------------------------------------

.PHONY: bf8-r2 bf8-r2-checks frozen-reference-bf8 frozen-reference-bf8-negative

bf8-r2:
	$(MAKE) PRODUCT=needlefish_bf8_r2 route

# The frozen derivative's routed DEF holds the ports, pins, pin order and
# outline that its revision 2 keeps. It is rebuilt and held to release
# 1.2's DEF digest before a sign-off reads it.
BF8_REFERENCE = python3 scripts/check_release_files.py --reference tests/release/release_1.2_bf8.txt

frozen-reference-bf8:
	$(MAKE) PRODUCT=needlefish_bf8 route
	$(BF8_REFERENCE) --only def

# A DEF with one cell moved by a site must fail.
frozen-reference-bf8-negative:
	@mkdir -p build/bf8/release
	perl -pe 's/\+ PLACED \( (-?\d+) /"+ PLACED ( " . ($$1 + 54) . " "/e and $$done++ unless $$done' \
	  build/bf8/flow/needlefish_bf.final.def > build/bf8/release/moved_cell.def
	@if $(BF8_REFERENCE) --only def --file def=build/bf8/release/moved_cell.def > build/bf8/release/moved_cell.txt; then \
	  echo "the release check passed a moved cell"; exit 1; fi
	@grep '^FAIL' build/bf8/release/moved_cell.txt | sed 's/^/bad input, moved cell: /'

ifeq ($(PRODUCT),needlefish_bf8_r2)

# The patched copies come before synthesis and the bench read them.
$(SYNTH_DIR)/inputs.sum: $(BF8_R2_DIR)/patched
ci-function: $(BF8_R2_DIR)/patched

signoff: frozen-reference-bf8

# The hand-off constraints are the frozen derivative's, under the
# revision's names.
define bf8_r2_handoff_sdc
$(BUILD)/views/sdc/needlefish_bf8_r2.$(1).SS.sdc $(BUILD)/views/sdc/needlefish_bf8_r2.$(1).TT.sdc $(BUILD)/views/sdc/needlefish_bf8_r2.$(1).FF.sdc &: \
    constraints/needlefish_bf8.$(1).sdc $(SDC_FILES) flow/handoff_sdc.tcl $(BUILD)/views/$(PRODUCT).spef $(HANDOFF_SEQ)
	$$(call handoff_sdcs,$$<,$(BUILD)/views/sdc/needlefish_bf8_r2.$(1))
endef
$(eval $(call bf8_r2_handoff_sdc,func))
$(eval $(call bf8_r2_handoff_sdc,shift))

endif

# ----------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------

bf8-r2-checks: bf8-r2-bench-negative frozen-reference-bf8-negative
