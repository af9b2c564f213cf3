# ----------------------------------------------------------------------
# r2.mk
# Revision 2 database by ECO on the frozen one
# ----------------------------------------------------------------------

BASE_FLOW   = build/flow
BASE_FINAL  = $(BASE_FLOW)/needlefish_bf.final
R2_FLOW     = build/r2/flow
R2_LEFS     = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS))
ECO_ROUNDS  = 3

.PHONY: r2 r2-base

r2:
	$(MAKE) PRODUCT=needlefish_bf_r2 route

ifeq ($(PRODUCT),needlefish_bf_r2)

SCAN_ORDER_DB = $(R2_FLOW)/1_edit.odb

# The patched copies come before synthesis reads them.
$(SYNTH_DIR)/inputs.sum: $(R2_DIR)/patched

# ----------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------

# The frozen block is rebuilt by its own flow and held to release 1.1's
# files by their digests before anything is read from it.
$(R2_FLOW)/base.sum: FORCE
	@mkdir -p $(R2_FLOW)
	$(MAKE) PRODUCT=needlefish_bf route release-files-check
	$(call stamp,$(BASE_FLOW)/17_final.odb $(BASE_FINAL).def $(BASE_FINAL).v $(BASE_FINAL).spef $(BASE_FLOW)/scan_chains.txt,base)
	@cp $(BASE_FLOW)/outline.txt $(R2_FLOW)/outline.txt

# ----------------------------------------------------------------------
# Cones, registers and chains
# ----------------------------------------------------------------------

$(R2_FLOW)/cones.tcl: $(R2_FLOW)/base.sum $(NETLIST) eco/r2/patch_cones.py
	python3 eco/r2/patch_cones.py --base $(BASE_FINAL).v --patched $(NETLIST) --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) \
	  --tcl $@.tmp --report $(R2_FLOW)/cones.txt
	@mv $@.tmp $@
	@head -5 $(R2_FLOW)/cones.txt

$(R2_FLOW)/1_edit.sum: FORCE $(R2_FLOW)/cones.tcl
	$(call stamp,$(R2_FLOW)/cones.tcl $(R2_FLOW)/base.sum eco/r2/edit.tcl eco/r2/settings.tcl $(FLOW_COMMON),1_edit)

$(R2_FLOW)/1_edit.odb: $(R2_FLOW)/1_edit.sum
	@echo "ECO stage 1_edit"
	@FLOW_BUILD=$(BASE_FLOW) ECO_DIR=$(R2_FLOW) $(LAYOUT) eco/r2/edit.tcl > $(R2_FLOW)/1_edit.log 2>&1 \
	  || { grep -v '^read ' $(R2_FLOW)/1_edit.log | tail -20; exit 1; }
	@grep -E '^chain' $(R2_FLOW)/1_edit.log

# ----------------------------------------------------------------------
# Placement and spares
# ----------------------------------------------------------------------

$(R2_FLOW)/placement.tcl: $(R2_FLOW)/1_edit.odb eco/r2/place_cells.py
	python3 eco/r2/place_cells.py --def $(R2_FLOW)/1_edit.def --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) \
	  --cells $(R2_FLOW)/new_cells.txt --tcl $@.tmp --report $(R2_FLOW)/placement.txt
	@mv $@.tmp $@

$(R2_FLOW)/2_place.sum: FORCE $(R2_FLOW)/placement.tcl
	$(call stamp,$(R2_FLOW)/placement.tcl $(R2_FLOW)/1_edit.sum eco/r2/place.tcl eco/r2/spares.tcl eco/r2/settings.tcl $(FLOW_COMMON),2_place)

$(R2_FLOW)/2_place.odb: $(R2_FLOW)/2_place.sum
	@echo "ECO stage 2_place"
	@$(LAYOUT) eco/r2/place.tcl > $(R2_FLOW)/2_place.log 2>&1 \
	  || { grep -v '^read ' $(R2_FLOW)/2_place.log | tail -20; exit 1; }
	@grep -E '^timing placed' $(R2_FLOW)/2_place.log

# ----------------------------------------------------------------------
# Local route
# ----------------------------------------------------------------------

# Untouched nets are held as special wiring while the patch's nets and
# the spares' tie nets route. A place where a patch wire breaks a rule
# against held wiring becomes a keep-out of the next round.
ROUTED_LISTS = $(R2_FLOW)/touched_nets.txt $(R2_FLOW)/spare_tie_nets.txt

$(R2_FLOW)/3_route.def: $(R2_FLOW)/2_place.odb eco/r2/hold_nets.py eco/r2/route.tcl eco/r2/open_def.tcl \
    eco/r2/splice.py eco/r2/check_splice.tcl eco/r2/keepouts.py
	@echo "ECO stage 3_route"
	@rm -f $(R2_FLOW)/keepouts.txt
	@HOLD_LEFS="$(R2_LEFS)" HOLD_DEF=$(R2_FLOW)/2_place.def HOLD_OUT=$(R2_FLOW)/3_held.def \
	  HOLD_ROUTE_NETS=$(R2_FLOW)/touched_nets.txt HOLD_TIE_NETS=$(R2_FLOW)/spare_tie_nets.txt \
	  openroad -no_splash -exit -python eco/r2/hold_nets.py > $(R2_FLOW)/3_held.log 2>&1 \
	  || { tail -20 $(R2_FLOW)/3_held.log; exit 1; }
	@grep '^held' $(R2_FLOW)/3_held.log
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(LAYOUT) eco/r2/route.tcl > $(R2_FLOW)/3_route_$$round.log 2>&1 \
	    || { grep -v '^read ' $(R2_FLOW)/3_route_$$round.log | tail -20; exit 1; }; \
	  python3 eco/r2/splice.py --placed $(R2_FLOW)/2_place.def --routed $(R2_FLOW)/3_routed.def \
	    --nets $(ROUTED_LISTS) --out $@.tmp || exit 1; \
	  mv $@.tmp $(R2_FLOW)/3_route.def; \
	  $(LAYOUT) eco/r2/check_splice.tcl > $(R2_FLOW)/3_check_$$round.log 2>&1 \
	    || { grep -v '^read ' $(R2_FLOW)/3_check_$$round.log | tail -20; exit 1; }; \
	  faults=$$(sed -n 's/^splice: \([0-9]*\) router violations/\1/p' $(R2_FLOW)/3_check_$$round.log); \
	  echo "round $$round: $$faults router violations on the spliced wiring"; \
	  [ "$$faults" = 0 ] && exit 0; \
	  python3 eco/r2/keepouts.py --report $(R2_FLOW)/3_splice_drc.rpt --nets $(ROUTED_LISTS) \
	    --keepouts $(R2_FLOW)/keepouts.txt || exit 1; \
	done; \
	rm -f $@; echo "the local route did not close in $(ECO_ROUNDS) rounds"; exit 1

# ----------------------------------------------------------------------
# Fill and final outputs
# ----------------------------------------------------------------------

$(R2_FLOW)/17_final.odb: $(R2_FLOW)/3_route.def eco/r2/final.tcl eco/r2/open_def.tcl eco/r2/compare_layouts.py
	@echo "ECO stage 17_final"
	@$(LAYOUT) eco/r2/final.tcl > $(R2_FLOW)/17_final.log 2>&1 \
	  || { grep -v '^read ' $(R2_FLOW)/17_final.log | tail -20; exit 1; }
	@grep -E '^(final|timing final)' $(R2_FLOW)/17_final.log
	@sed -n 's/^removed //p' $(R2_FLOW)/edit.txt > $(R2_FLOW)/removed.txt
	python3 eco/r2/compare_layouts.py --base $(BASE_FINAL).def --final $(FINAL).def \
	  --allowed-removed $(R2_FLOW)/removed.txt --report $(R2_FLOW)/compare.txt

endif

# ----------------------------------------------------------------------
# Hand-off constraints of revision 2
# ----------------------------------------------------------------------

# Revision 2's constraints are its frozen grade's, and the hand-off files
# carry the revision in their names.
ifeq ($(PRODUCT),needlefish_bf_r2)
define r2_handoff_sdc
build/r2/views/sdc/%_r2.$(1).sdc: constraints/%.$(1).sdc $(SDC_FILES) flow/handoff_sdc.tcl build/r2/views/needlefish_bf_r2.spef
	@echo "hand-off constraints $$*_r2.$(1)"
	@mkdir -p $$(dir $$@)
	@HANDOFF_SDC=$$< HANDOFF_SPEF=build/r2/views/needlefish_bf_r2.spef HANDOFF_FILE=$$@.tmp \
	  $(LAYOUT) flow/handoff_sdc.tcl > build/r2/views/sdc/$$*_r2.$(1).log 2>&1 \
	  || { grep -v '^read ' build/r2/views/sdc/$$*_r2.$(1).log | tail -20; exit 1; }
	@mv $$@.tmp $$@
	@grep '^handoff' build/r2/views/sdc/$$*_r2.$(1).log
endef
$(eval $(call r2_handoff_sdc,func))
$(eval $(call r2_handoff_sdc,shift))
endif

# ----------------------------------------------------------------------
# Own checks of revision 2
# ----------------------------------------------------------------------

.PHONY: r2-checks

# No frozen cell may move, and only the listed cells may go. The check
# must fail on the final DEF with one frozen cell moved by a site, and
# with one more cell removed than listed. The spares' count, area and
# leakage are reported with a picture of their places.
ifeq ($(PRODUCT),needlefish_bf_r2)
r2-checks: $(R2_FLOW)/17_final.odb
	python3 eco/r2/compare_layouts.py --base $(BASE_FINAL).def --final $(FINAL).def \
	  --allowed-removed $(R2_FLOW)/removed.txt --report $(R2_FLOW)/compare.txt
	perl -pe 'if (!$$done && /^\s+- (_\d+_) \S+ \+ PLACED \( (\d+) (\d+) \)/) { $$x = $$2 + 54; s/\( $$2 $$3 \)/( $$x $$3 )/; $$done = 1 }' \
	  $(FINAL).def > $(R2_FLOW)/moved_cell.def
	@if python3 eco/r2/compare_layouts.py --base $(BASE_FINAL).def --final $(R2_FLOW)/moved_cell.def \
	    --allowed-removed $(R2_FLOW)/removed.txt --report $(R2_FLOW)/moved_cell.txt > /dev/null; then \
	  echo "the layout comparison passed a moved cell"; exit 1; fi
	@grep -m1 '^moved' $(R2_FLOW)/moved_cell.txt | sed 's/^/bad input, one cell moved a site: /'
	head -n -1 $(R2_FLOW)/removed.txt > $(R2_FLOW)/removed_short.txt
	@if python3 eco/r2/compare_layouts.py --base $(BASE_FINAL).def --final $(FINAL).def \
	    --allowed-removed $(R2_FLOW)/removed_short.txt --report $(R2_FLOW)/removed_short_report.txt > /dev/null; then \
	  echo "the layout comparison passed an unlisted removal"; exit 1; fi
	@grep -m1 '^removed, not listed' $(R2_FLOW)/removed_short_report.txt | sed 's/^/bad input, removal not listed: /'
	python3 eco/r2/spare_report.py $(FINAL).def | tee $(R2_FLOW)/spare_report.txt
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$(R2_FLOW)/spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit eco/r2/spares_picture.tcl > $(R2_FLOW)/spares_picture.log 2>&1
endif

# Revision 2's files as released in 1.3, for later changes to be held to.
.PHONY: r2-release-files-check

r2-release-files-check:
	python3 scripts/check_release_files.py --reference tests/release/release_1.3_r2.txt
