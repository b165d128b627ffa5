# TAP AND CORE DOMAIN
# The BIST start level crosses to the core clock through a two-flop
# synchronizer. Done and the passed-on start level cross back the same way,
# and the fail bits are sampled only behind the synchronized done. Each
# crossing is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 677.9 -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 677.9 -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# A slice's fail bits are stable once its done is set, and fail_tck takes
# them only with the synchronized done, two TCK edges after the first
# synchronizer stage has seen done. One TCK period therefore bounds them with
# a period to spare.
set_max_delay -ignore_clock_latency 20000 -from [get_clocks core_clk] -to [get_cells {u_tap.fail_tck*}]
