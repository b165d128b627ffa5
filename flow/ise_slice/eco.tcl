source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. .. tools layout.tcl]
set out [flow_env FLOW_OUT]

proc read_eco_libs {corner} {
    read_platform_libs $corner
}

source [file join [file dirname [info script]] .. lib eco.tcl]
