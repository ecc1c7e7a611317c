# Out-of-context clocks for the memory unit, each about a third above its own frequency
ctx.addClock("clk_mem", 178)
ctx.addClock("clk_mem_shift", 178)
ctx.addClock("clk_tx", 167)
ctx.addClock("clk_sched", 113)
ctx.addClock("clk_host", 80)
