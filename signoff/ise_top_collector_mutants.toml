include = ["signoff/ise_top_ducting_end.toml"]

# MUTANTS OF THE COLLECTOR ALONE
# Every other module of the top is simulated as written, so that the draw
# falls in the collector, where the ducting end is, and the top's own logic.
# The slices' modules take no mutant at the top in any case.

[[mutants.keep]]
module = "ise_axil_regs"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_clock_div"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_clock_mux"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_ctl_bridge"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_hub"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_reg_slice"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_report"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_reset_sync"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_slice"
reason = "the draw is held to the collector"

[[mutants.keep]]
module = "ise_tap"
reason = "the draw is held to the collector"
