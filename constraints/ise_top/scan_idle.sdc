# SCAN PORTS AT CORE SPEED
# In the functional modes scan_en is 0, so no scan flop reads scan_in, and the
# flop that ends each chain runs on core_clk while nothing reads scan_out. The
# scan pins are bounded by one core period rather than timed against TCK.
set_max_delay -ignore_clock_latency 677.9 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# The chains are stitched in the layout. Until then the scan outputs are tied
# low, so only the outputs that a register reaches take the bound.
set chain_outputs {}
foreach port [get_ports {scan_out[*]}] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend chain_outputs $port
            break
        }
    }
}
if {[llength $chain_outputs]} {
    set_max_delay -ignore_clock_latency 677.9 -to $chain_outputs
    set_false_path -hold -to $chain_outputs
}

# SCAN LINKS BETWEEN SLICES
# With scan_en at 0 no slice reads its scan_in: the equivalence proof of
# each slice, made with scan_en held at 0, shows the slice equal to its RTL,
# where scan_in is unread. The slices' timing views keep the scan input's
# setup arc without that condition, so these links are cut for setup. Their
# hold stays timed.
set_false_path -setup -through [get_pins {u_slice*/scan_in[*]}]
