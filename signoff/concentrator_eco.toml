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
    "_20788_", "_20832_", "_20998_", "_21001_", "_21003_", "_21006_",
    "_21012_", "_21013_", "_21019_", "_21020_", "_21054_", "_21065_",
    "_21066_", "_21067_", "_21068_", "_21069_", "_21071_", "_21072_",
    "_21073_", "_21074_", "_21127_", "_21175_", "_21176_", "_21177_",
    "_21180_", "_21181_", "_21182_", "_21183_", "_21184_", "_21185_",
    "_21186_", "_21187_", "_21188_", "_21189_", "_21190_", "_21191_",
    "_21192_", "_21193_", "_21194_", "_21196_", "_21198_", "_21200_",
    "_21201_", "_21202_", "_21203_", "_21204_", "_21205_", "_21206_",
    "_21207_", "_21208_", "_21209_", "_21211_", "_21212_", "_21216_",
    "_21219_", "_21220_", "_21223_", "_21227_", "_21232_", "_21240_",
    "_21241_", "_21260_", "_21262_", "_21264_", "_21265_", "_21266_",
    "_21319_", "_21320_", "_21322_", "_21376_", "_21377_", "_21380_",
    "_21384_", "_21385_", "_21561_", "load_slew18448", "load_slew20021", "load_slew20481",
    "load_slew20588", "load_slew20667", "load_slew20747", "load_slew20750", "load_slew20751", "load_slew20752",
    "load_slew20824", "load_slew20861", "load_slew41242", "load_slew42252", "load_slew44693", "rebuffer10606",
    "rebuffer10607", "rebuffer10815", "rebuffer11001", "rebuffer11002", "rebuffer11003", "rebuffer11146",
    "rebuffer11150", "rebuffer14042", "rebuffer14043", "rebuffer16028", "rebuffer16178", "rebuffer16212",
    "rebuffer16242", "rebuffer16243", "rebuffer16501", "rebuffer21930", "rebuffer24966", "rebuffer25043",
    "rebuffer25044", "rebuffer25168", "rebuffer25255", "rebuffer25588", "rebuffer26672", "rebuffer26715",
    "rebuffer26761", "rebuffer27884", "rebuffer39289", "rebuffer39290", "rebuffer39291", "rebuffer39293",
    "rebuffer39312", "rebuffer39313", "rebuffer39358", "rebuffer7414", "rebuffer7792", "rebuffer7793",
    "rebuffer8761", "rebuffer8802", "rebuffer8804", "rebuffer8806", "rebuffer8807", "rebuffer8808",
    "rebuffer8809", "rebuffer8810", "rebuffer9803", "rebuffer9804", "rebuffer9805", "rebuffer9810",
    "rebuffer9814", "rebuffer9815", "rebuffer9818", "rebuffer9833", "rebuffer9834", "remap29193",
    "remap29360", "remap29361", "remap29362", "remap29500", "remap29501", "remap29502",
    "remap29609", "remap29726", "remap29727", "remap29728", "remap29729", "remap29732",
    "remap29733", "remap29734", "remap29735", "remap29823", "remap29894", "remap29895",
    "remap29896", "remap29897", "remap29995", "remap29996", "remap30154", "remap30436",
    "remap30870", "remap30924", "remap30925", "remap31040", "remap31125", "remap31126",
    "remap31128", "remap31144", "remap31145", "remap32294", "remap32402", "remap32870",
    "remap32908", "remap32909", "remap32910", "remap32911", "remap32927", "remap32928",
    "remap32930", "remap32931", "remap32951", "remap32952", "remap33308", "remap33413",
    "remap33414", "remap33605", "remap33606", "remap33607", "remap33761", "remap33763",
    "remap33796", "remap33797", "remap33822", "remap33823", "remap33824", "remap33833",
    "remap34542", "remap34543", "remap34544", "remap34559", "remap34955", "remap34956",
    "remap34957", "remap34973", "remap35057", "remap35058", "remap35059", "remap35171",
    "remap35334", "remap35508", "remap35595", "remap35642", "remap35643", "remap35703",
    "remap35704", "remap35966", "remap36170", "remap36234", "remap36235", "remap36325",
    "remap36326", "remap36366", "remap36398", "remap36399", "remap36424", "remap36425",
    "remap36454", "remap36455", "remap36469", "remap36470", "remap36495", "rebuffer9455",
    "u_config_regs.hysteresis*", "u_config_regs.pending_hysteresis*",
]
