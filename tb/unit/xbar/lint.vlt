`verilator_config
// ===========================================================================
// lint.vlt : lint waivers for the crossbar unit
// ===========================================================================

// The shared package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/tie_pkg.sv"
