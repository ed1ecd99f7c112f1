# Dry run: a new 6-bit settings field with its read-back, beside the
# watermark registers, written from the bus data and read through the
# response data of the bridge
set anchor [center [register u_config_regs.watermark1\[0\]]]
set flops [take_each sdfrtp [lrepeat 6 $anchor] settings]
set select [take nand2 $anchor settings]
set enable [take inv $anchor settings]
foreach flop $flops bit {0 1 2 3 4 5} {
    set hold [take mux2 [center $flop] settings]
    set read [take a21oi [center [register u_apb_bridge.access_rdata\[$bit\]]] bridge]
    set back [take inv [center [register u_apb_bridge.access_rdata\[$bit\]]] bridge]
}
