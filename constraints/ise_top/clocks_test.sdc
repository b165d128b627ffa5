# TEST CLOCK
# test_mode puts TCK on the core tree at the root and on the configuration
# tree after the divider, so it clocks every register.
create_clock -name tck -period 20000 [get_ports tck]

# FORWARDED TEST CLOCK
# axil_clk carries TCK out of the configuration tree, and the AXI4-Lite
# budgets still count from that pin.
create_generated_clock -name axil_clk -source [get_ports tck] -master_clock tck -combinational [get_ports axil_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
