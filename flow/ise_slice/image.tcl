source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib image.tcl]

read_db [flow_file [flow_env FLOW_PLACED_DB]]

# COLOURS
set palette [dict create \
    macro {196 226 150} \
    cell {120 120 120} \
    bank0 {70 130 220} \
    bank1 {60 190 200} \
    bank2 {230 150 50} \
    bank3 {220 200 60} \
    lanes {170 100 200} \
    spare {255 255 255} \
    pin {230 40 60}]
set rules {spare_* spare u_bank0.* bank0 u_bank1.* bank1 u_bank2.* bank2 u_bank3.* bank3 u_lane* lanes}

write_layout_png [flow_env FLOW_OUT]/$design.png 0.4 $palette $rules
