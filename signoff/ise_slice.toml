include = "signoff/ise_slice.limits.toml"
design = "designs/ise_slice.json"

[files]
synth = "build/ise_slice/synth/ise_slice.v"
def = "build/ise_slice/eco/ise_slice.def"
gds = "build/ise_slice/eco/ise_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ise_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ise_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ise_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ise_slice/mbist.sdc"]

# PORT BUDGETS
# The slice's budgets follow from the top, where a flop sits within about
# 450 um of wire of every slice port. The derivation stands beside the values
# in the slice constraints.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout, and the RTL ties the scan outputs low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["evt_data[0]", "evt_data[1]", "evt_data[2]", "evt_data[3]", "evt_data[4]", "evt_data[5]", "evt_data[6]", "evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]", "evt_data[12]", "evt_data[47]"]
reason = "no event kind has a field in bits 12 to 0, and bit 47 is 0 for both kinds, so these bits are tied low"

[[allow]]
what = "unread_input"
names = ["re_stream", "ctl_wdata[15]", "test_mode"]
reason = "beats are paired in arrival order, so the stream number is not needed; no cell register has a field in bit 15; the slice has no logic that test mode changes, since its clock gates take scan_en"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, and one sits wherever a chain changes clock tree, so that shift hold does not rest on the skew between trees"
