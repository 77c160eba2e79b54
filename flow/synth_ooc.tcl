# ===========================================================================
# synth_ooc.tcl : one unit synthesized alone for out-of-context timing
# ===========================================================================

yosys -import

set out $::env(OUT)

read_slang -v $::env(ECP5_CELLS) -f $::env(FILES_F) --top $::env(UNIT) {*}$::env(PARAMS)
hierarchy -top $::env(UNIT)
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synth_ecp5 -top $::env(UNIT) {*}$options

tee -q -o $out/unit_stat.txt stat
select *
write_json -selected $out/unit.json
