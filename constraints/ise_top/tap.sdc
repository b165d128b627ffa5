# TAP
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -max $tap_budget $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs

# tdo launches on the falling edge of TCK, as IEEE 1149.1 requires, so it
# cannot be valid 10 ns before the rising edge at which the next device
# captures it. Its budget is therefore counted to the falling edge.
set_output_delay {*}$tap_outside -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports tdo]
