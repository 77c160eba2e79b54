# ===========================================================================
# ooc_clocks.py : clock targets for out-of-context timing of sram_ctrl
# ===========================================================================

# a third above each clock
ctx.addClock("sram_clk", 167)
ctx.addClock("sram_rd_clk", 167)
ctx.addClock("core_clk", 125)
ctx.addClock("host_clk", 67)
