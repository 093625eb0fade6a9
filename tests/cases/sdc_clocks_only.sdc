create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
