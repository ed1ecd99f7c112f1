# Final netlist of the routed layout, for the gate-level checks
source flow/common.tcl
load_stage

write_verilog $::env(NETLIST_OUTPUT)
puts "wrote $::env(NETLIST_OUTPUT)"
