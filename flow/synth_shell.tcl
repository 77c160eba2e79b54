# ===========================================================================
# synth_shell.tcl : shell netlist with the core as a black box
# ===========================================================================

yosys -import

set out $::env(OUT)

# ---- elaborate ----------------------------------------------------------------
# The core's sources are not read at all. Elaborating them would change the
# order in which names are created, and with it the mapping of the shell.
read_slang -v $::env(ECP5_CELLS) -f $::env(FILES_F) $::env(CORE_INTERFACE) --top tie_top \
    -G VARIANT=$::env(VARIANT) --best-effort-hierarchy
hierarchy -top tie_top
setparam -unset VARIANT tie_top/u_core

# ---- map ------------------------------------------------------------------------
# The shell hierarchy is kept, so every cell name carries its unit's path
# for the floorplan.
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synth_ecp5 -top tie_top -noflatten {*}$options

# ---- write ----------------------------------------------------------------------
tee -q -o $out/shell_stat.txt stat
select *
write_json -selected $out/shell.json
