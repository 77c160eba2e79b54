# ===========================================================================
# flow.mk : synthesis, locked shell, place and route, bitstreams
# ===========================================================================

FLOW_OUT           ?= build/flow
FLOW_FILES         ?= flow/files.f
FLOW_RTL_DIR       ?= rtl
FLOW_RTL           := $(shell sed -e 's/\#.*//' -e 's/[[:space:]]*$$//' -e '/^$$/d' $(FLOW_FILES) 2>/dev/null)
FLOW_CORE_PATTERN  ?= rtl/core/%
FLOW_DATA          := $(shell find $(FLOW_RTL_DIR) -name '*.mem' 2>/dev/null | sort)

# Every stage reads a copy of the sources taken when the list is checked, so
# an edit during a long run cannot give the two variants different inputs.
FLOW_SOURCE        := $(addprefix $(FLOW_OUT)/src/,$(FLOW_RTL))
FLOW_SHELL_SOURCE  := $(addprefix $(FLOW_OUT)/src/,$(filter-out $(FLOW_CORE_PATTERN),$(FLOW_RTL)))
FLOW_LPF           := constraints/tie_top.lpf
FLOW_DEVICE        := --85k --package CABGA756 --speed 8
FLOW_SEEDS         := 4 1 3 2
# The committed seed of the variants (the first of FLOW_SEEDS) gives the
# bitstreams and the placement comparison; the shell placement has a seed of
# its own, so choosing another variant seed never places the shell again.
# Seed 4 is committed because it met every clock in both variants in the
# release run of f75a501 on the shell of d4dea26 (runs/2026-12-26-release-1.4.md),
# where the seed committed before it, 1, stopped in the tag variant's
# placement; nextpnr gave the same result line for line when a seed was run
# again by hand, and the seed order enters no stage's stamp, so the choice
# carries over.
FLOW_SEED          ?= $(firstword $(FLOW_SEEDS))
# Each variant runs every seed of FLOW_SEEDS. FLOW_SEEDS_<variant> orders
# them for that variant, its first being the variant's committed seed, which
# gives its bitstream, its side of the placement comparison and its
# interface budget rows. Both follow FLOW_SEEDS unless set; FLOW_SEED on the
# command line commits one seed for both.
FLOW_SEEDS_tag     ?= $(FLOW_SEEDS)
FLOW_SEEDS_tunnel  ?= $(FLOW_SEEDS)
flow_seed           = $(if $(filter command line,$(origin FLOW_SEED)),$(FLOW_SEED),$(firstword $(FLOW_SEEDS_$(1))))
flow_comma         := ,
flow_empty         :=
flow_space         := $(flow_empty) $(flow_empty)
# Shell seed 1: of twelve shell seeds of the shell of the acknowledge mend,
# all met every clock and nine kept every crossing in bound. Under the block
# RAM search of core_floorplan.py seven of those nine need one crossing of the
# middle column, and seed 1 has the shortest moves of the seven (188 tiles of
# moved block RAM against 224 to 284). Its moves are those of release 1.4, the
# last layout that routed, but for one queue index
# (runs/2026-12-26-shell-seeds-acknowledge.md).
FLOW_SHELL_SEED    := 1
FLOW_VARIANTS      := tag tunnel
$(foreach v,$(FLOW_VARIANTS),$(if $(filter-out $(FLOW_SEEDS),$(FLOW_SEEDS_$(v)))$(filter-out $(FLOW_SEEDS_$(v)),$(FLOW_SEEDS)),\
    $(error FLOW_SEEDS_$(v) ($(FLOW_SEEDS_$(v))) must order the seeds of FLOW_SEEDS ($(FLOW_SEEDS)))))
# nextpnr threads of one variant run; seeds run side by side with one each
FLOW_THREADS       ?= 1
FLOW_THREADS_TEXT  := $(if $(filter-out 1,$(FLOW_THREADS)),"threads $(FLOW_THREADS)")
# placer of the variant runs; the stamp names it, so a change reruns them
FLOW_PLACER        ?= static
FLOW_ROUTER        ?= router1
# zones of the core in the variant runs (flow/core_floorplan.py)
FLOW_FLOORPLAN     ?= ports
# block RAM sites of the core: rows gives each core block RAM a planned site
# in its port's row (flow/core_floorplan.py), free leaves them to the placer
FLOW_RAMS          ?= rows
# Wide-LUT muxes are left out: they tie LUT pairs together in the packer, and
# without them the tunnel variant packed to 72,112 logic cells against 73,506
# (runs/2026-12-22-area-breakdown.md).
FLOW_SYNTH_OPTIONS ?= -nowidelut
FLOW_NUMBER_tag    := 0
FLOW_NUMBER_tunnel := 1
# The product build has 128 tenants (CORE_TENANTS in tie_pkg.sv) and must
# leave a quarter of the logic cells free. The 64-tenant cores are packed on
# the same shell only to measure the growth.
FLOW_COMB_BAR        := 75
FLOW_NUMBER_tag64    := 0
FLOW_NUMBER_tunnel64 := 1
FLOW_DEFINES_tag64   := -D TIE_CORE_TENANTS=64
FLOW_DEFINES_tunnel64 := -D TIE_CORE_TENANTS=64
# The read phase of PLL_SRAM, for the bound of the sram_rd_clk to sram_clk
# crossing, is taken from the shell's own parameter.
FLOW_SRAM_RD_PHASE := $(shell sed -n 's/.*parameter int SRAM_RD_PHASE *= *\([0-9]*\).*/\1/p' rtl/shell/tie_shell.sv)
# Every SRAM pin register sits in its I/O cell, so a register to pad path
# from sram_clk means one has left it (doc/spec/sram.rst, 7.3.4).
FLOW_PIN_LIMITS    := --no-pin-path '\bsram_clk$$'
FLOW_CDC           = python3 scripts/cdc_check.py --timing $(1)/pnr.log --sram-rd-phase $(FLOW_SRAM_RD_PHASE) \
                         > $(1)/cdc.txt 2>&1 || true; tail -1 $(1)/cdc.txt
# The MAC reset races of doc/clocks_resets.rst section 3.8 on the routed arcs;
# flow-seeds reads the verdict, like that of the crossings.
FLOW_RESET_BUDGET  = python3 flow/reset_budget.py $(1)/reset_routes.json > $(1)/reset_budget.txt 2>&1 || true; \
                     tail -1 $(1)/reset_budget.txt

FLOW_CELLS         := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
FLOW_TOOLS         := $(subst ",,$(shell yosys -V 2>/dev/null) $(shell nextpnr-ecp5 --version 2>&1 | head -1))
FLOW_STAMP         := python3 flow/stamp.py
FLOW_NEXTPNR       := timeout $(or $(FLOW_TIMEOUT),4h) nextpnr-ecp5
# Placement took 25 to 31 minutes a seed in release 1.0 and strict
# legalisation that stalls never ends, so a seed still placing after three
# times the longest placement seen is stopped (flow/stage_watch.py).
FLOW_PLACE_MINUTES ?= 90
FLOW_WATCH         := python3 flow/stage_watch.py --placement-minutes $(FLOW_PLACE_MINUTES)
FLOW_YOSYS         := FILES_F=$(FLOW_OUT)/all-files.f ECP5_CELLS=$(FLOW_CELLS) yosys -q

.PHONY: synth-ci flow-script-tests flow-ci flow-synth flow-shell-check flow-shell-place \
        flow-release flow-compare flow-seeds flow-rx-window flow-io-budget flow-diag flow-growth flow-compare-seeds ooc \
        flow-shell-record flow-shell-sites flow-reset-races flow-pack64 FORCE
FORCE:

# Stage outputs are kept, so a stage is redone only when its inputs change.
.PRECIOUS: $(FLOW_OUT)/shell-%/inputs.sha $(FLOW_OUT)/shell-%/shell.json \
           $(FLOW_OUT)/interface-%/inputs.sha $(FLOW_OUT)/interface-%/tie_core_bb.sv \
           $(FLOW_OUT)/%/core/inputs.sha $(FLOW_OUT)/%/core/core.json \
           $(FLOW_OUT)/%/merged/inputs.sha $(FLOW_OUT)/%/merged/merged.json \
           $(FLOW_OUT)/%/pack/inputs.sha $(FLOW_OUT)/%/pack/utilisation.txt \
           $(FLOW_OUT)/stub/core/inputs.sha $(FLOW_OUT)/%/tie_top.bit $(FLOW_OUT)/%/run.txt

# ---- CI ---------------------------------------------------------------------------
synth-ci: flow-script-tests flow-ci

flow-script-tests:
	scripts/test_compare_placement.sh
	scripts/test_flow_checks.sh
	scripts/test_shell_record.sh

# ---- shell record -----------------------------------------------------------------
# The shell netlist and the site of every shell cell are held to a record made
# from the commit that last changed the shell. The netlist is checked where
# shell/shell.json is made, the sites in the shell placement and in every
# variant seed before its routed netlist is kept. While the record itself is
# made (FLOW_MAKING_RECORD=1, set only by flow-shell-record in its own
# checkout), the tree is checked against nothing and each check says so.
FLOW_SHELL_RECORD  ?= flow/shell_record.txt
FLOW_RECORD_COMMIT ?= 7e5f23f
FLOW_RECORD_NAME   ?= release 1.6
ifeq ($(FLOW_MAKING_RECORD),1)
FLOW_SITE_CHECK    := echo "flow: the shell record is being made from this tree, no site check of"
FLOW_NETLIST_CHECK := echo "flow: the shell record is being made from this tree, no netlist check of"
else
FLOW_SITE_CHECK    := python3 flow/shell_record.py sites $(FLOW_SHELL_RECORD)
FLOW_NETLIST_CHECK := python3 flow/shell_record.py netlist $(FLOW_SHELL_RECORD)
endif

# A missing record fails the stage that needs it, even when its output is
# otherwise up to date.
$(FLOW_SHELL_RECORD):
	@echo "flow: shell record $@ not found"; exit 1

# ---- file list ------------------------------------------------------------------
# Every RTL source must be in the list, so a new file cannot be left out of
# synthesis by mistake.
$(FLOW_OUT)/files.ok: $(FLOW_FILES) FORCE
	@mkdir -p $(@D)
	@missing=$$(find $(FLOW_RTL_DIR) -name '*.sv' | sort | while read f; do grep -qx "$$f" $(FLOW_FILES) || echo $$f; done); \
	if [ -n "$$missing" ]; then echo "flow: not in $(FLOW_FILES): $$missing"; exit 1; fi; \
	for f in $(FLOW_RTL); do [ -f $$f ] || { echo "flow: listed but missing: $$f"; exit 1; }; done
	@for f in $(FLOW_RTL); do mkdir -p $(FLOW_OUT)/src/$$(dirname $$f); \
	    cmp -s $$f $(FLOW_OUT)/src/$$f || cp $$f $(FLOW_OUT)/src/$$f; done
	@printf '%s\n' $(FLOW_SOURCE) > $(FLOW_OUT)/all-files.f.new
	@cmp -s $(FLOW_OUT)/all-files.f.new $(FLOW_OUT)/all-files.f && rm $(FLOW_OUT)/all-files.f.new \
	    || mv $(FLOW_OUT)/all-files.f.new $(FLOW_OUT)/all-files.f
	@touch $@

# ---- core ports ---------------------------------------------------------------------
# The shell sees the core only through a black box with the core's ports,
# which must be the same for both variants.
$(FLOW_OUT)/interface-%/inputs.sha: $(FLOW_OUT)/files.ok FORCE
	@$(FLOW_STAMP) $@ $(FLOW_SOURCE) flow/core_ports.tcl flow/make_interface.py \
	    --text "$(FLOW_NUMBER_$*)" "$(FLOW_TOOLS)"

$(FLOW_OUT)/interface-%/tie_core_bb.sv: $(FLOW_OUT)/interface-%/inputs.sha
	OUT=$(@D) VARIANT=$(FLOW_NUMBER_$*) $(FLOW_YOSYS) -l $(@D)/ports.log -c flow/core_ports.tcl
	python3 flow/make_interface.py $(@D)/core_ports.txt $@

$(FLOW_OUT)/interface/tie_core_bb.sv: $(FLOW_OUT)/interface-tag/tie_core_bb.sv $(FLOW_OUT)/interface-tunnel/tie_core_bb.sv
	@mkdir -p $(@D)
	@cmp -s $^ || { echo "flow: the core ports differ between the variants"; exit 1; }
	cp $< $@

$(FLOW_OUT)/shell-files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FLOW_SHELL_SOURCE) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ---- shell netlist, once per variant ----------------------------------------------
# The shell is synthesized with each variant's parameter and the two netlists
# must be equal, which shows that the parameter reaches only the core.
$(FLOW_OUT)/shell-%/inputs.sha: $(FLOW_OUT)/files.ok $(FLOW_OUT)/shell-files.f $(FLOW_OUT)/interface/tie_core_bb.sv FORCE
	@$(FLOW_STAMP) $@ $(FLOW_SHELL_SOURCE) $(FLOW_OUT)/interface/tie_core_bb.sv \
	    flow/synth_shell.tcl --text "$(FLOW_NUMBER_$*) $(FLOW_SYNTH_OPTIONS)" "$(FLOW_TOOLS)"

$(FLOW_OUT)/shell-%/shell.json: $(FLOW_OUT)/shell-%/inputs.sha
	OUT=$(@D) VARIANT=$(FLOW_NUMBER_$*) CORE_INTERFACE=$(FLOW_OUT)/interface/tie_core_bb.sv \
	    FILES_F=$(FLOW_OUT)/shell-files.f ECP5_CELLS=$(FLOW_CELLS) \
	    SYNTH_OPTIONS="$(FLOW_SYNTH_OPTIONS)" yosys -q -l $(@D)/synth.log -c flow/synth_shell.tcl

$(FLOW_OUT)/shell/shell.json: $(FLOW_OUT)/shell-tag/shell.json $(FLOW_OUT)/shell-tunnel/shell.json \
                              $(FLOW_SHELL_RECORD) flow/shell_record.py flow/cell_keys.py
	@mkdir -p $(@D)
	@cmp -s $(wordlist 1,2,$^) || { echo "flow: the shell netlist differs between the variants"; exit 1; }
	$(FLOW_NETLIST_CHECK) $<
	cp $< $@
	@echo "flow: shell netlist equal for both variants"

flow-shell-check: $(FLOW_OUT)/shell/shell.json

# ---- core netlist and merged design, per variant ---------------------------------
$(FLOW_OUT)/%/core/inputs.sha: $(FLOW_OUT)/files.ok FORCE
	@$(FLOW_STAMP) $@ $(FLOW_SOURCE) $(FLOW_DATA) flow/synth_core.tcl \
	    --text "$(FLOW_NUMBER_$*) $(FLOW_DEFINES_$*) $(FLOW_SYNTH_OPTIONS)" "$(FLOW_TOOLS)"

$(FLOW_OUT)/%/core/core.json: $(FLOW_OUT)/%/core/inputs.sha
	OUT=$(@D) VARIANT=$(FLOW_NUMBER_$*) DEFINES="$(FLOW_DEFINES_$*)" SYNTH_OPTIONS="$(FLOW_SYNTH_OPTIONS)" $(FLOW_YOSYS) -l $(@D)/synth.log -c flow/synth_core.tcl

$(FLOW_OUT)/%/merged/inputs.sha: $(FLOW_OUT)/shell/shell.json $(FLOW_OUT)/%/core/core.json FORCE
	@$(FLOW_STAMP) $@ $(FLOW_OUT)/shell/shell.json $(FLOW_OUT)/$*/core/core.json flow/merge.tcl --text "$(FLOW_TOOLS)"

$(FLOW_OUT)/%/merged/merged.json: $(FLOW_OUT)/%/merged/inputs.sha
	OUT=$(@D) SHELL_JSON=$(FLOW_OUT)/shell/shell.json CORE_JSON=$(FLOW_OUT)/$*/core/core.json \
	    yosys -q -l $(@D)/merge.log -c flow/merge.tcl
	python3 flow/boundary_check.py $@ || { rm -f $@; exit 1; }

# ---- packing for the device --------------------------------------------------------
$(FLOW_OUT)/%/pack/inputs.sha: $(FLOW_OUT)/%/merged/merged.json FORCE
	@$(FLOW_STAMP) $@ $< $(FLOW_LPF) flow/reset_globals.py flow/unit_resets.py flow/report.py --text "$(FLOW_TOOLS)"

$(FLOW_OUT)/%/pack/utilisation.txt: $(FLOW_OUT)/%/pack/inputs.sha
	$(FLOW_NEXTPNR) $(FLOW_DEVICE) --json $(FLOW_OUT)/$*/merged/merged.json --lpf $(FLOW_LPF) \
	    --pre-pack flow/reset_globals.py --pre-pack flow/unit_resets.py --pack-only --report $(@D)/report.json -l $(@D)/pack.log > $(@D)/pack.out 2>&1 \
	    || { tail -20 $(@D)/pack.out; exit 1; }
	python3 flow/report.py utilisation $(@D)/report.json > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@echo "flow: $* packs and fits the device"; cat $@

flow-synth: $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/pack/utilisation.txt)

flow-ci: flow-shell-check flow-synth

# Both variants are held to the bar, and each one's figure is printed even
# when the other fails.
flow-growth: $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/pack/utilisation.txt)
	@status=0; for variant in $(FLOW_VARIANTS); do \
	    python3 flow/report.py utilisation $(FLOW_OUT)/$$variant/pack/report.json --comb-limit $(FLOW_COMB_BAR) \
	        > $(FLOW_OUT)/$$variant/pack/bar.txt 2>&1 || status=1; \
	    echo "flow-growth: $$variant: $$(tail -1 $(FLOW_OUT)/$$variant/pack/bar.txt)"; \
	done; exit $$status

flow-pack64: $(FLOW_OUT)/tag64/pack/utilisation.txt $(FLOW_OUT)/tunnel64/pack/utilisation.txt

# ---- shell placement with the register stub ------------------------------------------
$(FLOW_OUT)/stub/core/inputs.sha: $(FLOW_OUT)/shell/shell.json FORCE
	@$(FLOW_STAMP) $@ $< flow/make_stub.py flow/synth_stub.tcl --text "$(FLOW_TOOLS)"

$(FLOW_OUT)/stub/core/core.json: $(FLOW_OUT)/stub/core/inputs.sha
	python3 flow/make_stub.py $(FLOW_OUT)/shell/shell.json $(@D)/stub.sv
	OUT=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth_stub.tcl

$(FLOW_OUT)/shell/place/inputs.sha: $(FLOW_OUT)/stub/merged/merged.json FORCE
	@$(FLOW_STAMP) $@ $< $(FLOW_LPF) flow/floorplan.py flow/placement_dump.py flow/cell_keys.py \
	    flow/reset_globals.py flow/route_globals.py flow/io_delays.py flow/reset_routes.py \
	    --text "$(FLOW_SHELL_SEED)" "$(FLOW_TOOLS)"

$(FLOW_OUT)/shell/place/placement.json: $(FLOW_OUT)/shell/place/inputs.sha
	rm -f $(@D)/report.json $(@D)/timing.json $(@D)/status $(@D)/cdc.txt $(@D)/io_delays.json \
	    $(@D)/reset_routes.json $(@D)/reset_budget.txt $@.new
	FLOW_DIR=flow PLACEMENT_OUT=$@.new IO_DELAYS_OUT=$(@D)/io_delays.json RESET_ROUTES_OUT=$(@D)/reset_routes.json \
	    $(FLOW_NEXTPNR) $(FLOW_DEVICE) \
	    --json $(FLOW_OUT)/stub/merged/merged.json --lpf $(FLOW_LPF) --seed $(FLOW_SHELL_SEED) \
	    --placer static --router router2 --threads 1 --pre-pack flow/reset_globals.py \
	    --pre-place flow/floorplan.py --pre-route flow/placement_dump.py --post-route flow/route_globals.py \
	    --post-route flow/io_delays.py --post-route flow/reset_routes.py \
	    --report $(@D)/report.json -l $(@D)/pnr.log > $(@D)/pnr.out 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(@D)/status
	python3 flow/report.py timing $(@D)/report.json $(@D)/pnr.log --status $(@D)/status \
	    $(FLOW_PIN_LIMITS) --summary $(@D)/timing.json > $(@D)/timing.txt || true
	cat $(@D)/timing.txt
	$(call FLOW_CDC,$(@D))
	$(call FLOW_RESET_BUDGET,$(@D))
	$(FLOW_SITE_CHECK) $@.new
	mv $@.new $@

$(FLOW_OUT)/shell/place/placement.png: $(FLOW_OUT)/shell/place/placement.json scripts/placement_png.py
	python3 scripts/placement_png.py $< $@

# The shell holds every pin, so its placement is held to the interface
# budgets as well; the variants are checked again because they route again.
$(FLOW_OUT)/shell/place/io_budget.txt: $(FLOW_OUT)/shell/place/placement.json flow/io_budget.py
	python3 flow/io_budget.py --sram-rd-phase $(FLOW_SRAM_RD_PHASE) --run shell=$(@D)/io_delays.json \
	    > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@; tail -1 $@

flow-shell-place: $(FLOW_OUT)/shell/place/placement.json $(FLOW_OUT)/shell/place/placement.png \
                  $(FLOW_OUT)/shell/place/io_budget.txt

# ---- variant place and route on the locked shell -------------------------------------
# The variants are placed with the static placer, like the shell: on the
# locked shell it left 627,530 to 659,454 of wire after placement against
# 737,925 to 775,374 with the heap placer, and about half the overused wires
# in routing (runs/2026-12-21-first-pnr.md, runs 5 and 6). FLOW_PLACER=heap
# gives the heap placer again. The variants are routed with router1: router2
# diverged on all six seeds of runs 5 and 6, while router1 routed the tunnel
# variant completely in about three hours (run 8). The shell placement keeps
# router2, because router1 stalled there with 83,600 of 105,864 arcs left
# after 32,000 iterations. FLOW_ROUTER=router2 selects router2 for the
# variants. The stamp names placer and router, so changing either reruns the seed.
define FLOW_PNR
$(FLOW_OUT)/$(1)/seed-$(2)/inputs.sha: $(FLOW_OUT)/$(1)/merged/merged.json $(FLOW_OUT)/shell/place/placement.json FORCE
	@$(FLOW_STAMP) $$@ $(FLOW_OUT)/$(1)/merged/merged.json $(FLOW_OUT)/shell/place/placement.json $(FLOW_LPF) \
	    flow/lock_shell.py flow/placement_dump.py flow/cell_keys.py flow/reset_globals.py flow/unit_resets.py \
	    flow/route_globals.py flow/io_delays.py flow/reset_routes.py flow/core_floorplan.py flow/path_survey.py \
	    --text "$(2)" $(FLOW_THREADS_TEXT) "placer $(FLOW_PLACER)" "router $(FLOW_ROUTER)" \
	    "floorplan $(FLOW_FLOORPLAN)" "rams $(FLOW_RAMS)" "$(FLOW_TOOLS)"

# A seed's run always ends with its stage record (run.txt), also when
# nextpnr is stopped, so that flow-seeds reports it as a miss with its cause.
# routed.json exists only for a seed that routed. A shell cell off its
# recorded site fails the run itself, because that is never a seed's miss.
$(FLOW_OUT)/$(1)/seed-$(2)/run.txt: $(FLOW_OUT)/$(1)/seed-$(2)/inputs.sha
	rm -f $$(@D)/placement.json $$(@D)/report.json $$(@D)/timing.json $$(@D)/status $$(@D)/cdc.txt \
	    $$(@D)/io_delays.json $$(@D)/reset_routes.json $$(@D)/reset_budget.txt \
	    $$(@D)/stage.txt $$(@D)/routed.json $$(@D)/routed.json.new $$@
	FLOW_DIR=flow SHELL_PLACEMENT=$(FLOW_OUT)/shell/place/placement.json PLACEMENT_OUT=$$(@D)/placement.json \
	    FLOW_VARIANT=$(1) FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) FLOW_RAMS=$(FLOW_RAMS) SURVEY_OUT=$$(@D)/survey.txt IO_DELAYS_OUT=$$(@D)/io_delays.json \
	    RESET_ROUTES_OUT=$$(@D)/reset_routes.json \
	    $(FLOW_WATCH) --log $$(@D)/pnr.log --stage-out $$(@D)/stage.txt -- \
	    $(FLOW_NEXTPNR) $(FLOW_DEVICE) --json $(FLOW_OUT)/$(1)/merged/merged.json --lpf $(FLOW_LPF) \
	    --seed $(2) --placer $(FLOW_PLACER) --router $(FLOW_ROUTER) --threads $(FLOW_THREADS) --pre-pack flow/reset_globals.py \
	    --pre-pack flow/unit_resets.py --pre-place flow/lock_shell.py --pre-route flow/placement_dump.py --post-route flow/route_globals.py \
	    --post-route flow/io_delays.py --post-route flow/reset_routes.py --post-route flow/path_survey.py \
	    --report $$(@D)/report.json --write $$(@D)/routed.json.new --textcfg $$(@D)/design.config \
	    -l $$(@D)/pnr.log > $$(@D)/pnr.out 2>&1 \
	    && status=0 || status=$$$$?; echo $$$$status > $$(@D)/status
	@echo "flow: $(1) seed $(2): $$$$(cat $$(@D)/stage.txt 2>/dev/null || echo no stage record)"
	if [ -f $$(@D)/report.json ]; then \
	  python3 flow/report.py timing $$(@D)/report.json $$(@D)/pnr.log --status $$(@D)/status \
	      $$(FLOW_PIN_LIMITS) --summary $$(@D)/timing.json > $$(@D)/timing.txt 2>&1 || true; \
	  cat $$(@D)/timing.txt; $$(call FLOW_CDC,$$(@D)); $$(call FLOW_RESET_BUDGET,$$(@D)); fi
	if [ -f $$(@D)/placement.json ]; then $(FLOW_SITE_CHECK) $$(@D)/placement.json; fi
	cp $$(@D)/stage.txt $$@ 2>/dev/null || echo "no stage record, status $$$$(cat $$(@D)/status)" > $$@
	if [ "$$$$(cat $$(@D)/status)" = 0 ]; then mv $$(@D)/routed.json.new $$(@D)/routed.json; fi

$(FLOW_OUT)/$(1)/seed-$(2)/routed.json: $(FLOW_OUT)/$(1)/seed-$(2)/run.txt
	@test -f $$@ || { echo "flow: $(1) seed $(2) has no routed result: $$$$(cat $$<)"; exit 1; }

$(FLOW_OUT)/$(1)/seed-$(2)/placement.png: $(FLOW_OUT)/$(1)/seed-$(2)/routed.json scripts/placement_png.py
	python3 scripts/placement_png.py $$(@D)/placement.json $$@
endef

$(foreach v,$(FLOW_VARIANTS),$(foreach s,$(FLOW_SEEDS),$(eval $(call FLOW_PNR,$(v),$(s)))))

FLOW_ROUTED := $(foreach v,$(FLOW_VARIANTS),$(foreach s,$(FLOW_SEEDS),$(FLOW_OUT)/$(v)/seed-$(s)/routed.json))
FLOW_RUNS   := $(foreach v,$(FLOW_VARIANTS),$(foreach s,$(FLOW_SEEDS),$(FLOW_OUT)/$(v)/seed-$(s)/run.txt))

# ---- comparison, bitstreams, pictures -------------------------------------------------
flow-compare: $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/routed.json)
	$(FLOW_SITE_CHECK) $(FLOW_OUT)/shell/place/placement.json \
	    $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/placement.json)
	python3 scripts/compare_placement.py $(FLOW_OUT)/shell/place/placement.json \
	    $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/placement.json) \
	    $(foreach v,$(FLOW_VARIANTS),--routed $(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/placement.json \
	        $(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/routed.json)

# Every seed's pair of variants is compared as well, one report each. A
# seed stopped before routing is compared on its placement, and one stopped
# before placement is reported as not compared; flow-seeds lists it as a miss.
$(FLOW_OUT)/compare/seed-%.txt: $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-%/run.txt)
	@mkdir -p $(@D)
	@missing=""; for v in $(FLOW_VARIANTS); do [ -f $(FLOW_OUT)/$$v/seed-$*/placement.json ] || missing="$$missing $$v"; done; \
	if [ -n "$$missing" ]; then \
	  echo "compare: seed $*: not compared, no placement of$$missing" | tee $@; exit 0; fi; \
	routed=""; for v in $(FLOW_VARIANTS); do [ -f $(FLOW_OUT)/$$v/seed-$*/routed.json ] && \
	  routed="$$routed --routed $(FLOW_OUT)/$$v/seed-$*/placement.json $(FLOW_OUT)/$$v/seed-$*/routed.json"; done; \
	{ $(FLOW_SITE_CHECK) $(FLOW_OUT)/shell/place/placement.json \
	      $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$*/placement.json) && \
	  python3 scripts/compare_placement.py $(FLOW_OUT)/shell/place/placement.json \
	      $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$*/placement.json) $$routed; } > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }; \
	mv $@.new $@; tail -3 $@

flow-compare-seeds: $(foreach s,$(FLOW_SEEDS),$(FLOW_OUT)/compare/seed-$(s).txt)

# The reset races of every routed run in the build folder checked again from
# its arcs, for runs whose stage ran an earlier reset_budget.py.
FLOW_RESET_RUNS = $(wildcard $(FLOW_OUT)/shell/place/reset_routes.json $(FLOW_OUT)/*/seed-*/reset_routes.json)

flow-reset-races:
	@test -n "$(FLOW_RESET_RUNS)" || { echo "flow: no reset_routes.json in $(FLOW_OUT)"; exit 1; }
	@status=0; for routes in $(FLOW_RESET_RUNS); do \
	    python3 flow/reset_budget.py $$routes > $$(dirname $$routes)/reset_budget.txt 2>&1 || status=1; \
	    echo "$$(dirname $$routes): $$(tail -1 $$(dirname $$routes)/reset_budget.txt)"; done; exit $$status

# Every placement dump in the build folder against the record, for runs made
# before the check was part of their stage.
FLOW_SITE_DUMPS  = $(wildcard $(FLOW_OUT)/shell/place/placement.json $(FLOW_OUT)/*/seed-*/placement.json)

flow-shell-sites:
	@test -n "$(FLOW_SITE_DUMPS)" || { echo "flow: no placement dump in $(FLOW_OUT)"; exit 1; }
	$(FLOW_SITE_CHECK) $(FLOW_SITE_DUMPS)

# The record is made again from a checkout of the commit that last changed
# the shell, with that commit's own flow, in a folder of its own.
FLOW_RECORD_OUT := $(FLOW_OUT)/record

flow-shell-record:
	rm -rf $(FLOW_RECORD_OUT)
	mkdir -p $(FLOW_RECORD_OUT)/src
	git archive $(FLOW_RECORD_COMMIT) | tar -x -C $(FLOW_RECORD_OUT)/src
	MAKEFLAGS= $(MAKE) -C $(FLOW_RECORD_OUT)/src FLOW_OUT=build/flow FLOW_MAKING_RECORD=1 \
	    build/flow/shell/shell.json build/flow/shell/place/placement.json
	python3 flow/shell_record.py write --netlist $(FLOW_RECORD_OUT)/src/build/flow/shell/shell.json \
	    --placement $(FLOW_RECORD_OUT)/src/build/flow/shell/place/placement.json \
	    --source "commit $$(git rev-parse $(FLOW_RECORD_COMMIT)) ($(FLOW_RECORD_NAME))" --command "make flow-shell-record" \
	    --tools "$(FLOW_TOOLS)" --output $(FLOW_SHELL_RECORD)

# Every interface budget is checked against the routed delays of both
# variants. Ports 6 and 7 reach their DCCA over general routing, which each
# variant routes again, so one DELAYF setting per port must serve both.
FLOW_IO_RUNS = $(foreach v,$(FLOW_VARIANTS),--run $(v)=$(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/io_delays.json)

flow-io-budget: $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/routed.json)
	python3 flow/io_budget.py --sram-rd-phase $(FLOW_SRAM_RD_PHASE) $(FLOW_IO_RUNS)

flow-rx-window: $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/routed.json)
	python3 flow/io_budget.py --sram-rd-phase $(FLOW_SRAM_RD_PHASE) --only receive $(FLOW_IO_RUNS)

define FLOW_BIT
$(FLOW_OUT)/$(1)/tie_top.bit: $(FLOW_OUT)/$(1)/seed-$(call flow_seed,$(1))/routed.json
	ecppack --compress $(FLOW_OUT)/$(1)/seed-$(call flow_seed,$(1))/design.config $$@
endef

$(foreach v,$(FLOW_VARIANTS),$(eval $(call FLOW_BIT,$(v))))

# Every clock must be met and every routed clock crossing kept within its
# bound on the shell placement, on the committed seed and on at least one
# other seed of each variant.
flow-seeds: $(FLOW_OUT)/shell/place/placement.json $(FLOW_RUNS)
	python3 flow/report.py seeds $(FLOW_OUT) --shell $(FLOW_OUT)/shell/place/timing.json \
	    --variants $(FLOW_VARIANTS) --seeds $(FLOW_SEEDS) \
	    $(foreach v,$(FLOW_VARIANTS),--order $(v)=$(subst $(flow_space),$(flow_comma),$(strip \
	        $(call flow_seed,$(v)) $(filter-out $(call flow_seed,$(v)),$(FLOW_SEEDS_$(v))))))

flow-release: flow-ci flow-shell-place $(FLOW_RUNS) \
              $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/tie_top.bit) \
              $(foreach v,$(FLOW_VARIANTS),$(FLOW_OUT)/$(v)/seed-$(call flow_seed,$(v))/placement.png) \
              flow-compare flow-compare-seeds flow-seeds flow-io-budget

# ---- diagnostics of one placement ---------------------------------------------------
# make flow-diag DIAG=tunnel/seed-1 [DIAG_ITERATION=6] [FLOW_THREADS=n]
# Fixes the placement that a variant run saved before routing (lock_placement.py),
# lists its long connections (long_arcs.py, which ends the run before routing),
# and runs router2 until iteration DIAG_ITERATION has written its heat maps
# (scripts/congestion_report.py). The seed run needs only to have been placed.
DIAG           ?= tunnel/seed-1
DIAG_ITERATION ?= 6
FLOW_DIAG_DIR  := $(FLOW_OUT)/$(DIAG)/diag
FLOW_DIAG_RUN   = env FLOW_DIR=flow SHELL_PLACEMENT=$(FLOW_OUT)/shell/place/placement.json \
                  VARIANT_PLACEMENT=$(FLOW_OUT)/$(DIAG)/placement.json LONG_ARCS_OUT=$(FLOW_DIAG_DIR)/long_arcs.txt \
                  $(FLOW_NEXTPNR) $(FLOW_DEVICE) --json $(FLOW_OUT)/$(firstword $(subst /, ,$(DIAG)))/merged/merged.json \
                  --lpf $(FLOW_LPF) --placer heap --pre-pack flow/reset_globals.py --pre-pack flow/unit_resets.py \
                  --pre-place flow/lock_placement.py \
                  --router router2

flow-diag: $(FLOW_OUT)/$(DIAG)/placement.json
	rm -rf $(FLOW_DIAG_DIR); mkdir -p $(FLOW_DIAG_DIR)
	$(FLOW_DIAG_RUN) --pre-route flow/long_arcs.py -l $(FLOW_DIAG_DIR)/long_arcs.log > $(FLOW_DIAG_DIR)/long_arcs.out 2>&1
	head -3 $(FLOW_DIAG_DIR)/long_arcs.txt
	python3 scripts/congestion_report.py --iteration $(DIAG_ITERATION) --out $(FLOW_DIAG_DIR)/congestion \
	    -- $(FLOW_DIAG_RUN) --threads $(FLOW_THREADS)

# ---- one unit out of context -----------------------------------------------------------
# make ooc UNIT=editor CLK=125 [PARAMS="-G VARIANT=1"] [SEED=2]
ooc: $(FLOW_OUT)/files.ok
	@test -n "$(UNIT)" -a -n "$(CLK)" || { echo "usage: make ooc UNIT=<module> CLK=<MHz> [PARAMS=...]"; exit 1; }
	@mkdir -p $(FLOW_OUT)/ooc/$(UNIT)
	rm -f $(FLOW_OUT)/ooc/$(UNIT)/report.json $(FLOW_OUT)/ooc/$(UNIT)/status
	OUT=$(FLOW_OUT)/ooc/$(UNIT) UNIT=$(UNIT) PARAMS="$(PARAMS)" SYNTH_OPTIONS="$(FLOW_SYNTH_OPTIONS)" $(FLOW_YOSYS) \
	    -l $(FLOW_OUT)/ooc/$(UNIT)/synth.log -c flow/synth_ooc.tcl
	$(FLOW_NEXTPNR) $(FLOW_DEVICE) --json $(FLOW_OUT)/ooc/$(UNIT)/unit.json --out-of-context \
	    --freq $(CLK) --placer static --threads 1 $(if $(SEED),--seed $(SEED)) \
	    --report $(FLOW_OUT)/ooc/$(UNIT)/report.json \
	    -l $(FLOW_OUT)/ooc/$(UNIT)/pnr.log > $(FLOW_OUT)/ooc/$(UNIT)/pnr.out 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(FLOW_OUT)/ooc/$(UNIT)/status
	python3 flow/report.py utilisation $(FLOW_OUT)/ooc/$(UNIT)/report.json
	python3 flow/report.py timing $(FLOW_OUT)/ooc/$(UNIT)/report.json $(FLOW_OUT)/ooc/$(UNIT)/pnr.log \
	    --status $(FLOW_OUT)/ooc/$(UNIT)/status
