# Out-of-context clock targets of reg_port
create_clock -period 14.286 -name clk_ctrl [get_ports clk_ctrl]
create_clock -period 8.333 -name clk_core [get_ports clk_core]
create_clock -period 6.061 -name clk_tx [get_ports clk_tx]
