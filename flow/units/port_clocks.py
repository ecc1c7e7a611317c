ctx.addClock("clk_tx", 167)
ctx.addClock("clk_sched", 113)
ctx.addClock("clk_mem", 178)
ctx.addClock("clk_rx", 167)
