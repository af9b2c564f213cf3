# ----------------------------------------------------------------------
# Makefile
# Sample memory testbench in Verilator
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/compute/sample_mem
UNIT    := $(ROOT)/rtl/nf_sample_mem.sv
OTHERS  := $(ROOT)/rtl/nf_clock_gate.sv \
           $(ROOT)/rtl/nf_sram_256x32.sv \
           $(ROOT)/models/ICGx1_ASAP7_75t_R.sv \
           $(ROOT)/models/fakeram7_256x32.sv \
           sample_mem_tb.sv
FLAGS   := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module sample_mem_tb

.PHONY: all run fail clean

all: run

$(BUILD)/rtl/sample_mem_tb: $(UNIT) $(OTHERS)
	mkdir -p $(BUILD)/rtl
	verilator $(FLAGS) -Mdir $(BUILD)/rtl -o sample_mem_tb $(UNIT) $(OTHERS)

# Bank 10 enabled in every cycle, the sign-off's mutant of line 67
$(BUILD)/bank10/nf_sample_mem.sv: $(UNIT)
	mkdir -p $(BUILD)/bank10
	sed '67s/enable <= write_valid | bank_read\[bank\];/enable <= write_valid | bank_read[bank] | (bank == 10);/' $< > $@
	! cmp -s $< $@

$(BUILD)/bank10/sample_mem_tb: $(BUILD)/bank10/nf_sample_mem.sv $(OTHERS)
	verilator $(FLAGS) -Mdir $(BUILD)/bank10 -o sample_mem_tb $^

run: $(BUILD)/rtl/sample_mem_tb
	$< +seed=1
	$< +seed=2

fail: $(BUILD)/bank10/sample_mem_tb
	! $< +seed=1 2>&1 | sed 's/^/bad input, bank 10 always enabled: /'

clean:
	rm -rf $(BUILD)
