ctx.addClock("clk_tx", 167)
ctx.addClock("clk_sched", 113)
