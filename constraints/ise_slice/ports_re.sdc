# RE INPUT
set re_inputs [get_ports {re_valid re_data[*] re_carrier[*] re_symbol[*] re_prb[*] re_stream[*] re_type[*] re_last}]
set_input_delay {*}$outside -max $input_budget $re_inputs
set_input_delay {*}$outside -min 0 $re_inputs

set_output_delay {*}$outside -max $ready_budget [get_ports re_ready]
set_output_delay {*}$outside -min 0 [get_ports re_ready]
