# TAP
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -max $tap_budget $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs

# The SoC's TAP linker captures tdo on the falling edge of TCK, where the TAP
# also launches it.
set_output_delay {*}$tap_outside -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports tdo]
