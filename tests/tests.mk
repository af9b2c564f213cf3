# ----------------------------------------------------------------------
# tests.mk
# Simulation targets and the functional part of CI
# ----------------------------------------------------------------------

RESET_DIR      = $(BUILD)/reset
RESET_FILES    = $(RTL_FILES) $(sort $(wildcard models/*.sv)) tests/reset/reset_tb.sv

.PHONY: unit-gather unit-image unit-unpacker unit-sample-mem reset-sim ci-function ci-early ci-tests

# ----------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------

# Each bench must pass, and must fail on its deliberate bad input.
unit-gather:
	$(MAKE) -C tests/gather run fail BUILD=$(abspath $(BUILD))/compute/gather

unit-unpacker:
	$(MAKE) -C tests/unpacker run fail

unit-sample-mem:
	$(MAKE) -C tests/sample_mem run fail

unit-image:
	bash tests/image/run.sh 4
	bash tests/image/run.sh 8
	! bash tests/image/run.sh 4 +corrupt=100 > $(RESET_DIR).image_negative.log 2>&1

# ----------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------

# No control output may be unknown after either reset. The second run
# forces in_ready unknown and must fail.
reset-sim:
	@mkdir -p $(RESET_DIR)
	$(SIMULATOR) --timescale 1ns/1ps --top reset_tb $(RESET_FILES) > $(RESET_DIR)/reset.log 2>&1 \
	  || { tail -20 $(RESET_DIR)/reset.log; exit 1; }
	@tail -1 $(RESET_DIR)/reset.log
	! $(SIMULATOR) --timescale 1ns/1ps --top reset_tb $(RESET_FILES) +break_reset > $(RESET_DIR)/negative.log 2>&1
	@grep -q "unknown control outputs" $(RESET_DIR)/negative.log

# ----------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------

# A four-lane bench runs at both grades' periods, coverage and mutants
# at 800 ps. The derivative's run at 941 ps.
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function-$(PRODUCT)
ifneq ($(word 2,$(GRADES)),)
	signoff run signoff/$(word 2,$(GRADES)).toml --only lock,design,bench -j 8 --out build/signoff/ci-function-$(word 2,$(GRADES))
endif

ci-early: $(FLOW_DIR)/7_global_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/7_global_place.def --out build/signoff/ci-early-$(PRODUCT)

# The sign-off's two surviving mutants, each synthesized from a changed
# copy and compared with the RTL, must differ from it at SRAM pins alone.
# A lost reset of in_ready, which the ports show, must fail that rule.
MUTANT_DIR = $(BUILD)/mutant_equiv

.PHONY: mutant-equiv

mutant-equiv:
	@mkdir -p $(MUTANT_DIR)
	$(MUTANT_EQUIV) $(MUTANT_DIR) lost_reset
	$(MUTANT_EQUIV) $(MUTANT_DIR) bank10
	! $(MUTANT_EQUIV) $(MUTANT_DIR) ready_reset > $(MUTANT_DIR)/ready_reset.log 2>&1
	grep "outside the SRAM macro pins" $(MUTANT_DIR)/ready_reset.log

# ----------------------------------------------------------------------
# Liberty copies of the hand-off step
# ----------------------------------------------------------------------

# Each copy frees one delay arc in each clock gate. A library whose arcs
# are freed already and one without clock gates must both fail.
.PHONY: liberty-copies

liberty-copies: $(HANDOFF_SEQ)
	@mkdir -p $(RESET_DIR)
	! python3 scripts/free_gate_arcs.py $(firstword $(HANDOFF_SEQ)) $(RESET_DIR)/freed_twice.lib \
	  > $(RESET_DIR)/freed_twice.log 2>&1
	grep -q "without exactly one conditional CLK arc" $(RESET_DIR)/freed_twice.log
	! python3 scripts/free_gate_arcs.py $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(RESET_DIR)/no_gates.lib \
	  > $(RESET_DIR)/no_gates.log 2>&1
	grep -q "holds no clock gate cell" $(RESET_DIR)/no_gates.log

ci-tests: unit-gather unit-unpacker unit-sample-mem unit-image reset-sim liberty-copies

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

FAULT_DIR ?= $(BUILD)/faults

.PHONY: fault-linked-def

# The RTL as it stands, synthesized and linked unplaced into a DEF, so
# that a planted fault in the RTL reaches the crossings check without a
# layout.
fault-linked-def:
	$(MAKE) synth SYNTH_DIR=$(FAULT_DIR)/synth
	FAULT_NETLIST=$(FAULT_DIR)/synth/needlefish_bf.synth.v FAULT_DEF=$(FAULT_DIR)/linked.def \
	  $(LAYOUT) tests/faults/linked_def.tcl > $(FAULT_DIR)/linked_def.log 2>&1 \
	  || { tail -20 $(FAULT_DIR)/linked_def.log; exit 1; }
	@grep -m1 '^COMPONENTS' $(FAULT_DIR)/linked.def
