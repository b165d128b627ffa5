# SCAN TWINS
# SDFHxN has QN alone, like DFFHQNxN, so D, CLK and QN keep their nets.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc scan_master {master_name} {
    set master [[ord::get_db] findMaster [scan_twin $master_name]]
    if {$master eq "NULL"} {
        error "scan: no scan twin of $master_name"
    }
    return $master
}

# Cell area once every flop is swapped, which sizes the floorplan.
proc scan_swap_area_um2 {} {
    set area 0.0
    foreach inst [logic_insts] {
        set master [$inst getMaster]
        if {[scan_twin [$master getName]] ne ""} {
            set master [scan_master [$master getName]]
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# The pattern of unscanned that an instance matches, if any.
proc scan_unscanned_pattern {inst unscanned} {
    # Layout names escape brackets with a backslash.
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $unscanned {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    return ""
}

# SWAP
# Flops that match a pattern of unscanned keep their master, and a pattern
# that matches no flop is an error.
proc scan_swap_flops {scan_enable_port {unscanned {}}} {
    set block [ord::get_db_block]
    set port [$block findBTerm $scan_enable_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan: no net on port $scan_enable_port"
    }
    set enable_net [$port getNet]

    set swapped 0
    set spares 0
    set kept [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[scan_twin $name] eq ""} {
            continue
        }
        if {[is_spare_inst $inst]} {
            incr spares
            continue
        }
        set pattern [scan_unscanned_pattern $inst $unscanned]
        if {$pattern ne ""} {
            dict incr kept $pattern
            continue
        }
        set master [scan_master $name]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        if {![dict exists $nets QN]} {
            error "scan: [$inst getName] has no net on QN"
        }

        set name [$inst getName]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net

        # Until the chains are stitched after global placement, SI reads the
        # flop's own QN, which keeps the input driven and adds no long wire.
        [$flop findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
    foreach pattern $unscanned {
        if {![dict exists $kept $pattern]} {
            error "scan: no flop matches the unscanned pattern $pattern"
        }
        puts "scan: [dict get $kept $pattern] flops of $pattern left unscanned"
    }
    if {$spares} {
        puts "scan: $spares spare flops left unscanned"
    }
    return $swapped
}
