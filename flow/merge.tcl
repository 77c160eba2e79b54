# ===========================================================================
# merge.tcl : shell and core netlists joined into one design
# ===========================================================================

yosys -import

set out $::env(OUT)

# ---- read -----------------------------------------------------------------------
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_json $::env(SHELL_JSON)
read_json $::env(CORE_JSON)

# ---- join -----------------------------------------------------------------------
# Nothing is optimized after the join, so no shell cell is removed or renamed
# because of what one variant's core leaves unused.
hierarchy -top tie_top
flatten -noscopeinfo

# ---- write ----------------------------------------------------------------------
tee -q -o $out/merged_stat.txt stat
select *
write_json -selected $out/merged.json
