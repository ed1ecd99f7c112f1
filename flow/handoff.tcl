# Hand-off views of the routed layout at one corner
set ::clock_tree_built 1
read_db $::env(STAGE_INPUT)

# One corner a session: with two loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the chip level.
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)

# parasitics at this corner's RC extreme
foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_OUTPUT).spef
read_spef $::env(HANDOFF_OUTPUT).spef

# The view's constraints leave out the port drivers and loads, which belong
# to the chip, since the model would count the driving cell into every arc.
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(HANDOFF_CORNER) -cell_name $::env(DESIGN_TOP) \
    $::env(HANDOFF_OUTPUT).lib
puts "wrote $::env(HANDOFF_OUTPUT).lib"

if {$::env(HANDOFF_CORNER) eq "ss_100C_1v60"} {
    write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_TOP).sdc
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_TOP).lef
    puts "wrote the LEF abstract and the constraints"
}
