# ----------------------------------------------------------------------
# sources.mk
# Patched sources and function sign-off of revision 2
# ----------------------------------------------------------------------

R2_DIR     = build/r2
R2_SRC     = $(R2_DIR)/src
R2_PATCHES = eco/r2/rtl.patch eco/r2/tb.patch
R2_INPUTS  = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) $(R2_PATCHES) eco/r2/sources.mk

.PHONY: r2-sources ci-r2-function

# The copies are made again only when an input's content changes.
r2-sources: $(R2_DIR)/patched

$(R2_DIR)/inputs.sum: FORCE
	$(call stamp,$(R2_INPUTS),r2)

$(R2_DIR)/patched: $(R2_DIR)/inputs.sum
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)
	cp -r rtl tb $(R2_SRC)/
	for patch in $(R2_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(R2_SRC) < $$patch || exit 1; \
	done
	@touch $@

# The bench at both grades' periods, coverage and mutants at 800 ps.
ci-r2-function: r2-sources
	signoff run signoff/needlefish_bf_1250_r2.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function-r2-1250
	signoff run signoff/needlefish_bf_r2.toml --only lock,design,bench -j 8 --out build/signoff/ci-function-r2
