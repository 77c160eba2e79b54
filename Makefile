# ===========================================================================
# Makefile : checks, builds and full-size runs
# ===========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT  := $(abspath .)
BUILD := $(ROOT)/build
export TMPDIR := /tmp

.PHONY: ci lint unit unit-shell unit-mac unit-parser unit-access unit-shaper \
        unit-editor unit-xbar unit-sram model-test pin-check doc-check faults cdc \
        synth-ci-log release area

# ---- CI ----------------------------------------------------------------------
# The checks run side by side, the longest first, and each writes its own log
# under build/. The job counts are sized for the 15 cores of the CI machine.
# Synthesis is the longest chain, the tunnel core alone taking about nine
# minutes on a loaded machine, so it starts first with its own five jobs (the
# flow script tests, two shells and two cores run at once).
CI_TB_JOBS    := 8
CI_SYNTH_JOBS := 5
CI_FAULT_JOBS := 3

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/known-misses*.txt
	$(MAKE) -k -j5 --output-sync=target synth-ci-log tb-ci faults unit model-test cdc lint \
	  pin-check doc-check TB_JOBS=$(CI_TB_JOBS) SYNTH_JOBS=$(CI_SYNTH_JOBS) FAULT_JOBS=$(CI_FAULT_JOBS)
	@shopt -s nullglob; lists=($(BUILD)/ci/known-misses*.txt); cat /dev/null "$${lists[@]}"
	@echo "ci: every check ran; known misses are listed above"

# ---- clock crossings ---------------------------------------------------------
# The reset outputs that the checker lists as known misses go to the
# known-miss list that make ci prints.
cdc:
	python3 scripts/cdc_check.py --cases tests/cases/cdc
	@mkdir -p $(BUILD)/ci $(BUILD)/clocking
	python3 scripts/cdc_check.py | tee $(BUILD)/clocking/cdc.log
	@grep "^known miss" $(BUILD)/clocking/cdc.log | sort -u > $(BUILD)/ci/known-misses-cdc.txt \
	  || rm -f $(BUILD)/ci/known-misses-cdc.txt

# ---- synthesis and packing ---------------------------------------------------
# synth-ci runs in a make of its own to keep its five jobs beside the five
# slots of the other checks. Every failure in it fails CI, a pack that does
# not fit the device among them, and its log stays in build/ci/synth-ci.log.
SYNTH_JOBS ?= 5

synth-ci-log:
	@mkdir -p $(BUILD)/ci; status=0; \
	$(MAKE) -k -j$(SYNTH_JOBS) --output-sync=target synth-ci > $(BUILD)/ci/synth-ci.log 2>&1 || status=$$?; \
	cat $(BUILD)/ci/synth-ci.log; \
	if [ $$status -ne 0 ]; then echo "synth-ci: FAIL, exit $$status, log in build/ci/synth-ci.log"; exit 1; fi
	@echo "synth-ci: both variants fit and pack"

# ---- full-size runs ----------------------------------------------------------
# The eight seed runs take one core each, so the simulations get four more
# job slots and run beside them rather than after them.
release:
	$(MAKE) -j12 flow-release tb-full tb-coverage tb-icarus-x tb-netlist model

# ---- area per unit ---------------------------------------------------------------
# One synthesis of the whole design per variant and tenant count, its cells
# attributed to the plan's units and to the sub-blocks of the crossbar and the
# shaper. The 128-tenant core is the product build, and the 64-tenant core is
# built only to measure each unit's growth.
AREA_TENANTS := 64 128

area:
	@mkdir -p $(BUILD)/area
	! python3 scripts/area_report.py tests/cases/area/no_top.json > /dev/null 2>&1
	! python3 scripts/area_report.py tests/cases/area/growth_64.json --growth tests/cases/area/growth_128.json \
	    > $(BUILD)/area/growth_case.txt 2>&1
	grep -q "FAIL, growth of a tenth or more in Shaper, guard and counters" $(BUILD)/area/growth_case.txt
	for variant in 0 1; do for tenants in $(AREA_TENANTS); do \
	  name=$${variant}_$${tenants}; \
	  yosys -q -l $(BUILD)/area/synth_$$name.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	    -D TIE_CORE_TENANTS=$$tenants -f flow/files.f --top tie_top -G VARIANT=$$variant; hierarchy -top tie_top; \
	    synth_ecp5 -top tie_top -noflatten; write_json $(BUILD)/area/area_$$name.json" > /dev/null; \
	  python3 scripts/area_report.py $(BUILD)/area/area_$$name.json --units > $(BUILD)/area/units_$$name.txt; \
	  python3 scripts/area_report.py $(BUILD)/area/area_$$name.json > $(BUILD)/area/blocks_$$name.txt; \
	done; done
	@cat $(BUILD)/area/units_*_128.txt
	@status=0; for variant in 0 1; do \
	  python3 scripts/area_report.py $(BUILD)/area/area_$${variant}_64.json \
	    --growth $(BUILD)/area/area_$${variant}_128.json > $(BUILD)/area/growth_$$variant.txt || status=1; \
	  echo "area: variant $$variant, cells per copy at 64 and 128 tenants"; cat $(BUILD)/area/growth_$$variant.txt; \
	done; exit $$status

# ---- lint --------------------------------------------------------------------
LINT_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
                -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD -Wno-GENUNNAMED
RTL_FILES    := $(addprefix $(ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' flow/files.f))

lint:
	@mkdir -p $(BUILD)/lint
	for variant in 0 1; do \
	  verilator --lint-only -Wall $(LINT_WAIVERS) -GVARIANT=$$variant \
	    $(ROOT)/tb/unit/shell/prims.vlt $(ROOT)/tb/prims/ecp5_prims.sv $(RTL_FILES) \
	    -I$(ROOT)/rtl/core --top-module tie_top \
	    2>&1 | tee $(BUILD)/lint/lint_$$variant.log; \
	done
	@echo "lint: both variants clean"

# ---- documents ---------------------------------------------------------------
# Every document renders with no docutils warning; the bad case must fail.
doc-check:
	python3 scripts/doc_check.py
	python3 scripts/doc_check.py tests/cases/doc/good.rst
	! python3 scripts/doc_check.py tests/cases/doc/malformed_table.rst > /dev/null
	@echo "doc-check: the malformed table is rejected"

# ---- pins --------------------------------------------------------------------
pin-check:
	python3 scripts/pin_check.py
	bash scripts/test_pin_check.sh

# ---- reference model ---------------------------------------------------------
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

# ---- unit testbenches --------------------------------------------------------
unit: unit-shaper unit-xbar unit-sram unit-access unit-editor unit-mac unit-parser unit-shell

unit-shell:
	$(MAKE) -C tb/unit/shell icarus
unit-mac:
	$(MAKE) -C tb/unit/mac icarus
unit-parser:
	bash tb/unit/parser/run.sh
unit-access:
	bash tb/unit/access/run.sh
unit-shaper:
	bash tb/unit/shaper/run.sh
unit-editor:
	bash tb/unit/editor/run.sh
unit-xbar:
	$(MAKE) -C tb/unit/xbar test
unit-sram:
	bash tb/unit/sram/run.sh

# ---- planted faults ----------------------------------------------------------
FAULT_JOBS ?= 4

faults:
	python3 scripts/plant_bugs.py run --jobs $(FAULT_JOBS)

# ---- fragments ---------------------------------------------------------------
include flow/flow.mk
include formal/model.mk
include tb/top/top.mk
