include = "signoff/slsc.limits.toml"
design = "design.json"

# both functional clocks come from one generator, phase-locked at the ports
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/flow/synth/slsc.v"
def = "build/flow/final/slsc.def"
gds = "build/flow/final/slsc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "asserted at once and released through the two-stage synchronizer in u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asserted at once and released through the two-stage synchronizer in u_reg_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, and the tester holds the resets released while it shifts"

# The kit's extra rules run on one core and take over an hour on this die;
# a release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false
