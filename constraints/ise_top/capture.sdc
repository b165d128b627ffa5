set constraints [file dirname [info script]]

# CLOCKS
source $constraints/clocks_test.sdc
source $constraints/variation.sdc

# MODE
# Scan capture: test_mode puts TCK on every tree. scan_en is live and timed
# as data against TCK.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
source $constraints/boundary.sdc

# PORT BUDGETS
# Every register runs on TCK, so every port takes the TAP and scan pin budget.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival tck]
set tap_outside $core_outside
set re_budget 10000
set rpt_budget 10000
set axil_budget 10000
set tap_budget 10000
source $constraints/ports_re.sdc
source $constraints/ports_rpt.sdc
source $constraints/ports_axil.sdc
source $constraints/tap.sdc

# RESETS AND SCAN
source $constraints/resets.sdc
source $constraints/scan.sdc
