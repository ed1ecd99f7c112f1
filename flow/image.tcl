# Picture of a layout, drawn from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# Cells and blockages only, since rails and straps would cover them
set options {}
foreach control {Layers/* Nets/* Instances/Physical/*} {
    lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options [file normalize $::env(IMAGE_FILE)]
