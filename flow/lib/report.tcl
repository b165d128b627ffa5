# FIGURES
proc json_value {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc write_figures {path figures} {
    set lines {}
    foreach key [lsort [dict keys $figures]] {
        lappend lines "  \"$key\": [json_value [dict get $figures $key]]"
    }
    set out [open $path w]
    puts $out "\{\n[join $lines ",\n"]\n\}"
    close $out
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# SPARE CELLS
# A spare counts apart from the logic only while it is unused: its name
# starts with spare_ at the top of the level, every signal input sits on a
# net that a spare tie cell drives, and its outputs are open (a tie's feed
# spares alone). A spare_ cell that fails any of these counts as logic, so
# a spare that lost its tie or was wired in by a metal fix is never hidden.
proc is_spare_name {name} {
    return [regexp {^spare_[^./]*$} [string map {\\ {}} $name]]
}

proc is_spare_tie_net {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
        return 0
    }
    set tie [lindex $drivers 0]
    return [expr {[is_spare_name [$tie getName]] && [string match TIELO* [[$tie getMaster] getName]]}]
}

proc is_spare_inst {inst} {
    set name [$inst getName]
    if {![is_spare_name $name]} {
        return 0
    }
    set tie [string match TIELO* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || ![is_spare_tie_net $net]} {
                return 0
            }
            continue
        }
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] != 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] eq $name} {
                continue
            }
            if {!$tie || ![is_spare_name [[$other getInst] getName]] || [$other isOutputSignal]} {
                return 0
            }
        }
    }
    return 1
}

proc unused_spare_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare_inst $inst]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Spares in use or untied are named here, since they count as logic.
proc spare_figures {} {
    set spares [unused_spare_insts]
    set flops 0
    foreach inst $spares {
        if {[[$inst getMaster] isSequential]} {
            incr flops
        }
    }
    set counted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare_name [$inst getName]] && ![is_spare_inst $inst]} {
            if {$counted < 5} {
                puts "spares: [$inst getName] is not an unused tied spare and counts as logic"
            }
            incr counted
        }
    }
    return [dict create \
        spare_cells [llength $spares] \
        spare_flops $flops \
        spare_area_um2 [format %.1f [cell_area_um2 $spares]] \
        spare_named_logic_cells $counted]
}

# Taps, fill and other physical-only cells do not count toward the share of
# a threshold voltage, and neither do unused spares.
proc logic_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[is_spare_inst $inst]} {
            continue
        }
        lappend insts $inst
    }
    return $insts
}

proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [logic_insts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            error "flow: no threshold voltage in cell name $name"
        }
        dict incr counts $vt
    }
    return $counts
}

proc cell_area_um2 {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc macro_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    return $insts
}

# TIMING
proc report_stage_timing {reports stage} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
        -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/$stage.electrical.rpt
    report_design_area > $reports/$stage.area.rpt
    report_cell_usage -verbose > $reports/$stage.cells.rpt
}

proc stage_figures {} {
    set logic [logic_insts]
    set vts [vt_counts]
    set count [llength $logic]
    set figures [dict create \
        logic_cells $count \
        logic_area_um2 [format %.1f [cell_area_um2 $logic]] \
        macro_area_um2 [format %.1f [cell_area_um2 [macro_insts]]] \
        slvt_cells [dict get $vts SL] \
        lvt_cells [dict get $vts L] \
        rvt_cells [dict get $vts R] \
        slvt_pct [format %.2f [expr {$count ? 100.0 * [dict get $vts SL] / $count : 0}]] \
        setup_wns_ps [format %.1f [worst_slack -max]] \
        setup_tns_ps [format %.1f [total_negative_slack -max]] \
        hold_wns_ps [format %.1f [worst_slack -min]]]
    return [dict merge $figures [spare_figures]]
}
