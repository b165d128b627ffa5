source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib image.tcl]

read_top_views ss
read_db [flow_file [flow_env FLOW_PLACED_DB]]

# COLOURS
set palette [dict create \
    macro {196 226 150} \
    cell {120 120 120} \
    ingress {70 130 220} \
    hub {230 150 50} \
    centre {220 60 200} \
    east {60 190 200} \
    spare {255 255 255} \
    pin {230 40 60}]
set rules {spare_* spare u_re_slice* ingress u_hub3.* east u_hub* hub u_core_clk_mux.* centre u_cfg_div.* centre
           u_cfg_clk_mux.* centre u_tap.* centre u_reset.* centre u_collector.* east u_report.* east
           u_regs.* east u_bridge.* east}

write_layout_png [flow_env FLOW_OUT]/$design.png 0.5 $palette $rules
