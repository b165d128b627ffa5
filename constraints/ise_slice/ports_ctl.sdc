# RESET
set_input_delay {*}$outside -max $input_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# CONTROL BUS
set ctl_inputs [get_ports {ctl_valid ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$outside -max $input_budget $ctl_inputs
set_input_delay {*}$outside -min 0 $ctl_inputs

set ctl_outputs [get_ports {ctl_rvalid ctl_rdata[*]}]
set_output_delay {*}$outside -max $output_budget $ctl_outputs
set_output_delay {*}$outside -min 0 $ctl_outputs
