include = "signoff/concentrator_eco.limits.toml"
design = "eco/design.json"

# The hysteresis revision, made as a functional ECO on the base layout. The
# synthesized netlist is that of the revised RTL, so equiv proves the ECO
# netlist against it. Everything below [files] is as for the base, because
# the ECO keeps the ports, modes, scan, grid and crossings, and the new field
# reads and writes apb_pwdata and apb_prdata bits 5:0, which other registers
# already use.
[files]
synth = "build/eco/concentrator/synth.v"
def = "build/eco/concentrator/antenna_eco.def"
gds = "build/eco/concentrator/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

# A chip's grid joins the block at both ends of every met5 strap, on the west
# and east edges (x and y in um).
[power]
sources.VPWR = [
    ["met5", 1.0, 52.55], ["met5", 1.0, 107.75], ["met5", 1.0, 162.95], ["met5", 1.0, 218.15],
    ["met5", 1.0, 273.35], ["met5", 1.0, 328.55], ["met5", 1.0, 383.75], ["met5", 1.0, 438.95],
    ["met5", 1.0, 494.15], ["met5", 1.0, 549.35], ["met5", 1.0, 604.55], ["met5", 1.0, 659.75],
    ["met5", 1.0, 714.95], ["met5", 1.0, 770.15], ["met5", 1.0, 788.67], ["met5", 1.0, 825.35],
    ["met5", 1.0, 880.55], ["met5", 1.0, 935.75], ["met5", 1.0, 990.95], ["met5", 1.0, 1046.15],
    ["met5", 1.0, 1101.35], ["met5", 1.0, 1156.55],
    ["met5", 4749.0, 52.55], ["met5", 4749.0, 107.75], ["met5", 4749.0, 162.95], ["met5", 4749.0, 218.15],
    ["met5", 4749.0, 273.35], ["met5", 4749.0, 328.55], ["met5", 4749.0, 383.75], ["met5", 4749.0, 438.95],
    ["met5", 4749.0, 494.15], ["met5", 4749.0, 549.35], ["met5", 4749.0, 604.55], ["met5", 4749.0, 659.75],
    ["met5", 4749.0, 714.95], ["met5", 4749.0, 770.15], ["met5", 4749.0, 788.67], ["met5", 4749.0, 825.35],
    ["met5", 4749.0, 880.55], ["met5", 4749.0, 935.75], ["met5", 4749.0, 990.95], ["met5", 4749.0, 1046.15],
    ["met5", 4749.0, 1101.35], ["met5", 4749.0, 1156.55],
]
sources.VGND = [
    ["met5", 1.0, 24.95], ["met5", 1.0, 80.15], ["met5", 1.0, 113.43], ["met5", 1.0, 135.35],
    ["met5", 1.0, 190.55], ["met5", 1.0, 245.75], ["met5", 1.0, 300.95], ["met5", 1.0, 356.15],
    ["met5", 1.0, 411.35], ["met5", 1.0, 466.55], ["met5", 1.0, 521.75], ["met5", 1.0, 576.95],
    ["met5", 1.0, 632.15], ["met5", 1.0, 687.35], ["met5", 1.0, 742.55], ["met5", 1.0, 797.75],
    ["met5", 1.0, 852.95], ["met5", 1.0, 908.15], ["met5", 1.0, 963.35], ["met5", 1.0, 1018.55],
    ["met5", 1.0, 1073.75], ["met5", 1.0, 1128.95], ["met5", 1.0, 1184.15],
    ["met5", 4749.0, 24.95], ["met5", 4749.0, 80.15], ["met5", 4749.0, 113.43], ["met5", 4749.0, 135.35],
    ["met5", 4749.0, 190.55], ["met5", 4749.0, 245.75], ["met5", 4749.0, 300.95], ["met5", 4749.0, 356.15],
    ["met5", 4749.0, 411.35], ["met5", 4749.0, 466.55], ["met5", 4749.0, 521.75], ["met5", 4749.0, 576.95],
    ["met5", 4749.0, 632.15], ["met5", 4749.0, 687.35], ["met5", 4749.0, 742.55], ["met5", 4749.0, 797.75],
    ["met5", 4749.0, 852.95], ["met5", 4749.0, 908.15], ["met5", 4749.0, 963.35], ["met5", 4749.0, 1018.55],
    ["met5", 4749.0, 1073.75], ["met5", 4749.0, 1128.95], ["met5", 4749.0, 1184.15],
]

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "request level from pclk into clk through u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.ready"]
reason = "acknowledge and clk-side ready levels from clk into pclk through u_ack_sync and u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata"]
reason = "held by the four-phase handshake and captured in clk only while the synchronized request is high and no access runs"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_rdata", "u_apb_bridge.access_error"]
reason = "captured in clk before the acknowledge rises and held until it falls; the pclk side takes them only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers in shift, and the tester holds the resets inactive while it shifts"

# APB bits beyond the register map
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register in the map is wider than 16 bits, so these read data bits are always 0, as the interface document states"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field in the register map reaches above bit 12, so these write data bits are ignored, as the interface document states"

# The project's own checks, each shown to catch a planted fault
[[fault]]
name = "drain_early"
patch = "tests/faults/drain_early.patch"
command = "tests/trace/run.sh --out build/fault_trace"
says = "TRACE FAIL"

[[fault]]
name = "scan_gate_blocked"
build = "tests/faults/plant.sh scan_gate build/concentrator/final.v build/concentrator/final.v"
command = "tests/scan/run.sh build/concentrator/final.v --out build/fault_scan"
says = "SCAN FAIL"
needs = ["build/concentrator/final.v"]

[[fault]]
name = "spare_gate_blocked"
build = "tests/faults/plant.sh spare_gate build/concentrator/final.v build/concentrator/final.v"
command = "tests/scan/run.sh build/concentrator/final.v --out build/fault_spare_scan"
says = "SCAN FAIL"
needs = ["build/concentrator/final.v"]

[[fault]]
name = "count_without_reset"
build = "tests/faults/plant.sh count_reset build/concentrator/final.v build/concentrator/final.v"
command = "tests/xcheck/run.sh build/concentrator/final.v --out build/fault_xcheck"
says = "XCHECK FAIL"
needs = ["build/concentrator/final.v"]

[[fault]]
name = "write_stage"
patch = "tests/faults/write_stage.patch"
command = "tests/trace/run.sh --out build/fault_latency"
says = "TRACE FAIL: latency"

# The ECO adds cells and leaves the cells of the base where they are, with
# the clock tree as it was. The exceptions are the 213 gates that the new
# cones left without a load, the eight spare flops that now hold new
# registers, the twelve new flops on existing clock leaves, and one cell
# that the antenna stage's slew repair resized and so moved. The names hold
# for this base alone, and after a rebuild of the base the removed and moved
# cells are taken from the list that make eco-count writes.
[frozen]
start = "build/concentrator/antenna_eco.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the functional ECO of the hysteresis revision removes dead gates, uses the spare flops, adds flops to existing clock leaves, and its slew repair may resize and so move a cell"
except = [
    "_23313_", "_23314_", "_23315_", "_23334_", "_23335_", "_23336_",
    "_23337_", "_23338_", "_23339_", "_23388_", "_23441_", "_23443_",
    "_23445_", "_23446_", "_23511_", "_23512_", "_23517_", "_23520_",
    "_23521_", "_23573_", "_23574_", "_23575_", "_23576_", "_23577_",
    "_23578_", "_23579_", "_23632_", "_23635_", "_23636_", "_23637_",
    "_23638_", "_23639_", "_23641_", "_37252_", "antbuf43284", "load_slew18680",
    "load_slew20784", "load_slew20803", "load_slew20807", "rebuffer10494", "rebuffer10507", "rebuffer10519",
    "rebuffer10520", "rebuffer11022", "rebuffer16524", "rebuffer16536", "rebuffer16837", "rebuffer25088",
    "rebuffer26883", "rebuffer26899", "rebuffer27021", "rebuffer28963", "rebuffer29092", "remap29896",
    "remap30237", "remap30238", "remap30246", "remap32369", "remap32370", "remap32371",
    "remap32398", "remap32399", "remap32424", "remap32425", "remap32426", "remap34245",
    "remap34246", "remap34341", "remap34342", "remap34440", "remap35532", "remap35954",
    "remap35955", "remap36014", "remap36071", "remap36072", "remap36073", "remap36074",
    "remap36761", "remap36762", "remap37313", "remap37314", "remap37330", "remap41602",
    "remap41603", "spare_hys_48_sdfrtp_1", "spare_hys_49_sdfrtp_1", "spare_hys_50_sdfrtp_1", "spare_hys_53_sdfrtp_1", "spare_hys_54_sdfrtp_1",
    "spare_hys_55_sdfrtp_1", "spare_hys_56_sdfrtp_1", "spare_hys_58_sdfrtp_1", "spare_hys_59_sdfrtp_1", "spare_hys_60_sdfrtp_1", "spare_hys_61_sdfrtp_1",
    "spare_hys_63_sdfrtp_1", "_20701_", "_20729_", "_20758_", "_23438_", "_23510_",
    "_23585_", "_24023_", "_24024_", "_24154_", "_24166_", "load_slew18010",
    "load_slew39839", "load_slew39941", "load_slew40105", "load_slew42047", "rebuffer1337", "rebuffer14346",
    "rebuffer1523", "rebuffer1907", "rebuffer21716", "rebuffer21719", "rebuffer21750", "rebuffer24622",
    "rebuffer25575", "rebuffer26213", "rebuffer26215", "rebuffer28176", "rebuffer28889", "rebuffer30472",
    "rebuffer30545", "rebuffer32550", "rebuffer32658", "rebuffer32703", "rebuffer32707", "rebuffer5552",
    "rebuffer5570", "rebuffer7199", "rebuffer7457", "remap29537", "remap29654", "remap29690",
    "remap29766", "remap29805", "remap31316", "remap31766", "remap31774", "remap33197",
    "remap33217", "remap33371", "remap33372", "remap33791", "remap35087", "remap35471",
    "remap35526", "remap35535", "remap35536", "remap36105", "remap36140", "remap36390",
    "remap36391", "remap36447", "remap36448", "remap36622", "remap36864", "remap37071",
    "remap37072", "remap37183", "remap41572", "u_crossbar.rank3*47*$_DFF_P_",
    "u_config_regs.hysteresis*", "u_config_regs.pending_hysteresis*",
]
