# ===========================================================================
# Makefile : MAC unit testbenches in Icarus and Verilator
# ===========================================================================

SHELL  := /bin/bash
ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/mac/unit
COMMON := $(ROOT)/rtl/common
SHELL_RTL := $(ROOT)/rtl/shell
PRIMS  := $(ROOT)/tb/prims/ecp5_prims.sv
HERE   := $(ROOT)/tb/unit/mac

MAC_FILES := $(COMMON)/tie_pkg.sv $(COMMON)/sync_bits.sv $(COMMON)/reset_sync.sv \
             $(COMMON)/async_fifo.sv $(COMMON)/handshake.sv \
             $(SHELL_RTL)/delay_stepper.sv $(SHELL_RTL)/rgmii_rx.sv $(SHELL_RTL)/rgmii_tx.sv \
             $(SHELL_RTL)/mac_rx_fifo.sv $(SHELL_RTL)/mac_tx_fifo.sv $(SHELL_RTL)/mac_counters.sv \
             $(SHELL_RTL)/rgmii_mac.sv $(SHELL_RTL)/lost_clock.sv

TESTS := tb_mac tb_prims

# tb_mac also reads a copy of mac_counters whose synchronisers take their
# resets from ports of their own, and copies of rgmii_mac and mac_tx_fifo
# whose u_core_at_tx takes the core reset from a port
LATE_SYNC := $(BUILD)/mac_counters_late_sync.sv
LATE_HOLD := $(BUILD)/mac_tx_fifo_late_hold.sv $(BUILD)/rgmii_mac_late_hold.sv

files_tb_mac   := $(PRIMS) $(MAC_FILES) $(LATE_SYNC) $(LATE_HOLD)
files_tb_prims := $(PRIMS)

.PHONY: all lint icarus verilator ooc clean
all: lint icarus verilator

# ---- lint --------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD $(HERE)/lint.vlt $(PRIMS) $(MAC_FILES) \
	  --top-module rgmii_mac
	verilator --lint-only -Wall $(HERE)/lint.vlt $(MAC_FILES) --top-module lost_clock

# ---- RTL copies --------------------------------------------------------------
# Made again on every run, so that they never lag the RTL.
.PHONY: $(LATE_SYNC) late-hold
$(LATE_SYNC):
	@mkdir -p $(BUILD)
	bash $(HERE)/late_sync.sh $(SHELL_RTL)/mac_counters.sv $@

late-hold:
	@mkdir -p $(BUILD)
	bash $(HERE)/late_hold.sh $(SHELL_RTL)/mac_tx_fifo.sv $(SHELL_RTL)/rgmii_mac.sv $(BUILD)

icarus-tb_mac verilator-tb_mac: $(LATE_SYNC) late-hold

# ---- Icarus ------------------------------------------------------------------
icarus: $(addprefix icarus-,$(TESTS))

icarus-%:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/$*.vvp -s $* $(files_$*) $(HERE)/$*.sv
	timeout 300 vvp -n $(BUILD)/$*.vvp | tee $(BUILD)/$*.icarus.log
	@grep -q " passed, 0 failed" $(BUILD)/$*.icarus.log

# ---- Verilator ---------------------------------------------------------------
# The RTL is linted with -Wall above. Testbench style warnings do not stop a
# run here.
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

verilator: $(addprefix verilator-,$(TESTS))

verilator-%:
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$*.obj -o $* --top-module $* \
	  $(files_$*) $(HERE)/$*.sv
	timeout 300 $(BUILD)/$*.obj/$* | tee $(BUILD)/$*.verilator.log
	@grep -q " passed, 0 failed" $(BUILD)/$*.verilator.log

# ---- out-of-context timing ---------------------------------------------------
# lost_clock, then rgmii_mac with fabric stand-ins for its I/O cells
NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
           --seed 1 --pre-pack $(HERE)/ooc_clocks.py

ooc:
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/lost_clock_synth.log -p "read_slang $(MAC_FILES) --top lost_clock; \
	  synth_ecp5 -top lost_clock -json $(BUILD)/lost_clock.json; stat"
	$(NEXTPNR) --json $(BUILD)/lost_clock.json --report $(BUILD)/lost_clock_report.json \
	  -l $(BUILD)/lost_clock_pnr.log
	yosys -q -l $(BUILD)/rgmii_mac_synth.log -p "read_slang $(HERE)/ooc_io_cells.sv \
	  $(MAC_FILES) --top rgmii_mac; synth_ecp5 -top rgmii_mac -json $(BUILD)/rgmii_mac.json; stat"
	$(NEXTPNR) --json $(BUILD)/rgmii_mac.json --report $(BUILD)/rgmii_mac_report.json \
	  -l $(BUILD)/rgmii_mac_pnr.log

clean:
	rm -rf $(BUILD)

# ---- planted faults ----------------------------------------------------------
.PHONY: faults
faults:
	$(HERE)/faults.sh
