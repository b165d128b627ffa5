source [file join [file dirname [info script]] stitch.tcl]

# CLOCK TREES
# A flop's tree is named by the first cell up its clock net that is neither
# a repeater nor a clock gate, which at the top is a test-clock mux, or else
# by the input port that drives it.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "scan: the clock pin of [[$iterm getInst] getName] has no net"
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [$port getName]
                }
            }
            error "scan: nothing drives [$net getName], the clock of [[$iterm getInst] getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[scan_is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "scan: the clock of [[$iterm getInst] getName] passes more than 64 repeaters"
}

# WALKS
# Bands across the spine (columns marching east) suit the wide stripes of its
# sparse middle, and bands along it the narrow dense stripes at the ends.
# A group takes the shorter walk, either way round, counting the wire from
# the group before it, or from the scan input pin for the first group.
proc scan_columns {cells band} {
    set west [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        set column [expr {($x - $west) / $band}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

proc scan_walk {cells band joint} {
    set best {}
    foreach walk [list [scan_serpentine $cells $band 1] [scan_columns $cells $band]] {
        foreach order [list $walk [lreverse $walk]] {
            set length [expr {[scan_link_um $order] + [um [scan_distance {*}$joint {*}[scan_center [lindex $order 0]]]]}]
            if {$best eq {} || $length < [lindex $best 1]} {
                set best [list $order $length]
            }
        }
    }
    return [lindex $best 0]
}

proc scan_distance {from_x from_y to_x to_y} {
    return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc scan_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# SLICE RING
# The slices stand in two rows about the spine. The ring runs west to east
# along the south row and back east to west along the north row, so that
# each step of it goes to a neighbour.
proc scan_slice_ring {slice_names} {
    set block [ord::get_db_block]
    set placed {}
    foreach name $slice_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            error "scan: no slice instance $name"
        }
        set box [$inst getBBox]
        lappend placed [list $inst [$box xCenter] [$box yCenter]]
    }
    if {[llength $placed] % 2} {
        error "scan: [llength $placed] slices do not fill two rows"
    }
    set half [expr {[llength $placed] / 2}]
    set by_height [lsort -integer -index 2 $placed]
    set south [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
    set north [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
    return [lmap item [concat $south $north] {lindex $item 0}]
}

# The slices in ring order from the given one, forward or backward.
proc scan_ring_from {ring first forward} {
    set index [lsearch -exact $ring $first]
    set count [llength $ring]
    set order {}
    for {set step 0} {$step < $count} {incr step} {
        set offset [expr {$forward ? $step : -$step}]
        lappend order [lindex $ring [expr {($index + $offset + $count) % $count}]]
    }
    return $order
}

proc scan_slice_pin {slice pin} {
    set iterm [$slice findITerm $pin]
    if {$iterm eq "NULL"} {
        error "scan: [$slice getName] has no pin $pin"
    }
    return $iterm
}

# The RTL ties every slice's scan inputs to the top's. Each is cut here, and
# repeaters left without a load go with it.
proc scan_cut_slice_inputs {ring input count} {
    foreach slice $ring {
        for {set chain 0} {$chain < $count} {incr chain} {
            set iterm [scan_slice_pin $slice "$input\[$chain\]"]
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL"} {
                scan_drop_unloaded $net
            }
        }
    }
}

proc scan_slice_output_net {slice pin} {
    set iterm [scan_slice_pin $slice $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        regsub -all {[^A-Za-z0-9]+} "[$slice getName]_$pin" _ name
        set net [odb::dbNet_create [ord::get_db_block] [string trimright $name _]]
        $iterm connect $net
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        error "scan: [$slice getName]/$pin already drives [$net getName]"
    }
    return $net
}

# A lockup latch starts beside its load, so that a long wire to it is the
# flop's to drive. Repair sized up latches that drove one.
proc scan_add_lockup {master name flop data_net load_x load_y} {
    set block [ord::get_db_block]
    set lockup [odb::dbInst_create $block $master $name]
    [$lockup findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$lockup findITerm D] connect $data_net
    set output [odb::dbNet_create $block ${name}_q]
    [$lockup findITerm Q] connect $output
    $lockup setLocation $load_x $load_y
    $lockup setPlacementStatus PLACED
    return $output
}

proc scan_connect_flops {order previous} {
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        scan_drop_unloaded $old_net
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    return $previous
}

proc scan_plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# SEGMENT PLAN
# Segment k is the k-th of the stripes that deal the top's scan flops from
# west to east. Its flops are walked tree by tree in the given order of
# trees, and a lockup latch follows each tree, opening on the low phase of
# the tree before it, so the flops of the next tree get half a shift cycle
# of hold. The last of these latches feeds the slice nearest to it, and the
# slices follow round the ring in the direction whose last slice lies nearer
# to the scan output. Returns, for each segment, its walks by tree, the
# trees and the slices in order.
proc scan_plan_segments {cells trees tree_order count band sync_pattern ring input output} {
    set plans {}
    set chain 0
    foreach stripe [scan_stripes $cells $count] {
        set groups [dict create]
        foreach cell $stripe {
            dict lappend groups [dict get $trees [[lindex $cell 0] getName]] $cell
        }
        set input_port [[scan_port "$input\[$chain\]"] getBBox]
        set orders {}
        set segment_trees {}
        foreach tree $tree_order {
            if {![dict exists $groups $tree]} {
                continue
            }
            if {$orders eq {}} {
                set joint [list [$input_port xCenter] [$input_port yCenter]]
            } else {
                set joint [scan_center [lindex $orders end end]]
            }
            lappend orders [scan_clear_end [scan_walk [dict get $groups $tree] $band $joint] $sync_pattern]
            lappend segment_trees $tree
        }

        lassign [scan_center [lindex $orders end end]] end_x end_y
        set first NULL
        foreach slice $ring {
            set distance [scan_distance $end_x $end_y {*}[scan_pin_center [scan_slice_pin $slice "$input\[$chain\]"]]]
            if {$first eq "NULL" || $distance < $nearest} {
                set first $slice
                set nearest $distance
            }
        }

        set port [[scan_port "$output\[$chain\]"] getBBox]
        set slice_order {}
        foreach forward {1 0} {
            set order [scan_ring_from $ring $first $forward]
            set distance [scan_distance [$port xCenter] [$port yCenter] \
                              {*}[scan_pin_center [scan_slice_pin [lindex $order end] "$output\[$chain\]"]]]
            if {$slice_order eq {} || $distance < $nearest} {
                set slice_order $order
                set nearest $distance
            }
        }
        lappend plans [list $orders $segment_trees $slice_order]
        incr chain
    }
    return $plans
}

# LAST FLOPS
# Each chain ends in the flop on the slices' tree nearest to the scan output
# of its last slice, taken from any segment and never a synchronizer's first
# stage. The path from that flop to the scan output pin is then the only long
# wire at the end of the chain.
proc scan_last_flops {cells trees slice_tree plans sync_pattern output} {
    set taken {}
    set chain 0
    foreach plan $plans {
        set pin [scan_pin_center [scan_slice_pin [lindex $plan 2 end] "$output\[$chain\]"]]
        set best NULL
        foreach cell $cells {
            set flop [lindex $cell 0]
            if {[dict get $trees [$flop getName]] ne $slice_tree || $flop in $taken
                || [regexp -- $sync_pattern [scan_plain_name $flop]]} {
                continue
            }
            set distance [scan_distance {*}$pin [lindex $cell 1] [lindex $cell 2]]
            if {$best eq "NULL" || $distance < $nearest} {
                set best $flop
                set nearest $distance
            }
        }
        if {$best eq "NULL"} {
            error "scan: no flop on the tree of $slice_tree is left to end chain $chain"
        }
        lappend taken $best
        incr chain
    }
    return $taken
}

# STITCH
# Top chain k runs from scan_in[k] through the top's segment k, then through
# chain k of every slice, and ends in a flop of the top on the slices' tree,
# which drives scan_out[k]. Every slice chain already ends in a lockup latch
# of its own, which gives the next slice, and the flop that ends the top
# chain, half a shift cycle of hold, so no latch is added between them.
#
# The last flops are taken out of the segments, which are then planned
# again, until the plan keeps its last slices and so its last flops. Each
# segment then holds the same number of flops, its last flop included.
proc scan_stitch_top {input output count lockup_cell buffer_cell band_um sync_pattern slice_names tree_order} {
    set block [ord::get_db_block]
    set lockup_master [[ord::get_db] findMaster $lockup_cell]
    if {$lockup_master eq "NULL"} {
        error "scan: no cell $lockup_cell"
    }
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]

    # TREES
    set ring [scan_slice_ring $slice_names]
    set slice_tree [scan_clock_root [scan_slice_pin [lindex $ring 0] core_clk]]
    foreach slice $ring {
        set tree [scan_clock_root [scan_slice_pin $slice core_clk]]
        if {$tree ne $slice_tree} {
            error "scan: [$slice getName] is clocked from $tree, [[lindex $ring 0] getName] from $slice_tree"
        }
    }
    if {$slice_tree ni $tree_order} {
        error "scan: the tree of the slices, $slice_tree, is not in the order of trees"
    }
    scan_cut_slice_inputs $ring $input $count

    set cells [scan_cells]
    if {[llength $cells] < 3 * $count} {
        error "scan: [llength $cells] scan flops for $count chains"
    }
    set trees [dict create]
    set tree_counts [dict create]
    foreach cell $cells {
        set tree [scan_clock_root [[lindex $cell 0] findITerm CLK]]
        if {$tree ni $tree_order} {
            error "scan: [[lindex $cell 0] getName] is clocked from $tree, which is not in the order of trees"
        }
        dict set trees [[lindex $cell 0] getName] $tree
        dict incr tree_counts $tree
    }
    dict for {tree flops} $tree_counts {
        puts "scan: $flops top flops on the tree of $tree"
    }

    # PLAN
    set last_flops {}
    set settled 0
    for {set pass 0} {$pass < 4 && !$settled} {incr pass} {
        set segment_cells {}
        foreach cell $cells {
            if {[lindex $cell 0] ni $last_flops} {
                lappend segment_cells $cell
            }
        }
        set plans [scan_plan_segments $segment_cells $trees $tree_order $count $band $sync_pattern $ring $input $output]
        set chosen [scan_last_flops $cells $trees $slice_tree $plans $sync_pattern $output]
        set settled [expr {$chosen eq $last_flops}]
        set last_flops $chosen
    }
    if {!$settled} {
        error "scan: the last flops of the chains do not settle in $pass passes"
    }

    # CONNECT
    set chain 0
    foreach plan $plans last_flop $last_flops {
        lassign $plan orders segment_trees slice_order
        set previous [scan_input_net "$input\[$chain\]"]
        set lockups 0
        set segment {}
        foreach order $orders next [concat [lrange $orders 1 end] [list {}]] {
            set previous [scan_connect_flops $order $previous]
            if {$next eq {}} {
                set load [scan_pin_center [scan_slice_pin [lindex $slice_order 0] "$input\[$chain\]"]]
            } else {
                set load [scan_center [lindex $next 0]]
            }
            set previous [scan_add_lockup $lockup_master scan_lockup_${chain}_$lockups [lindex $order end] \
                              $previous {*}$load]
            incr lockups
            lappend segment {*}$order
        }
        foreach slice $slice_order {
            [scan_slice_pin $slice "$input\[$chain\]"] connect $previous
            set previous [scan_slice_output_net $slice "$output\[$chain\]"]
        }
        set previous [scan_connect_flops [list $last_flop] $previous]
        scan_drive_output "$output\[$chain\]" $previous
        scan_buffer_input "$input\[$chain\]" $buffer_cell $chain

        set sizes [lmap tree $segment_trees order $orders {format "%s %d" $tree [llength $order]}]
        puts [format "scan: top chain %d, segment of %d flops (%s and the last), %d lockups, slices %s, ends in %s, %.0f um of links" \
                  $chain [expr {[llength $segment] + 1}] [join $sizes ", "] $lockups \
                  [join [lmap slice $slice_order {$slice getName}] " "] [scan_plain_name $last_flop] \
                  [scan_link_um $segment]]
        incr chain
    }
    puts "scan: plan settled in $pass passes"
    return $chain
}
