include = ["signoff/ise_top.limits.toml", "build/ise_top/power_sources.toml"]
design = "designs/ise_top.json"

# The timing audit of each mode takes over an hour at the top, and ran past
# sign-off's default time-out, so every tool's time-out is doubled again.
patience = 6

[files]
synth = "build/ise_top/synth/ise_top.v"
def = "build/ise_top/eco/ise_top.def"
gds = "build/ise_top/eco/ise_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ise_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ise_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ise_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ise_top/mbist.sdc"]

# MACROS
[[macro]]
name = "ise_slice"
lef = "build/ise_slice/views/ise_slice.lef"
gds = "build/ise_slice/eco/ise_slice.gds"
lib = { slow = "build/ise_slice/views/ise_slice_ss.lib", typical = "build/ise_slice/views/ise_slice_tt.lib", fast = "build/ise_slice/views/ise_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# TIMING
[[timing.offset]]
name = ["u_re_slice*"]
reason = "the RE register slices at the west edge are clocked about 60 ps ahead of the slices' flops, so that their inputs meet hold at the pins with few delay cells and their outputs have that much more of the cycle on the way to the slices"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout, and the RTL ties the scan outputs low; each slice's scan inputs are rewired from the top's scan inputs to the chain, and are held in the comparison, since no slice reads them with scan_en at 0 (the slice's own equivalence proofs leave them free)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_aresetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset pin feeds only two-flop synchronizers on the clock of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_aresetn", "trst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes every register runs on TCK, the reset synchronizers too, and the tester drives the reset pins in step with TCK"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl[0]"]
reason = "the BIST start level passes two flops on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.mbist_done", "u_tap.passed_core"]
reason = "each slice's BIST done and the passed-on start level pass two flops on TCK"

[[crossing]]
scheme = "qualified"
from = ["u_slice*.mbist_fail"]
to = ["u_tap.fail_tck"]
reason = "a slice's fail bits hold still once it is done, and TCK samples them only behind that slice's synchronized done"

[[crossing]]
scheme = "static"
from = ["u_slice*.evt_data[47]"]
reason = "bit 47 of every event word is 0, since both event kinds leave it clear, so the slice ties it low and its view gives it no clock"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot", "axil_arprot"]
reason = "only word accesses are defined, so address bits 1 and 0 are ignored, and the protection types are accepted and ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, and one sits wherever a chain changes clock tree, so that shift hold does not rest on the skew between trees"
