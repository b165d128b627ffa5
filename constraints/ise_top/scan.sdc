# SCAN PORTS
# In the scan modes every chain runs on TCK from scan_in to the rising-edge
# flop that drives scan_out.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$tap_outside -max $tap_budget $scan_inputs
set_input_delay {*}$tap_outside -min 0 $scan_inputs

set_output_delay {*}$tap_outside -max $tap_budget [get_ports {scan_out[*]}]
set_output_delay {*}$tap_outside -min 0 [get_ports {scan_out[*]}]
