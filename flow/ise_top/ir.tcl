source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_top_views tt
read_db [flow_file [flow_env FLOW_PLACED_DB]]
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set reports [flow_env FLOW_REPORTS]
file mkdir $reports

# GRID RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LOAD
# The top's own cells draw their vectorless power. Each slice draws the
# power given to the flow, since its view carries none.
set slice_mw [flow_env FLOW_SLICE_POWER_MW]
foreach name $slice_names {
    set_pdnsim_inst_power -inst $name -power [expr {$slice_mw / 1000.0}]
}
report_power > $reports/ir_power.rpt

# SOURCES
# The feed points are those of the sign-off configuration, one source file
# per net.
set sources_text [read [open [flow_file [flow_env FLOW_POWER_SOURCES]]]]
set figures [dict create design $design slice_power_mw $slice_mw]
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
        puts $file "$x, $y, 1.6, $level"
    }
    close $file
    analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $reports/$net.voltage.csv

    # The worst pin of the net gives its drop.
    set worst 0.0
    set pins 0
    set csv [open $reports/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $level))}]
        incr pins
    }
    close $csv
    if {$pins == 0} {
        error "ir: no pin voltage of $net"
    }
    dict set figures ${net}_feed_points [expr {[llength $points] / 3}]
    dict set figures ${net}_drop_mv [format %.2f [expr {1000 * $worst}]]
    dict set figures ${net}_drop_pct [format %.3f [expr {100 * $worst / $supply}]]
}
write_figures $out/ir.json $figures
