# ----------------------------------------------------------------------
# r3.mk
# Revision 3 database by a metal-only ECO on revision 2's
# ----------------------------------------------------------------------

R2_FINAL    = build/r2/flow/needlefish_bf.final
R3_FLOW     = build/r3/flow
R3_FINAL    = $(R3_FLOW)/needlefish_bf.final
TECH_LEF    = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
R3_LEFS     = $(TECH_LEF) $(filter-out %tech_1x_201209.lef,$(CELL_LEFS))
R3_ROUNDS   = 3
PLANNED     = M1 M2 M3 M4 M5 V1 V2 V3 V4

.PHONY: r3

r3:
	$(MAKE) PRODUCT=needlefish_bf_r3 route

ifeq ($(PRODUCT),needlefish_bf_r3)

SCAN_ORDER_DB = $(R3_FLOW)/1_edit.odb

# The patched copies come before synthesis reads them. The ECO does not
# read revision 3's netlist; sign-off proves the layout equal to it.
$(SYNTH_DIR)/inputs.sum: build/r3/patched
route: $(NETLIST)

# ----------------------------------------------------------------------
# Revision 2's database
# ----------------------------------------------------------------------

# Revision 2 is rebuilt by its own stages and held to release 1.3's
# digests before anything is read from it.
$(R3_FLOW)/base.sum: FORCE
	@mkdir -p $(R3_FLOW)
	$(MAKE) PRODUCT=needlefish_bf_r2 route r2-release-files-check
	$(call stamp,build/r2/flow/17_final.odb $(R2_FINAL).def $(R2_FINAL).gds build/r2/flow/scan_chains.txt,base)
	@cp build/r2/flow/outline.txt $(R3_FLOW)/outline.txt

# ----------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------

$(R3_FLOW)/1_edit.sum: FORCE $(R3_FLOW)/base.sum
	$(call stamp,$(R3_FLOW)/base.sum eco/r3/edit.tcl eco/r3/settings.tcl $(FLOW_COMMON),1_edit)

$(R3_FLOW)/1_edit.odb: $(R3_FLOW)/1_edit.sum
	@echo "ECO stage 1_edit"
	@FLOW_BUILD=build/r2/flow ECO_DIR=$(R3_FLOW) BASE_CHAINS=build/r2/flow/scan_chains.txt \
	  $(LAYOUT) eco/r3/edit.tcl > $(R3_FLOW)/1_edit.log 2>&1 \
	  || { grep -v '^read ' $(R3_FLOW)/1_edit.log | tail -20; exit 1; }
	@grep -E '^(edit|chain 15)' $(R3_FLOW)/1_edit.log

# ----------------------------------------------------------------------
# Wiring over cut pins
# ----------------------------------------------------------------------

$(R3_FLOW)/2_pruned.def: $(R3_FLOW)/1_edit.odb eco/r3/prune.py eco/r3/defnets.py
	python3 eco/r3/prune.py --def $(R3_FLOW)/1_edit.def --tech $(TECH_LEF) --moves $(R3_FLOW)/moves.txt \
	  --pins $(R3_FLOW)/pins.txt --out $@.tmp --report $(R3_FLOW)/pruned.txt --rejoins $(R3_FLOW)/rejoins.txt
	@mv $@.tmp $@

# ----------------------------------------------------------------------
# Local route
# ----------------------------------------------------------------------

# All wiring is held as special wiring and each new connection routes
# on its own. A place where the spliced wiring breaks a router rule
# becomes a keep-out of the next round.
$(R3_FLOW)/3_route.def: $(R3_FLOW)/2_pruned.def eco/r3/scratch.py eco/r3/targets.txt eco/r3/route.tcl \
    eco/r3/splice.py eco/r3/check_route.tcl eco/r2/keepouts.py
	@echo "ECO stage 3_route"
	@rm -f $(R3_FLOW)/keepouts.txt
	@SCRATCH_LEFS="$(R3_LEFS)" SCRATCH_DEF=$(R3_FLOW)/2_pruned.def SCRATCH_PINS=$(R3_FLOW)/pins.txt \
	  SCRATCH_MOVES=$(R3_FLOW)/moves.txt SCRATCH_REJOINS=$(R3_FLOW)/rejoins.txt SCRATCH_TARGETS=eco/r3/targets.txt \
	  SCRATCH_CONNECTIONS=$(R3_FLOW)/connections.txt SCRATCH_OUT=$(R3_FLOW)/3_scratch.def \
	  SCRATCH_ROUTED=$(R3_FLOW)/route_nets.txt openroad -no_splash -exit -python eco/r3/scratch.py \
	  > $(R3_FLOW)/3_scratch.log 2>&1 || { tail -20 $(R3_FLOW)/3_scratch.log; exit 1; }
	@grep '^held' $(R3_FLOW)/3_scratch.log
	@for round in $$(seq 1 $(R3_ROUNDS)); do \
	  ECO_DIR=$(R3_FLOW) $(LAYOUT) eco/r3/route.tcl > $(R3_FLOW)/3_route_$$round.log 2>&1 \
	    || { grep -v '^read ' $(R3_FLOW)/3_route_$$round.log | tail -20; exit 1; }; \
	  python3 eco/r3/splice.py --pruned $(R3_FLOW)/2_pruned.def --routed $(R3_FLOW)/3_routed.def \
	    --nets $(R3_FLOW)/route_nets.txt --connections $(R3_FLOW)/connections.txt \
	    --spliced $(R3_FLOW)/spliced_nets.txt --out $@.tmp || exit 1; \
	  mv $@.tmp $(R3_FLOW)/3_route.def; \
	  ECO_DIR=$(R3_FLOW) $(LAYOUT) eco/r3/check_route.tcl > $(R3_FLOW)/3_check_$$round.log 2>&1 \
	    || { grep -v '^read ' $(R3_FLOW)/3_check_$$round.log | tail -20; exit 1; }; \
	  faults=$$(sed -n 's/^splice: \([0-9]*\) router violations, \([0-9]*\) wiring faults/\1 \2/p' $(R3_FLOW)/3_check_$$round.log); \
	  echo "round $$round: router violations and wiring faults on the spliced wiring: $$faults"; \
	  [ "$$faults" = "0 0" ] && exit 0; \
	  python3 eco/r2/keepouts.py --report $(R3_FLOW)/3_splice_drc.rpt --nets $(R3_FLOW)/spliced_nets.txt \
	    --keepouts $(R3_FLOW)/keepouts.txt || exit 1; \
	done; \
	rm -f $@; echo "the local route did not close in $(R3_ROUNDS) rounds"; exit 1

# ----------------------------------------------------------------------
# Final outputs
# ----------------------------------------------------------------------

$(R3_FLOW)/17_final.odb: $(R3_FLOW)/3_route.def eco/r3/final.tcl eco/r3/compare_wiring.py
	@echo "ECO stage 17_final"
	@FLOW_BUILD=$(R3_FLOW) ECO_DIR=$(R3_FLOW) $(LAYOUT) eco/r3/final.tcl > $(R3_FLOW)/17_final.log 2>&1 \
	  || { grep -v '^read ' $(R3_FLOW)/17_final.log | tail -20; exit 1; }
	@grep -E '^(final|timing)' $(R3_FLOW)/17_final.log
	python3 eco/r3/compare_wiring.py --base $(R2_FINAL).def --final $(R3_FINAL).def \
	  --pruned $(R3_FLOW)/pruned.txt --report $(R3_FLOW)/wiring.txt

endif

# ----------------------------------------------------------------------
# Hand-off constraints of revision 3
# ----------------------------------------------------------------------

# Revision 3's constraints are its frozen grade's, and the hand-off files
# carry the revision in their names.
ifeq ($(PRODUCT),needlefish_bf_r3)
define r3_handoff_sdc
build/r3/views/sdc/%_r3.$(1).sdc: constraints/%.$(1).sdc $(SDC_FILES) flow/handoff_sdc.tcl build/r3/views/needlefish_bf_r3.spef
	@echo "hand-off constraints $$*_r3.$(1)"
	@mkdir -p $$(dir $$@)
	@HANDOFF_SDC=$$< HANDOFF_SPEF=build/r3/views/needlefish_bf_r3.spef HANDOFF_FILE=$$@.tmp \
	  $(LAYOUT) flow/handoff_sdc.tcl > build/r3/views/sdc/$$*_r3.$(1).log 2>&1 \
	  || { grep -v '^read ' build/r3/views/sdc/$$*_r3.$(1).log | tail -20; exit 1; }
	@mv $$@.tmp $$@
	@grep '^handoff' build/r3/views/sdc/$$*_r3.$(1).log
endef
$(eval $(call r3_handoff_sdc,func))
$(eval $(call r3_handoff_sdc,shift))
endif

# ----------------------------------------------------------------------
# Own checks of revision 3
# ----------------------------------------------------------------------

R3_CHECK_DIR = build/r3/checks
R3_CHAINS    = python3 scripts/check_floorplan.py --outline $(R3_FLOW)/outline.txt --settings $(SETTINGS) \
               --legal --chains --spare-map eco/r3/spare_map.tsv --pclk-chain 102
MASK_LIST    = $(PYTHON_EXE) eco/r3/mask_list.py --base $(R2_FINAL).gds --top needlefish_bf \
               --tech $(PLATFORM)/KLayout/asap7.lyt --planned $(PLANNED)

.PHONY: r3-checks r3-gds-again r3-wiring-negative r3-masks r3-masks-negative r3-chains r3-chains-negative r3-spares r3-spares-negative r3-picture

ifeq ($(PRODUCT),needlefish_bf_r3)
r3-checks: r3-gds-again r3-wiring-negative r3-masks r3-masks-negative r3-chains r3-chains-negative r3-spares r3-spares-negative r3-picture r3-release-files-check

# The GDS written again from the same DEF must have the same raw
# checksum; one written with the writer's dates must not.
GDS_AGAIN = $(PYTHON_EXE) scripts/merge_gds.py --def $(R3_FINAL).def --top needlefish_bf \
            --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram7_.*'

r3-gds-again: $(R3_FINAL).gds scripts/merge_gds.py
	@mkdir -p $(R3_CHECK_DIR)
	@$(GDS_AGAIN) --no-timestamps --out $(R3_CHECK_DIR)/again.gds > $(R3_CHECK_DIR)/again.log 2>&1 \
	  || { tail -5 $(R3_CHECK_DIR)/again.log; exit 1; }
	cmp $(R3_FINAL).gds $(R3_CHECK_DIR)/again.gds
	@sha256sum $(R3_FINAL).gds | cut -c1-16 | sed 's/^/GDS rebuilt, raw sha256 /'
	@$(GDS_AGAIN) --out $(R3_CHECK_DIR)/dated.gds > $(R3_CHECK_DIR)/dated.log 2>&1 \
	  || { tail -5 $(R3_CHECK_DIR)/dated.log; exit 1; }
	@if cmp -s $(R3_FINAL).gds $(R3_CHECK_DIR)/dated.gds; then echo "a dated GDS matched the undated one"; exit 1; fi
	@echo "bad input, GDS written with dates: raw checksum differs"

# The wiring comparison must fail on an untouched net with one piece
# taken off, and on a piece added on M6.
r3-wiring-negative: $(R3_FLOW)/17_final.odb eco/r3/compare_wiring.py
	@mkdir -p $(R3_CHECK_DIR)
	perl -0pe 's/(\n    - clknet_leaf_2_pclk .*?\n)      NEW [^\n]*\n/$$1/s' $(R3_FINAL).def > $(R3_CHECK_DIR)/lost_piece.def
	@! cmp -s $(R3_FINAL).def $(R3_CHECK_DIR)/lost_piece.def
	@if python3 eco/r3/compare_wiring.py --base $(R2_FINAL).def --final $(R3_CHECK_DIR)/lost_piece.def \
	    --pruned $(R3_FLOW)/pruned.txt --report $(R3_CHECK_DIR)/lost_piece.txt > /dev/null; then \
	  echo "the wiring comparison passed a lost piece"; exit 1; fi
	@grep -m1 FAIL $(R3_CHECK_DIR)/lost_piece.txt | sed 's/^/bad input, untouched net changed: /'
	perl -0pe 's/(\n    - r3_overrun_set .*?\+ ROUTED [^\n]*)/$$1\n      NEW M6 ( 40000 10000 ) ( 40200 * )/s' $(R3_FINAL).def \
	  > $(R3_CHECK_DIR)/m6_piece.def
	@! cmp -s $(R3_FINAL).def $(R3_CHECK_DIR)/m6_piece.def
	@if python3 eco/r3/compare_wiring.py --base $(R2_FINAL).def --final $(R3_CHECK_DIR)/m6_piece.def \
	    --pruned $(R3_FLOW)/pruned.txt --report $(R3_CHECK_DIR)/m6_piece.txt > /dev/null; then \
	  echo "the wiring comparison passed a piece on M6"; exit 1; fi
	@grep -m1 FAIL $(R3_CHECK_DIR)/m6_piece.txt | sed 's/^/bad input, piece on M6: /'

# Masks that revision 3 changes, for the hand-off; they must lie on the
# planned layers. A copy of the GDS with one shape added on M6 must fail.
# The mask list is committed as eco/r3/masks.txt, the list of masks that
# revision 3 re-cuts, and each rebuild's report must equal it. A
# committed list without its M5 row must fail the comparison.
MASK_COMPARE = grep -v '^\#' $(1) | diff - $(R3_CHECK_DIR)/masks.txt
r3-masks: $(R3_FINAL).gds eco/r3/mask_list.py eco/r3/masks.txt
	@mkdir -p $(R3_CHECK_DIR)
	$(MASK_LIST) --final $(R3_FINAL).gds --report $(R3_CHECK_DIR)/masks.txt
	$(call MASK_COMPARE,eco/r3/masks.txt)
	@echo "mask list equal to eco/r3/masks.txt"

r3-masks-negative: r3-masks
	@mkdir -p $(R3_CHECK_DIR)
	$(PYTHON_EXE) -c "import klayout.db as db; l = db.Layout(); l.read('$(R3_FINAL).gds'); \
	  l.top_cell().shapes(l.layer(60, 0)).insert(db.Box(40000, 10000, 40200, 10032)); l.write('$(R3_CHECK_DIR)/m6_shape.gds')"
	@if $(MASK_LIST) --final $(R3_CHECK_DIR)/m6_shape.gds --report $(R3_CHECK_DIR)/m6_shape.txt > /dev/null; then \
	  echo "the mask list passed a shape added on M6"; exit 1; fi
	@grep -m1 FAIL $(R3_CHECK_DIR)/m6_shape.txt | sed 's/^/bad input, shape on M6: /'
	@grep -v '^mask  *M5 ' eco/r3/masks.txt > $(R3_CHECK_DIR)/masks_no_m5.txt
	@if $(call MASK_COMPARE,$(R3_CHECK_DIR)/masks_no_m5.txt) > /dev/null; then \
	  echo "the mask list comparison passed a committed list without M5"; exit 1; fi
	@echo "bad input, committed list without M5: differs from the report"

# Chains with only the unused spares excused, and the pclk chain at 102.
# The OVERRUN register left out of its chain must fail: its scan input
# back on a tie and irq_status[3] driving irq_enable[3] again.
r3-chains: $(R3_FLOW)/17_final.odb scripts/check_floorplan.py
	@mkdir -p $(R3_CHECK_DIR)
	$(R3_CHAINS) --def $(R3_FINAL).def | grep -E '^(skip|pass  (every scan|chain 15)|FAIL)|check'

r3-chains-negative: $(R3_FLOW)/17_final.odb scripts/check_floorplan.py
	@mkdir -p $(R3_CHECK_DIR)
	perl -pe 's/\( spare_x1y0_sdff_0 SI \)//; s/\( u_apb_regs\.irq_enable\\\[3\\\]\$$_DFFE_PP_ SI \)//; \
	  s/^(\s+- r2__000072_ )/$$1( u_apb_regs.irq_enable\\[3\\]\$$_DFFE_PP_ SI ) /; \
	  s/^(\s+- spare_tie_x1y0_hi )/$$1( spare_x1y0_sdff_0 SI ) /' $(R3_FINAL).def > $(R3_CHECK_DIR)/unstitched.def
	@! cmp -s $(R3_FINAL).def $(R3_CHECK_DIR)/unstitched.def
	@if $(R3_CHAINS) --def $(R3_CHECK_DIR)/unstitched.def > $(R3_CHECK_DIR)/unstitched.txt; then \
	  echo "the chain check passed the OVERRUN register out of its chain"; exit 1; fi
	@grep FAIL $(R3_CHECK_DIR)/unstitched.txt | sed 's/^/bad input, used spare unstitched: /'

r3-spares: $(R3_FLOW)/17_final.odb eco/r3/spare_report.py eco/r3/spare_map.tsv
	@mkdir -p $(R3_CHECK_DIR)
	python3 eco/r3/spare_report.py --def $(R3_FINAL).def --map eco/r3/spare_map.tsv | tee $(R3_CHECK_DIR)/spares.txt

# A used spare whose input is back on its cluster's tie must fail: the
# delay cell in front of pwdata[4].
r3-spares-negative: $(R3_FLOW)/17_final.odb eco/r3/spare_report.py eco/r3/spare_map.tsv
	@mkdir -p $(R3_CHECK_DIR)
	perl -pe 's/ \( spare_x1y0_delay_0 A \)//; s/^(\s+- spare_tie_x1y0_lo )/$$1( spare_x1y0_delay_0 A ) /' \
	  $(R3_FINAL).def > $(R3_CHECK_DIR)/tied_spare.def
	@! cmp -s $(R3_FINAL).def $(R3_CHECK_DIR)/tied_spare.def
	@if python3 eco/r3/spare_report.py --def $(R3_CHECK_DIR)/tied_spare.def --map eco/r3/spare_map.tsv \
	    > $(R3_CHECK_DIR)/tied_spare.txt; then echo "the spare report passed a used spare on a tie"; exit 1; fi
	@grep -m1 FAIL $(R3_CHECK_DIR)/tied_spare.txt | sed 's/^/bad input, used spare on a tie: /'

r3-picture: $(R3_CHECK_DIR)/edited_region.png

$(R3_CHECK_DIR)/edited_region.png: $(R3_FLOW)/17_final.odb eco/r3/picture.tcl
	@mkdir -p $(R3_CHECK_DIR)
	PICTURE_DEF=$(R3_FINAL).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit eco/r3/picture.tcl > $(R3_CHECK_DIR)/picture.log 2>&1
endif

# Revision 3's files as released in 1.4, for later changes to be held to.
.PHONY: r3-release-files-check

r3-release-files-check:
	python3 scripts/check_release_files.py --reference tests/release/release_1.4_r3.txt
