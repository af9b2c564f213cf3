# ----------------------------------------------------------------------
# lp.mk
# Build steps of the power-recovered layout
# ----------------------------------------------------------------------

.PHONY: lp lp-checks lp-gate-unit lp-gate-unit-negative lp-clock-negative lp-hold-count lp-hold-count-negative

lp:
	$(MAKE) PRODUCT=needlefish_bf_lp route

ifeq ($(PRODUCT),needlefish_bf_lp)

# The patched copies come before synthesis reads them.
$(SYNTH_DIR)/inputs.sum: $(LP_DIR)/patched

signoff: frozen-reference

# The hand-off constraints are the 1.0625 GHz grade's, and their files
# carry the layout's name.
define lp_handoff_sdc
$(LP_DIR)/views/sdc/%_lp.$(1).SS.sdc $(LP_DIR)/views/sdc/%_lp.$(1).TT.sdc $(LP_DIR)/views/sdc/%_lp.$(1).FF.sdc &: \
    constraints/%.$(1).sdc $(SDC_FILES) flow/handoff_sdc.tcl $(LP_DIR)/views/needlefish_bf_lp.spef $(HANDOFF_SEQ)
	$$(call handoff_sdcs,$$<,$(LP_DIR)/views/sdc/$$*_lp.$(1))
endef
$(eval $(call lp_handoff_sdc,func))
$(eval $(call lp_handoff_sdc,shift))

# The stages also read the SRAM gate steps, which the clock tree stage
# sources, and the spare clusters, which detailed placement adds.
FLOW_EXTRA = flow/sram_gates.tcl eco/r2/spares.tcl

endif

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------

# Each gated wrapper must pass every due edge to its macro and no other,
# with scan_en high as well as low, and return the data written.
LP_GATE_DIR   = $(LP_DIR)/gate
LP_GATE_FILES = $(addprefix $(LP_SRC)/rtl/,nf_clock_gate.sv nf_sram_256x32.sv nf_sram_128x64.sv nf_sram_256x256.sv) \
                $(sort $(wildcard models/*.sv)) tests/sram_gate/sram_gate_tb.sv
LP_GATE_SIM   = $(SIMULATOR) --timescale 1ns/1ps --top sram_gate_tb

lp-gate-unit: $(LP_DIR)/patched
	@mkdir -p $(LP_GATE_DIR)
	@for seed in 1 2; do \
	  $(LP_GATE_SIM) $(LP_GATE_FILES) +seed=$$seed > $(LP_GATE_DIR)/seed_$$seed.log 2>&1 \
	    || { grep -m5 '^fail' $(LP_GATE_DIR)/seed_$$seed.log; exit 1; }; \
	  grep '^pass' $(LP_GATE_DIR)/seed_$$seed.log; \
	done

# A grid wrapper whose gate ignores scan_en must fail.
lp-gate-unit-negative: $(LP_DIR)/patched
	@mkdir -p $(LP_GATE_DIR)/no_scan_override
	sed 's/(scan_en),$$/(1'"'"'b0),/' $(LP_SRC)/rtl/nf_sram_128x64.sv > $(LP_GATE_DIR)/no_scan_override/nf_sram_128x64.sv
	@! cmp -s $(LP_SRC)/rtl/nf_sram_128x64.sv $(LP_GATE_DIR)/no_scan_override/nf_sram_128x64.sv
	@if $(LP_GATE_SIM) $(filter-out %/nf_sram_128x64.sv,$(LP_GATE_FILES)) \
	    $(LP_GATE_DIR)/no_scan_override/nf_sram_128x64.sv > $(LP_GATE_DIR)/no_scan_override.log 2>&1; then \
	  echo "the gate testbench passed a gate without its scan override"; exit 1; fi
	@grep -m1 '^fail: nf_sram_128x64' $(LP_GATE_DIR)/no_scan_override.log | sed 's/^/bad input, no scan override: /'

# ----------------------------------------------------------------------
# Clock against revision 3
# ----------------------------------------------------------------------

# The clock report must fail on the reference mean where the root buffer
# is cut to the smallest drive, which delays every register alike.
lp-clock-negative: $(FLOW_DIR)/17_final.odb scripts/clock_report.tcl
	perl -pe 's/^(\s+- clkbuf_0_clk )BUF\w+/$${1}BUFx2_ASAP7_75t_L/' $(FINAL).def > $(FLOW_DIR)/weak_root.def
	@! cmp -s $(FINAL).def $(FLOW_DIR)/weak_root.def
	@if CLOCK_CORNER=slow CLOCK_DEF=$(FLOW_DIR)/weak_root.def CLOCK_SPEF=$(FINAL).spef \
	    $(LAYOUT) scripts/clock_report.tcl > $(FLOW_DIR)/weak_root.txt 2>&1; then \
	  echo "the clock report passed a weak root buffer"; exit 1; fi
	@grep -F 'FAIL mean off the reference' $(FLOW_DIR)/weak_root.txt | sed 's/^/bad input, weak root buffer: /'

# ----------------------------------------------------------------------
# Hold buffers at the SRAM inputs
# ----------------------------------------------------------------------

# No more than revision 3's 2,872, so that the gated clocks cost the
# macros no hold margin.
LP_HOLD_LIMIT = 2872

define lp_hold_count
python3 scripts/hold_buffers.py $(FINAL).def --by-macro | awk -v limit=$(1) \
  '/^  bus/ { total += $$4 } END { printf "%s  hold buffers at SRAM inputs %d, limit %d\n", total <= limit ? "pass" : "FAIL", total, limit; exit total > limit }'
endef

lp-hold-count: $(FLOW_DIR)/17_final.odb scripts/hold_buffers.py
	$(call lp_hold_count,$(LP_HOLD_LIMIT))

# The count must fail against a limit of one buffer.
lp-hold-count-negative: $(FLOW_DIR)/17_final.odb scripts/hold_buffers.py
	@if $(call lp_hold_count,1) > $(FLOW_DIR)/hold_limit_one.txt; then \
	  echo "the hold count passed a limit of one"; exit 1; fi
	@sed 's/^/bad input, limit of one: /' $(FLOW_DIR)/hold_limit_one.txt

# ----------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------

lp-checks: lp-gate-unit lp-gate-unit-negative lp-clock-negative lp-hold-count lp-hold-count-negative
