# SPARE CELLS
# Clusters of unused gates for metal-only fixes. Every spare is named
# spare_cNN_*. Its inputs are tied low by the cluster's own tie cell
# (spare_cNN_tielo, on the net spare_cNN_tie) and its outputs stay open.
# The gates and the tie nets are held from the moment they exist; the flops
# are held only once the clock tree is built, since the tree builder stops
# on a held flop.
set spare_cluster_cells {
    inv_0 INVx2_ASAP7_75t_R
    inv_1 INVx2_ASAP7_75t_R
    buf_0 BUFx2_ASAP7_75t_R
    buf_1 BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    oa21 OA21x2_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    dff DFFHQNx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}

proc spare_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# SITE GRID
# The standard-cell area is sampled in square bins. A bin counts when its
# centre lies on a row and outside every macro, every excluded region and
# the given distance around each excluded instance.
proc grown_box {box margin} {
    return [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
                [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc spare_bins {bin exclude_regions {exclude_insts {}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set columns [expr {int(ceil([um [$core dx]] / $bin))}]
    set lines [expr {int(ceil([um [$core dy]] / $bin))}]

    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend keepouts [grown_box [$inst getBBox] 1.0]
        }
    }
    foreach region [$block getRegions] {
        foreach pattern $exclude_regions {
            if {[string match $pattern [$region getName]]} {
                foreach box [$region getBoundaries] {
                    lappend keepouts [grown_box $box 2.0]
                }
            }
        }
    }
    foreach {name distance} $exclude_insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spares: no instance $name to keep spares away from"
        }
        lappend keepouts [grown_box [$inst getBBox] $distance]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    set bins {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set x [expr {$x0 + ($column + 0.5) * $bin}]
            set y [expr {$y0 + ($line + 0.5) * $bin}]
            if {[inside_any $x $y $rows] && ![inside_any $x $y $keepouts]} {
                dict set bins "$column,$line" [list $x $y 0]
            }
        }
    }

    foreach inst [logic_insts] {
        set box [$inst getBBox]
        set column [expr {int(([um [$box xCenter]] - $x0) / $bin)}]
        set line [expr {int(([um [$box yCenter]] - $y0) / $bin)}]
        if {[dict exists $bins "$column,$line"]} {
            lassign [dict get $bins "$column,$line"] x y cells
            dict set bins "$column,$line" [list $x $y [expr {$cells + 1}]]
        }
    }
    return $bins
}

proc spare_neighbours {bins bin radius} {
    set reach [expr {int(ceil($radius / $bin))}]
    set neighbours [dict create]
    dict for {key value} $bins {
        lassign [split $key ,] column line
        lassign $value x y
        set near {}
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                set other "[expr {$column + $dx}],[expr {$line + $dy}]"
                if {![dict exists $bins $other]} {
                    continue
                }
                lassign [dict get $bins $other] ox oy
                if {hypot($ox - $x, $oy - $y) <= $radius} {
                    lappend near $other
                }
            }
        }
        dict set neighbours $key $near
    }
    return $neighbours
}

# CLUSTER SITES
# First every bin is brought within reach of a site: each new site is the
# bin that brings the most uncovered bins within reach, the denser first on
# a tie. The rest of the budget then follows the logic: each further site
# is the bin with the most cells around it for each site already near, so
# that the spares thicken where the logic is dense.
proc spare_sites {count reach bin exclude_regions {exclude_insts {}}} {
    set bins [spare_bins $bin $exclude_regions $exclude_insts]
    if {[dict size $bins] == 0} {
        error "spares: no standard-cell area to place spares in"
    }
    set cover [spare_neighbours $bins $bin $reach]
    set serve_radius [expr {$reach / 2.0}]
    set serve [spare_neighbours $bins $bin $serve_radius]

    set density [dict create]
    dict for {key near} $serve {
        set cells 0
        foreach other $near {
            incr cells [lindex [dict get $bins $other] 2]
        }
        dict set density $key $cells
    }

    set uncovered [dict create]
    foreach key [dict keys $bins] {
        dict set uncovered $key 1
    }
    set sites {}
    while {[dict size $uncovered] > 0} {
        set best {}
        set best_gain -1
        set best_density -1
        dict for {key near} $cover {
            set gain 0
            foreach other $near {
                if {[dict exists $uncovered $other]} {
                    incr gain
                }
            }
            set cells [dict get $density $key]
            if {$gain > $best_gain || ($gain == $best_gain && $cells > $best_density)} {
                set best $key
                set best_gain $gain
                set best_density $cells
            }
        }
        lappend sites $best
        foreach other [dict get $cover $best] {
            dict unset uncovered $other
        }
    }
    set covering [llength $sites]

    set near_sites [dict create]
    foreach key [dict keys $bins] {
        dict set near_sites $key 0
    }
    foreach site $sites {
        foreach other [dict get $serve $site] {
            dict incr near_sites $other
        }
    }
    while {[llength $sites] < $count} {
        set best {}
        set best_score -1.0
        dict for {key near} $serve {
            if {$key in $sites} {
                continue
            }
            set score 0.0
            foreach other $near {
                set score [expr {$score + [lindex [dict get $bins $other] 2] / (1.0 + [dict get $near_sites $other])}]
            }
            if {$score > $best_score} {
                set best $key
                set best_score $score
            }
        }
        lappend sites $best
        foreach other [dict get $serve $best] {
            dict incr near_sites $other
        }
    }

    set places {}
    foreach site $sites {
        lassign [dict get $bins $site] x y
        lappend places [list $x $y]
    }
    puts [format "spares: %d sites, %d of them to bring every bin within %.1f um" \
              [llength $places] $covering $reach]
    return $places
}

# INSERTION
# A cluster's cells go in two rows from its site; the legalizer then packs
# them among the logic.
proc insert_spares {places} {
    global spare_cluster_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [lsort -real -index 0 [lmap row [$block getRows] {
        list [um [[$row getBBox] yMin]] [$row getOrient] [um [[$row getBBox] xMin]] [um [[$row getBBox] xMax]]
    }]]
    set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]
    set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

    set cluster 0
    foreach place $places {
        lassign $place x y
        set name [format spare_c%02d $cluster]
        set net [odb::dbNet_create $block ${name}_tie]
        $net setSigType SIGNAL

        set first_row {}
        set best 1e30
        foreach row $rows {
            set distance [expr {abs([lindex $row 0] - ($y - $row_height))}]
            if {$distance < $best} {
                set best $distance
                set first_row $row
            }
        }
        set cursor [expr {$x - 3.0}]
        set line 0
        foreach {kind master_name} $spare_cluster_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            set row_y [expr {[lindex $first_row 0] + $line * $row_height}]
            set orient [lindex $first_row 1]
            foreach row $rows {
                if {abs([lindex $row 0] - $row_y) < 0.001} {
                    set orient [lindex $row 1]
                }
            }
            set snapped [expr {round($cursor / $site_width) * $site_width}]
            $inst setOrient $orient
            $inst setLocation [ord::microns_to_dbu $snapped] [ord::microns_to_dbu $row_y]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [um [$master getWidth]] + $site_width}]
            if {$cursor > $x + 3.0 && $line == 0} {
                set cursor [expr {$x - 3.0}]
                set line 1
            }

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$kind eq "tielo"} {
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        $iterm connect $net
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
        }
        $net setDoNotTouch 1
        incr cluster
    }
    puts [format "spares: %d clusters of %d cells" $cluster [expr {[llength $spare_cluster_cells] / 2}]]
}

proc hold_spare_flops {} {
    set held 0
    foreach inst [spare_insts] {
        if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    return $held
}

# REACH
# The farthest that any bin of the standard-cell area lies from a spare
# cell, after legalization.
proc spare_reach {bin exclude_regions {exclude_insts {}}} {
    set bins [spare_bins $bin $exclude_regions $exclude_insts]
    set spots {}
    foreach inst [spare_insts] {
        set box [$inst getBBox]
        lappend spots [list [um [$box xCenter]] [um [$box yCenter]]]
    }
    if {$spots eq {}} {
        error "spares: no spare cell in the design"
    }
    set worst 0.0
    dict for {key value} $bins {
        lassign $value x y
        set nearest 1e30
        foreach spot $spots {
            set distance [expr {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
        }
    }
    return $worst
}
