// ===========================================================================
// prims.vlt : lint scope for the primitive models
// ===========================================================================

`verilator_config

lint_off -file "*ecp5_prims.sv"
lint_off -rule ZERODLY -file "*ecp5_prims.sv"
