# ----------------------------------------------------------------------
# Makefile
# Gather latency testbench in Verilator
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/compute/gather
SOURCES := $(ROOT)/rtl/nf_gather.sv \
           $(ROOT)/rtl/nf_sample_mem.sv \
           $(ROOT)/rtl/nf_lane.sv \
           $(ROOT)/rtl/nf_phasor_rom.sv \
           $(ROOT)/rtl/nf_clock_gate.sv \
           $(ROOT)/rtl/nf_sram_256x32.sv \
           $(ROOT)/models/ICGx1_ASAP7_75t_R.sv \
           $(ROOT)/models/fakeram7_256x32.sv \
           tb_gather.sv
FLAGS   := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_gather

.PHONY: all run fail clean

all: run

$(BUILD)/lanes%/tb_gather: $(SOURCES)
	mkdir -p $(BUILD)/lanes$*
	verilator $(FLAGS) -GLANES=$* -Mdir $(BUILD)/lanes$* -o tb_gather $(SOURCES)

# Both lane counts must pass
run: $(BUILD)/lanes4/tb_gather $(BUILD)/lanes8/tb_gather
	$(BUILD)/lanes4/tb_gather
	$(BUILD)/lanes8/tb_gather

# A wrong expected latency must fail
fail: $(BUILD)/lanes4/tb_gather
	! $(BUILD)/lanes4/tb_gather +latency=6 2>&1 | sed 's/^/bad input, latency 6 expected: /'
	! $(BUILD)/lanes4/tb_gather +latency=8 2>&1 | sed 's/^/bad input, latency 8 expected: /'

clean:
	rm -rf $(BUILD)
