source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
set corner [flow_env FLOW_CORNER]
set clock core_clk

# CLOCK PATH SLEW LIMITS
# A limit that the constraints set with set_max_transition -clock_path is
# noted as they are read, since the timer gives no way to ask for it.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_slew_limits $word
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# DESIGN
# One corner a session, as sign-off reads it, on the routed parasitics.
read_platform_libs $corner
read_db [flow_file [flow_env FLOW_ROUTED_DB]]
set ::clock_tree_built 1
read_sdc [flow_file [flow_env FLOW_MODE_SDC]]
set_propagated_clock [all_clocks]

# TREE
set buffers 0
foreach pin [clock_network_pins $clock] {
    if {[get_property $pin direction] eq "output" && [get_property [get_cells -of_objects $pin] is_buffer]} {
        incr buffers
    }
}
if {$buffers == 0} {
    error "clock report: $clock has no tree"
}
read_spef [flow_file [flow_env FLOW_ROUTED_SPEF]]
set figures [clock_tree_figures $clock ""]
dict set figures corner $corner
dict set figures tree_buffers $buffers

set slews [clock_network_slews $clock ""]
set worst_pin ""
set worst_slew -1.0
dict for {pin slew} $slews {
    if {$slew > $worst_slew} {
        set worst_pin $pin
        set worst_slew $slew
    }
}
dict set figures clock_pins [dict size $slews]
dict set figures clock_slew_max_ps [format %.1f $worst_slew]
dict set figures clock_slew_worst_pin $worst_pin
dict set figures hold_area_pct [format %.2f [hold_area_pct]]
set figures [dict merge $figures [spare_figures]]

# LIMITS
set misses {}
set max_insertion [flow_env FLOW_MAX_INSERTION_PS]
set max_skew [flow_env FLOW_MAX_SKEW_PS]
set max_hold_area [flow_env FLOW_MAX_HOLD_AREA_PCT]
if {[dict get $figures insertion_ps] > $max_insertion} {
    lappend misses "insertion [dict get $figures insertion_ps] ps over $max_insertion ps"
}
if {[dict get $figures skew_ps] > $max_skew} {
    lappend misses "skew [dict get $figures skew_ps] ps over $max_skew ps"
}
if {[dict get $figures hold_area_pct] > $max_hold_area} {
    lappend misses "hold cells [dict get $figures hold_area_pct] % of the cell area, over $max_hold_area %"
}
if {$clock_slew_limits ne {}} {
    set limit [tcl::mathfunc::min {*}$clock_slew_limits]
    dict set figures clock_slew_limit_ps $limit
    dict for {pin slew} $slews {
        if {$slew > $limit} {
            lappend misses "clock slew $slew ps at $pin over $limit ps"
        }
    }
}
dict set figures misses [llength $misses]
write_figures [flow_env FLOW_REPORT] $figures
foreach miss $misses {
    puts "clock report: $corner: $miss"
}
if {$misses ne {}} {
    error "clock report: [llength $misses] limits missed at $corner"
}
puts [format "clock report: %s: insertion %.1f ps, skew %.1f ps, macros %.1f to %.1f ps ahead, clock slew %.1f ps, hold cells %.2f %%" \
          $corner [dict get $figures insertion_ps] [dict get $figures skew_ps] \
          [dict get $figures macro_lead_min_ps] [dict get $figures macro_lead_max_ps] \
          $worst_slew [dict get $figures hold_area_pct]]
puts [format "clock report: %s: %d flops on the tree, %d spare flops and %d spare cells of %.1f um2 apart" \
          $corner [dict get $figures flop_pins] [dict get $figures spare_flops] \
          [dict get $figures spare_cells] [dict get $figures spare_area_um2]]
