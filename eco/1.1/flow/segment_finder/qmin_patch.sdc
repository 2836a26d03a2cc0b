create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_groups -asynchronous -group clk -group fabric_clk
