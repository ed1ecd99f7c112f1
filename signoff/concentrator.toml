include = "signoff/concentrator.limits.toml"
design = "design.json"

[files]
synth = "build/concentrator/synth.v"
def = "build/concentrator/place_detail.def"

# run-time copy with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port environment, set on every port by the SDC
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan ports, in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "dig_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "fc_*"
modes = ["shift"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "link_*"
modes = ["shift"]
output_ns = [0.0, 5.6]

# The SRAM's address and mask pins carry a 0.04 ns slew limit that no kit
# buffer meets at ss; the SDC's design-wide 0.75 ns limit holds them instead.
[[timing.macro_pin]]
name = ["g_lane[*].u_lane.u_sram.u_macro/addr0[*]", "g_lane[*].u_lane.u_sram.u_macro/addr1[*]", "g_lane[*].u_lane.u_sram.u_macro/wmask0[*]"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, below what a kit buffer gives at ss"
