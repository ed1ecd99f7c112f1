# Functional mode for the block's timing views, without the port environment
set clk_period 12.475
set pclk_period 100.0
set scan_level 0
set port_environment 0

source constraints/concentrator.sdc
