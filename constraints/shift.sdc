# Scan shift mode, eight chains at 20 MHz
set clk_period 50.0
set pclk_period 50.0
set scan_level 1
set port_environment 1

source constraints/concentrator.sdc
