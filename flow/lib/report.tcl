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

# Taps, fill and other physical-only cells do not count toward the share of
# a threshold voltage.
proc logic_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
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
    return $figures
}
