# ----------------------------------------------------------------------
# Makefile
# Synthesis, layout and sign-off of needlefish_bf
# ----------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------

# PRODUCT picks the layout: needlefish_bf, the four-lane block of release
# 1.1; needlefish_bf8, the eight-lane derivative; needlefish_bf_r4 and
# needlefish_bf8_r2, the revisions of the two that carry the event
# handshake; or needlefish_bf_lp, the power-recovered layout of revision
# 4. The frozen two are built as the references of the held outlines and
# pins. Each has its own build folder, constraints and settings, so that
# the stamps of one never name a file of the other. One four-lane layout serves both speed
# grades, and GRADE picks the sign-off configuration, the hand-off
# constraints and the path tables of the checks that look at one grade.
PRODUCT    ?= needlefish_bf

ifeq ($(PRODUCT),needlefish_bf)
LANES       = 4
BUILD       = build
GRADES      = needlefish_bf_1250 needlefish_bf
GRADE      ?= needlefish_bf_1250
CONFIG      = signoff/needlefish_bf_1250.toml
SDC_FUNC    = constraints/needlefish_bf_1250.func.sdc
SDC_FILES   = constraints/needlefish_bf.common.sdc constraints/needlefish_bf.func.sdc \
              constraints/needlefish_bf.shift.sdc constraints/needlefish_bf_1250.func.sdc \
              constraints/needlefish_bf_1250.shift.sdc
else ifeq ($(PRODUCT),needlefish_bf8)
LANES       = 8
BUILD       = build/bf8
GRADES      = needlefish_bf8
GRADE      ?= needlefish_bf8
CONFIG      = signoff/needlefish_bf8.toml
SDC_FUNC    = constraints/needlefish_bf8.func.sdc
SDC_FILES   = constraints/needlefish_bf.common.sdc constraints/needlefish_bf8.func.sdc \
              constraints/needlefish_bf8.shift.sdc
else ifeq ($(PRODUCT),needlefish_bf_r4)
LANES       = 4
BUILD       = build/r4
GRADES      = needlefish_bf_1250_r4 needlefish_bf_r4
GRADE      ?= needlefish_bf_1250_r4
CONFIG      = signoff/needlefish_bf_1250_r4.toml
SDC_FUNC    = constraints/needlefish_bf_1250.func.sdc
SDC_FILES   = constraints/needlefish_bf.common.sdc constraints/needlefish_bf.func.sdc \
              constraints/needlefish_bf.shift.sdc constraints/needlefish_bf_1250.func.sdc \
              constraints/needlefish_bf_1250.shift.sdc
RTL_FILES   = $(patsubst rtl/%,build/r4/src/rtl/%,$(sort $(wildcard rtl/*.sv)))
else ifeq ($(PRODUCT),needlefish_bf8_r2)
LANES       = 8
BUILD       = build/bf8_r2
GRADES      = needlefish_bf8_r2
GRADE      ?= needlefish_bf8_r2
CONFIG      = signoff/needlefish_bf8_r2.toml
SDC_FUNC    = constraints/needlefish_bf8.func.sdc
SDC_FILES   = constraints/needlefish_bf.common.sdc constraints/needlefish_bf8.func.sdc \
              constraints/needlefish_bf8.shift.sdc
RTL_FILES   = $(patsubst rtl/%,build/bf8_r2/src/rtl/%,$(sort $(wildcard rtl/*.sv)))
else ifeq ($(PRODUCT),needlefish_bf_lp)
LANES       = 4
BUILD       = build/lp
GRADES      = needlefish_bf_lp
GRADE      ?= needlefish_bf_lp
CONFIG      = signoff/needlefish_bf_lp.toml
SDC_FUNC    = constraints/needlefish_bf.func.sdc
SDC_FILES   = constraints/needlefish_bf.common.sdc constraints/needlefish_bf.func.sdc \
              constraints/needlefish_bf.shift.sdc
RTL_FILES   = $(patsubst rtl/%,build/lp/src/rtl/%,$(sort $(wildcard rtl/*.sv)))
else
$(error PRODUCT is needlefish_bf, needlefish_bf8, needlefish_bf_r4, needlefish_bf_lp or needlefish_bf8_r2, not $(PRODUCT))
endif

# A revision's or the power-recovered layout's name without its suffix:
# its frozen block's.
base_name   = $(patsubst %_lp,%,$(patsubst %_r4,%,$(patsubst %_r3,%,$(patsubst %_r2,%,$(1)))))

# A grade's constraints: revisions take those of their frozen grade, and
# the power-recovered layout those of the 1.0625 GHz grade.
GRADE_SDC   = $(call base_name,$(GRADE))

# Revisions keep the frozen block's settings, which their own files read,
# and the power-recovered layout starts from them and sets its own.
PRODUCT_SETTINGS = flow/$(call base_name,$(PRODUCT)).settings.tcl
SETTINGS    = flow/settings.tcl flow/$(PRODUCT).settings.tcl $(filter-out flow/$(PRODUCT).settings.tcl,$(PRODUCT_SETTINGS))
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR  ?= $(BUILD)/synth
FLOW_DIR   ?= $(BUILD)/flow
NETLIST     = $(SYNTH_DIR)/needlefish_bf.synth.v

# Corners of the hand-off constraints, and the copies of the sequential
# Liberty that their sessions read (section Views).
HANDOFF_CORNERS = SS TT FF
HANDOFF_LIBERTY = build/handoff/liberty
HANDOFF_SEQ     = $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

export FLOW_HOME    ?= /opt/orfs/flow
export FLOW_PRODUCT  = $(PRODUCT)
export FLOW_BUILD    = $(FLOW_DIR)
export FLOW_NETLIST  = $(NETLIST)

include tests/tests.mk
include eco/r3/sources.mk
include eco/r4/sources.mk
include eco/r4/r4.mk
include eco/bf8_r2/sources.mk
include eco/bf8_r2/bf8_r2.mk
include eco/lp/sources.mk
include eco/lp/lp.mk
include eco/lp/power.mk

.PHONY: pin-order-check pin-order-check-negative synth floorplan place route views clock-report clock-negative own-checks signoff ci ci-flow check-negative early-def picture cell-counts clean-flow FORCE

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the checksums of a step's inputs and is rewritten only
# when they change, so a step is redone on new content, never on a new
# date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(NETLIST): $(SYNTH_DIR)/inputs.sum
	@echo "synthesis, LANES=$(LANES)"
	@start=$$(date +%s); \
	$(SYNTHESIS) $(SYNTH_DIR) $(LANES) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/synth.log

cell-counts:
	$(MAKE) synth LANES=4 SYNTH_DIR=build/synth/lanes4
	$(MAKE) synth LANES=8 SYNTH_DIR=build/synth/lanes8

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

STAGES = 1_floorplan 2_pins 3_macros 4_tapcells 5_pdn 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place \
         10_cts 10_scan_order 11_cts_repair 12_global_route 13_antenna 14_detail_route 15_eco 16_fill 17_final
FLOW_COMMON = flow/open.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk tools/layout_hooks.tcl $(FLOW_EXTRA)

# Each stage reads the database of the one before it.
define layout_stage
$(FLOW_DIR)/$(1).sum: FORCE $(2)
	$$(call stamp,flow/$(3).tcl $(FLOW_COMMON) $(2),$(1))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT) flow/$(3).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/$(1).log | tail -20; exit 1; }; \
	echo "$(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST),floorplan))
$(eval $(call layout_stage,2_pins,$(FLOW_DIR)/1_floorplan.odb,pins))
$(eval $(call layout_stage,3_macros,$(FLOW_DIR)/2_pins.odb,macros))
$(eval $(call layout_stage,4_tapcells,$(FLOW_DIR)/3_macros.odb,tapcells))
$(eval $(call layout_stage,5_pdn,$(FLOW_DIR)/4_tapcells.odb,pdn))
$(eval $(call layout_stage,6_scan_swap,$(FLOW_DIR)/5_pdn.odb,scan_swap))
$(eval $(call layout_stage,7_global_place,$(FLOW_DIR)/6_scan_swap.odb,global_place))
$(eval $(call layout_stage,8_scan_stitch,$(FLOW_DIR)/7_global_place.odb,scan_stitch))
$(eval $(call layout_stage,9_detail_place,$(FLOW_DIR)/8_scan_stitch.odb,detail_place))
$(eval $(call layout_stage,10_cts,$(FLOW_DIR)/9_detail_place.odb,cts))
$(eval $(call layout_stage,10_scan_order,$(FLOW_DIR)/10_cts.odb,scan_reorder))
$(eval $(call layout_stage,11_cts_repair,$(FLOW_DIR)/10_scan_order.odb,cts_repair))
$(eval $(call layout_stage,12_global_route,$(FLOW_DIR)/11_cts_repair.odb,global_route))
$(eval $(call layout_stage,13_antenna,$(FLOW_DIR)/12_global_route.odb,antenna))
$(eval $(call layout_stage,14_detail_route,$(FLOW_DIR)/13_antenna.odb,detail_route))
$(eval $(call layout_stage,15_eco,$(FLOW_DIR)/14_detail_route.odb,eco))
$(eval $(call layout_stage,16_fill,$(FLOW_DIR)/15_eco.odb,fill))
$(eval $(call layout_stage,17_final,$(FLOW_DIR)/16_fill.odb,final))

floorplan: $(FLOW_DIR)/5_pdn.odb

# ----------------------------------------------------------------------
# Placement, its timing and its checks
# ----------------------------------------------------------------------

place: $(FLOW_DIR)/placed_timing.rpt $(FLOW_DIR)/check_placed.txt

$(FLOW_DIR)/placed_timing.rpt: $(FLOW_DIR)/9_detail_place.odb flow/report.tcl
	REPORT_STAGE=9_detail_place $(LAYOUT) flow/report.tcl 2>&1 | grep -v '^read ' > $@.tmp
	@mv $@.tmp $@
	@grep -E '^(tns|wns|worst slack|cells|slvt_pct)' $@

$(FLOW_DIR)/check_placed.txt: $(FLOW_DIR)/9_detail_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/9_detail_place.def \
	  --outline $(FLOW_DIR)/outline.txt --settings $(SETTINGS) --legal --chains | tee $@.tmp
	@mv $@.tmp $@

# The CI entry. The unit benches and the reset check run first, then the
# frozen block's flow through global placement with its checks, the
# equivalence of its netlist and the early sign-off of its constraints,
# its placed DEF held to release 1.1's checksum, since its routed DEF is
# the reference that the later four-lane layouts keep. Each product that
# a release offers follows: the sign-off groups on its RTL, its event
# testbench and its failing copy, and the same flow steps. Every step
# runs even after a failure, and the last line counts them.
REVISION_4      = PRODUCT=needlefish_bf_r4
POWER_RECOVERED = PRODUCT=needlefish_bf_lp
DERIVATIVE      = PRODUCT=needlefish_bf8_r2
CI_PRODUCT_FLOW = ci-flow equiv,equiv-negative ci-early
CI_STEPS   = ci-tests ci-flow equiv,equiv-negative ci-early release-placed,release-placed-negative \
             $(REVISION_4),ci-function r4-checks $(addprefix $(REVISION_4)$(comma),$(CI_PRODUCT_FLOW)) \
             ci-lp-function lp-gate-unit,lp-gate-unit-negative $(addprefix $(POWER_RECOVERED)$(comma),$(CI_PRODUCT_FLOW)) \
             $(DERIVATIVE),ci-function bf8-r2-bench-negative $(addprefix $(DERIVATIVE)$(comma),$(CI_PRODUCT_FLOW))

comma := ,

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $${step//,/ }; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CI runs synthesis through global placement, with the stage checks (clean
# constraints and timing setup, connected supplies) and the floorplan
# check on the placed cells.
ci-flow: $(FLOW_DIR)/7_global_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_global_place.def \
	  --outline $(FLOW_DIR)/outline.txt --settings $(SETTINGS)
	$(MAKE) check-negative pin-order-check pin-order-check-negative

# The floorplan check must reject a DEF whose clk pin is moved from the
# notch corner to the south edge.
check-negative: $(FLOW_DIR)/7_global_place.odb
	perl -0pe 's/(- clk \+ NET clk .*?\+ FIXED \()\s*-?\d+\s+-?\d+/$${1} 50000 100/s' \
	  $(FLOW_DIR)/7_global_place.def > $(FLOW_DIR)/moved_clk_pin.def
	@if python3 scripts/check_floorplan.py --def $(FLOW_DIR)/moved_clk_pin.def \
	    --outline $(FLOW_DIR)/outline.txt --settings $(SETTINGS) > $(FLOW_DIR)/moved_clk_pin.txt; then \
	  echo "the floorplan check passed a moved clk pin"; exit 1; fi
	@grep -F 'FAIL' $(FLOW_DIR)/moved_clk_pin.txt
	@echo "the floorplan check rejects a moved clk pin"

# Each product keeps the edge of every pin and the order along each edge
# of release 1.0, at positions that follow its own outline.
PIN_ORDER_CHECK = python3 scripts/check_pin_order.py --reference tests/outline/release_1.0.txt

pin-order-check: $(FLOW_DIR)/7_global_place.odb scripts/check_pin_order.py
	$(PIN_ORDER_CHECK) --def $(FLOW_DIR)/7_global_place.def | tail -n 6

# The check must reject a DEF whose scan_en pin is moved from the south
# edge to the west edge.
pin-order-check-negative: $(FLOW_DIR)/7_global_place.odb scripts/check_pin_order.py
	perl -0pe 's/(- scan_en \+ NET scan_en .*?\+ (?:FIXED|PLACED) \()\s*(-?\d+)\s+-?\d+/$${1} 0 $${2}/s' \
	  $(FLOW_DIR)/7_global_place.def > $(FLOW_DIR)/moved_scan_en.def
	@if $(PIN_ORDER_CHECK) --def $(FLOW_DIR)/moved_scan_en.def > $(FLOW_DIR)/moved_scan_en.txt; then \
	  echo "the pin order check passed scan_en on the west edge"; exit 1; fi
	@grep -F 'scan_en west, reference south' $(FLOW_DIR)/moved_scan_en.txt | sed 's/^/bad input, scan_en moved: /'

# The placed DEF for the early sign-off run, as in
#   signoff run signoff/needlefish_bf.toml --early build/flow/needlefish_bf.placed.def
early-def: $(FLOW_DIR)/needlefish_bf.placed.def

$(FLOW_DIR)/needlefish_bf.placed.def: $(FLOW_DIR)/9_detail_place.odb
	cp $(FLOW_DIR)/9_detail_place.def $@

# ----------------------------------------------------------------------
# Route, GDS and sign-off
# ----------------------------------------------------------------------

PLATFORM    = $(FLOW_HOME)/platforms/asap7
FINAL       = $(FLOW_DIR)/needlefish_bf.final
PYTHON_EXE ?= python3
MACROS      = fakeram7_256x256 fakeram7_256x32 fakeram7_128x64
CELL_LEFS   = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS    = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

route: $(FINAL).gds $(FLOW_DIR)/needlefish_bf.routed.png

$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef: $(FLOW_DIR)/17_final.odb

# The kit ships no layout of the fakeram macros, so they stay black boxes.
# The frozen products keep their writer's dates, and every later GDS is
# written without them, so that it rebuilds to the same checksum.
GDS_FLAGS = $(if $(filter needlefish_bf needlefish_bf8,$(PRODUCT)),,--no-timestamps)

$(FINAL).gds: $(FLOW_DIR)/17_final.odb scripts/merge_gds.py
	@echo "GDS merge"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL).def --top needlefish_bf \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(CELL_LEFS) --gds $(CELL_GDS) \
	  --allow-empty 'fakeram7_.*' $(GDS_FLAGS) --out $(FLOW_DIR)/merging.gds > $(FLOW_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/merge_gds.log; exit 1; }
	@mv $(FLOW_DIR)/merging.gds $@
	@grep -E '^(black box|cells|wrote)' $(FLOW_DIR)/merge_gds.log

$(FLOW_DIR)/needlefish_bf.routed.png: $(FLOW_DIR)/17_final.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1

# Skew and insertion delay of clk at SS and FF, against the budgets in
# the script.
clock-report: $(FLOW_DIR)/clock_report.txt

$(FLOW_DIR)/clock_report.txt: $(FLOW_DIR)/17_final.odb scripts/clock_report.tcl
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL).def CLOCK_SPEF=$(FINAL).spef \
	    $(LAYOUT) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^clock clk/,$$p' $(FLOW_DIR)/clock_report_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E '^(pass|FAIL|clock)' $@

# The clock report must reject the routed design with every second leaf
# buffer of the tree cut to the smallest drive.
clock-negative: $(FLOW_DIR)/17_final.odb scripts/clock_report.tcl
	perl -pe 's/^(\s+- clkbuf_leaf_\d*[02468]_clk )BUF\w+/$${1}BUFx2_ASAP7_75t_L/' $(FINAL).def \
	  > $(FLOW_DIR)/weak_leaves.def
	@if CLOCK_CORNER=slow CLOCK_DEF=$(FLOW_DIR)/weak_leaves.def CLOCK_SPEF=$(FINAL).spef \
	    $(LAYOUT) scripts/clock_report.tcl > $(FLOW_DIR)/weak_leaves.txt 2>&1; then \
	  echo "the clock report passed weakened leaf buffers"; exit 1; fi
	@grep -F 'FAIL' $(FLOW_DIR)/weak_leaves.txt | sed 's/^/bad input, weak leaf buffers: /'
	@echo "the clock report rejects weakened leaf buffers"
ifneq ($(filter needlefish_bf8%,$(PRODUCT)),)
	$(call sram_clock_fault,weak_sram_clock,s/^(\s+- sram_clock_(?:feed|buffer)_\d+ )BUF\w+/$${1}BUFx2_ASAP7_75t_L/,after its earliest feeder)
	$(call sram_clock_fault,sram_on_root,s/ \( sram_clock_feed_0 A \)//; s/^(\s+- clk \( PIN clk \))/$$1 ( sram_clock_feed_0 A )/,before the mean)
	@echo "the clock report rejects SRAM clocks cut to the smallest drive and one SRAM on the root"
endif

# The derivative's SRAM clock pins must fail when their buffers are cut
# to the smallest drive (late) and when one feed hangs on the root (early).
define sram_clock_fault
	perl -pe '$(2)' $(FINAL).def > $(FLOW_DIR)/$(1).def
	@! cmp -s $(FINAL).def $(FLOW_DIR)/$(1).def
	@if CLOCK_CORNER=slow CLOCK_DEF=$(FLOW_DIR)/$(1).def CLOCK_SPEF=$(FINAL).spef \
	    $(LAYOUT) scripts/clock_report.tcl > $(FLOW_DIR)/$(1).txt 2>&1; then \
	  echo "the clock report passed $(1)"; exit 1; fi
	@grep -F 'FAIL SRAM clock pin $(3)' $(FLOW_DIR)/$(1).txt | sed 's/^/bad input, $(1): /'
endef

# Revision 4 and the power-recovered layout excuse from their chains
# only the spares that their maps list as unused.
CHAIN_FLAGS = $(if $(filter needlefish_bf_r4,$(PRODUCT)),--spare-map eco/r4/spare_map.tsv) \
              $(if $(filter needlefish_bf_lp,$(PRODUCT)),--spare-map eco/lp/spare_map.tsv)

# The project's own checks on the routed design: shift through every
# chain, four-state reset, clock skew and insertion delay, floorplan and
# chains, SLVT share and gather latency, each beside its failing case.
own-checks: route
	$(MAKE) scan-sim scan-sim-negative SCAN_NETLIST=$(FINAL).v
	$(MAKE) clock-report clock-negative
	python3 scripts/check_floorplan.py --def $(FINAL).def --outline $(FLOW_DIR)/outline.txt \
	  --settings $(SETTINGS) --legal --chains $(CHAIN_FLAGS) | tail -1
	$(PIN_ORDER_CHECK) --def $(FINAL).def | tail -1
	python3 scripts/vt_share.py $(FINAL).def
	sed -E 's/(_ASAP7_75t_)(R|L) /\1SL /' $(FINAL).def > $(FLOW_DIR)/all_slvt.def
	! python3 scripts/vt_share.py $(FLOW_DIR)/all_slvt.def | sed 's/^/bad input, every cell SLVT: /'
	$(MAKE) reset-sim unit-gather
ifeq ($(PRODUCT),needlefish_bf)
	$(MAKE) release-files-check release-files-negative
endif
ifeq ($(PRODUCT),needlefish_bf_r4)
	$(MAKE) r4-checks
endif
ifeq ($(PRODUCT),needlefish_bf8_r2)
	$(MAKE) bf8-r2-checks
endif
ifeq ($(PRODUCT),needlefish_bf_lp)
	$(MAKE) lp-checks
endif
	$(MAKE) abstract-negative notch-placement notch-placement-negative
	$(MAKE) outline-check outline-check-negative
	for grade in $(GRADES); do $(MAKE) view-check view-check-negative GRADE=$$grade || exit 1; done

# The four-lane layout, closed at 1.25 GHz, is signed off in both grades
# side by side, each run in its own folder, and the derivative in its
# one. Sign-off runs even where an own check fails, and the target then
# fails. Each grade's hand-off constraints are then checked against its
# own run, and each four-lane grade's path tables too. Both four-lane
# runs must have read the same GDS, DEF and netlists. Each run's peak
# memory, of its process tree and of the machine, is written beside its
# log. A release takes SIGNOFF_FLAGS=--release, or make release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(if $(filter needlefish_bf8%,$(PRODUCT)),4,7)
SIGNOFF_AFTER  = handoff-check handoff-check-negative handoff-check-wrong-corner paths paths-negative

signoff: route views
	@mkdir -p build/signoff; status=0; \
	$(MAKE) own-checks || status=1; \
	pids=""; \
	for grade in $(GRADES); do \
	  python3 scripts/memory_peak.py --out build/signoff/$$grade.memory -- \
	    signoff run signoff/$$grade.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$$grade \
	    > build/signoff/$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do \
	  echo "== $$grade"; grep -vE '^(PASS|N/A) ' build/signoff/$$grade.log; \
	  grep -E '^(minutes|tree|machine)' build/signoff/$$grade.memory || status=1; \
	done; \
	if [ $(LANES) -eq 4 ]; then \
	  python3 scripts/run_inputs.py $(foreach grade,$(GRADES),build/signoff/$(grade)) \
	    --also $(FINAL).gds $(FINAL).v || status=1; \
	fi; \
	for grade in $(GRADES); do \
	  $(MAKE) -k $(SIGNOFF_AFTER) GRADE=$$grade || status=1; \
	done; \
	exit $$status

# A release signs off the four configurations that it offers: revision
# 4's pair side by side at four threads a run, then the power-recovered
# layout and the derivative's revision 2, each alone at seven threads.
# Each sign-off first rebuilds its frozen reference layout and holds it
# to its release's digest. A four-lane run peaks at 17 to 20 GiB with
# four threads and a lone run at about 24 GiB with seven, so no more than
# two runs share the machine, which keeps it at or under 40 GiB. Sign-off
# holds a release's figures to the rows of runs/signoff.csv, which a
# recording run of the same layout wrote, and refuses --record with
# --release. Every step runs even after a failure.
RELEASE_FLAGS       = --release
RELEASE_JOBS        = 4
RELEASE_SINGLE_JOBS = 7

.PHONY: release

release:
	@status=0; \
	$(MAKE) signoff PRODUCT=needlefish_bf_r4 SIGNOFF_FLAGS="$(RELEASE_FLAGS)" SIGNOFF_JOBS=$(RELEASE_JOBS) || status=1; \
	$(MAKE) signoff PRODUCT=needlefish_bf_lp SIGNOFF_FLAGS="$(RELEASE_FLAGS)" SIGNOFF_JOBS=$(RELEASE_SINGLE_JOBS) || status=1; \
	$(MAKE) signoff PRODUCT=needlefish_bf8_r2 SIGNOFF_FLAGS="$(RELEASE_FLAGS)" SIGNOFF_JOBS=$(RELEASE_SINGLE_JOBS) || status=1; \
	echo "== verdicts"; tail -qn 1 $(foreach grade,$(RELEASE_CONFIGS),build/signoff/$(grade).log); \
	exit $$status

RELEASE_CONFIGS = needlefish_bf_1250_r4 needlefish_bf_r4 needlefish_bf_lp needlefish_bf8_r2

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# View files are named by product, and so are the Liberty libraries
# (needlefish_bf8_slow). The cell inside every view stays needlefish_bf,
# the GDS's top cell, which sign-off's DRC and LVS read by that name.
VIEW_DIR     ?= $(BUILD)/views
VIEW_STEM     = $(VIEW_DIR)/$(PRODUCT)
VIEW_CORNERS  = slow typical fast
SDC_NAMES     = $(notdir $(SDC_FILES))
VIEW_SDC      = $(VIEW_DIR)/model_sdc/$(notdir $(SDC_FUNC))

VIEW_LIBS     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM).$(corner).lib)
VIEW_ABSTRACT = $(VIEW_STEM).lef $(VIEW_STEM).pins.txt $(BUILD)/abstract/check.txt
VIEW_MODES    = func shift
VIEW_SDCS     = $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(VIEW_DIR)/sdc/$(grade).$(mode).$(corner).sdc)))

VIEW_SPEF     = $(VIEW_STEM).spef

views: $(VIEW_LIBS) $(VIEW_ABSTRACT) $(VIEW_SDCS) $(VIEW_SPEF) $(VIEW_STEM).v

# The hand-off parasitics are extracted as at sign-off, and the timing
# views and the hand-off constraints' reference registers rest on them.
# The layout tool's own extraction gives clock arrivals 2 to 6 ps earlier
# at SS, and unevenly, so the open extractor stands in for it here.
$(VIEW_SPEF): $(FLOW_DIR)/17_final.odb flow/handoff_parasitics.tcl
	@mkdir -p $(dir $@)
	@echo "hand-off parasitics"
	@HANDOFF_DEF=$(FINAL).def HANDOFF_SPEF=$@ openroad -no_splash -threads 4 -exit flow/handoff_parasitics.tcl \
	  > $(VIEW_DIR)/parasitics.log 2>&1 || { tail -20 $(VIEW_DIR)/parasitics.log; exit 1; }

# The hand-off constraints stand alone, in plain SDC, one file for each
# mode and corner. Each is written in a session timed as sign-off times
# that corner, so that its port budgets count from sign-off's own
# reference register. The open timer stands in for the layout tool's
# here: the tool's copy of the budget helper takes, at some corners,
# another register than sign-off's (tools/README.rst). The sequential
# Liberty copies free the clock gates' delay arcs of their enable
# condition, as sign-off's do. The three corners run side by side.
HANDOFF_INPUTS  = $(SDC_FILES) flow/handoff_sdc.tcl $(VIEW_SPEF) $(HANDOFF_SEQ)

$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/free_gate_arcs.py
	@mkdir -p $(dir $@)
	@python3 scripts/free_gate_arcs.py $< $@

# $(1) the mode's constraints, $(2) the files' path up to the corner
define handoff_sdcs
@echo "hand-off constraints $(notdir $(2))"
@mkdir -p $(dir $(2))
@status=0; pids=""; \
for corner in $(HANDOFF_CORNERS); do \
  case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; esac; \
  HANDOFF_SDC=$(1) HANDOFF_DEF=$(FINAL).def HANDOFF_SPEF=$(VIEW_SPEF) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
  HANDOFF_CORNER=$$view HANDOFF_FILE=$(2).$$corner.sdc.tmp \
    openroad -no_splash -threads 4 -exit flow/handoff_sdc.tcl > $(2).$$corner.log 2>&1 & pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || status=1; done; \
for corner in $(HANDOFF_CORNERS); do \
  if [ $$status -eq 0 ]; then mv $(2).$$corner.sdc.tmp $(2).$$corner.sdc; grep '^handoff: .*reference' $(2).$$corner.log; \
  else grep -E '^(Error|\[ERROR)' $(2).$$corner.log | tail -5; fi; \
done; \
exit $$status
endef

$(VIEW_DIR)/sdc/%.SS.sdc $(VIEW_DIR)/sdc/%.TT.sdc $(VIEW_DIR)/sdc/%.FF.sdc &: constraints/%.sdc $(HANDOFF_INPUTS)
	$(call handoff_sdcs,$<,$(VIEW_DIR)/sdc/$*)

# The timing models are written without the driving cells, which would
# otherwise count into every arc of the model.
$(VIEW_DIR)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed -e '/set_driving_cell/d' -e 's|constraints/|$(VIEW_DIR)/model_sdc/|' $< > $@

$(VIEW_STEM).%.lib: $(FLOW_DIR)/17_final.odb flow/views.tcl $(FLOW_COMMON) $(VIEW_SPEF) \
    $(addprefix $(VIEW_DIR)/model_sdc/,$(SDC_NAMES))
	@echo "views at the $* corner"
	@VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(VIEW_SPEF) FLOW_SDC=$(VIEW_SDC) $(LAYOUT) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	  || { grep -v '^read ' $(VIEW_DIR)/views_$*.log | tail -20; exit 1; }
	@grep '^timing' $(VIEW_DIR)/views_$*.log

$(VIEW_STEM).lef $(VIEW_STEM).pins.txt &: $(FLOW_DIR)/17_final.odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR)
	@echo "abstract and pin order"
	@VIEW_DIR=$(VIEW_DIR) $(LAYOUT) flow/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
	  || { grep -v '^read ' $(VIEW_DIR)/abstract.log | tail -20; exit 1; }
	@sed -n '/^read-back of/,$$p' $(VIEW_DIR)/abstract.log | grep -E '^(read-back|\[(WARNING|ERROR))'

$(VIEW_STEM).v: $(FLOW_DIR)/17_final.odb
	@mkdir -p $(dir $@)
	cp $(FINAL).v $@

# The committed views are copies of the built ones, which the sign-off
# compares with each new build. Each product commits its own, with
# update-views PRODUCT=needlefish_bf8 for the derivative.
COMMITTED_VIEWS = $(VIEW_LIBS) $(VIEW_STEM).lef $(VIEW_STEM).pins.txt $(VIEW_SDCS)

.PHONY: update-views

update-views: views
	cp $(COMMITTED_VIEWS) views/

# ----------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------

VIEW_CHECK_DIR     = build/handoff/view_check/$(GRADE)
VIEW_CHECK_CORNERS = slow fast
VIEW_CHECK_SDC     = constraints/$(GRADE_SDC).func.sdc

.PHONY: view-check view-check-negative

# The Liberty view in a wrapper and the routed block with its parasitics
# are timed alike in the func mode, and their port groups must agree
# within 5 ps at SS and FF.
view-check: $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/flat_$(corner).txt $(VIEW_CHECK_DIR)/view_$(corner).txt)

$(VIEW_CHECK_DIR)/flat_%.txt: $(FLOW_DIR)/17_final.odb $(VIEW_STEM).%.lib $(VIEW_SPEF) scripts/check_views.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	@FLOW_SDC=$(VIEW_CHECK_SDC) VIEW_CHECK_SIDE=flat VIEW_CHECK_CORNER=$* VIEW_CHECK_SPEF=$(VIEW_SPEF) \
	  VIEW_CHECK_FLAT=$@ VIEW_CHECK_TABLE=$@.tmp $(LAYOUT) scripts/check_views.tcl > $(VIEW_CHECK_DIR)/flat_$*.log 2>&1 \
	  || { grep -v '^read ' $(VIEW_CHECK_DIR)/flat_$*.log | tail -20; exit 1; }
	@mv $@.tmp $@

define view_check
FLOW_SDC=$(VIEW_CHECK_SDC) VIEW_CHECK_SIDE=view VIEW_CHECK_CORNER=$(1) VIEW_CHECK_LIB=$(2) VIEW_CHECK_LEF=$(VIEW_STEM).lef \
	  VIEW_CHECK_FLAT=$(VIEW_CHECK_DIR)/flat_$(1).txt VIEW_CHECK_TABLE=$(3) $(LAYOUT) scripts/check_views.tcl
endef

$(VIEW_CHECK_DIR)/view_%.txt: $(VIEW_CHECK_DIR)/flat_%.txt $(VIEW_STEM).%.lib $(VIEW_STEM).lef \
    scripts/check_views.tcl
	@status=0; $(call view_check,$*,$(VIEW_STEM).$*.lib,$@.tmp) > $(VIEW_CHECK_DIR)/view_$*.log 2>&1 || status=1; \
	  sed -n '/^group/,$$p' $(VIEW_CHECK_DIR)/view_$*.log; exit $$status
	@mv $@.tmp $@

# The check must reject the typical view handed over as the slow one. A
# slow view written with the driving cells left in is no bad input: the
# layout tool's model leaves the input drivers out either way, and the
# two files are equal.
view-check-negative: $(VIEW_CHECK_DIR)/flat_slow.txt $(VIEW_STEM).typical.lib $(VIEW_STEM).lef \
    scripts/check_views.tcl
	@if $(call view_check,slow,$(VIEW_STEM).typical.lib,$(VIEW_CHECK_DIR)/wrong_corner.txt) \
	    > $(VIEW_CHECK_DIR)/wrong_corner.log 2>&1; then \
	  echo "the view check passed the typical view as the slow one"; exit 1; fi
	@grep -F 'FAIL' $(VIEW_CHECK_DIR)/wrong_corner.log | sed 's/^/bad input, typical view as slow: /'

# ----------------------------------------------------------------------
# Hand-off constraints against a sign-off run
# ----------------------------------------------------------------------

# Each hand-off SDC of GRADE is read alone from an empty folder, and its
# port-path slacks must equal those of that grade's sign-off run at its
# corner within 1 ps, at SS, TT and FF and in both modes.
HANDOFF_RUN ?= build/signoff/$(GRADE)
HANDOFF_DIR  = build/handoff/$(GRADE)

.PHONY: handoff-check handoff-check-negative handoff-check-wrong-corner

handoff-check: $(VIEW_SDCS) $(VIEW_STEM).v
	python3 scripts/compare_handoff.py --signoff $(HANDOFF_RUN) --sdc-dir $(VIEW_DIR)/sdc --name $(GRADE) \
	  --constraints $(GRADE_SDC) --corners SS TT FF --shown --netlist $(VIEW_STEM).v --out $(HANDOFF_DIR)/compare --layout '$(LAYOUT)'

# The FF constraints read in the place of the SS ones must fail: their
# reference register is sign-off's at FF, not at SS.
handoff-check-wrong-corner: $(VIEW_SDCS) $(VIEW_STEM).v
	@mkdir -p $(HANDOFF_DIR)/wrong_corner
	cp $(VIEW_DIR)/sdc/$(GRADE).func.FF.sdc $(HANDOFF_DIR)/wrong_corner/$(GRADE).func.SS.sdc
	@if python3 scripts/compare_handoff.py --signoff $(HANDOFF_RUN) --sdc-dir $(HANDOFF_DIR)/wrong_corner --name $(GRADE) \
	    --constraints $(GRADE_SDC) --modes func --corners SS --shown --netlist $(VIEW_STEM).v \
	    --out $(HANDOFF_DIR)/wrong_corner/compare > $(HANDOFF_DIR)/wrong_corner/compare.log 2>&1; then \
	  echo "the hand-off comparison passed the FF constraints at SS"; exit 1; fi
	@grep -E '^FAIL: func SS' $(HANDOFF_DIR)/wrong_corner/compare.log | head -2 | sed 's/^/bad input, FF constraints at SS: /'

# A plain copy of the mode's constraints must fail to read alone.
handoff-check-negative: $(VIEW_STEM).v
	@mkdir -p $(HANDOFF_DIR)/copied
	cp constraints/$(GRADE_SDC).func.sdc $(HANDOFF_DIR)/copied/$(GRADE).func.SS.sdc
	@if python3 scripts/compare_handoff.py --signoff $(HANDOFF_RUN) --sdc-dir $(HANDOFF_DIR)/copied --name $(GRADE) \
	    --constraints $(GRADE_SDC) --modes func --corners SS --shown --netlist $(VIEW_STEM).v --out $(HANDOFF_DIR)/copied/compare \
	    > $(HANDOFF_DIR)/copied/compare.log 2>&1; then \
	  echo "the hand-off comparison passed a copy that sources other files"; exit 1; fi
	@grep -iE 'fail|error' $(HANDOFF_DIR)/copied/compare.log | head -3 | sed 's/^/bad input, copied constraints: /'

# ----------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------

ABSTRACT_DIR   = $(BUILD)/abstract
ABSTRACT_LEF   = $(VIEW_STEM).lef
ABSTRACT_PINS  = $(VIEW_STEM).pins.txt
# Width, spacing and wide-shape spacing of the notch pin layers, in um
ABSTRACT_CHECK = python3 scripts/check_abstract.py --pins $(ABSTRACT_PINS) \
                   --rule M4:0.024:0.024:0.072 --rule M5:0.024:0.024:0.072

# Commit 90c969b holds the last abstract script that closed the whole
# box, and the notch on every layer. It names its files by the cell, for
# either product.
ABSTRACT_CLOSED = 90c969b

.PHONY: abstract-negative notch-placement notch-placement-negative

$(ABSTRACT_DIR)/check.txt: $(ABSTRACT_LEF) $(ABSTRACT_PINS) scripts/check_abstract.py
	@mkdir -p $(dir $@)
	@$(ABSTRACT_CHECK) --lef $(ABSTRACT_LEF) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $@

# The bad copies' shapes are placed from the product's box width W (the
# box is W x 2W with its north-east quarter notched) and from the first
# pin on the notch's horizontal edge, in um. They are a 1 um square at
# the notch's centre, an M8 strip over the L and a cover on that pin.
BOX_WIDTH  := $(shell awk '$$2 == "box_width" { print $$3 }' $(PRODUCT_SETTINGS))
um          = $(shell awk 'BEGIN { printf "%.3f", $(1) }')
EDGE_PIN    = $(shell awk '$$2 == "notch_horizontal" { print $$3, $$4; exit }' $(ABSTRACT_PINS))
NOTCH_SHAPE = $(call um,0.75 * $(BOX_WIDTH)) $(call um,1.5 * $(BOX_WIDTH)) \
              $(call um,0.75 * $(BOX_WIDTH) + 1) $(call um,1.5 * $(BOX_WIDTH) + 1)
STRAP_SHAPE = $(call um,0.25 * $(BOX_WIDTH)) 0 $(call um,0.25 * $(BOX_WIDTH) + 1) $(call um,$(BOX_WIDTH))
PIN_SHAPE   = $(call um,$(word 2,$(EDGE_PIN)) - 0.1) $(call um,$(BOX_WIDTH) - 0.26) \
              $(call um,$(word 2,$(EDGE_PIN)) + 0.1) $(call um,$(BOX_WIDTH))

# Each bad copy must fail for its own reason.
define abstract_fault
	perl -0pe '$(2)' $(ABSTRACT_LEF) > $(ABSTRACT_DIR)/$(1).lef
	@! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_DIR)/$(1).lef
	@if $(ABSTRACT_CHECK) --lef $(ABSTRACT_DIR)/$(1).lef > $(ABSTRACT_DIR)/$(1).txt; then \
	  echo "the abstract check passed $(1)"; exit 1; fi
	@grep -F 'FAIL  $(3)' $(ABSTRACT_DIR)/$(1).txt | sed 's/^/bad input, $(1): /'
endef

abstract-negative: $(ABSTRACT_LEF) $(ABSTRACT_PINS) scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_DIR)/closed
	git show $(ABSTRACT_CLOSED):flow/abstract.tcl > $(ABSTRACT_DIR)/closed/abstract.tcl
	VIEW_DIR=$(ABSTRACT_DIR)/closed $(LAYOUT) $(ABSTRACT_DIR)/closed/abstract.tcl > $(ABSTRACT_DIR)/closed/abstract.log 2>&1
	@if $(ABSTRACT_CHECK) --lef $(ABSTRACT_DIR)/closed/needlefish_bf.lef > $(ABSTRACT_DIR)/closed.txt; then \
	  echo "the abstract check passed the closed abstract"; exit 1; fi
	@for fault in 'no obstruction inside the notch' 'no obstruction on M8' 'no obstruction covers a notch pin' 'the OVERLAP shapes'; do \
	  grep -F "FAIL  $$fault" $(ABSTRACT_DIR)/closed.txt || exit 1; done | sed 's/^/bad input, closed abstract: /'
	$(call abstract_fault,notch_obstruction,s/(\n  END\nEND needlefish_bf)/\n    LAYER M3 ;\n     RECT  $(NOTCH_SHAPE) ;$$1/,no obstruction inside the notch)
	$(call abstract_fault,strap_obstruction,s/(\n  END\nEND needlefish_bf)/\n    LAYER M8 ;\n     RECT  $(STRAP_SHAPE) ;$$1/,no obstruction on M8)
	$(call abstract_fault,covered_pin,s/(\n  END\nEND needlefish_bf)/\n    LAYER $(word 1,$(EDGE_PIN)) ;\n     RECT  $(PIN_SHAPE) ;$$1/,no obstruction covers a notch pin)
	$(call abstract_fault,no_shape,s/\n    LAYER OVERLAP ;\n[^\n]*//,the OVERLAP shapes)
	$(call abstract_fault,unknown_statement,s/(\n  SIZE )/\n  PROPERTY lifetime 10 ;$$1/,line)
	@echo "the abstract check rejects the closed abstract and each bad copy"

# The abstract is read back alone into a chip with a cell in the notch,
# which must pass the placement check and stay put in the legalizer, and
# a copy without the L must fail. OpenROAD runs the check, since the
# layout tool can add no layer to the technology, and its legalizer keeps
# cells out of the whole box.
NOTCH_DIR   = $(ABSTRACT_DIR)/notch
NOTCH_CHECK = openroad -no_splash -threads 4 -exit scripts/check_notch_placement.tcl

notch-placement: $(ABSTRACT_LEF) scripts/check_notch_placement.tcl
	@mkdir -p $(NOTCH_DIR)
	@NOTCH_LEF=$(ABSTRACT_LEF) NOTCH_DIR=$(NOTCH_DIR) $(NOTCH_CHECK) > $(NOTCH_DIR)/check.log 2>&1 \
	  || { grep -E '^(read-back|FAIL|Error)' $(NOTCH_DIR)/check.log; exit 1; }
	@grep -E '^(read-back|notch|L:|pass)' $(NOTCH_DIR)/check.log

notch-placement-negative: $(ABSTRACT_LEF) scripts/check_notch_placement.tcl
	@mkdir -p $(NOTCH_DIR)
	perl -0pe 's/\n    LAYER OVERLAP ;\n[^\n]*//' $(ABSTRACT_LEF) > $(NOTCH_DIR)/no_shape.lef
	@! cmp -s $(ABSTRACT_LEF) $(NOTCH_DIR)/no_shape.lef
	@if NOTCH_LEF=$(NOTCH_DIR)/no_shape.lef NOTCH_DIR=$(NOTCH_DIR) $(NOTCH_CHECK) > $(NOTCH_DIR)/no_shape.log 2>&1; then \
	  echo "the notch placement check passed an abstract without the L"; exit 1; fi
	@grep '^FAIL' $(NOTCH_DIR)/no_shape.log | sed 's/^/bad input, no OVERLAP shape: /'

# ----------------------------------------------------------------------
# Outline against its reference
# ----------------------------------------------------------------------

# Every four-lane speed grade must keep the size, the L, the pin shapes
# (supply pins included) and the pin order of release 1.0, so that the
# chip takes either grade without a floorplan change. That reference is
# written from the views of commit c5266f5 with --write-reference. The
# derivative's outline is fixed on its own, and its reference is written
# from its views of commit e9470aa with
#   python3 scripts/check_outline.py --write-reference --commit e9470aa \
#     --lef views/needlefish_bf8.lef --pins views/needlefish_bf8.pins.txt \
#     --reference tests/outline/needlefish_bf8.txt
OUTLINE_DIR       = $(BUILD)/outline
OUTLINE_LEF       = $(VIEW_STEM).lef
OUTLINE_PINS      = $(VIEW_STEM).pins.txt
OUTLINE_REFERENCE = tests/outline/$(if $(filter needlefish_bf8%,$(PRODUCT)),needlefish_bf8,release_1.0).txt
OUTLINE_CHECK     = python3 scripts/check_outline.py --reference $(OUTLINE_REFERENCE)

.PHONY: outline-check outline-check-negative

outline-check: $(OUTLINE_LEF) $(OUTLINE_PINS) $(OUTLINE_REFERENCE) scripts/check_outline.py
	@mkdir -p $(OUTLINE_DIR)
	@$(OUTLINE_CHECK) --lef $(OUTLINE_LEF) --pins $(OUTLINE_PINS) > $(OUTLINE_DIR)/check.txt \
	  || { grep -v '^pass' $(OUTLINE_DIR)/check.txt; exit 1; }
	@cat $(OUTLINE_DIR)/check.txt

# Each bad copy must fail for its own reason.
define outline_fault
	@! cmp -s $(2) $(OUTLINE_LEF) || ! cmp -s $(3) $(OUTLINE_PINS)
	@if $(OUTLINE_CHECK) --lef $(2) --pins $(3) > $(OUTLINE_DIR)/$(1).check.txt; then \
	  echo "the outline check passed $(1)"; exit 1; fi
	@grep '^FAIL' $(OUTLINE_DIR)/$(1).check.txt | grep -F '$(4)' | sed 's/^/bad input, $(1): /'
endef

# The moved pin is in_data[0], shifted by one track (0.144 um) along the
# notch edge. The pin order swaps in_data[0] and in_data[1].
outline-check-negative: $(OUTLINE_LEF) $(OUTLINE_PINS) $(OUTLINE_REFERENCE) scripts/check_outline.py
	@mkdir -p $(OUTLINE_DIR)
	perl -0pe 's/(PIN in_data\[0\]\n(?:.*\n){4}\s+RECT\s+)(\S+) (\S+) (\S+)/$$1 . ($$2 + 0.144) . " $$3 " . ($$4 + 0.144)/e' \
	  $(OUTLINE_LEF) > $(OUTLINE_DIR)/moved_pin.lef
	$(call outline_fault,moved_pin,$(OUTLINE_DIR)/moved_pin.lef,$(OUTLINE_PINS),pin in_data[0]:)
	sed -e 's/^in_data\[0\] /in_data[X] /' -e 's/^in_data\[1\] /in_data[0] /' -e 's/^in_data\[X\] /in_data[1] /' \
	  $(OUTLINE_PINS) > $(OUTLINE_DIR)/swapped_pins.txt
	$(call outline_fault,swapped_pins,$(OUTLINE_LEF),$(OUTLINE_DIR)/swapped_pins.txt,pin order line)
	head -n 3000 $(OUTLINE_LEF) > $(OUTLINE_DIR)/truncated.lef
	$(call outline_fault,truncated,$(OUTLINE_DIR)/truncated.lef,$(OUTLINE_PINS),no END LIBRARY)
	@echo "the outline check rejects each bad copy"

# ----------------------------------------------------------------------
# Four-lane files against release 1.1
# ----------------------------------------------------------------------

# The four-lane GDS, DEF and netlist keep release 1.1's digests while the
# derivative is built beside them, and CI holds the placed DEF to its
# own. The GDS is compared with its write dates zeroed, since the writer
# stamps the time into every structure.
RELEASE_DIR   = build/release
RELEASE_CHECK = python3 scripts/check_release_files.py --reference tests/release/release_1.1.txt

.PHONY: release-files-check release-files-negative release-placed release-placed-negative

release-files-check: $(FINAL).gds scripts/check_release_files.py
	$(RELEASE_CHECK) --only gds def netlist

# Each bad copy must fail: a DEF with one cell moved by a site, a GDS with
# one coordinate changed, and a cut GDS.
release-files-negative: $(FINAL).gds scripts/check_release_files.py
	@mkdir -p $(RELEASE_DIR)
	perl -pe 's/\+ PLACED \( (-?\d+) /"+ PLACED ( " . ($$1 + 54) . " "/e and $$done++ unless $$done' $(FINAL).def \
	  > $(RELEASE_DIR)/moved_cell.def
	@if $(RELEASE_CHECK) --only def --file def=$(RELEASE_DIR)/moved_cell.def > $(RELEASE_DIR)/moved_cell.txt; then \
	  echo "the release check passed a moved cell"; exit 1; fi
	@grep '^FAIL' $(RELEASE_DIR)/moved_cell.txt | sed 's/^/bad input, moved cell: /'
	perl -0777 -pe 's/(\x00\x04\x08\x00\x00\x06\x0d\x02..\x00\x06\x0e\x02....\x10\x03...)(.)/$$1 . chr(ord($$2) ^ 1)/se' \
	  $(FINAL).gds > $(RELEASE_DIR)/changed_shape.gds
	@if $(RELEASE_CHECK) --only gds --file gds=$(RELEASE_DIR)/changed_shape.gds > $(RELEASE_DIR)/changed_shape.txt; then \
	  echo "the release check passed a changed shape"; exit 1; fi
	@grep '^FAIL' $(RELEASE_DIR)/changed_shape.txt | sed 's/^/bad input, changed shape: /'
	head -c -1000 $(FINAL).gds > $(RELEASE_DIR)/cut.gds
	@if $(RELEASE_CHECK) --only gds --file gds=$(RELEASE_DIR)/cut.gds > $(RELEASE_DIR)/cut.txt; then \
	  echo "the release check passed a cut GDS"; exit 1; fi
	@grep '^FAIL' $(RELEASE_DIR)/cut.txt | sed 's/^/bad input, cut GDS: /'

release-placed: $(FLOW_DIR)/7_global_place.odb scripts/check_release_files.py
	$(RELEASE_CHECK) --only placed

# The check must reject a placed DEF with one cell moved by a site.
release-placed-negative: $(FLOW_DIR)/7_global_place.odb scripts/check_release_files.py
	@mkdir -p $(RELEASE_DIR)
	perl -pe 's/\+ PLACED \( (-?\d+) /"+ PLACED ( " . ($$1 + 54) . " "/e and $$done++ unless $$done' \
	  $(FLOW_DIR)/7_global_place.def > $(RELEASE_DIR)/moved_placed_cell.def
	@if $(RELEASE_CHECK) --only placed --file placed=$(RELEASE_DIR)/moved_placed_cell.def > $(RELEASE_DIR)/moved_placed_cell.txt; then \
	  echo "the release check passed a moved cell"; exit 1; fi
	@grep '^FAIL' $(RELEASE_DIR)/moved_placed_cell.txt | sed 's/^/bad input, moved placed cell: /'

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

picture: $(FLOW_DIR)/needlefish_bf.placed.png

$(FLOW_DIR)/needlefish_bf.placed.png: $(FLOW_DIR)/9_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/9_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The picture for the README and the run records, at 0.64 um a pixel.
$(FLOW_DIR)/needlefish_bf.small.png: $(FLOW_DIR)/17_final.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.64 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/small_picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------
# Spare cells of revision 2
# ----------------------------------------------------------------------

SPARE_DIR   = $(BUILD)/spares
SPARE_DEF   = $(SPARE_DIR)/spares.def
SPARE_TRIAL = $(LAYOUT) eco/r2/spares_trial.tcl
SPARE_CHAIN = python3 scripts/check_floorplan.py --outline $(FLOW_DIR)/outline.txt --settings $(SETTINGS) \
              --legal --chains

.PHONY: spares spares-negative spare-chains spare-chains-negative

spares: $(SPARE_DIR)/spares.txt $(SPARE_DIR)/spares.png

# The spares are added to a copy of the routed design without its
# fillers, as the revision's own session does, and the trial fails on an
# untied input, a connected output, a spare under signal wiring on M1, V1
# or M2, or any other cell moved. It then routes the tie nets and puts
# the fill back, and fails on a router violation or an unrouted tie net.
$(SPARE_DIR)/spares.txt: $(FLOW_DIR)/17_final.odb eco/r2/spares.tcl eco/r2/spares_trial.tcl eco/r2/spare_report.py
	@mkdir -p $(SPARE_DIR)
	SPARE_REPORT=$(SPARE_DIR)/placing.txt SPARE_DEF=$(SPARE_DEF) $(SPARE_TRIAL) > $(SPARE_DIR)/spares.log 2>&1 \
	  || { grep -v '^read ' $(SPARE_DIR)/spares.log | tail -20; exit 1; }
	python3 eco/r2/spare_report.py $(SPARE_DEF) >> $(SPARE_DIR)/placing.txt
	@mv $(SPARE_DIR)/placing.txt $@
	@grep -E '^(trial|clusters|cells|area|total)' $(SPARE_DIR)/spares.log $@ | sed 's/^[^:]*://'

$(SPARE_DEF): $(SPARE_DIR)/spares.txt

$(SPARE_DIR)/spares.png: $(SPARE_DIR)/spares.txt eco/r2/spares_picture.tcl
	PICTURE_DEF=$(SPARE_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit eco/r2/spares_picture.tcl > $(SPARE_DIR)/picture.log 2>&1

# The trial must fail with a spare inverter moved over a signal wire on
# M2, and with one input of a spare NAND2 left open.
spares-negative: $(FLOW_DIR)/17_final.odb eco/r2/spares.tcl eco/r2/spares_trial.tcl
	@mkdir -p $(SPARE_DIR)
	@for fault in wire open; do \
	  if SPARE_FAULT=$$fault SPARE_REPORT=$(SPARE_DIR)/$$fault.txt SPARE_DEF=$(SPARE_DIR)/$$fault.def \
	      $(SPARE_TRIAL) > $(SPARE_DIR)/$$fault.log 2>&1; then \
	    echo "the spare trial passed a planted $$fault fault"; exit 1; fi; \
	  grep -F 'trial: FAIL' $(SPARE_DIR)/$$fault.log | head -1 | sed "s/^/bad input, $$fault: /"; \
	done
	@echo "the spare trial rejects a spare over a wire and an open input"

# The chain check passes the routed design as before and the design with
# its spares, whose flops it leaves out by name.
spare-chains: $(SPARE_DIR)/spares.txt scripts/check_floorplan.py
	$(SPARE_CHAIN) --def $(FINAL).def | tail -1
	$(SPARE_CHAIN) --def $(SPARE_DEF) > $(SPARE_DIR)/chains.txt || { grep FAIL $(SPARE_DIR)/chains.txt; exit 1; }
	@grep -E '^skip|every scan flop|passed' $(SPARE_DIR)/chains.txt

# One spare flop renamed is an unchained flop of another name, which the
# chain check must reject.
spare-chains-negative: $(SPARE_DIR)/spares.txt scripts/check_floorplan.py
	perl -0pe '($$flop) = /- (spare_\w+_sdff_0) /; s/\b\Q$$flop\E\b/eco_unchained_flop/g' $(SPARE_DEF) \
	  > $(SPARE_DIR)/unchained_flop.def
	@if $(SPARE_CHAIN) --def $(SPARE_DIR)/unchained_flop.def > $(SPARE_DIR)/unchained_flop.txt; then \
	  echo "the chain check passed an unchained flop"; exit 1; fi
	@grep -F 'FAIL  every scan flop' $(SPARE_DIR)/unchained_flop.txt | sed 's/^/bad input, unchained flop: /'

# ----------------------------------------------------------------------
# Equivalence and scan shift of the netlists
# ----------------------------------------------------------------------

include tools/equiv.mk tools/gatesim.mk

EQUIV_STAGE  ?= 7_global_place
EQUIV_DIR     = $(BUILD)/equiv
SCAN_DIR      = $(BUILD)/scan

# The routed netlist is simulated with SCAN_NETLIST=$(FINAL).v.
SCAN_STAGE   ?= 9_detail_place
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS   = $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_CELLS)/empty.v \
                $(sort $(wildcard models/fakeram7_*.sv))
SCAN_BENCH    = --top scan_tb tests/scan/scan_tb.sv $(SCAN_MODELS) $(SCAN_DIR)/cells/*.v

.PHONY: equiv equiv-negative scan-sim scan-sim-negative

define write_netlist
	@mkdir -p $(dir $@)
	NETLIST_STAGE=$* NETLIST_FILE=$@ $(LAYOUT) flow/netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
endef

$(EQUIV_DIR)/%.v: $(FLOW_DIR)/%.odb flow/netlist.tcl
	$(write_netlist)

$(SCAN_DIR)/%.v: $(FLOW_DIR)/%.odb flow/netlist.tcl
	$(write_netlist)

equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).v
	@start=$$(date +%s); status=0; \
	$(EQUIV_CHECK) $(EQUIV_DIR)/proof $< $(SYNTH_DIR)/stages $(LANES) $(RTL_FILES) || status=$$?; \
	echo "equivalence took $$(( $$(date +%s) - start )) s"; exit $$status

# The check must find a netlist whose irq port buffer is an inverter.
equiv-negative: $(EQUIV_DIR)/$(EQUIV_STAGE).v
	perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_\w+(\s+\S+\s+\(\.A\([^()]*\),\s*\.Y\(irq\)\))/INVx2_ASAP7_75t_R$$1/' \
	  $< > $(EQUIV_DIR)/inverted_irq.v
	@! cmp -s $< $(EQUIV_DIR)/inverted_irq.v
	$(EQUIV_CHECK) --expect-difference $(EQUIV_DIR)/negative $(EQUIV_DIR)/inverted_irq.v \
	  $(SYNTH_DIR)/stages $(LANES) $(RTL_FILES)

# The kit models its RVT cells alone, so LVT and SLVT get renamed copies.
$(SCAN_DIR)/cells/copied:
	@mkdir -p $(dir $@)
	@for model in $(filter $(SCAN_CELLS)/%,$(SCAN_MODELS)); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(dir $@)$$(basename $$model .v)_$$vt.v; done; done
	@touch $@

SCAN_ORDER_DB ?= $(FLOW_DIR)/10_scan_order.odb

$(SCAN_DIR)/chains.hex: $(SCAN_ORDER_DB) tests/scan/chains.py
	@mkdir -p $(dir $@)
	python3 tests/scan/chains.py table $(FLOW_DIR)/scan_chains.txt $@

scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/chains.hex $(SCAN_DIR)/cells/copied
	@start=$$(date +%s); status=0; \
	$(GATE_SIMULATOR) $(SCAN_BENCH) $(SCAN_NETLIST) +chains=$(SCAN_DIR)/chains.hex > $(SCAN_DIR)/shift.log 2>&1 \
	  || status=$$?; grep -E '^(pass|fail)' $(SCAN_DIR)/shift.log; \
	echo "scan shift took $$(( $$(date +%s) - start )) s"; tail -1 $(SCAN_DIR)/shift.log; exit $$status

# The bench must fail on two crossed chains, and on a wrong inversion.
scan-sim-negative: $(SCAN_NETLIST) $(SCAN_DIR)/chains.hex $(SCAN_DIR)/cells/copied
	python3 tests/scan/chains.py swap $(FLOW_DIR)/scan_chains.txt $(SCAN_NETLIST) $(SCAN_DIR)/crossed.v
	! $(GATE_SIMULATOR) $(SCAN_BENCH) $(SCAN_DIR)/crossed.v +chains=$(SCAN_DIR)/chains.hex > $(SCAN_DIR)/crossed.log 2>&1
	@grep -E '^fail' $(SCAN_DIR)/crossed.log | sed 's/^/bad input, crossed chains: /'
	python3 tests/scan/chains.py table --flip 3 $(FLOW_DIR)/scan_chains.txt $(SCAN_DIR)/wrong_inversion.hex
	! $(GATE_SIMULATOR) $(SCAN_BENCH) $(SCAN_NETLIST) +chains=$(SCAN_DIR)/wrong_inversion.hex > $(SCAN_DIR)/wrong_inversion.log 2>&1
	@grep -E '^fail' $(SCAN_DIR)/wrong_inversion.log | sed 's/^/bad input, wrong inversion: /'
	@echo "the scan bench rejects crossed chains and a wrong inversion"

# ----------------------------------------------------------------------
# Worst and risk paths of a sign-off run
# ----------------------------------------------------------------------

# One timer session a mode and corner, on the layout and setup that the
# sign-off run in PATHS_RUN timed. The layout tool's timer reads the
# img_data output budgets of the 800 ps layout 4.8 ps under sign-off's
# at TT, where they are its worst setup, past the sessions' 1 ps
# agreement, so TT is left out and SS and FF are read.
PATHS_TIMER   = $(LAYOUT)
PATHS_CORNERS = SS FF
PATHS_MODES   = func shift
PATHS_RUN    ?= build/signoff/$(GRADE)
PATHS_DIR    ?= build/paths/$(GRADE)
PATHS_PERIOD  = $(if $(filter needlefish_bf_1250%,$(GRADE)),800,941)

.PHONY: paths paths-negative

paths:
	@mkdir -p $(PATHS_DIR)
	@for mode in $(PATHS_MODES); do for corner in $(PATHS_CORNERS); do \
	  PATHS_RUN=$(PATHS_RUN) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_OUT=$(PATHS_DIR)/$${mode}_$$corner.tsv \
	    $(PATHS_TIMER) scripts/risk_paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { grep -E '^Error' $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/risk_summary.py $(PATHS_DIR) --period $(PATHS_PERIOD) --corners $(PATHS_CORNERS) --modes $(PATHS_MODES) \
	  --out $(PATHS_DIR)/summary.rst

# The session must refuse a run whose worst setup slack differs by 5 ps
# from its own, and the summary a set of sessions that lacks one risk path.
PATHS_BAD = $(PATHS_DIR)/negative

paths-negative: paths
	rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)/run/timing/func/SS $(PATHS_BAD)/tables
	ln -s $(realpath $(PATHS_RUN))/layout $(PATHS_BAD)/run/layout
	ln -s $(realpath $(PATHS_RUN))/timing/func/SS/sta.tcl $(PATHS_BAD)/run/timing/func/SS/sta.tcl
	awk -F'\t' -v OFS='\t' '$$1 == "worst" && $$2 == "max" { $$3 = sprintf("%.6f", $$3 + 0.005) } $$1 == "worst" || $$1 == "nearest"' \
	  $(PATHS_RUN)/timing/func/SS/sta.tsv > $(PATHS_BAD)/run/timing/func/SS/sta.tsv
	@if PATHS_RUN=$(PATHS_BAD)/run PATHS_MODE=func PATHS_CORNER=SS PATHS_OUT=$(PATHS_BAD)/shifted.tsv \
	    $(PATHS_TIMER) scripts/risk_paths.tcl > $(PATHS_BAD)/shifted.log 2>&1; then \
	  echo "the path session passed a worst slack 5 ps off its own"; exit 1; fi
	@grep -E '^Error.*differs' $(PATHS_BAD)/shifted.log | sed 's/^/bad input, shifted slack: /'
	cp $(PATHS_DIR)/*.tsv $(PATHS_BAD)/tables/
	grep -v -P '\tgather\.return\.15\t' $(PATHS_DIR)/func_SS.tsv > $(PATHS_BAD)/tables/func_SS.tsv
	@if python3 scripts/risk_summary.py $(PATHS_BAD)/tables --period $(PATHS_PERIOD) --corners $(PATHS_CORNERS) \
	    --modes $(PATHS_MODES) --out $(PATHS_BAD)/summary.rst; then \
	  echo "the path summary passed a missing risk path"; exit 1; fi
	@echo "the path session and summary reject a shifted slack and a missing path"
