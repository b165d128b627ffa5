# CLOCK ARRIVALS
# Arrival of a clock's rising edge at a pin, as {early late} in ps, in one
# scene or, with scene empty, in the only one loaded.
proc clock_pin_arrival {pin clock scene} {
    set command [list report_arrival -digits 3 $pin]
    if {$scene ne ""} {
        lappend command -scene $scene
    }
    with_output_to_variable text $command
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock: no rising arrival of $clock at [get_full_name $pin] ([string trim $text])"
    }
    return [list $early $late]
}

proc output_pin {inst_name} {
    set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
    if {[llength $pins] != 1} {
        error "clock: $inst_name has [llength $pins] outputs"
    }
    return [lindex $pins 0]
}

proc mid_arrival {pin clock scene} {
    lassign [clock_pin_arrival $pin $clock $scene] early late
    return [expr {($early + $late) / 2.0}]
}

# The fakeram views count as memories, not as macros.
proc is_macro_cell {cell} {
    return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

# Edge-triggered register clock pins of a clock, split into macros and flops.
# Clock gates and lockup latches are no sinks here.
proc clock_sinks {clock} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[is_macro_cell [get_cells -of_objects $pin]]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {$flops eq {}} {
        error "clock: $clock reaches no flop"
    }
    return [list $flops $macros]
}

# Root-to-pin arrivals are taken midway between early and late, so that the
# 5% derates widen neither insertion nor skew. Each figure is in ps.
proc arrival_figures {pins clock scene prefix} {
    set times {}
    set latest_late -1e30
    foreach pin $pins {
        lassign [clock_pin_arrival $pin $clock $scene] early late
        lappend times [expr {($early + $late) / 2.0}]
        set latest_late [expr {max($latest_late, $late)}]
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [dict create \
        ${prefix}_pins [llength $pins] \
        ${prefix}_latest_ps [format %.1f $latest] \
        ${prefix}_earliest_ps [format %.1f $earliest] \
        ${prefix}_mean_ps [format %.1f $mean] \
        ${prefix}_latest_late_ps [format %.1f $latest_late]]
}

proc clock_tree_figures {clock scene} {
    lassign [clock_sinks $clock] flops macros
    set figures [arrival_figures $flops $clock $scene flop]
    dict set figures insertion_ps [dict get $figures flop_latest_ps]
    dict set figures skew_ps [format %.1f [expr {[dict get $figures flop_latest_ps] \
                                                  - [dict get $figures flop_earliest_ps]}]]
    if {$macros ne {}} {
        set figures [dict merge $figures [arrival_figures $macros $clock $scene macro]]
        dict set figures macro_lead_min_ps [format %.1f [expr {[dict get $figures flop_mean_ps] \
                                                                - [dict get $figures macro_latest_ps]}]]
        dict set figures macro_lead_max_ps [format %.1f [expr {[dict get $figures flop_mean_ps] \
                                                                - [dict get $figures macro_earliest_ps]}]]
    }
    return $figures
}

# CLOCK NETWORK
# Every pin from the clock's source ports to its sinks: drivers and loads of
# each net, through buffers, inverters and clock gates, up to registers and
# macros.
proc clock_network_pins {clock} {
    set found {}
    set nets {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend nets {*}[get_nets -quiet -of_objects $source]
    }
    if {$nets eq {}} {
        error "clock: $clock has no source net"
    }
    set seen {}
    while {$nets ne {}} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set found [get_full_name $pin] $pin
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[is_macro_cell $cell]
                    || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                dict set found [get_full_name $output] $output
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    return [dict values $found]
}

# Largest rising or falling slew at each pin of the clock network, in ps.
proc clock_network_slews {clock scene} {
    set slews {}
    foreach pin [clock_network_pins $clock] {
        set command [list report_slews -digits 3 $pin]
        if {$scene ne ""} {
            lappend command -scenes $scene
        }
        with_output_to_variable text $command
        set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
        if {[llength $values] != 4} {
            error "clock: cannot read the slews at [get_full_name $pin] ([string trim $text])"
        }
        dict set slews [get_full_name $pin] [tcl::mathfunc::max {*}$values]
    }
    return $slews
}

# MACRO CLOCK TAP
# The macros leave the root net before the tree is built, since the tree
# builder would balance them on a branch of their own, and come back on
# buffers of their own afterwards.
proc detach_macro_clocks {clock} {
    set block [ord::get_db_block]
    set roots {}
    foreach source [get_property [get_clocks $clock] sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock: no net on the source [get_full_name $source] of $clock"
        }
        lappend roots [$bterm getNet]
    }
    set detached {}
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] in $roots} {
                lappend detached $iterm
                $iterm disconnect
            }
        }
    }
    if {$detached eq {}} {
        error "clock: no macro pin lies on the root net of $clock"
    }
    return $detached
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [um [$box xCenter]] [um [$box yCenter]]]
}

# Non-inverting tree drivers of a clock with their place and arrival,
# as {name x y arrival}.
proc clock_tree_taps {clock scene} {
    set block [ord::get_db_block]
    set taps {}
    foreach pin [clock_network_pins $clock] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_buffer]} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        lappend taps [list [$inst getName] {*}[iterm_location $iterm] [mid_arrival $pin $clock $scene]]
    }
    if {$taps eq {}} {
        error "clock: $clock has no tree buffer to tap"
    }
    return $taps
}

# A macro's tap is a chain of buffers beside its clock pin, fed from a tree
# net. A stage costs about as much as a level of the tree, so chains of one
# to three stages in each threshold voltage reach the arrivals between the
# tree's levels. A chain from a far tap has its first stage beside the tap,
# so that the tree net sees a short stub and the long wire has a driver of
# its own.
proc build_tap_chain {stem iterm tap cells far} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    foreach inst [$block getInsts] {
        if {[string match macro_clkbuf_${stem}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match macro_clk_${stem}_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }

    set tap_output [[$block findInst $tap] findITerm Y]
    set input [$tap_output getNet]
    set stage 0
    foreach cell $cells {
        incr stage
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "clock: no cell $cell"
        }
        if {$stage == 1 && $far} {
            lassign [iterm_location $tap_output] x y
        } else {
            lassign [iterm_location $iterm] x y
        }
        set buffer [odb::dbInst_create $block $master macro_clkbuf_${stem}_$stage]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set output [odb::dbNet_create $block macro_clk_${stem}_$stage]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        set input $output
    }
    $iterm connect $input
}

# The tap and chain whose arrival comes nearest the target, among the taps
# that no other macro uses: any chain within reach of the pin, and chains of
# two stages or more within the far reach. An arrival is the one measured
# for that choice, or else the tap's arrival plus the delay known for the
# chain. A tree net takes one chain at most, because several chains on one
# net slow the flops beneath it. Of two choices that miss alike, the nearer
# tap wins by 1 ps for each 20 um.
proc choose_tap {taps location chains delays measured used target reach far_reach} {
    lassign $location x y
    set best {}
    foreach tap $taps {
        lassign $tap name tap_x tap_y arrival
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$name in $used || $distance > $far_reach} {
            continue
        }
        dict for {chain delay} $delays {
            if {$distance > $reach && [llength [lindex $chains $chain]] < 2} {
                continue
            }
            set choice [list $name $chain [expr {$distance > $reach}]]
            if {[dict exists $measured $choice]} {
                set miss [expr {abs([dict get $measured $choice] - $target)}]
            } else {
                set miss [expr {abs($arrival + $delay - $target)}]
            }
            set cost [expr {$miss + 0.05 * $distance}]
            if {$best eq {} || $cost < [lindex $best 1]} {
                set best [list $choice $cost]
            }
        }
    }
    if {$best eq {}} {
        error "clock: no tree buffer within $far_reach um of the macro pin at $location"
    }
    return [lindex $best 0]
}

proc build_tap_chains {macros chains} {
    dict for {stem macro} $macros {
        lassign [dict get $macro choice] tap chain far
        build_tap_chain $stem [dict get $macro iterm] $tap [lindex $chains $chain] $far
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Each detached pin gets a chain of its own. A chain's delay starts as a
# guess at SS, 40, 34 or 28 ps a stage by threshold voltage, and is replaced
# by what is measured. Choices are made again until every macro arrives
# within the tolerance of its target or no choice promises better, and the
# best round is kept.
proc hang_macro_clocks {detached clock chains lead reach far_reach tolerance rounds scene} {
    lassign [clock_sinks $clock] flops
    set target [expr {[dict get [arrival_figures $flops $clock $scene flop] flop_mean_ps] - $lead}]
    set taps [clock_tree_taps $clock $scene]
    set guesses {}
    set index 0
    foreach chain $chains {
        set guess 0.0
        foreach cell $chain {
            set guess [expr {$guess + [dict get {R 40.0 L 34.0 SL 28.0} [regsub {.*_ASAP7_75t_} $cell ""]]}]
        }
        dict set guesses $index $guess
        incr index
    }

    set macros {}
    foreach iterm $detached {
        regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _ stem
        dict set macros $stem [dict create iterm $iterm \
            pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            location [iterm_location $iterm] delays $guesses measured {} choice {}]
    }

    set best {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        dict for {stem macro} $macros {
            set used {}
            dict for {other entry} $macros {
                if {$other ne $stem && [dict get $entry choice] ne {}} {
                    lappend used [lindex [dict get $entry choice] 0]
                }
            }
            set choice [choose_tap $taps [dict get $macro location] $chains [dict get $macro delays] \
                            [dict get $macro measured] $used $target $reach $far_reach]
            if {$choice ne [dict get $macro choice]} {
                dict set macros $stem choice $choice
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
        build_tap_chains $macros $chains

        set worst 0.0
        dict for {stem macro} $macros {
            set choice [dict get $macro choice]
            lassign $choice tap chain far
            set arrival [mid_arrival [get_pins [dict get $macro pin]] $clock $scene]
            dict set macros $stem delays $chain [expr {$arrival - [mid_arrival [output_pin $tap] $clock $scene]}]
            dict set macros $stem measured $choice $arrival
            set worst [expr {max($worst, abs($arrival - $target))}]
        }
        puts [format "clock: macro taps, round %d, target %.1f ps, worst miss %.1f ps" $round $target $worst]
        if {$best eq {} || $worst < [lindex $best 0]} {
            set best [list $worst $macros]
        }
        if {$worst <= $tolerance} {
            break
        }
    }
    if {$best eq {}} {
        error "clock: no macro tap was built"
    }
    lassign $best worst best_macros
    if {$best_macros ne $macros} {
        set macros $best_macros
        build_tap_chains $macros $chains
        puts [format "clock: macro taps, back to the best round, worst miss %.1f ps" $worst]
    }

    set buffers {}
    dict for {stem macro} $macros {
        lassign [dict get $macro choice] tap chain far
        set cells [lindex $chains $chain]
        puts "clock: [dict get $macro pin] on $tap through $cells"
        for {set stage 1} {$stage <= [llength $cells]} {incr stage} {
            lappend buffers macro_clkbuf_${stem}_$stage
        }
    }
    foreach name $buffers {
        set_dont_touch [get_cells $name]
    }
    return $buffers
}

# HOLD CELLS
# Hold repair names its cells hold<N>, and the stages check that it added no
# other, so the share of hold cells can be counted on any later database.
proc is_hold_cell {inst} {
    return [regexp {^hold([0-9]+|_.+)$} [$inst getName]]
}

proc hold_area_pct {} {
    set logic [logic_insts]
    set hold {}
    foreach inst $logic {
        if {[is_hold_cell $inst]} {
            lappend hold $inst
        }
    }
    return [expr {100.0 * [cell_area_um2 $hold] / [cell_area_um2 $logic]}]
}

# Hold repair. The setup repair that it runs to win back slack may add
# buffers of its own names, which are renamed with a hold_ prefix so that
# the count above takes every cell that the hold repair added.
proc repair_hold {margin} {
    set existing [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set existing [$inst getName] 1
    }
    repair_timing -hold -hold_margin $margin
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            if {![is_hold_cell $inst]} {
                set name hold_[$inst getName]
                if {![$inst rename $name]} {
                    error "hold repair added [$inst getName], which could not be renamed $name"
                }
                puts "hold repair: [$inst getName] counted with the hold cells"
            }
            lappend added $inst
        }
    }
    return $added
}
