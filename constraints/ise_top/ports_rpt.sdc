# REPORT STREAM
set_input_delay {*}$core_outside -max $rpt_budget [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_tready]

set rpt_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast rpt_tuser[*]}]
set_output_delay {*}$core_outside -max $rpt_budget $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs
