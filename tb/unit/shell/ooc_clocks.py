# ===========================================================================
# ooc_clocks.py : clock targets for out-of-context shell runs
# ===========================================================================

# A third above each clock: host_clk 50 MHz, core_clk 93.75 MHz.
for name, mhz in (("host_clk", 67.0), ("core_clk", 125.0)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
