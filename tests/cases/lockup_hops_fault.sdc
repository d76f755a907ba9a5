set_clock_latency -source 6000 [get_clocks hclk]
