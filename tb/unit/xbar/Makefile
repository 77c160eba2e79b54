# ===========================================================================
# Makefile : crossbar unit testbench
# ===========================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/xbar/unit
SEED  ?= 1
RTL   := $(ROOT)/rtl/common/tie_pkg.sv \
         $(ROOT)/rtl/core/unit_reset.sv \
         $(ROOT)/rtl/core/xbar_ingress.sv \
         $(ROOT)/rtl/core/xbar_egress.sv \
         $(ROOT)/rtl/core/xbar.sv

.PHONY: test lint sim

test: lint sim

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall $(CURDIR)/lint.vlt --top-module xbar $(RTL)
	iverilog -g2012 -o $(BUILD)/xbar_iv.vvp -s xbar $(RTL)
	yosys -q -p "read_slang $(RTL) --top xbar; hierarchy -top xbar"

$(BUILD)/obj/Vxbar_tb: $(RTL) xbar_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-INITIALDLY \
	  --top-module xbar_tb -Mdir $(BUILD)/obj $(RTL) $(CURDIR)/xbar_tb.sv > $(BUILD)/build.log

# Only the cases listed in known-misses.txt may fail. Their lines go to
# the known-miss list that make ci prints. The run took 52 s on a loaded
# machine, so it is stopped as a hang after 600 s.
sim: $(BUILD)/obj/Vxbar_tb
	timeout 600 $(BUILD)/obj/Vxbar_tb +seed=$(SEED) > $(BUILD)/sim.log \
	  || { status=$$?; tail -20 $(BUILD)/sim.log; echo "xbar: bench stopped with exit $$status"; exit 1; }
	cat $(BUILD)/sim.log
	mkdir -p $(ROOT)/build/ci
	bash $(CURDIR)/verdict.sh $(BUILD)/sim.log > $(BUILD)/verdict.txt; status=$$?; \
	cat $(BUILD)/verdict.txt; \
	grep "^known miss" $(BUILD)/verdict.txt > $(ROOT)/build/ci/known-misses-xbar.txt \
	  || rm -f $(ROOT)/build/ci/known-misses-xbar.txt; \
	exit $$status
