// ===========================================================================
// lint.vlt : lint scope for the MAC checks
// ===========================================================================

`verilator_config

// the package serves every unit, so most of it is unused here
lint_off -rule UNUSEDPARAM -file "*/rtl/common/tie_pkg.sv"
lint_off -file "*/tb/prims/ecp5_prims.sv"
lint_off -rule ZERODLY -file "*/tb/prims/ecp5_prims.sv"
