# ----------------------------------------------------------------------
# sources.mk
# Patched sources and function sign-off of revision 3
# ----------------------------------------------------------------------

R3_DIR     = build/r3
R3_SRC     = $(R3_DIR)/src
R3_PATCHES = eco/r2/rtl.patch eco/r2/tb.patch eco/r3/rtl.patch eco/r3/tb.patch
R3_INPUTS  = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) $(R3_PATCHES) eco/r3/sources.mk

.PHONY: r3-sources ci-r3-function

# The copies are made again only when an input's content changes, and
# revision 2's patches go first, since revision 3's apply on top of them.
r3-sources: $(R3_DIR)/patched

$(R3_DIR)/inputs.sum: FORCE
	$(call stamp,$(R3_INPUTS),r3)

$(R3_DIR)/patched: $(R3_DIR)/inputs.sum
	rm -rf $(R3_SRC)
	mkdir -p $(R3_SRC)
	cp -r rtl tb $(R3_SRC)/
	for patch in $(R3_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(R3_SRC) < $$patch || exit 1; \
	done
	@touch $@

# The bench at both grades' periods, coverage and mutants at 800 ps.
ci-r3-function: r3-sources
	signoff run signoff/needlefish_bf_1250_r3.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function-r3-1250
	signoff run signoff/needlefish_bf_r3.toml --only lock,design,bench -j 8 --out build/signoff/ci-function-r3
