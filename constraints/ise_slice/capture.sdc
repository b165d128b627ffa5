set constraints [file dirname [info script]]

# CLOCKS
set clock_name tck
set clock_period 20000
source $constraints/clocks.sdc
source $constraints/variation.sdc

# MODE
# Scan capture: the top puts TCK on the core_clk pin. scan_en is live and
# timed as data against TCK.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
source $constraints/boundary.sdc

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
source $constraints/budgets.sdc
source $constraints/ports_re.sdc
source $constraints/ports_ctl.sdc
source $constraints/ports_stream.sdc
source $constraints/test.sdc
