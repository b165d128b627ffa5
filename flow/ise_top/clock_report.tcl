source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] timing.tcl]
set corner [flow_env FLOW_CORNER]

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
# One corner a session, as sign-off reads it, in the functional mode.
read_top_views $corner
read_db [flow_file [flow_env FLOW_ROUTED_DB]]
set ::clock_tree_built 1
read_sdc [flow_file [flow_env FLOW_MODE_SDC]]
set_propagated_clock [all_clocks]
set_flow_rc
extract_parasitics -for_timing -ext_model_file [flow_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]

set upper [string toupper $corner]
set latency_table [slice_latency_table [flow_env SLICE_LIB_$upper] core_clk]
set slice_skew [slice_report_figure [flow_env FLOW_SLICE_CLOCK_$upper] skew_ps]

# TREES
set figures [dict create corner $corner slice_view_skew_ps $slice_skew]
set slews {}
foreach clock {core_clk cfg_clk} {
    set buffers 0
    foreach pin [clock_network_pins $clock] {
        if {[get_property $pin direction] eq "output" && [get_property [get_cells -of_objects $pin] is_buffer]} {
            incr buffers
        }
    }
    if {$buffers == 0} {
        error "clock report: $clock has no tree"
    }
    dict set figures ${clock}_tree_buffers $buffers
    set slews [dict merge $slews [clock_network_slews $clock ""]]
}
dict for {key value} [top_clock_figures core_clk "" $latency_table $slice_skew] {
    dict set figures core_$key $value
}
dict for {key value} [top_clock_figures cfg_clk "" {} 0] {
    dict set figures cfg_$key $value
}
set axil_arrival [mid_arrival [get_ports axil_clk] axil_clk ""]
dict set figures axil_clk_port_ps [format %.1f $axil_arrival]
dict set figures axil_clk_port_from_cfg_mean_ps [format %.1f [expr {$axil_arrival - [dict get $figures cfg_flop_mean_ps]}]]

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
# Insertion and skew of the core clock count the slices' flops, from the
# flat estimate. The divided clock has a limit of its own.
set misses {}
set limits [list \
    core_flat_insertion_ps [flow_env FLOW_MAX_INSERTION_PS] \
    core_flat_skew_ps [flow_env FLOW_MAX_SKEW_PS] \
    cfg_insertion_ps [flow_env FLOW_MAX_DIVIDED_INSERTION_PS] \
    cfg_skew_ps [flow_env FLOW_MAX_SKEW_PS] \
    hold_area_pct [flow_env FLOW_MAX_HOLD_AREA_PCT]]
foreach {key limit} $limits {
    if {[dict get $figures $key] > $limit} {
        lappend misses "$key [dict get $figures $key] over $limit"
    }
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
puts [format "clock report: %s: core insertion %.1f ps and skew %.1f ps with the slices, top flops %.1f to %.1f ps, slice pins %.1f to %.1f ps, cfg_clk insertion %.1f ps and skew %.1f ps, clock slew %.1f ps, hold cells %.2f %%" \
          $corner [dict get $figures core_flat_insertion_ps] [dict get $figures core_flat_skew_ps] \
          [dict get $figures core_flop_earliest_ps] [dict get $figures core_flop_latest_ps] \
          [dict get $figures core_slice_pin_earliest_ps] [dict get $figures core_slice_pin_latest_ps] \
          [dict get $figures cfg_insertion_ps] [dict get $figures cfg_skew_ps] \
          $worst_slew [dict get $figures hold_area_pct]]
puts [format "clock report: %s: %d top flops on the core tree, %d spare flops and %d spare cells of %.1f um2 apart" \
          $corner [dict get $figures core_flop_pins] [dict get $figures spare_flops] \
          [dict get $figures spare_cells] [dict get $figures spare_area_um2]]
