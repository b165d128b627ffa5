set step [flow_env FLOW_ECO_STEP]
set started [clock milliseconds]

# FIGURE FILES
# Every session leaves a flat JSON file of numbers and words. The summary
# reads them back and stops on any line it does not recognize.
proc read_figures {path} {
    set in [open [flow_file $path]]
    set lines [split [string trim [read $in]] \n]
    close $in
    if {[lindex $lines 0] ne "\{" || [lindex $lines end] ne "\}"} {
        error "eco: $path is no figure file"
    }
    set figures {}
    foreach line [lrange $lines 1 end-1] {
        if {![regexp {^  "([A-Za-z0-9_]+)": (-?[0-9.e+-]+|"[^"]*"),?$} $line -> key value]} {
            error "eco: unparsed line in $path: $line"
        }
        dict set figures $key [string trim $value \"]
    }
    return $figures
}

# SUMMARY
# The first sweep timed the routed database and the last one the database
# that the stage hands on. The verdict is met when the last sweep meets
# every target.
if {$step eq "summary"} {
    set scenes [flow_env FLOW_ECO_SCENES]
    set sweeps [flow_env FLOW_ECO_SWEEPS]
    set repairs [expr {[info exists ::env(FLOW_ECO_REPAIRS)] ? $::env(FLOW_ECO_REPAIRS) : ""}]
    set figures [dict create design $design sweeps [llength $sweeps] scenes [llength $scenes]]
    set misses {}
    foreach {label sweep} [list before [lindex $sweeps 0] after [lindex $sweeps end]] {
        foreach scene $scenes {
            set session [read_figures $sweep/$scene.json]
            dict for {key value} $session {
                if {[string is double -strict $value]} {
                    dict set figures ${label}_${scene}_$key $value
                }
            }
            if {$label eq "after"} {
                foreach miss [dict get $session misses_list] {
                    lappend misses "$scene $miss"
                }
            }
        }
    }

    set counts {cells_added cells_removed cells_resized cells_moved hold_cells_added nets_rerouted}
    dict set figures change [expr {$repairs eq {} ? "none" : "repaired"}]
    dict set figures repair_sessions [llength $repairs]
    foreach key $counts {
        dict set figures $key 0
    }
    foreach repair $repairs {
        set session [read_figures $repair]
        foreach key $counts {
            dict incr figures $key [dict get $session $key]
        }
        foreach key {hold_area_pct slvt_pct logic_cells} {
            if {[dict exists $session $key]} {
                dict set figures $key [dict get $session $key]
            }
        }
    }
    dict set figures misses [llength $misses]
    write_figures [flow_env FLOW_ECO_REPORT] $figures

    set worst_setup {}
    set worst_hold {}
    foreach scene $scenes {
        lappend worst_setup [dict get $figures after_${scene}_setup_wns_ps]
        lappend worst_hold [dict get $figures after_${scene}_hold_wns_ps]
    }
    set worst [format "setup %.1f ps and hold %.1f ps over %d modes and corners" \
                   [tcl::mathfunc::min {*}$worst_setup] [tcl::mathfunc::min {*}$worst_hold] [llength $scenes]]
    foreach miss $misses {
        puts "eco: $design: $miss missed"
    }
    if {$misses ne {}} {
        puts "eco: $design: [llength $misses] targets missed in sweep [llength $sweeps], $worst"
    } elseif {$repairs eq {}} {
        puts "eco: $design: no change, $worst"
    } else {
        puts [format "eco: %s: repaired in %d sessions, %d cells added, %d resized, %d removed, %d nets rerouted, %s" \
                  $design [llength $repairs] [dict get $figures cells_added] [dict get $figures cells_resized] \
                  [dict get $figures cells_removed] [dict get $figures nets_rerouted] $worst]
    }
    set verdict [open [flow_env FLOW_ECO_VERDICT] w]
    puts $verdict [expr {$misses eq {} ? "met" : "missed"}]
    close $verdict
    exit
}

# DESIGN
# One mode and one corner a session, as sign-off times them. With several
# corners loaded, the timer mixes their clock latencies, which put shift
# hold at the top 10 ps off. The inputs of a gate that carry one signal are
# timed one by one, as sign-off's timer does.
set mode [flow_env FLOW_MODE]
set corner [flow_env FLOW_CORNER]
set scene ${mode}_$corner
set database [flow_env FLOW_ECO_DB]
set report [flow_env FLOW_ECO_REPORT]
set setup_target [flow_env FLOW_SETUP_TARGET_PS]
set hold_target [flow_env FLOW_HOLD_TARGET_PS]
read_db [flow_file $database.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTER MARKERS
# The count and the nets that the report names.
proc read_markers {path} {
    set in [open [flow_file $path]]
    set count 0
    set nets {}
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string match "srcs:*" $line]} {
            foreach {match net} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $net
            }
        } elseif {$line ne "" && ![string match "bbox*" $line]} {
            error "eco: unparsed line in $path: $line"
        }
    }
    close $in
    return [list $count [lsort -unique $nets]]
}

proc finish {figures report started} {
    dict set figures session_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
    dict set figures misses_list [join [dict get $figures misses_list] " "]
    write_figures $report $figures
}

proc write_layout {next} {
    write_db $next.odb
    write_def $next.def
    write_verilog $next.v
}

drt::check_drc -output_file $out/$scene.drc.rpt
lassign [read_markers $out/$scene.drc.rpt] markers marker_nets
set repair [string is true [flow_env FLOW_ECO_REPAIR]]
set figures [dict create router_markers $markers]

# MARKER REPAIR
# Nets under a marker are routed again in a session of their own, and the
# sessions after it time the new wires. The detailed router first takes them
# along their old guides; new guides from an incremental global route follow
# only where that leaves a marker, since they can lead the router back into
# the same fault (two trunk nets at an H-tree buffer did so).
proc destroy_marker_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: the marker report names $name, which is no net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

if {$repair && $markers > 0} {
    destroy_marker_wires $marker_nets
    detailed_route -output_drc $out/$scene.marker_route_drc.rpt
    drt::check_drc -output_file $out/$scene.marker_drc.rpt
    lassign [read_markers $out/$scene.marker_drc.rpt] left left_nets
    if {$left > 0} {
        global_route -start_incremental
        destroy_marker_wires $left_nets
        global_route -end_incremental
        detailed_route -output_drc $out/$scene.marker_route2_drc.rpt
        drt::check_drc -output_file $out/$scene.marker_drc.rpt
        lassign [read_markers $out/$scene.marker_drc.rpt] left
    }
    if {$left > 0} {
        error "eco: $design $scene: $left router markers left after routing [llength $marker_nets] nets again"
    }
    write_layout [flow_env FLOW_ECO_NEXT]
    dict set figures misses_list markers
    foreach key {cells_added cells_removed cells_resized cells_moved hold_cells_added} {
        dict set figures $key 0
    }
    dict set figures nets_rerouted [llength $marker_nets]
    dict set figures markers_mended $markers
    finish $figures $report $started
    puts "eco: $design $scene: $markers router markers mended, [llength $marker_nets] nets routed again"
    exit
}

# TIMING VIEWS
# The libraries come after the marker repair: with them loaded, the router
# led two trunk nets back into the same spacing fault at an H-tree buffer,
# and without them it routed both clean.
time_gate_inputs_apart
read_eco_libs $corner
set_flow_rc
set_flow_dont_use

# TIMING
# The parasitics come from OpenROAD's extraction of the database's DEF,
# which gives sign-off's SPEF. Loads that the constraints set are timed
# only once the parasitics are read again.
set parasitics [flow_env FLOW_ECO_SPEF]
read_spef [flow_file $parasitics]
set ::clock_tree_built 1
read_sdc [flow_file constraints/$design/$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $parasitics

proc slack_figures {setup_target hold_target} {
    set figures [dict create \
        setup_wns_ps [format %.2f [worst_slack -max]] \
        setup_tns_ps [format %.2f [total_negative_slack -max]] \
        setup_failing [sta::endpoint_violation_count max] \
        hold_wns_ps [format %.2f [worst_slack -min]] \
        hold_tns_ps [format %.2f [total_negative_slack -min]] \
        hold_failing [sta::endpoint_violation_count min] \
        slew_violations [sta::max_slew_violation_count] \
        capacitance_violations [sta::max_capacitance_violation_count] \
        fanout_violations [sta::max_fanout_violation_count]]
    set misses {}
    if {[dict get $figures setup_wns_ps] < $setup_target} {
        lappend misses setup
    }
    if {[dict get $figures hold_wns_ps] < $hold_target} {
        lappend misses hold
    }
    if {[dict get $figures slew_violations] + [dict get $figures capacitance_violations]
            + [dict get $figures fanout_violations] > 0} {
        lappend misses electrical
    }
    dict set figures misses_list $misses
    return $figures
}

set figures [dict merge $figures [slack_figures $setup_target $hold_target]]
if {$markers > 0} {
    dict set figures misses_list [concat [dict get $figures misses_list] markers]
}
set misses [dict get $figures misses_list]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$scene.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$scene.hold.rpt
puts [format "eco: %s %s: setup %.1f ps, hold %.1f ps, %d router markers" \
          $design $scene [dict get $figures setup_wns_ps] [dict get $figures hold_wns_ps] $markers]
if {!$repair || $misses eq {}} {
    finish $figures $report $started
    exit
}

# STATE BEFORE REPAIR
# Placement of every instance and the pins of every net, so that only
# new, resized and moved cells are legalized and only nets whose pins
# changed are routed again.
proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set state_before [instance_state]
set pins_before [net_pins]

# CLOCK NETWORK
# The trees are left as they are, so that insertion and skew keep the
# figures of the clock reports. The marks come off again before the
# database is written.
set block [ord::get_db_block]
set clock_cells {}
set clock_nets {}
foreach clock [all_clocks] {
    foreach pin [clock_network_pins [get_property $clock name]] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$cell eq {} || $net eq {}} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
            dict set clock_cells [$inst getName] $cell
        }
        set wire [$block findNet [get_full_name $net]]
        if {$wire ne "NULL" && ![$wire isDoNotTouch]} {
            dict set clock_nets [$wire getName] $net
        }
    }
}
foreach object [concat [dict values $clock_cells] [dict values $clock_nets]] {
    set_dont_touch $object
}

# REPAIR
set area_per_period 20
set setup_margin 2.0            ;# ps past the target, for new wires that the repair only estimates
set hold_margin 2.0             ;# ps, likewise
set hold_buffer BUFx2_ASAP7_75t_R
set hold_rounds 4
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# A level may set port_pin_limit_um. Placement pulls a port buffer towards
# its loads, and the pin net that it leaves behind is held, so no repair
# can drive it. Each buffer farther than the limit from its pin goes to the
# core edge beside the pin, where legalization takes it with the repaired
# cells, and its nets are routed again. A port in port_pin_static keeps its
# buffer: every mode holds it constant, so no timing would see the slew of
# the long wire that the buffer would drive from the pin.
if {![info exists port_pin_static]} {
    set port_pin_static {}
}
if {[info exists port_pin_limit_um]} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $port_pin_static} {
            continue
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(input|output)\d+$} [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$distance <= $port_pin_limit_um} {
                continue
            }
            set master [$inst getMaster]
            $inst setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
                [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            puts [format "eco: %s taken %.1f um to the pin of %s" [$inst getName] $distance [$bterm getName]]
        }
    }
}

set_repair_price $area_per_period
if {"electrical" in $misses} {
    repair_design
}
if {"setup" in $misses} {
    repair_timing -setup -setup_margin [expr {$setup_target + $setup_margin}]
    if {[limit_slvt_share $slvt_cap_pct]} {
        repair_timing -setup -setup_margin [expr {$setup_target + $setup_margin}] -skip_vt_swap
    }
}
set hold_cells {}
if {"hold" in $misses} {

    # HOLD
    # Each endpoint under the target gets a delay buffer ahead of its pin,
    # and another in each later round while it stays under the target and
    # margin. The tool's own hold repair also pads every end that meets the
    # margin narrowly, which took 2,854 buffers at the top for six ends.
    set late {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            error "eco: $design $scene: hold missed at the port [get_full_name $pin], which takes no delay buffer"
        }
        lappend late [get_full_name $pin]
    }
    for {set round 1} {$round <= $hold_rounds && $late ne {}} {incr round} {
        set still {}
        foreach name $late {
            set pin [get_pins $name]
            if {[get_property $pin slack_min] >= $hold_target + $hold_margin} {
                continue
            }
            set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold -net_name hold_net]
            if {![regexp {^hold[0-9]+$} [get_full_name $buffer]]} {
                error "eco: $design $scene: the delay buffer at $name is named [get_full_name $buffer]"
            }
            lappend hold_cells [get_full_name $buffer]
            lappend still $name
        }
        set late $still
    }
}

# LEGALIZATION
# Cells that the repair left as they were stay locked, so that only the new
# and resized cells move.
set state_repaired [instance_state]
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $state_before $name]
            && [lrange [dict get $state_before $name] 0 3] eq [lrange [dict get $state_repaired $name] 0 3]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        dict set changed $name 1
    }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $state_before $name] && ![dict exists $changed $name]} {
        $inst setPlacementStatus [lindex [dict get $state_before $name] 4]
    }
}
check_placement

# CAPS
set logic [stage_figures]
set hold_area [format %.2f [hold_area_pct]]
set max_hold_area [flow_env FLOW_MAX_HOLD_AREA_PCT]
set max_slvt [flow_env FLOW_MAX_SLVT_PCT]
if {$hold_area > $max_hold_area} {
    error "eco: $design $scene: hold cells $hold_area % of the cell area, over $max_hold_area %"
}
if {[dict get $logic slvt_pct] > $max_slvt} {
    error "eco: $design $scene: SLVT [dict get $logic slvt_pct] % of the cells, over $max_slvt %"
}

# WIRES OF CHANGED NETS
set state_after [instance_state]
set pins_after [net_pins]
set moved {}
dict for {name entry} $state_after {
    if {![dict exists $state_before $name] || [lrange [dict get $state_before $name] 0 3] ne [lrange $entry 0 3]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $pins_after $name]} {
        continue
    }
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach pin [dict get $pins_after $name] {
        if {[dict exists $moved [lindex $pin 0]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {[dict size $moved] == 0 && $rerouted == 0} {
    puts "eco: $design $scene: the repair changed nothing"
    finish $figures $report $started
    exit
}

# ROUTE
global_route -end_incremental
detailed_route -output_drc $out/$scene.route_drc.rpt
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement
foreach object [concat [dict values $clock_cells] [dict values $clock_nets]] {
    unset_dont_touch $object
}
drt::check_drc -output_file $out/$scene.final_drc.rpt
lassign [read_markers $out/$scene.final_drc.rpt] markers_after
if {$markers_after > 0} {
    error "eco: $design $scene: $markers_after router markers after the repair"
}

# OUTPUTS
# The sessions after this one time the new database on its own extraction.
write_layout [flow_env FLOW_ECO_NEXT]

# REPAIR FIGURES
set added 0
set resized 0
set relocated 0
dict for {name entry} $state_after {
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $state_before $name]} {
        incr added
    } elseif {[lindex [dict get $state_before $name] 0] ne [lindex $entry 0]} {
        incr resized
    } elseif {[lrange [dict get $state_before $name] 1 3] ne [lrange $entry 1 3]} {
        incr relocated
    }
}
set removed 0
dict for {name entry} $state_before {
    if {![string match FILLER_* $name] && ![dict exists $state_after $name]} {
        incr removed
    }
}
dict set figures cells_added $added
dict set figures cells_removed $removed
dict set figures cells_resized $resized
dict set figures cells_moved $relocated
dict set figures hold_cells_added [llength $hold_cells]
dict set figures nets_rerouted $rerouted
dict set figures logic_cells [dict get $logic logic_cells]
dict set figures slvt_pct [dict get $logic slvt_pct]
dict set figures hold_area_pct $hold_area
finish $figures $report $started
puts [format "eco: %s %s: repaired, %d cells added, %d resized, %d removed, %d moved, %d nets rerouted" \
          $design $scene $added $resized $removed $relocated $rerouted]
