set constraints [file dirname [info script]]

# CLOCKS
set clock_name core_clk
set clock_period 677.9
source $constraints/clocks.sdc
source $constraints/variation.sdc

# BOUNDARY
# The timing views are written without driving cells, because
# write_timing_model would add the clock port's driver to every arc.
set_load 5 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
source $constraints/budgets.sdc
source $constraints/ports_re.sdc
source $constraints/ports_ctl.sdc
source $constraints/ports_stream.sdc
source $constraints/test.sdc
