# Antenna check of the routed layout, side-area rules included
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ANTENNA_DEF)

set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $violations nets"
