// ===========================================================================
// lint.vlt : lint scope for the MAC checks
// ===========================================================================

`verilator_config

// the package serves every unit, so most of it is unused here
lint_off -rule UNUSEDPARAM -file "*/rtl/common/tie_pkg.sv"
lint_off -file "*/tb/prims/ecp5_prims.sv"
lint_off -rule ZERODLY -file "*/tb/prims/ecp5_prims.sv"

// holds copied on the clock edge for the readers that they do not reset
lint_off -rule SYNCASYNCNET -file "*/rtl/common/async_fifo.sv"
lint_off -rule SYNCASYNCNET -file "*/rtl/shell/mac_tx_fifo.sv"
lint_off -rule SYNCASYNCNET -file "*/rtl/shell/rgmii_mac.sv"
