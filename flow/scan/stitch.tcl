# REPEATERS
# Placement may have buffered a flop's QN net, with buffers or inverter
# pairs, before the chains are stitched. A scan input is traced back through
# them to its source.
proc scan_is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns the source pin and the number of inverters on the way.
proc scan_net_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]]} {
            return [list $driver $inversions]
        }
        if {[regexp {^(INV|CKINVDC)} [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list NULL $inversions]
}

# Repeaters that served only the scan input they fed go with it.
proc scan_drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]]} {
            return
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# SCAN CELLS
# Scan flops are the cells with a scan input. ASAP7's have QN alone, so every
# flop passes on the complement of its scan input and a chain inverts at each
# stage. Until this step each SI reads its own QN, as the swap left it.
proc scan_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] eq "NULL"} {
            continue
        }
        if {[$master findMTerm QN] eq "NULL"} {
            error "scan: [$inst getName] has no QN"
        }
        lassign [scan_net_source [[$inst findITerm SI] getNet]] source inversions
        if {$source ne [$inst findITerm QN] || $inversions % 2} {
            set from [expr {$source eq "NULL" ? "nothing" : "[[$source getInst] getName] ([[[$source getInst] getMaster] getName])"}]
            error "scan: the scan input of [$inst getName] comes from $from, not from its own QN"
        }
        set box [$inst getBBox]
        lappend cells [list $inst [$box xCenter] [$box yCenter]]
    }
    return $cells
}

# STRIPES
# Flops are dealt from west to east into one stripe a chain, with counts that
# differ by one at most. Every stripe reaches the port edge at the north.
proc scan_stripes {cells count} {
    set sorted [lsort -integer -index 1 $cells]
    set total [llength $sorted]
    set stripes {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count)}]
        lappend stripes [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $stripes
}

# SERPENTINE
# Cells are taken in bands of the given height, from the north or from the
# south, and each band is walked the other way from the one before.
proc scan_serpentine {cells band from_north} {
    set ys [lmap cell $cells {lindex $cell 2}]
    set north [tcl::mathfunc::max {*}$ys]
    set south [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        if {$from_north} {
            set row [expr {($north - $y) / $band}]
        } else {
            set row [expr {($y - $south) / $band}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

# A chain runs down the west half of its stripe and back up the east half, so
# that both of its ends lie near the ports.
proc scan_order {stripe band} {
    set half [expr {([llength $stripe] + 1) / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order [scan_serpentine $west $band 1]
    if {[llength $east] > 0} {
        lappend order {*}[scan_serpentine $east $band 0]
    }
    return $order
}

# The last flop of a chain feeds its lockup latch, which a synchronizer's
# first stage must not do, so such a flop changes places with the nearest
# flop before it that is free to end the chain.
proc scan_clear_end {order pattern} {
    set last [expr {[llength $order] - 1}]
    set index $last
    # Layout names escape brackets with a backslash.
    while {$index >= 0 && [regexp -- $pattern [string map {\\ {}} [[lindex $order $index] getName]]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan: every flop of a chain is a synchronizer's first stage"
    }
    if {$index != $last} {
        set moved [lindex $order $index]
        lset order $index [lindex $order $last]
        lset order $last $moved
    }
    return $order
}

# PORTS
proc scan_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    return $port
}

proc scan_input_net {name} {
    set port [scan_port $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# The flow's port buffers came before the chains, when the scan inputs had
# no load, so each gets its buffer here, at its pin.
proc scan_buffer_input {name buffer_cell chain} {
    set port [scan_port $name]
    set box [$port getBBox]
    return [insert_buffer -buffer_cell $buffer_cell -net [[$port getNet] getName] \
                -location [list [um [$box xCenter]] [um [$box yCenter]]] \
                -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain]
}

# The RTL ties the scan outputs low. Where the flow has put a buffer on the
# port, the chain takes over its input, else the port itself.
proc scan_drive_output {name net} {
    set port [scan_port $name]
    set port_net [$port getNet]
    set driver NULL
    if {$port_net ne "NULL" && [scan_driver $port_net] ne "NULL"} {
        set driver [[scan_driver $port_net] getInst]
    }
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    if {$driver ne "NULL" && ![regexp {^TIE} [[$driver getMaster] getName]]} {
        error "scan: $name is driven by [$driver getName], neither a buffer nor a tie"
    }
    $port disconnect
    $port connect $net
    if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
}

proc scan_link_um {order} {
    set length 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set from [[lindex $order [expr {$index - 1}]] getBBox]
        set to [[lindex $order $index] getBBox]
        incr length [expr {abs([$to xCenter] - [$from xCenter]) + abs([$to yCenter] - [$from yCenter])}]
    }
    return [um $length]
}

# STITCH
# Chain k runs from scan_in[k] through its flops, from each QN to the next SI,
# into its lockup latch and out on scan_out[k]. The latch opens on the low
# phase of the last flop's own clock, so the next chain, on another tree,
# gets half a shift cycle of hold. The clock gates branch from the slice's
# one tree, which is balanced as a whole, so a chain that passes from a gated
# flop to a free one needs no latch there.
proc scan_stitch_chains {input output count lockup_cell buffer_cell band_um sync_pattern} {
    set block [ord::get_db_block]
    set lockup_master [[ord::get_db] findMaster $lockup_cell]
    if {$lockup_master eq "NULL"} {
        error "scan: no cell $lockup_cell"
    }
    set cells [scan_cells]
    if {[llength $cells] < $count} {
        error "scan: [llength $cells] scan flops for $count chains"
    }
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]

    set chain 0
    foreach stripe [scan_stripes $cells $count] {
        set order [scan_clear_end [scan_order $stripe $band] $sync_pattern]

        set previous [scan_input_net "$input\[$chain\]"]
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            set old_net [$scan_input getNet]
            $scan_input disconnect
            scan_drop_unloaded $old_net
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        set last [lindex $order end]
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set lockup_output [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$lockup findITerm Q] connect $lockup_output
        $lockup setLocation {*}[$last getLocation]
        $lockup setPlacementStatus PLACED
        scan_drive_output "$output\[$chain\]" $lockup_output
        scan_buffer_input "$input\[$chain\]" $buffer_cell $chain

        puts [format "scan: chain %d, %d flops from %s to %s, %.0f um of links" $chain [llength $order] \
                  [[lindex $order 0] getName] [$last getName] [scan_link_um $order]]
        incr chain
    }
    return $chain
}
