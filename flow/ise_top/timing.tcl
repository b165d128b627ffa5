# TIMING CORNERS
# Stages that repair hold load the slow and the fast corner together, each
# as a scene named after the corner, with the slice's view of that corner.
proc read_top_corners {corners} {
    read_platform_lefs
    read_lef [flow_file [flow_env SLICE_LEF]]
    define_corners {*}$corners
    foreach corner $corners {
        set upper [string toupper $corner]
        foreach lib [concat [flow_env PLATFORM_LIBS_$upper] [flow_env PLATFORM_MACRO_LIBS]] {
            read_liberty -corner $corner [flow_file $lib]
        }
        read_liberty -corner $corner [flow_file [flow_env SLICE_LIB_$upper]]
    }
}

# Worst and total slack at both corners, under names that start with prefix.
proc scene_figures {prefix} {
    set figures {}
    foreach scene {ss ff} {
        dict set figures ${prefix}${scene}_setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]
        dict set figures ${prefix}${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
        dict set figures ${prefix}${scene}_hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]
        dict set figures ${prefix}${scene}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $scene]]
    }
    return $figures
}

# SLICE CLOCK LATENCY
# The slice's view gives the delay from its clock pin to its latest flop as
# a max_clock_tree_path table over the pin's slew. The rising table is read
# straight from the Liberty file, since the timer offers no query for it.
proc slice_latency_table {path pin} {
    set in [open [flow_file $path]]
    set text [read $in]
    close $in
    set templates {}
    foreach {match name index} [regexp -all -inline \
                                    {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "slice view $path has no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set group [string range $text $start $end]
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
              $group -> template values]} {
        error "slice view $path gives no max_clock_tree_path at $pin"
    }
    set delays [split $values ,]
    if {$template eq "scalar"} {
        set slews {0 1}
        set delays [list $values $values]
    } elseif {[dict exists $templates $template]} {
        set slews [dict get $templates $template]
    } else {
        error "slice view $path has no template $template"
    }
    if {[llength $slews] != [llength $delays]} {
        error "slice view $path: max_clock_tree_path at $pin does not fit its template"
    }
    if {[tcl::mathfunc::max {*}$delays] <= 0} {
        error "slice view $path gives no clock tree delay at $pin: it was written from a slice without its tree"
    }
    return [list $slews $delays]
}

proc table_lookup {table value} {
    lassign $table indices values
    set last [expr {[llength $indices] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$value <= [lindex $indices [expr {$i + 1}]] || $i == $last - 1} {
            break
        }
    }
    set x0 [lindex $indices $i]
    set x1 [lindex $indices [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    set share [expr {max(0.0, min(1.0, ($value - $x0) / ($x1 - $x0)))}]
    return [expr {$y0 + $share * ($y1 - $y0)}]
}

proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "clock: no slew at [get_full_name $pin]"
    }
    return $slew
}

# A figure of the slice's own clock report, a flat JSON file of numbers.
proc slice_report_figure {path key} {
    set in [open [flow_file $path]]
    set text [read $in]
    close $in
    if {![regexp "\"$key\":\\s*(-?\[0-9.\]+)" $text -> value]} {
        error "slice clock report $path has no $key"
    }
    return $value
}

# TOP CLOCK SINKS
# Registers that drive a generated clock through buffers and inverters, such
# as the divider's toggle flop, are sources of a clock rather than sinks of
# one, so they are left out of the figures, as macro clock pins are.
proc clock_source_registers {} {
    set found {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            set cells [get_cells -quiet -of_objects $source]
            for {set depth 0} {[llength $cells] == 1 && $depth < 8} {incr depth} {
                if {[get_property $cells is_sequential]} {
                    lappend found [get_full_name $cells]
                    break
                }
                set inputs [get_pins -of_objects $cells -filter "direction == input"]
                if {[llength $inputs] != 1} {
                    break
                }
                set drivers [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
                set cells [get_cells -quiet -of_objects $drivers]
            }
        }
    }
    return $found
}

# Rising-edge register clock pins of a clock, as {flops slices}.
proc top_clock_sinks {clock} {
    set sources [clock_source_registers]
    set flops {}
    set slices {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_macro_cell $cell]} {
            lappend slices $pin
        } elseif {[get_full_name $cell] ni $sources} {
            lappend flops $pin
        }
    }
    if {$flops eq {}} {
        error "clock: $clock reaches no flop"
    }
    return [list $flops $slices]
}

# TOP CLOCK FIGURES
# Insertion and skew of the top's own flops, the arrival at the slices' clock
# pins, and the flat figures that these give with the slice's own tree: each
# slice's latest flop lies at its pin's arrival plus the view's clock tree
# delay at that pin's slew, and its earliest one the slice's own skew before
# that. Every figure is a root-to-pin arrival in ps, midway between early and
# late, in one scene or, with scene empty, in the only one loaded.
proc top_clock_figures {clock scene latency_table slice_skew} {
    lassign [top_clock_sinks $clock] flops slices
    set figures [arrival_figures $flops $clock $scene flop]
    set latest [dict get $figures flop_latest_ps]
    set earliest [dict get $figures flop_earliest_ps]
    dict set figures insertion_ps $latest
    dict set figures skew_ps [format %.1f [expr {$latest - $earliest}]]
    if {$slices eq {}} {
        return $figures
    }
    set figures [dict merge $figures [arrival_figures $slices $clock $scene slice_pin]]
    set slice_latest -1e30
    set slice_earliest 1e30
    foreach pin $slices {
        set arrival [mid_arrival $pin $clock $scene]
        set tree [table_lookup $latency_table [pin_slew $pin]]
        set slice_latest [expr {max($slice_latest, $arrival + $tree)}]
        set slice_earliest [expr {min($slice_earliest, $arrival + $tree - $slice_skew)}]
    }
    dict set figures slice_flop_latest_ps [format %.1f $slice_latest]
    dict set figures slice_flop_earliest_ps [format %.1f $slice_earliest]
    dict set figures flat_insertion_ps [format %.1f [expr {max($latest, $slice_latest)}]]
    dict set figures flat_skew_ps [format %.1f [expr {max($latest, $slice_latest) - min($earliest, $slice_earliest)}]]
    return $figures
}
