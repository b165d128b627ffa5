set constraints [file dirname [info script]]

# CLOCKS
set clock_name core_clk
set clock_period 677.9
source $constraints/clocks.sdc
source $constraints/variation.sdc

# MODE
# scan_en and test_mode stay free, so that the flow also repairs the scan
# paths for hold.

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

# SCAN ENABLE
# scan_en is held at 0 in the functional modes and only ever switches under
# TCK. A second clock on the core_clk port gives the flow that view, so the
# enable's buffer tree is built for 20 ns and not for core speed. The two
# clocks never run together, hence the exclusive groups.
create_clock -name tck -period 20000 -add [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]
set_clock_groups -physically_exclusive -group core_clk -group tck
set_input_delay -clock tck -max 12000 [get_ports scan_en]
set_input_delay -clock tck -min 0 [get_ports scan_en]
