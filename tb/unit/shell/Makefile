# ===========================================================================
# Makefile : shell unit testbenches in Icarus and Verilator
# ===========================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/shell/unit
COMMON := $(ROOT)/rtl/common
SHELL_RTL := $(ROOT)/rtl/shell
PRIMS  := $(ROOT)/tb/prims/ecp5_prims.sv
HERE   := $(ROOT)/tb/unit/shell

TESTS := tb_qspi tb_reg_file tb_core_bridge tb_mdio tb_clock_reset

files_tb_qspi        := $(COMMON)/sync_bits.sv $(SHELL_RTL)/qspi_slave.sv \
                        $(SHELL_RTL)/reg_file.sv $(ROOT)/tb/models/qspi_host.sv
files_tb_reg_file    := $(COMMON)/sync_bits.sv $(SHELL_RTL)/reg_file.sv
files_tb_core_bridge := $(COMMON)/sync_bits.sv $(SHELL_RTL)/core_bridge.sv
files_tb_mdio        := $(COMMON)/sync_bits.sv $(SHELL_RTL)/mdio_master.sv
files_tb_clock_reset := $(PRIMS) $(COMMON)/sync_bits.sv $(COMMON)/reset_sync.sv \
                        $(SHELL_RTL)/clock_reset.sv

.PHONY: all lint icarus verilator clean
all: lint icarus verilator

# ---- lint --------------------------------------------------------------------
LINT_UNITS := reg_file qspi_slave mdio_master core_bridge core_sync
LINT_FILES := $(COMMON)/sync_bits.sv $(COMMON)/reset_sync.sv $(COMMON)/handshake.sv

lint:
	for unit in $(LINT_UNITS); do \
	  verilator --lint-only -Wall $(LINT_FILES) $(SHELL_RTL)/$$unit.sv --top-module $$unit || exit 1; \
	done
	verilator --lint-only -Wall -Wno-TIMESCALEMOD $(HERE)/prims.vlt $(LINT_FILES) $(PRIMS) \
	  $(SHELL_RTL)/clock_reset.sv --top-module clock_reset

# ---- Icarus ------------------------------------------------------------------
icarus: $(addprefix icarus-,$(TESTS))

icarus-%:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/$*.vvp -s $* $(files_$*) $(HERE)/$*.sv
	timeout 60 vvp -n $(BUILD)/$*.vvp | tee $(BUILD)/$*.icarus.log
	@grep -q " passed, 0 failed" $(BUILD)/$*.icarus.log

# ---- Verilator ---------------------------------------------------------------
# The RTL is linted with -Wall on its own below. Testbench style warnings do
# not stop a run here.
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

verilator: $(addprefix verilator-,$(TESTS))

verilator-%:
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$*.obj -o $* --top-module $* \
	  $(files_$*) $(HERE)/$*.sv
	timeout 60 $(BUILD)/$*.obj/$* | tee $(BUILD)/$*.verilator.log
	@grep -q " passed, 0 failed" $(BUILD)/$*.verilator.log

clean:
	rm -rf $(BUILD)

# ---- out-of-context timing ---------------------------------------------------
# Each unit is placed and routed alone at a third above its clocks.
OOC := $(ROOT)/build/shell/ooc
NEXTPNR_OOC := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
               --placer static --pre-pack $(HERE)/ooc_clocks.py

files_ooc_regbus   := $(COMMON)/sync_bits.sv $(SHELL_RTL)/qspi_slave.sv \
                      $(SHELL_RTL)/reg_file.sv $(HERE)/ooc_regbus.sv
files_core_bridge  := $(COMMON)/sync_bits.sv $(SHELL_RTL)/core_bridge.sv
files_core_sync    := $(COMMON)/sync_bits.sv $(COMMON)/handshake.sv $(SHELL_RTL)/core_sync.sv
files_mdio_master  := $(COMMON)/sync_bits.sv $(SHELL_RTL)/mdio_master.sv

OOC_UNITS := ooc_regbus core_bridge core_sync mdio_master

.PHONY: ooc
ooc: $(addprefix ooc-,$(OOC_UNITS))

ooc-%:
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/$*_synth.log -p "read_slang $(files_$*) --top $*; \
	  synth_ecp5 -top $* -json $(OOC)/$*.json"
	$(NEXTPNR_OOC) --json $(OOC)/$*.json --report $(OOC)/$*_report.json -l $(OOC)/$*_pnr.log
	@grep -E "Max frequency|Max delay" $(OOC)/$*_pnr.log | tail -4
