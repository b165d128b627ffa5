# THRESHOLD VOLTAGE SHARE
# Setup repair reaches for SLVT freely. Where its share of the logic cells
# passes the cap, the SLVT cells with the most setup slack go back to their
# LVT twins, which have the same footprint and pins.
proc cell_setup_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc limit_slvt_share {cap_pct} {
    set total [llength [logic_insts]]
    set limit [expr {int(floor($cap_pct / 100.0 * $total))}]
    set candidates {}
    set block [ord::get_db_block]
    foreach cell [get_cells *] {
        set ref [get_property $cell ref_name]
        if {[string match *_ASAP7_75t_SL $ref]} {
            # Unused spares are held and stay out of the count above.
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [is_spare_inst $inst]} {
                continue
            }
            lappend candidates [list [cell_setup_slack $cell] $cell [string range $ref 0 end-2]L]
        }
    }
    set excess [expr {[llength $candidates] - $limit}]
    puts [format "vt: %d SLVT cells of %d, cap %d" [llength $candidates] $total $limit]
    if {$excess <= 0} {
        return 0
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]] {
        lassign $candidate slack cell twin
        if {![replace_cell $cell $twin]} {
            error "vt: cannot make [get_full_name $cell] a $twin"
        }
    }
    puts "vt: $excess SLVT cells back to LVT"
    return $excess
}
