# ===========================================================================
# synth_stub.tcl : register stub that stands in for the core
# ===========================================================================

yosys -import

set out $::env(OUT)

read_slang $out/stub.sv --top tie_core
hierarchy -top tie_core
synth_ecp5 -top tie_core

tee -q -o $out/core_stat.txt stat
select *
write_json -selected $out/core.json
