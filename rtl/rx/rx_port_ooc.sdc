# Out-of-context clock targets of rx_port
create_clock -period 6.061 -name clk_rx [get_ports clk_rx]
create_clock -period 8.333 -name clk_core [get_ports clk_core]
