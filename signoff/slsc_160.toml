include = "signoff/slsc_160.limits.toml"
design = "build/eco/source/abf/design.json"

# both functional clocks come from one generator, phase-locked at the ports
related_clocks = [["core_clk", "reg_clk"]]

# the speed grade with ECO F: the ECO revision's RTL, synthesized and laid
# out afresh at 6.25 ns; synth is that RTL with ECO F, synthesized alike
[files]
synth = "build/eco_f/g160/synth/slsc.v"
def = "build/eco_f/g160/eco/slsc.def"
gds = "build/eco_f/g160/eco/slsc.gds"

# The speed grade takes the ECO revision's place in the chip, so its outline,
# pins and pin order are those of the ECO revision's routed layout.
[frozen]
start = "build/eco/flow/ab/slsc.def"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade is a new layout on all layers in release 1.0's outline and pins"

# The workload runs at the speed grade's clocks: the bench takes the core
# period as a plusarg and divides reg_clk from it.
[power]
workload = "test=workload,cases=eco +period_ns=6.25"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }

# In shift mode scan_en is a scan input on scan_clk, not a constant.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SCAN_ENABLE_TIMED = "1" }

# scan ports keep a core_clk budget in functional mode, and all ports are
# on the tester's clock in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_chan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "m_pix_*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted and released on core_clk edges by the two plain stages of u_core_reset; the release stages that ECO F leaves in place reach no function"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asserted and released on reg_clk edges by the two plain stages of u_reg_reset"

# The kit's extra rules run on one core and take over an hour on this die;
# a release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

# The AXI4-Lite bus is 32 bits wide and its responses two bits, but the
# registers hold nine bits and a response is OKAY or SLVERR.
[[allow]]
what = "constant_output"
names = [
    "s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[9]",
    "s_axil_rdata[10]", "s_axil_rdata[11]", "s_axil_rdata[12]",
    "s_axil_rdata[13]", "s_axil_rdata[14]", "s_axil_rdata[15]",
    "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]",
    "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]",
    "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]",
    "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]",
    "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]",
    "s_axil_rdata[31]"
]
reason = "reserved read data bits read 0 and the low response bit is 0 for OKAY and SLVERR alike"

[[allow]]
what = "unread_input"
names = [
    "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]",
    "s_axil_araddr[1]", "s_axil_wdata[9]", "s_axil_wdata[10]",
    "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
    "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
    "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
    "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
    "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
    "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
    "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
    "s_axil_wstrb[2]", "s_axil_wstrb[3]"
]
reason = "address bits 1:0 are not decoded, and write data bits 31:9 and their strobes fall on reserved bits"

# timing views for the chip, committed by make views
[[rebuilt]]
committed = "views/g160/slsc_*.lib"
built = "build/handoff/g160/slsc_*.lib"
