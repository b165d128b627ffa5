source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] .. lib rc.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib vt.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

set design ise_slice
set_thread_count [flow_env FLOW_THREADS]

# FLOORPLAN
set core_utilization 0.63       ;# cells after scan swap plus macros, over the core
set die_aspect 1.6              ;# height over width, port edge at the north
set core_margin_x 0.54          ;# ten sites
set core_margin_y 2.16          ;# eight rows and 45 M4 tracks
set site asap7sc7p5t
set macro_halo 2.0              ;# rows and cells keep this far from a macro
set macro_stack_gap 0.096       ;# two M4 pitches between stacked macros, see the floorplan
set min_channel 18.0            ;# narrowest bank channel that keeps tapped rows
set min_north_band 40.0
set capture_width 6.0           ;# read capture strips beside the rd_out pins
set capture_margin 1.0          ;# strips reach past the first and last rd_out pin

# PINS
set pin_layer M5                ;# vertical, as the north edge needs
set pin_clock core_clk

# ROUTING
set signal_layers M2-M6         ;# nothing above M6 in the slice
set clock_layers M4-M6

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25             ;# every cell lies within 25 um of a tap in its row

# SCAN
set scan_enable_port scan_en

# PLACEMENT
set place_density 0.70
set slvt_cap_pct 31.0           ;# the specification's 32 %, less a point for later stages

# REPAIR AFTER THE TREE
set area_per_period 20          ;# the default stopped setup repair 30 ps short on the four-lane slice
set hold_margin 6               ;# ps, hold inside the slice reads 4 to 6 ps worse in flat timing
