source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scan swap.tcl]

# DESIGN
read_top_views ss
read_verilog [flow_file [flow_env FLOW_NETLIST]]
link_design $design
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use

set block [ord::get_db_block]
foreach name $slice_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ise_slice"} {
        error "floorplan: no slice instance $name"
    }
}
if {[llength [macro_insts]] != [llength $slice_names]} {
    error "floorplan: [llength [macro_insts]] macros, expected [llength $slice_names] slices"
}

# OUTLINE
# Every size follows from the slice outline and the channel, so a new slice
# view moves the whole top with it. The spine is a whole number of rows.
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set tech_site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set tech_site [$lib findSite $site]
    }
}
set row_height [um [$tech_site getHeight]]

set column_pitch [snap_up [expr {$slice_width + $channel}] $x_grid]
set die_width [snap_up [expr {$channel + 4 * $column_pitch}] $x_grid]
set south_y [snap_up $channel $row_height]
set spine_low [snap_up [expr {$south_y + $slice_height}] $row_height]
set spine_height [expr {$spine_rows * $row_height}]
set spine_high [expr {$spine_low + $spine_height}]
set die_height [snap_up [expr {$spine_high + $slice_height + $channel}] $row_height]
set middle_x [expr {$die_width / 2.0}]

# The core stops short of the die edges, so that rails and straps end inside
# the die and no supply pin forms on them there. In y the margin is a whole
# number of rows, which keeps the rows in step with the spine.
set core_margin_y [expr {round($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin_y [expr {$die_width - $core_margin}] \
                    [expr {$die_height - $core_margin_y}]]
source [flow_file [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" \
          $slice_width $slice_height $die_width $die_height]
puts [format "floorplan: spine %.3f um from y %.3f to %.3f" $spine_height $spine_low $spine_high]

# SLICES
# The south row stands as drawn and the north row is mirrored about x, so
# that every port edge faces the spine.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$channel + $column * $column_pitch}]
    set south [lindex $slice_names $column]
    set north [lindex $slice_names [expr {$column + 4}]]
    place_macro -macro_name $south -location [list $x $south_y] -orientation R0 -exact
    place_macro -macro_name $north -location [list $x $spine_high] -orientation MX -exact
}
foreach inst [macro_insts] {
    $inst setPlacementStatus FIRM
}
set east_gap [expr {$die_width - $channel - 3 * $column_pitch - $slice_width}]
puts [format "floorplan: channels %.3f um, east edge %.3f um, north edge %.3f um" \
          [expr {$column_pitch - $slice_width}] $east_gap \
          [expr {$die_height - $spine_high - $slice_height}]]

# ROWS AND TAPS
# Standard cells live in the spine. Rows elsewhere would be under 14 um wide
# beside the slices and get no taps, so they are removed before tapcell. The
# outer row on each side of the spine stays empty as well, or its M1 and M2
# rail would lie on the slices' obstructions. The other spine rows stay
# whole.
#
# The central channel of the north row keeps rows too, half a micron clear of
# the slices, for the buffers of the clock trunk and of the north pins that
# run down it to the spine centre. A soft blockage keeps global placement
# out of them, and each row gets a tap of its own.
set rows_low [expr {$spine_low + $row_height}]
set rows_high [expr {$spine_high - $row_height}]
set channel_west [expr {$channel + 2 * $column_pitch - ($column_pitch - $slice_width)}]
set channel_east [expr {$channel + 2 * $column_pitch}]
set channel_rows_x0 [expr {ceil(($channel_west + 0.5) / $x_grid) * $x_grid}]
set channel_rows_x1 [expr {floor(($channel_east - 0.5) / $x_grid) * $x_grid}]
set site_dbu [$tech_site getWidth]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$y0 >= $rows_low - 1e-6 && $y1 <= $rows_high + 1e-6} {
        continue
    }
    if {$y0 >= $rows_high - 1e-6} {
        lappend channel_rows [list [$row getName] [$box yMin] [$row getOrient]]
    }
    odb::dbRow_destroy $row
}
set sites [expr {int(round(($channel_rows_x1 - $channel_rows_x0) / [um $site_dbu]))}]
foreach entry $channel_rows {
    lassign $entry name y orient
    odb::dbRow_create $block ${name}_channel $tech_site [ord::microns_to_dbu $channel_rows_x0] $y \
        $orient HORIZONTAL $sites $site_dbu
}
set spine_row_count [llength [lsearch -all -inline -not -glob [lmap row [$block getRows] {$row getName}] *_channel]]
if {$spine_row_count != $spine_rows - 2} {
    error "floorplan: $spine_row_count rows left in the spine, expected [expr {$spine_rows - 2}]"
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x 0 -halo_width_y 0
create_blockage -region [list $channel_rows_x0 $rows_high $channel_rows_x1 [expr {$die_height - $core_margin_y}]] -soft
# PINS
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
set swapped [scan_swap_flops $scan_enable_port $scan_unscanned]
puts "floorplan: $swapped flops swapped for scan flops"

# SPINE GUIDES
source [file join [file dirname [info script]] guides.tcl]

global_connect

# OUTPUTS
set macro_area [cell_area_um2 [macro_insts]]
set logic_area [cell_area_um2 [logic_insts]]
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin_y)}]
set utilization [expr {($logic_area + $macro_area) / $core_area}]
set spine_utilization [expr {$logic_area / ($die_width * $spine_height)}]
puts [format "floorplan: utilization %.2f %% of the core, %.2f %% of the spine" \
          [expr {100.0 * $utilization}] [expr {100.0 * $spine_utilization}]]
set figures [dict create \
    design $design \
    die_width_um [format %.3f $die_width] \
    die_height_um [format %.3f $die_height] \
    slice_width_um [format %.3f $slice_width] \
    slice_height_um [format %.3f $slice_height] \
    channel_um [format %.3f [expr {$column_pitch - $slice_width}]] \
    edge_channel_west_um [format %.3f $channel] \
    edge_channel_east_um [format %.3f $east_gap] \
    edge_channel_south_um [format %.3f $south_y] \
    edge_channel_north_um [format %.3f [expr {$die_height - $spine_high - $slice_height}]] \
    channel_rows_x0_um [format %.3f $channel_rows_x0] \
    channel_rows_x1_um [format %.3f $channel_rows_x1] \
    channel_rows [llength $channel_rows] \
    spine_low_um [format %.3f $spine_low] \
    spine_high_um [format %.3f $spine_high] \
    spine_height_um [format %.3f $spine_height] \
    cell_area_um2 [format %.2f $logic_area] \
    macro_area_um2 [format %.2f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * $utilization}]] \
    scan_flops $swapped \
    signal_layers $signal_layers \
    macro_halo_um $row_height \
    spine_utilization_pct [format %.2f [expr {100.0 * $spine_utilization}]]]
dict for {unit span} $spans {
    dict set figures guide_${unit}_x0_um [format %.3f [lindex $span 0]]
    dict set figures guide_${unit}_x1_um [format %.3f [lindex $span 1]]
}
write_figures $out/floorplan.json $figures
write_db $out/ise_top.odb
write_def $out/ise_top.def
