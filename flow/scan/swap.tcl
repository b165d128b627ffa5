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

# SWAP
proc scan_swap_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set port [$block findBTerm $scan_enable_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan: no net on port $scan_enable_port"
    }
    set enable_net [$port getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[scan_twin $name] eq ""} {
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
    return $swapped
}
