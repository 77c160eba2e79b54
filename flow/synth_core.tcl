# ===========================================================================
# synth_core.tcl : core netlist of one variant
# ===========================================================================

yosys -import

set out $::env(OUT)

# ---- elaborate ----------------------------------------------------------------
set defines [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : ""}]
read_slang -v $::env(ECP5_CELLS) -f $::env(FILES_F) --top tie_core \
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
synth_ecp5 -top tie_core {*}$options

# ---- write ----------------------------------------------------------------------
tee -q -o $out/core_stat.txt stat
select *
write_json -selected $out/core.json
