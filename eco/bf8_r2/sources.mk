# ----------------------------------------------------------------------
# sources.mk
# Patched sources of the derivative's revision 2
# ----------------------------------------------------------------------

# The derivative's revision 2 takes the event mend alone, on the frozen
# RTL, and has no TRANSMIT or OVERRUN.
BF8_R2_DIR     = build/bf8_r2
BF8_R2_SRC     = $(BF8_R2_DIR)/src
BF8_R2_PATCHES = eco/bf8_r2/rtl.patch eco/bf8_r2/tb.patch
BF8_R2_INPUTS  = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) $(BF8_R2_PATCHES) eco/bf8_r2/sources.mk

.PHONY: bf8-r2-sources bf8-r2-bench-negative

# The copies are made again only when an input's content changes.
bf8-r2-sources: $(BF8_R2_DIR)/patched

$(BF8_R2_DIR)/inputs.sum: FORCE
	$(call stamp,$(BF8_R2_INPUTS),bf8_r2)

$(BF8_R2_DIR)/patched: $(BF8_R2_DIR)/inputs.sum
	rm -rf $(BF8_R2_SRC)
	mkdir -p $(BF8_R2_SRC)
	cp -r rtl tb $(BF8_R2_SRC)/
	for patch in $(BF8_R2_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(BF8_R2_SRC) < $$patch || exit 1; \
	done
	@touch $@

# The revision's bench, with release 1's ID, must fail on the frozen RTL
# at eight lanes.
BF8_R2_NEGATIVE = $(BF8_R2_DIR)/negative

bf8-r2-bench-negative: $(BF8_R2_DIR)/patched
	@mkdir -p $(BF8_R2_NEGATIVE)
	sed "s/24'h4E4602/24'h4E4601/" $(BF8_R2_SRC)/tb/needlefish_bf_tb.sv > $(BF8_R2_NEGATIVE)/needlefish_bf_tb.sv
	@! cmp -s $(BF8_R2_SRC)/tb/needlefish_bf_tb.sv $(BF8_R2_NEGATIVE)/needlefish_bf_tb.sv
	$(call lost_event_run,$(BF8_R2_NEGATIVE),-DNF_LANES=8 $(sort $(wildcard rtl/*.sv)),the frozen RTL at eight lanes)
