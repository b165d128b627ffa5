source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]

set design ise_top
set out [flow_env FLOW_OUT]
set reports [flow_env FLOW_REPORTS]
file mkdir $reports

# DESIGN
# The drop runs in OpenROAD from the DEF, since the layout tool's own solver
# spreads a block's current over its whole pins (see tools/README.rst).
read_platform_lefs
read_lef [flow_file [flow_env SLICE_LEF]]
read_platform_libs tt
read_liberty [flow_file [flow_env SLICE_LIB_TT]]
read_def [flow_file [flow_env FLOW_DEF]]
read_sdc [flow_file [flow_env FLOW_SDC]]

# GRID RESISTANCE
# Sheet resistance per layer is the platform's wire resistance per micron at
# the layer's minimum width, and each cut takes the platform's via value. The
# kit gives M8, M9 and V9 none, so they take the M7 and V8 values.
set tech [ord::get_db_tech]
set rc_text [read [open [flow_file [flow_env PLATFORM_DIR]/setRC.tcl]]]
set ohms {}
foreach {match kind layer kohms} [regexp -all -inline \
        {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    set value [expr {1000.0 * $kohms}]
    if {$kind eq "layer"} {
        set value [expr {$value * [um [[$tech findLayer $layer] getWidth]]}]
    }
    dict set ohms $layer $value
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $ohms $layer]} {
        error "ir: no resistance for $layer in the platform's setRC.tcl"
    }
}
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict set ohms V9 [dict get $ohms V8]

# The split of the drop scales one layer's resistance at a time.
set scale_layer [expr {[info exists ::env(FLOW_IR_SCALE_LAYER)] ? $::env(FLOW_IR_SCALE_LAYER) : ""}]
if {$scale_layer ne ""} {
    dict set ohms $scale_layer [expr {[dict get $ohms $scale_layer] * [flow_env FLOW_IR_SCALE]}]
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# LOAD
# The top's own cells draw their vectorless power at TT. Each slice draws
# the power of its own sign-off run, since its view carries none.
set slice_mw [flow_env FLOW_SLICE_POWER_MW]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ise_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0

# SOURCES
# The feed points are those of the sign-off configuration, each a square of
# the mesh strap's width.
set sources_text [read [open [flow_file [flow_env FLOW_POWER_SOURCES]]]]
set pdn_text [read [open [flow_file [flow_env FLOW_PDN_FIGURES]]]]
if {![regexp {"mesh_width_um": ([0-9.]+)} $pdn_text -> strap_width]} {
    error "ir: no mesh strap width in [flow_env FLOW_PDN_FIGURES]"
}
set figures [dict create design $design slice_power_mw $slice_mw scaled_layer $scale_layer]
set supply 0.70                 ;# typical corner, as sign-off's drop
foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $sources_text]
    set end [string first "\n\]" $sources_text $start]
    if {$start < 0 || $end < 0} {
        error "ir: no list of $net feed points in [flow_env FLOW_POWER_SOURCES]"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $sources_text $start $end]]
    if {[llength $points] == 0} {
        error "ir: no feed point of $net in [flow_env FLOW_POWER_SOURCES]"
    }
    set level [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $out/$net.sources w]
    foreach {match x y} $points {
        puts $file "$x, $y, $strap_width, $level"
    }
    close $file
    analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $reports/$net.voltage.csv

    # The worst pin of the net gives its drop.
    set worst 0.0
    set worst_pin ""
    set pins 0
    set csv [open $reports/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $level)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_pin "[lindex $fields 0]/[lindex $fields 1]"
        }
        incr pins
    }
    close $csv
    if {$pins == 0} {
        error "ir: no pin voltage of $net"
    }
    dict set figures ${net}_feed_points [expr {[llength $points] / 3}]
    dict set figures ${net}_drop_mv [format %.2f [expr {1000 * $worst}]]
    dict set figures ${net}_drop_pct [format %.3f [expr {100 * $worst / $supply}]]
    dict set figures ${net}_worst_pin $worst_pin
}
write_figures $out/ir.json $figures
