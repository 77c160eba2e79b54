# ===========================================================================
# top.mk : top-level testbench targets
# ===========================================================================

TB_TOP_DIR    := tb/top
TB_TOP_BUILD  := build/topbench
TB_RUN        := python3 $(TB_TOP_DIR)/run_case.py
TB_JOBS       ?= 4
TB_FULL_SCALE ?= 100

.PHONY: tb-smoke tb-ci tb-full tb-icarus-x tb-coverage tb-netlist

# ---- Verilator runs ---------------------------------------------------------
tb-smoke:
	$(TB_RUN) smoke --jobs $(TB_JOBS)

tb-ci:
	$(TB_RUN) ci --jobs $(TB_JOBS)

tb-full:
	$(TB_RUN) full --jobs $(TB_JOBS) --scale $(TB_FULL_SCALE) --readback rates \
	  --wall-limit 20000 --out $(TB_TOP_BUILD)/full

tb-coverage:
	$(TB_RUN) ci --jobs $(TB_JOBS) --coverage --out $(TB_TOP_BUILD)/coverage

# ---- four-state run in Icarus -------------------------------------------------
TB_X_SOURCES = $(shell grep -l '^ *package ' rtl/common/*.sv rtl/core/*.sv) \
               $(filter-out $(shell grep -l '^ *package ' rtl/common/*.sv rtl/core/*.sv), \
                 $(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv)) \
               rtl/tie_top.sv tb/prims/ecp5_prims.sv tb/models/sram_model.sv \
               tb/models/qspi_host.sv $(TB_TOP_DIR)/rgmii_phy.sv $(TB_TOP_DIR)/tb_x.sv

tb-icarus-x:
	mkdir -p $(TB_TOP_BUILD)/icarus
	@for variant in 0 1; do \
	  iverilog -g2012 -P tb_x.VARIANT=$$variant -s tb_x \
	    -o $(TB_TOP_BUILD)/icarus/tb_x_$$variant $(TB_X_SOURCES) \
	    2> $(TB_TOP_BUILD)/icarus/build_$$variant.log || \
	    { grep -i error $(TB_TOP_BUILD)/icarus/build_$$variant.log | head -20; \
	      echo "0 passed, 1 failed"; exit 1; }; \
	done
	@status=0; \
	for variant in 0 1; do \
	  case=tests/cases/refmodel/smoke_$$( [ $$variant = 1 ] && echo tunnel || echo tag ); \
	  echo "four-state run, variant $$variant"; \
	  timeout 3600 vvp -n $(TB_TOP_BUILD)/icarus/tb_x_$$variant +case=$$case \
	    > $(TB_TOP_BUILD)/icarus/run_$$variant.log 2>&1; \
	  grep '^tb_x\|passed' $(TB_TOP_BUILD)/icarus/run_$$variant.log; \
	  grep -q '^1 passed, 0 failed$$' $(TB_TOP_BUILD)/icarus/run_$$variant.log || status=1; \
	done; \
	exit $$status

# ---- smoke case on the synthesized netlists -------------------------------------
# The flow's merged netlist of a variant, shell and core as they are placed,
# is written as Verilog around the probes of tb_top and run in Verilator.
# The pad cells are renamed to BB, because the pad model of yosys tests its
# enable against Z, which Verilator does not support.
TB_NETLIST_BUILD    := $(TB_TOP_BUILD)/netlist
TB_NETLIST_VARIANTS ?= tag tunnel
TB_NETLIST_JOBS     ?= 2

$(TB_NETLIST_BUILD)/%/tie_top.sv: $(FLOW_OUT)/%/merged/merged.json tb/top/netlist_top.py
	@mkdir -p $(@D)
	yosys -q -l $(@D)/write.log -p "read_json $<; \
	    select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d; chtype -map TRELLIS_IO BB t:TRELLIS_IO; \
	    setparam -unset DIR t:BB; rename tie_top tie_top_netlist; \
	    write_verilog -noattr $(@D)/tie_top_netlist.v"
	python3 tb/top/netlist_top.py $< --variant $(FLOW_NUMBER_$*) --out $@ --known $(@D)/desc_known.txt

tb-netlist: $(foreach v,$(TB_NETLIST_VARIANTS),$(TB_NETLIST_BUILD)/$(v)/tie_top.sv)
	! python3 tb/top/netlist_top.py tests/cases/netlist/undriven_probe.json --variant 0 \
	  --out $(TB_NETLIST_BUILD)/bad_top.sv --known $(TB_NETLIST_BUILD)/bad_known.txt \
	  > $(TB_NETLIST_BUILD)/undriven.txt
	grep -q "net rx_valid has 1 of 8 bits without a driver" $(TB_NETLIST_BUILD)/undriven.txt
	$(TB_RUN) smoke --variants $$(echo $(TB_NETLIST_VARIANTS) | tr ' ' ,) \
	  --netlist $(TB_NETLIST_BUILD) --jobs $(TB_NETLIST_JOBS) --out $(TB_NETLIST_BUILD)/runs
