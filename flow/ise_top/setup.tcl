source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] .. lib rc.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

set design ise_top
set_thread_count [flow_env FLOW_THREADS]
set out [flow_env FLOW_OUT]
file mkdir $out

# SLICE VIEWS
# The slices enter as hard macros: the abstract LEF and the Liberty view of
# one corner, both written from the placed slice.
proc read_top_views {corner} {
    read_platform_lefs
    read_lef [flow_file [flow_env SLICE_LEF]]
    read_platform_libs $corner
    read_liberty [flow_file [flow_env SLICE_LIB_[string toupper $corner]]]
}

# FLOORPLAN
set site asap7sc7p5t
set channel 8.640               ;# slice to slice and slice to die edge, at most 12
set spine_rows 297              ;# 80.19 um, from the track count at the west end
set x_grid 0.432                ;# common step of sites and M3 and M5 tracks
set core_margin 0.864           ;# core inside the die edges
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
# The TAP stays off the chains, so that shifting them leaves the test access
# port and its BIST control registers as they were. So does the divider's
# flop, which is clocked ahead of the core tree and would need a lockup
# latch on either side.
set scan_enable_port scan_en
set scan_unscanned {u_tap.* u_cfg_div.*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set spine_layers {M4 M6}        ;# horizontal layers that cross the spine

# PLACEMENT
set place_density 0.60
