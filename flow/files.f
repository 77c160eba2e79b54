rtl/common/tie_pkg.sv
rtl/core/parser_pkg.sv
rtl/common/reset_sync.sv
rtl/common/sync_bits.sv
rtl/common/handshake.sv
rtl/common/async_fifo.sv
rtl/shell/clock_reset.sv
rtl/shell/lost_clock.sv
rtl/shell/delay_stepper.sv
rtl/shell/rgmii_rx.sv
rtl/shell/rgmii_tx.sv
rtl/shell/mac_rx_fifo.sv
rtl/shell/mac_tx_fifo.sv
rtl/shell/mac_counters.sv
rtl/shell/rgmii_mac.sv
rtl/shell/qspi_slave.sv
rtl/shell/reg_file.sv
rtl/shell/mdio_master.sv
rtl/shell/core_bridge.sv
rtl/shell/core_sync.sv
rtl/shell/sram_phy.sv
rtl/shell/sram_arbiter.sv
rtl/shell/overflow_ways.sv
rtl/shell/sram_ctrl.sv
rtl/shell/tie_shell.sv
rtl/core/unit_reset.sv
rtl/core/kept_register.sv
rtl/core/rx_guard.sv
rtl/core/parser_rom.sv
rtl/core/parser.sv
rtl/core/access_check.sv
rtl/core/shaper_mult.sv
rtl/core/shaper_counters.sv
rtl/core/shaper.sv
rtl/core/crc_engine.sv
rtl/core/editor.sv
rtl/core/core_regs.sv
rtl/core/xbar_ingress.sv
rtl/core/xbar_egress.sv
rtl/core/xbar.sv
rtl/core/tie_core.sv
rtl/tie_top.sv
