source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib vt.tcl]
source [file join [file dirname [info script]] .. .. tools layout.tcl]
set slvt_cap_pct 31.0           ;# the specification's 32 %, less a point for later stages
set port_pin_limit_um 60.0      ;# the RE data buffers sit about 50 um in, at the register slices
set port_pin_static {test_mode}  ;# held constant in every mode

proc read_eco_libs {corner} {
    read_platform_libs $corner
    read_liberty [flow_file [flow_env SLICE_LIB_[string toupper $corner]]]
}

source [file join [file dirname [info script]] .. lib eco.tcl]
