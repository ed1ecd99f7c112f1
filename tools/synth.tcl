# Flat synthesis of the concentrator at the slow corner
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops stay out of the netlist, because the flow swaps every flop to
# its scan twin after the floorplan and a mapped SCE pin would break that.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# wires from the technology
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# Registers keep their RTL names and polarity, so that the admission trace
# can probe occupancy, level, admitted count and drop on the netlists.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach dir $::env(RTL_INCLUDES) {
    read_rtl -include $dir
}
if {$::env(N_BANKS) ne ""} {
    read_rtl -parameter N_BANKS=$::env(N_BANKS)
}
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 4 > $reports/synth_paths.txt
write_netlist $netlist
