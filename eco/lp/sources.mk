# ----------------------------------------------------------------------
# sources.mk
# Patched sources and function sign-off of the power-recovered layout
# ----------------------------------------------------------------------

# The power-recovered layout has revision 4's function and bench, with
# a clock gate before each SRAM macro. Its copies take the patches of
# revisions 2 to 4 and then its own, so that no other product reads them.
LP_DIR     = build/lp
LP_SRC     = $(LP_DIR)/src
LP_PATCHES = eco/r2/rtl.patch eco/r2/tb.patch eco/r3/rtl.patch eco/r3/tb.patch \
             eco/r4/rtl.patch eco/r4/tb.patch eco/lp/rtl.patch
LP_INPUTS  = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) $(LP_PATCHES) eco/lp/sources.mk

.PHONY: lp-sources ci-lp-function

# The copies are made again only when an input's content changes.
lp-sources: $(LP_DIR)/patched

$(LP_DIR)/inputs.sum: FORCE
	$(call stamp,$(LP_INPUTS),lp)

$(LP_DIR)/patched: $(LP_DIR)/inputs.sum
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	@touch $@

# The bench of the patched RTL at 941 ps. Coverage and mutants run in
# every full sign-off of the layout, which keeps CI near 25 minutes.
ci-lp-function: lp-sources
	signoff run signoff/needlefish_bf_lp.toml --only lock,design,bench -j 8 --out build/signoff/ci-function-lp
