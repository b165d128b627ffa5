# RESET PINS
# Each reset pin feeds only two-flop synchronizers, so it is bounded and has
# no hold check. core_rst_n and axil_aresetn meet synchronizers on the core
# clock and are bounded by one core period. trst_n clears the TAP's
# synchronizer directly and is bounded by the TAP pin budget.
set_max_delay -ignore_clock_latency 677.9 -from [get_ports {core_rst_n axil_aresetn}]
set_false_path -hold -from [get_ports {core_rst_n axil_aresetn}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
