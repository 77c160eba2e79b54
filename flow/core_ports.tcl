# ===========================================================================
# core_ports.tcl : ports of the core, listed without its contents
# ===========================================================================

yosys -import

set out $::env(OUT)

read_slang -v $::env(ECP5_CELLS) -f $::env(FILES_F) --top tie_core -G VARIANT=$::env(VARIANT)
hierarchy -top tie_core
tee -q -o $out/core_ports.txt portlist tie_core
