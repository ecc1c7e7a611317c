ctx.addClock("clk_tx", 167)
ctx.addClock("clk_sched", 113)
ctx.addClock("clk_mem", 178)
for p in range(4):
    ctx.addClock(f"clk_rx[{p}]", 167)
