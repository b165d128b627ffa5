set constraints [file dirname [info script]]

# CLOCKS
source $constraints/clocks.sdc
source $constraints/variation.sdc

# TEST CLOCK IN THE LAYOUT FLOW
# scan_en and test_mode stay free, so that the flow also repairs the scan
# paths for hold. TCK then reaches the core and configuration trees through
# the test-clock muxes, and the flow times it apart from the functional
# clocks. The sign-off modes bound every crossing between them instead.
set_clock_groups -asynchronous -group {core_clk cfg_clk axil_clk} -group tck

# BOUNDARY
source $constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tap_outside [at_mean_arrival tck]
set re_budget 270
set rpt_budget 340
set axil_budget 680
set tap_budget 10000
source $constraints/ports_re.sdc
source $constraints/ports_rpt.sdc
source $constraints/ports_axil.sdc
source $constraints/tap.sdc

# In the scan modes rpt_tready is timed against TCK, whose mean arrival lies
# a few ps after the core clock's at the report port's skid flops, so the
# flow asks 10 ps more hold of it.
set_input_delay {*}$core_outside -min -10 [get_ports rpt_tready]

# RESETS AND SCAN
source $constraints/resets.sdc
source $constraints/scan.sdc

# TEST-CLOCK MUXES
# test_mode is static, so the muxes gate no clock. With test_mode left free
# the timer would infer a gating check at each mux against TCK.
set_disable_inferred_clock_gating [get_cells {u_core_clk_mux.u_ao u_cfg_clk_mux.u_ao}]

# SCAN LINKS BETWEEN SLICES
# As in the functional modes, no slice reads its scan_in at core speed, so
# the links between slices are cut for setup on the core clock; under TCK
# they keep a 20 ns cycle.
set_false_path -setup -from [get_clocks core_clk] -through [get_pins {u_slice*/scan_in[*]}]
