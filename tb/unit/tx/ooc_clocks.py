ctx.addClock("clk_sym", 133)
ctx.addClock("clk_link", 167)
