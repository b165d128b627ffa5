source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scan swap.tcl]
set out [flow_env FLOW_OUT]

# DESIGN
read_platform ss
read_verilog [flow_file [flow_env FLOW_NETLIST]]
link_design $design

# The mode constraints hold the BIST select at this buffer's output, so no
# repair may take it out.
set_dont_touch [get_cells u_mbist.u_select_buffer.u_buf]
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use

# MACROS BY BANK
# Each bank holds one 256x64 and one 256x128 macro. They are found by master
# and take their bank from the instance path (u_bank<N>).
set banks [dict create]
foreach inst [macro_insts] {
    set master [[$inst getMaster] getName]
    if {![regexp {(^|\.)u_bank([0-3])\.} [$inst getName] -> _ bank]} {
        error "floorplan: macro [$inst getName] lies in no bank"
    }
    switch -- $master {
        fakeram_256x64 { set kind ram64 }
        fakeram_256x128 { set kind ram128 }
        default { error "floorplan: unexpected macro $master" }
    }
    if {[dict exists $banks $bank $kind]} {
        error "floorplan: bank $bank has two $kind macros"
    }
    dict set banks $bank $kind $inst
}
if {[dict size $banks] != 4} {
    error "floorplan: found [dict size $banks] banks, expected 4"
}
set macro_width [um [[[dict get $banks 0 ram64] getMaster] getWidth]]
set column_height [expr {[um [[[dict get $banks 0 ram64] getMaster] getHeight]] \
                         + [um [[[dict get $banks 0 ram128] getMaster] getHeight]] + $macro_stack_gap}]

# OUTLINE
# The outline was sized at RTL freeze from that netlist, cells after the
# scan swap plus macros at the starting utilization, with the die aspect
# ratio a: the die width w solved (w - 2 mx) (a w - 2 my) = core area, and
# the core was rounded to whole sites and rows. It is held at that size
# since, so that the top, the pins and the macros keep their places; the
# utilization of the present netlist is reported against it.
set tech_site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set tech_site [$lib findSite $site]
    }
}
if {$tech_site eq "NULL"} {
    error "floorplan: no site $site"
}
set site_width [um [$tech_site getWidth]]
set row_height [um [$tech_site getHeight]]
set cell_area [scan_swap_area_um2]
set macro_area [cell_area_um2 [macro_insts]]
set core_width 123.120          ;# um, 2,280 sites
set core_height 194.400         ;# um, 720 rows
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set channel [expr {($core_width - 4 * $macro_width) / 2.0}]
set north_band [expr {$core_height - $column_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: channels %.3f um, north band %.3f um" $channel $north_band]
if {$channel < $min_channel} {
    error [format "floorplan: channel of %.2f um is under %.1f um" $channel $min_channel]
}
if {$north_band < $min_north_band} {
    error [format "floorplan: north band of %.2f um is under %.1f um" $north_band $min_north_band]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [flow_file [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl]

# MACRO COLUMNS
# West to east: bank 0 mirrored, channel, bank 1 and bank 2 back to back
# (bank 2 mirrored), channel, bank 3. The mirrored columns turn their pins
# east, so every macro faces a channel. Columns stand on the south edge with
# the 256x128 below the 256x64. The wide-metal rule wants 72 nm between the
# macros' M4 obstructions and between the 256x64's lowest pin (rd_out[0],
# 48 nm above its edge) and the 256x128 beneath, so the 256x64 stands two
# M4 pitches clear.
set column_x [list $core_x0 \
                  [expr {$core_x0 + $macro_width + $channel}] \
                  [expr {$core_x0 + 2 * $macro_width + $channel}] \
                  [expr {$core_x1 - $macro_width}]]
set column_orient {MY R0 MY R0}
set ram128_height [um [[[dict get $banks 0 ram128] getMaster] getHeight]]
foreach bank {0 1 2 3} {
    set x [format %.3f [lindex $column_x $bank]]
    set orient [lindex $column_orient $bank]
    set inst [dict get $banks $bank ram128]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
    set inst [dict get $banks $bank ram64]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y0 + $ram128_height + $macro_stack_gap}]] \
        -orientation $orient -exact
}
foreach inst [macro_insts] {
    $inst setPlacementStatus FIRM
}

# SCAN FLOPS
set swapped [scan_swap_flops $scan_enable_port]
puts "floorplan: $swapped flops swapped for scan flops"
global_connect

# READ CAPTURE STRIPS
# The U1 flops that capture a macro's read data, the flop loads of its
# rd_out nets, are held to a strip beside those pins. The read data also runs
# to the BIST compare in the north band, which would otherwise draw the flops
# away. The rest of each bank follows its flops into the channel. Shorter
# strips of 16 or 64 pins, or a region for each whole bank, spread the bank
# loop or crowd the north band and cost 47 to 69 ps of setup slack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [macro_insts] {
    set flops {}
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend xs [um [[$iterm getBBox] xCenter]]
        lappend ys [um [[$iterm getBBox] yCenter]]
        foreach load [[$iterm getNet] getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                lappend flops [$load getInst]
            }
        }
    }
    if {[llength $flops] == 0} {
        error "floorplan: no flop captures the read data of [$inst getName]"
    }

    set box [$inst getBBox]
    if {[tcl::mathfunc::min {*}$xs] > [um [$box xCenter]]} {
        set x0 [expr {[um [$box xMax]] + $macro_halo}]
        set x1 [expr {$x0 + $capture_width}]
    } else {
        set x1 [expr {[um [$box xMin]] - $macro_halo}]
        set x0 [expr {$x1 - $capture_width}]
    }
    set y0 [expr {max($core_y0, [tcl::mathfunc::min {*}$ys] - $capture_margin)}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $capture_margin}]

    regsub -all {\.} [file rootname [$inst getName]] _ name
    set region [odb::dbRegion_create $block ${name}_capture]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region ${name}_capture]
    foreach flop [lsort -unique $flops] {
        $group addInst $flop
    }
    puts [format "floorplan: %d capture flops of %s in %.2f x %.2f um" \
              [llength [$group getInsts]] [$inst getName] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source [file join [file dirname [info script]] pdn.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# CHECKS
set logic_area [cell_area_um2 [logic_insts]]
set utilization [expr {($logic_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.2f %% of the core" [expr {100.0 * $utilization}]]
if {abs($logic_area - $cell_area) > 0.01} {
    error [format "floorplan: cell area %.2f after the swap, %.2f foreseen" $logic_area $cell_area]
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# OUTPUTS
write_figures $out/floorplan.json [dict create \
    design $design \
    core_width_um [format %.3f $core_width] \
    core_height_um [format %.3f $core_height] \
    core_x0_um [format %.3f $core_x0] \
    core_y0_um [format %.3f $core_y0] \
    die_width_um [format %.3f $die_width] \
    die_height_um [format %.3f $die_height] \
    channel_um [format %.3f $channel] \
    north_band_um [format %.3f $north_band] \
    cell_area_um2 [format %.2f $logic_area] \
    macro_area_um2 [format %.2f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * $utilization}]] \
    macro_halo_um $macro_halo \
    macro_stack_gap_um $macro_stack_gap \
    pin_layer $pin_layer \
    scan_flops $swapped]
write_db $out/$design.odb
write_def $out/$design.def
