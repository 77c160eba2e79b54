# ===========================================================================
# ooc_clocks.py : clock targets for out-of-context timing of the MAC
# ===========================================================================

# a third above each clock
ctx.addClock("rgmii_rxc", 167)
ctx.addClock("tx_clk", 167)
ctx.addClock("core_clk", 125)
ctx.addClock("host_clk", 67)
