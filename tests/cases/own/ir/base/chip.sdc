create_clock -name clk -period 909
