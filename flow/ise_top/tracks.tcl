source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_top_views ss
read_db [flow_file [flow_env FLOW_PLACE_DB]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set max_track_use 0.90          ;# needed over free tracks at any cut

# SPINE
# The spine runs between the port edges of the two slice rows. Horizontal
# wires can cross a column only there, on M4 and M6, since the slices block
# M1 to M6 and M7 runs vertically.
set south {}
set north {}
foreach name $slice_names {
    set box [[$block findInst $name] getBBox]
    set entry [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    if {[lsearch $slice_names $name] < 4} {
        lappend south $entry
    } else {
        lappend north $entry
    }
}
set spine_low [tcl::mathfunc::max {*}[lmap entry $south {lindex $entry 3}]]
set spine_high [tcl::mathfunc::min {*}[lmap entry $north {lindex $entry 2}]]

# CUTS
# One cut at the east end of the ingress flops, and one at each west and
# east edge of a slice column.
set ingress_end 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_re_slice[0-7]\.(out|skid)_data} [$inst getName]]} {
        set ingress_end [expr {max($ingress_end, [um [[$inst getBBox] xMax]])}]
    }
}
if {$ingress_end == 0.0} {
    error "tracks: no ingress register found"
}
set cuts [list [format %.3f [expr {$ingress_end + 0.5}]]]
foreach entry $south {
    lappend cuts [lindex $entry 0] [lindex $entry 1]
}
set cuts [lsort -real $cuts]

# FREE TRACKS
# A track is lost at a cut where a supply shape of its layer, or a via's
# metal there, crosses the cut within half a wire and one spacing of it.
proc supply_shapes {layer} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set parts [$box getViaBoxes]
                } else {
                    set parts [list $box]
                }
                foreach part $parts {
                    if {[$part getTechLayer] eq $layer} {
                        lappend shapes [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                    }
                }
            }
        }
    }
    return $shapes
}

set free {}
set raw {}
foreach layer_name $spine_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "tracks: no track grid on $layer_name"
    }
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set shapes [supply_shapes $layer]
    set inside {}
    foreach y [$grid getGridY] {
        if {$y > [ord::microns_to_dbu $spine_low] && $y < [ord::microns_to_dbu $spine_high]} {
            lappend inside $y
        }
    }
    foreach cut $cuts {
        set x [ord::microns_to_dbu $cut]
        set crossing {}
        foreach shape $shapes {
            lassign $shape x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1} {
                lappend crossing [list [expr {$y0 - $keep}] [expr {$y1 + $keep}]]
            }
        }
        set count 0
        foreach y $inside {
            set blocked 0
            foreach span $crossing {
                if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                    set blocked 1
                    break
                }
            }
            incr count [expr {!$blocked}]
        }
        dict incr free $cut $count
        dict incr raw $cut [llength $inside]
    }
}

# NEEDED WIRES
# A signal net crosses a cut when its pins lie on both sides of it. RE wires
# are the nets from a slice's re_ pins back through the repeaters that
# placement put on them.
set re_nets {}
foreach name $slice_names {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match re_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $re_nets [$net getName]]} {
            dict set re_nets [$net getName] 1
            set next "NULL"
            foreach driver [$net getITerms] {
                set master [[$driver getInst] getMaster]
                if {[$driver isOutputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
                    foreach input [[$driver getInst] getITerms] {
                        if {[$input isInputSignal]} {
                            set next [$input getNet]
                        }
                    }
                }
            }
            set net $next
        }
    }
}

set needed {}
set re_wires {}
foreach cut $cuts {
    dict set needed $cut 0
    dict set re_wires $cut 0
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set is_re [dict exists $re_nets [$net getName]]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set x [[[$iterm getInst] getBBox] xCenter]
        }
        lappend xs [um $x]
    }
    foreach bterm [$net getBTerms] {
        lappend xs [um [[$bterm getBBox] xCenter]]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach cut $cuts {
        if {$low < $cut && $high > $cut} {
            dict incr needed $cut
            if {$is_re} {
                dict incr re_wires $cut
            }
        }
    }
}

# REPORT
set lines [list [format "%-10s %8s %8s %8s %8s %7s" cut_x_um needed re_wires tracks free use_pct]]
set figures [dict create spine_low_um $spine_low spine_high_um $spine_high \
                 spine_height_um [format %.3f [expr {$spine_high - $spine_low}]] max_track_use $max_track_use]
set worst 0.0
set index 0
foreach cut $cuts {
    set use [expr {double([dict get $needed $cut]) / [dict get $free $cut]}]
    set worst [expr {max($worst, $use)}]
    lappend lines [format "%-10.3f %8d %8d %8d %8d %7.1f" $cut [dict get $needed $cut] \
                       [dict get $re_wires $cut] [dict get $raw $cut] [dict get $free $cut] [expr {100 * $use}]]
    foreach {key value} [list needed [dict get $needed $cut] re_wires [dict get $re_wires $cut] \
                             tracks [dict get $raw $cut] free_tracks [dict get $free $cut]] {
        dict set figures cut${index}_$key $value
    }
    dict set figures cut${index}_x_um [format %.3f $cut]
    dict set figures cut${index}_use_pct [format %.1f [expr {100 * $use}]]
    incr index
}
dict set figures worst_use_pct [format %.1f [expr {100 * $worst}]]
set report [open $out/spine_tracks.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
write_figures $out/spine_tracks.json $figures
if {$worst > $max_track_use} {
    error [format "tracks: a spine cut needs %.0f%% of its free tracks, over %.0f%%" \
               [expr {100 * $worst}] [expr {100 * $max_track_use}]]
}
