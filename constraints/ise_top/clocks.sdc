# CORE CLOCK
create_clock -name core_clk -period 677.9 [get_ports core_clk]

# CONFIGURATION CLOCK
# The divider's toggle flop drives a kit buffer, and the divided clock is
# defined on the buffer's output, because the tree builder fails on a
# generated clock at the flop itself.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_cfg_div.u_clock_buf/Y]

# FORWARDED CONFIGURATION CLOCK
# axil_clk leaves through the test-clock mux that follows the divider. It is
# a combinational copy of cfg_clk, so its latency is traced through the mux
# alone and not through a register.
create_generated_clock -name axil_clk -source [get_pins u_cfg_div.u_clock_buf/Y] -master_clock cfg_clk \
    -combinational [get_ports axil_clk]

# TEST CLOCK
create_clock -name tck -period 20000 [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
