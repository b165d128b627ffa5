source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_top_views ss
read_db [flow_file [flow_env FLOW_FLOORPLAN_DB]]
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# OUTLINE
# Strap offsets place a strap's centre line, counted from the core's corner.
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set rows_low $die_height
set rows_high 0.0
set channel_x0 $die_width
set channel_x1 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] > $die_width / 2} {
        set rows_low [expr {min($rows_low, [um [$box yMin]])}]
        set rows_high [expr {max($rows_high, [um [$box yMax]])}]
    } else {
        set channel_x0 [expr {min($channel_x0, [um [$box xMin]])}]
        set channel_x1 [expr {max($channel_x1, [um [$box xMax]])}]
    }
}
if {$channel_x1 <= $channel_x0} {
    error "pdn: no rows in the central channel"
}

# BUMP LATTICES
# VDD bumps stand at (x0 + 50 i, y0 + 50 j) and VSS bumps 25 um further in
# both directions. The two lattices together are centred on the die.
set bump_pitch 50.0
set bump_pad 16.0
set half_pitch [expr {$bump_pitch / 2}]
set bump_columns [expr {int(($die_width - $bump_pad) / $half_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $half_pitch) + 1}]
set bump_x0 [format %.3f [expr {($die_width - ($bump_columns - 1) * $half_pitch) / 2}]]
set bump_y0 [format %.3f [expr {($die_height - ($bump_rows - 1) * $half_pitch) / 2}]]
set bumps {VDD {} VSS {}}
for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {$row % 2 ? "VSS" : "VDD"}]
    for {set column [expr {$row % 2}]} {$column < $bump_columns} {incr column 2} {
        dict lappend bumps $net [list [expr {$bump_x0 + $column * $half_pitch}] \
                                     [expr {$bump_y0 + $row * $half_pitch}]]
    }
}
puts [format "pdn: %d VDD and %d VSS bumps, lattice origin %.3f %.3f" \
          [llength [dict get $bumps VDD]] [llength [dict get $bumps VSS]] $bump_x0 $bump_y0]

# CORE GRID
# M1 and M2 rails with M5 and M6 straps feed the spine cells. The M5 straps
# stand at the slice's pitch, since the thin rails between them set most of
# the spine's drop. The M6 straps carry little current and stand at twice
# that pitch, which leaves more of the spine's horizontal tracks to signals.
# The M6 pairs are centred in the spine, clear of the slice edges.
set m5_pitch 5.4
set spine_pitch 10.8
set m6_width 0.288
set m6_spacing 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_pairs [expr {int(($rows_high - $rows_low - $m6_pair) / $spine_pitch) + 1}]
set m6_first [expr {$rows_low + ($rows_high - $rows_low - ($m6_pairs - 1) * $spine_pitch - $m6_pair) / 2
                    + $m6_width / 2}]
set m6_offset [format %.3f [expr {fmod($m6_first - [um [$core yMin]], $spine_pitch)}]]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $spine_pitch \
    -offset $m6_offset

# M7 straps at the spine's pitch run over the spine and the channels. M8 and
# M9 form the mesh under the bumps, each at the kit's widest strap (2 um less
# a margin) and its wide-metal spacing of 1 um, with VDD and VSS alternating
# every 2.5 um. The mesh is shifted by a quarter pitch from the bump centres,
# so that every 16 um pad lies over three straps of its own net on either
# lattice.
set m7_width 0.544
set mesh_pitch 5.0
set mesh_width 1.5
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_shift [expr {-$mesh_pitch / 4}]
set mesh_offset_x [format %.3f [expr {fmod($bump_x0 + $mesh_shift - [um [$core xMin]] + $bump_pitch, $mesh_pitch)}]]
set mesh_offset_y [format %.3f [expr {fmod($bump_y0 + $mesh_shift - [um [$core yMin]] + $bump_pitch, $mesh_pitch)}]]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$spine_pitch / 2 - $m7_width}] \
    -pitch $spine_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset_x

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 cuts stand 34 nm apart and default V8 arrays break the via
# rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# No top signal crosses a slice on M7, so the M7 straps over the slices stand
# at a quarter of the spine's pitch. Sign-off's drop analysis draws each
# slice's current from the middle of every M6 supply pin, and with straps at
# the spine's pitch the run along the pins to the nearest strap set most of
# the drop (see the run record of the top's grid). The slice grid takes the
# core straps' place over each slice.
set slice_m7_pitch [expr {$spine_pitch / 4}]
define_pdn_grid -name slices -macro -cells ise_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing [expr {$slice_m7_pitch / 2 - $m7_width}] \
    -pitch $slice_m7_pitch -offset [expr {$slice_m7_pitch / 4}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# BUILD
# The M5 and M6 straps must stay in the spine and in the central channel's
# rows: beyond them lie the slices, with their own M6 pins and wiring.
# Temporary blockages on those two layers over the rest of the die keep
# pdngen out, and go once the grid stands. They end a row outside the spine
# rows, so that the outer rails still reach the M5 straps.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set below [expr {$rows_low - $row_height}]
set above [expr {$rows_high + $row_height}]
set blockages {}
foreach box [list [list 0 0 $die_width $below] \
                 [list 0 $above [expr {$channel_x0 - 0.3}] $die_height] \
                 [list [expr {$channel_x1 + 0.3}] $above $die_width $die_height]] {
    foreach layer {M5 M6} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                               {*}[lmap value $box {ord::microns_to_dbu $value}]]
    }
}
pdngen
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# POWER SOURCES
# Each bump feeds the M9 straps of its net that lie wholly under its pad. The
# feed points stand on each such strap's centre line within the pad, and a
# bump with no strap under it stops the stage, since the list would then
# describe a grid that was not built.
set source_offsets {-6.0 -2.0 2.0 6.0}

proc layer_boxes {net_name layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
    return $boxes
}

set sources {}
set straps_per_bump {}
foreach net {VDD VSS} {
    set boxes [layer_boxes $net M9]
    set points {}
    foreach bump [dict get $bumps $net] {
        lassign $bump x y
        set straps 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set strap_x [expr {($x0 + $x1) / 2}]
            if {abs($strap_x - $x) + ($x1 - $x0) / 2 > $bump_pad / 2 + 0.001
                || $y0 > $y - $bump_pad / 2 || $y1 < $y + $bump_pad / 2} {
                continue
            }
            incr straps
            foreach offset $source_offsets {
                lappend points [list $strap_x [expr {$y + $offset}]]
            }
        }
        if {$straps == 0} {
            error [format "pdn: no %s strap on M9 lies under the bump at %.3f %.3f" $net $x $y]
        }
        lappend straps_per_bump $straps
    }
    dict set sources $net $points
}

set toml [open [flow_env FLOW_POWER_SOURCES] w]
puts $toml "# Generated by flow/ise_top/pdn.tcl from the bump lattices and the die; do not edit."
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set entries {}
    foreach point [dict get $sources $net] {
        lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
    puts $toml "sources.$net = \[\n    [join $entries ",\n    "],\n\]"
}
close $toml

# OUTPUTS
write_figures $out/pdn.json [dict create \
    design $design \
    bump_pitch_um $bump_pitch \
    bump_pad_um $bump_pad \
    bump_origin_x_um $bump_x0 \
    bump_origin_y_um $bump_y0 \
    vdd_bumps [llength [dict get $bumps VDD]] \
    vss_bumps [llength [dict get $bumps VSS]] \
    feed_points_per_strap [llength $source_offsets] \
    min_straps_per_bump [tcl::mathfunc::min {*}$straps_per_bump] \
    mesh_pitch_um $mesh_pitch \
    mesh_width_um $mesh_width \
    m7_width_um $m7_width \
    spine_strap_pitch_um $spine_pitch \
    slice_m7_pitch_um $slice_m7_pitch]
write_db $out/ise_top.odb
write_def $out/ise_top.def
