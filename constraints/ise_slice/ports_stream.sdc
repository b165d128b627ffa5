# EVENTS
set_input_delay {*}$outside -max $input_budget [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]

set evt_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -max $output_budget $evt_outputs
set_output_delay {*}$outside -min 0 $evt_outputs

# RECORD DUMP
set_input_delay {*}$outside -max $input_budget [get_ports dump_ready]
set_input_delay {*}$outside -min 0 [get_ports dump_ready]

set dump_outputs [get_ports {dump_valid dump_data[*] dump_last}]
set_output_delay {*}$outside -max $output_budget $dump_outputs
set_output_delay {*}$outside -min 0 $dump_outputs
