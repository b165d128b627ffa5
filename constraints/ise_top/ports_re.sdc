# RE INPUTS OF THE EIGHT CELLS
for {set cell 0} {$cell < 8} {incr cell} {
    set re_inputs [get_ports [list re${cell}_valid re${cell}_data[*] re${cell}_carrier[*] re${cell}_symbol[*] \
        re${cell}_prb[*] re${cell}_stream[*] re${cell}_type[*] re${cell}_last]]
    set_input_delay {*}$core_outside -max $re_budget $re_inputs
    set_input_delay {*}$core_outside -min 0 $re_inputs

    set_output_delay {*}$core_outside -max $re_budget [get_ports re${cell}_ready]
    set_output_delay {*}$core_outside -min 0 [get_ports re${cell}_ready]
}
