set constraints [file dirname [info script]]

# CLOCKS
source $constraints/clocks.sdc
source $constraints/variation.sdc

# MODE
# In operation the test-clock muxes pass the core and divided clocks, and
# every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# RESETS, SCAN AND CROSSINGS
source $constraints/resets.sdc
source $constraints/scan_idle.sdc
source $constraints/crossings.sdc
