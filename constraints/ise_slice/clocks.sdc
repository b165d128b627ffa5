# CORE CLOCK PORT
# The port core_clk carries core_clk in the functional modes and TCK in the
# scan modes, so the entry file names the clock and its period.
create_clock -name $clock_name -period $clock_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]
