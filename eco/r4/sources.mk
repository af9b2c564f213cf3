# ----------------------------------------------------------------------
# sources.mk
# Patched sources and function checks of revision 4
# ----------------------------------------------------------------------

R4_DIR     = build/r4
R4_SRC     = $(R4_DIR)/src
R4_PATCHES = eco/r2/rtl.patch eco/r2/tb.patch eco/r3/rtl.patch eco/r3/tb.patch \
             eco/r4/rtl.patch eco/r4/tb.patch
R4_INPUTS  = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) $(R4_PATCHES) eco/r4/sources.mk

.PHONY: r4-sources r4-bench-negative

# The copies are made again only when an input's content changes, and
# revisions 2's and 3's patches go first.
r4-sources: $(R4_DIR)/patched

$(R4_DIR)/inputs.sum: FORCE
	$(call stamp,$(R4_INPUTS),r4)

$(R4_DIR)/patched: $(R4_DIR)/inputs.sum
	rm -rf $(R4_SRC)
	mkdir -p $(R4_SRC)
	cp -r rtl tb $(R4_SRC)/
	for patch in $(R4_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(R4_SRC) < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------
# Bench on revision 3's RTL
# ----------------------------------------------------------------------

# Runs the malformed case at 800 ps on the bench copy in $(1) and the RTL
# files $(2), and passes only when the run fails on a lost ERROR event.
# $(3) names the RTL in the messages.
define lost_event_run
	@if $(SIMULATOR) --timescale 1ns/1ps --top needlefish_bf_tb $(2) $(sort $(wildcard models/*.sv)) \
	    $(1)/needlefish_bf_tb.sv +test=malformed +period_ns=0.8 > $(1)/malformed.log 2>&1; then \
	  echo "the bench passed $(3)"; exit 1; fi
	@grep -m1 '^BENCH FAIL malformed: ERROR lost to two malformed blocks' $(1)/malformed.log \
	  | sed 's/^/bad input, $(3): /' | grep . \
	  || { echo "the bench failed $(3) for another reason"; grep -m1 '^BENCH' $(1)/malformed.log; exit 1; }
endef

# Revision 4's bench, with revision 3's ID, must fail on revision 3's RTL.
R4_NEGATIVE = $(R4_DIR)/negative

r4-bench-negative: $(R4_DIR)/patched r3-sources
	@mkdir -p $(R4_NEGATIVE)
	sed "s/24'h4E4604/24'h4E4603/" $(R4_SRC)/tb/needlefish_bf_tb.sv > $(R4_NEGATIVE)/needlefish_bf_tb.sv
	@! cmp -s $(R4_SRC)/tb/needlefish_bf_tb.sv $(R4_NEGATIVE)/needlefish_bf_tb.sv
	$(call lost_event_run,$(R4_NEGATIVE),$(patsubst rtl/%,build/r3/src/rtl/%,$(sort $(wildcard rtl/*.sv))),revision 3 RTL)
