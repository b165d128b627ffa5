# PORT GROUPS
# All pins sit on the north edge, which faces the spine: inputs in the west
# half and outputs in the east half, by interface and in bit order from west
# to east, with the clock at the middle.
proc bus_ports {patterns} {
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

set input_groups [list \
    re_in [bus_ports {re_data re_carrier re_symbol re_prb re_stream re_type re_last re_valid}] \
    control_in [bus_ports {ctl_valid ctl_write ctl_addr ctl_wdata}] \
    events_in [bus_ports {evt_ready}] \
    dump_in [bus_ports {dump_ready}] \
    test_in [bus_ports {scan_en test_mode scan_in mbist_start}] \
    reset_in [bus_ports {core_rst_n}]]
set output_groups [list \
    test_out [bus_ports {mbist_done mbist_fail scan_out}] \
    re_out [bus_ports {re_ready}] \
    control_out [bus_ports {ctl_rvalid ctl_rdata}] \
    events_out [bus_ports {evt_valid evt_data}] \
    dump_out [bus_ports {dump_valid dump_last dump_data}]]

set placed [concat $pin_clock {*}[dict values $input_groups] {*}[dict values $output_groups]]
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $placed} {
        error "pins: port $name is in no group"
    }
}

# EDGE SPANS
# Each half of the edge is shared out by pin count.
set die [[ord::get_db_block] getDieArea]
set edge_width [um [$die dx]]
set middle [expr {$edge_width / 2.0}]
set corner_margin 2.0
set clock_margin 1.0
set group_gap 1.0

proc share_edge {groups from to gap} {
    set total 0
    foreach {group names} $groups {
        incr total [llength $names]
    }
    set free [expr {($to - $from) - $gap * ([dict size $groups] - 1)}]
    set spans {}
    set x $from
    foreach {group names} $groups {
        set length [expr {$free * [llength $names] / double($total)}]
        dict set spans $group [list $x [expr {$x + $length}]]
        set x [expr {$x + $length + $gap}]
    }
    return $spans
}

set spans [dict merge \
    [share_edge $input_groups $corner_margin [expr {$middle - $clock_margin}] $group_gap] \
    [share_edge $output_groups [expr {$middle + $clock_margin}] \
         [expr {$edge_width - $corner_margin}] $group_gap]]
dict set spans clock [list [expr {$middle - $clock_margin}] [expr {$middle + $clock_margin}]]

# PIN SLOTS
# Pins take every other track of the pin layer, clear of the supply straps
# on that layer, spread evenly over their group's span.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set grid [$block findTrackGrid $layer]
set pin_width [um [$layer getWidth]]
set clearance [expr {[um [$layer getSpacing]] + $pin_width / 2.0}]
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend blocked [list [expr {[um [$box xMin]] - $clearance}] \
                                     [expr {[um [$box xMax]] + $clearance}]]
            }
        }
    }
}
proc slot_is_free {x blocked} {
    foreach interval $blocked {
        if {$x > [lindex $interval 0] && $x < [lindex $interval 1]} {
            return 0
        }
    }
    return 1
}
set tracks {}
foreach x [$grid getGridX] {
    lappend tracks [um $x]
}

set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_length [expr {10 * $pin_width}]
set pin_y [expr {[um [$die yMax]] - $pin_length / 2.0}]
foreach {group names} [concat clock $pin_clock $input_groups $output_groups] {
    lassign [dict get $spans $group] from to
    set slots {}
    set last -1.0
    foreach x $tracks {
        if {$x >= $from && $x <= $to && [slot_is_free $x $blocked] \
                && $x - $last > 1.5 * $track_pitch} {
            lappend slots $x
            set last $x
        }
    }
    set count [llength $names]
    if {[llength $slots] < $count} {
        error "pins: group $group needs $count slots, [llength $slots] are free"
    }
    for {set i 0} {$i < $count} {incr i} {
        if {$count == 1} {
            set slot [expr {[llength $slots] / 2}]
        } else {
            set slot [expr {round($i * ([llength $slots] - 1) / double($count - 1))}]
        }
        place_pin -pin_name [lindex $names $i] -layer $pin_layer \
            -location [list [lindex $slots $slot] $pin_y] -pin_size [list $pin_width $pin_length]
    }
}
