# SPINE GUIDES
# Regions in this placer are closed to every cell outside them, buffers and
# clock tree included, and a unit whose registers alone are fenced piles them
# against the fence. So the spine's units are guided instead: the floorplan
# places the ingress flops and the centre's registers where the architecture
# puts them, and placement holds them there through global placement.
proc unit_insts {patterns} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match "$pattern.*" $name]} {
                lappend insts $inst
                break
            }
        }
    }
    if {$insts eq {}} {
        error "guides: no instance matches $patterns"
    }
    return $insts
}

# Cells go into free sites of the rows inside a box, left to right and row
# by row from the bottom, at a pitch of their width times the spread. Sites
# that a placed cell (tap, endcap or an earlier call's) holds are skipped.
proc row_spans {} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend spans [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
    return $spans
}

proc place_in_rows {insts box spread} {
    lassign $box x0 y0 x1 y1
    set spans [row_spans]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box yMin]] >= $y0 - 1e-6 && [um [$row_box yMax]] <= $y1 + 1e-6} {
            lappend rows [list [um [$row_box yMin]] $row]
        }
    }
    if {$rows eq {}} {
        error [format "guides: no row inside y %.3f to %.3f" $y0 $y1]
    }
    set site [um [[[lindex $rows 0 1] getSite] getWidth]]

    set queue $insts
    foreach entry [lsort -real -index 0 $rows] {
        set row [lindex $entry 1]
        set row_box [$row getBBox]
        set row_x [um [$row_box xMin]]
        set busy {}
        if {[dict exists $spans [$row_box yMin]]} {
            set busy [dict get $spans [$row_box yMin]]
        }
        set x [expr {ceil(max(0.0, $x0 - $row_x) / $site - 1e-6) * $site + $row_x}]
        while {[llength $queue]} {
            set inst [lindex $queue 0]
            set width [um [[$inst getMaster] getWidth]]
            if {$x + $width > $x1 + 1e-6} {
                break
            }
            set clash 0
            foreach span $busy {
                lassign $span busy_x0 busy_x1
                if {$x < $busy_x1 - 1e-6 && $busy_x0 < $x + $width - 1e-6} {
                    set clash 1
                    set x [expr {ceil(($busy_x1 - $row_x) / $site - 1e-6) * $site + $row_x}]
                    break
                }
            }
            if {$clash} {
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation [ord::microns_to_dbu $x] [$row_box yMin]
            $inst setPlacementStatus FIRM
            lappend busy [list $x [expr {$x + $width}]]
            set queue [lrange $queue 1 end]
            set x [expr {$x + ceil($width * $spread / $site - 1e-6) * $site}]
        }
    }
    if {[llength $queue]} {
        error [format "guides: %d cells left over in the box %s" [llength $queue] $box]
    }
}

# INGRESS
# Each cell's register slice stands in the band of its own RE pins, bit by
# bit from south to north as the pins are, the output flop of a bit beside
# its skid flop. So every bus leaves the ingress as a flat ribbon at the
# height of its pins. The flops are held there through global placement and
# may move a little in legalization after repair.
set ingress_spread 2.8          ;# flop pitch over flop width, some 35% full
set ingress_width 0.0
for {set cell 0} {$cell < 8} {incr cell} {
    lassign [dict get $re_bands $cell] band_low band_high
    set bits {}
    foreach inst [unit_insts u_re_slice$cell] {
        if {[regexp {\.(out|skid)_data\\?\[([0-9]+)\\?\]} [$inst getName] -> kind bit]} {
            lappend bits [list $bit [expr {$kind eq "out" ? 0 : 1}] $inst]
        }
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $bits]] {lindex $entry 2}]
    set band_rows [expr {int(($band_high - $band_low) / $row_height + 1e-6)}]
    set per_row [expr {int(ceil([llength $flops] / double($band_rows)))}]
    set row_width 0.0
    foreach inst [lrange $flops 0 [expr {$per_row - 1}]] {
        set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]] * $ingress_spread}]
    }
    set ingress_x1 [expr {$x_grid + $row_width + 4.0}]
    place_in_rows $flops [list $x_grid $band_low $ingress_x1 $band_high] $ingress_spread
    set ingress_width [expr {max($ingress_width, $ingress_x1)}]
    puts [format "guides: ingress of cell %d, %d flops in %d rows, x up to %.1f" \
              $cell [llength $flops] $band_rows $ingress_x1]
}

# SPINE CENTRE
# The test-clock muxes and the divider sit at the spine centre, where the
# trunk from the clock pin arrives. The registers of the reset synchronizers
# and the TAP stand around them, below the test pins.
set root_y [expr {($rows_low + $rows_high) / 2.0}]
set root_insts [unit_insts {u_core_clk_mux u_cfg_div u_cfg_clk_mux}]
place_in_rows $root_insts [list [expr {$middle_x - 4.0}] [expr {$root_y - 2 * $row_height}] \
                              [expr {$middle_x + 4.0}] [expr {$root_y + 2 * $row_height}]] 1.5

set centre_spread 3.0
set centre_half 12.0
set centre_insts {}
set centre_width 0.0
foreach inst [unit_insts {u_reset u_tap}] {
    if {[[$inst getMaster] isSequential]} {
        lappend centre_insts $inst
        set centre_width [expr {$centre_width + [um [[$inst getMaster] getWidth]] * $centre_spread}]
    }
}
set centre_rows [expr {ceil($centre_width / (2 * $centre_half - 2.0)) + 2}]
set centre_low [expr {$root_y - ceil($centre_rows / 2.0) * $row_height}]
place_in_rows $centre_insts [list [expr {$middle_x - $centre_half}] $centre_low \
                                [expr {$middle_x + $centre_half}] \
                                [expr {$centre_low + (2 * ceil($centre_rows / 2.0) + 1) * $row_height}]] \
    $centre_spread

set spans [dict create ingress [list 0.0 $ingress_width] \
               centre [list [expr {$middle_x - $centre_half}] [expr {$middle_x + $centre_half}]]]
