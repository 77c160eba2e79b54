# ===========================================================================
# synth_core.tcl : core netlist of one variant
# ===========================================================================

yosys -import

set out $::env(OUT)

# ---- elaborate ----------------------------------------------------------------
set defines [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : ""}]
# The hierarchy is kept through mapping, so that abc9 maps each unit on its
# own. Mapped as one module, its area recovery let every path of the core
# grow to the depth of the core's deepest path: nine LUT levels against six
# with the units apart (runs/2026-12-23-closure-rounds.md).
read_slang --keep-hierarchy -v $::env(ECP5_CELLS) -f $::env(FILES_F) --top tie_core \
    -G VARIANT=$::env(VARIANT) {*}$defines
hierarchy -top tie_core

# Each unit's copy of the core reset (rtl/core/unit_reset.sv) and every
# register of rtl/core/kept_register.sv is kept, so that synthesis does not
# merge equal registers into one. Packing fails when a full core has no
# reset copy (flow/unit_resets.py).
yosys proc
setattr -set keep 1 t:\$dff a:src=*rtl/core/unit_reset.sv:* %i
setattr -set keep 1 t:\$dff a:src=*rtl/core/kept_register.sv:* %i

# ---- map ------------------------------------------------------------------------
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synth_ecp5 -top tie_core -noflatten {*}$options
flatten -noscopeinfo
opt_clean

# ---- write ----------------------------------------------------------------------
tee -q -o $out/core_stat.txt stat
select *
write_json -selected $out/core.json
