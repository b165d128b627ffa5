# SCAN CONTROLS
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $input_budget $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# SCAN CHAINS
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

set_output_delay {*}$outside -max $chain_output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# MEMORY BIST
set_input_delay {*}$outside -max $input_budget [get_ports mbist_start]
set_input_delay {*}$outside -min 0 [get_ports mbist_start]

set bist_outputs [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -max $output_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs
