# PORT GROUPS
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
                set index 0
                regexp {\[([0-9]+)\]$} $name -> index
                lappend bits [list $index $name]
            }
        }
        if {$bits eq {}} {
            error "pins: no port matches $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

set re_fields {data carrier symbol prb stream type last valid ready}
set re_groups {}
for {set cell 0} {$cell < 8} {incr cell} {
    set patterns {}
    foreach field $re_fields {
        lappend patterns re${cell}_$field
    }
    dict set re_groups $cell [ports_matching $patterns]
}
set report_ports [ports_matching {rpt_tdata rpt_tuser rpt_tlast rpt_tvalid rpt_tready}]
set axil_ports [ports_matching {axil_clk axil_aresetn axil_aw* axil_w* axil_b* axil_arvalid axil_arready
    axil_araddr axil_arprot axil_r* irq}]
set test_ports [ports_matching {tck tms tdi tdo trst_n test_mode scan_en scan_in scan_out}]
set clock_ports {core_clk core_rst_n}

set placed [concat {*}[dict values $re_groups] $report_ports $axil_ports $test_ports $clock_ports]
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $placed} {
        error "pins: port $name is in no group"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "pins: a port is in two groups"
}

# WEST EDGE
# Each cell's RE bus takes an eighth of the spine edge. From south to north
# the cells run 0 to 3 and then 7 to 4, so that every bus lies on the side
# of the spine where its slice is, and the farther slices' buses run nearer
# the middle. Within its band a bus is laid in bit order, even bits on M4 and
# odd bits on M6, since one layer has too few tracks for 216 pins in 10 um.
set west_order {0 1 2 3 7 6 5 4}
set band_gap 0.5
set band [expr {$spine_height / 8.0}]
set re_bands {}
for {set slot 0} {$slot < 8} {incr slot} {
    set cell [lindex $west_order $slot]
    set from [expr {$spine_low + $slot * $band + $band_gap / 2}]
    set to [expr {$from + $band - $band_gap}]
    dict set re_bands $cell [list $from $to]
    set names [dict get $re_groups $cell]
    set step [expr {($to - $from) / ceil([llength $names] / 2.0)}]
    set index 0
    foreach name $names {
        set layer [lindex $spine_layers [expr {$index % 2}]]
        set y [expr {$from + ($index / 2 + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        incr index
    }
}

# EAST EDGE
# The report stream takes the south half of the spine edge and AXI4-Lite the
# north half.
set spine_middle [expr {$spine_low + $spine_height / 2.0}]
set_io_pin_constraint -pin_names $report_ports \
    -region [format "right:%.3f-%.3f" [expr {$spine_low + 1.0}] [expr {$spine_middle - 0.5}]]
set_io_pin_constraint -pin_names $report_ports -group -order
set_io_pin_constraint -pin_names $axil_ports \
    -region [format "right:%.3f-%.3f" [expr {$spine_middle + 0.5}] [expr {$spine_high - 1.0}]]
set_io_pin_constraint -pin_names $axil_ports -group -order

# NORTH EDGE
# Test pins sit over the central channel, so that their wires drop straight
# to the TAP at the spine centre. The clock and the core reset go on M7 at
# the midpoint, where the clock trunk starts down the same channel.
set_io_pin_constraint -pin_names $test_ports \
    -region [format "top:%.3f-%.3f" [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]]
set_io_pin_constraint -pin_names $test_ports -group -order

set m7_pitch [um [[[ord::get_db_tech] findLayer M7] getPitch]]
place_pin -pin_name core_clk -layer M7 -location [list $middle_x $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M7 \
    -location [list [expr {$middle_x + 4 * $m7_pitch}] $die_height] -force_to_die_boundary

place_pins -hor_layers $spine_layers -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
    -exclude top:0-[format %.3f $channel_west] \
    -exclude top:[format %.3f $channel_east]-[format %.3f $die_width] \
    -exclude bottom:*
