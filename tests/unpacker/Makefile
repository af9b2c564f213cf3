# ----------------------------------------------------------------------
# Makefile
# Unpacker sample write testbench in Verilator
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/unpacker
UNIT    := $(ROOT)/rtl/nf_unpacker.sv
OTHERS  := $(ROOT)/rtl/nf_clock_gate.sv \
           $(ROOT)/models/ICGx1_ASAP7_75t_R.sv \
           unpacker_tb.sv
FLAGS   := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module unpacker_tb

.PHONY: all run fail clean

all: run

$(BUILD)/rtl/unpacker_tb: $(UNIT) $(OTHERS)
	mkdir -p $(BUILD)/rtl
	verilator $(FLAGS) -Mdir $(BUILD)/rtl -o unpacker_tb $(UNIT) $(OTHERS)

# The reset of sample_wr_valid lost, the sign-off's mutant of line 412
$(BUILD)/lost_reset/nf_unpacker.sv: $(UNIT)
	mkdir -p $(BUILD)/lost_reset
	sed "411s/if (rst) begin/if (1'b0) begin/" $< > $@
	! cmp -s $< $@

$(BUILD)/lost_reset/unpacker_tb: $(BUILD)/lost_reset/nf_unpacker.sv $(OTHERS)
	verilator $(FLAGS) -Mdir $(BUILD)/lost_reset -o unpacker_tb $^

run: $(BUILD)/rtl/unpacker_tb
	$< +seed=1
	$< +seed=2

fail: $(BUILD)/lost_reset/unpacker_tb
	! $< +seed=1 2>&1 | sed 's/^/bad input, sample write reset lost: /'

clean:
	rm -rf $(BUILD)
