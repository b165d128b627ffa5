set constraints [file dirname [info script]]

# CLOCKS
set clock_name core_clk
set clock_period 677.9
source $constraints/clocks.sdc
source $constraints/variation.sdc

# MODE
# In operation scan is off and the SRAM wrappers pass the bank pipelines.
# The BIST select is held at the output of its kit buffer, a name that the
# RTL fixes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_mbist.u_select_buffer.u_buf/Y]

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
