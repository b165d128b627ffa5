source [file join [file dirname [info script]] .. lib platform.tcl]

# The layer colours and the highlight need the GUI, which
# QT_QPA_PLATFORM=offscreen keeps off the screen.
if {![gui::enabled]} {
    error "image: run OpenROAD with -gui"
}

# DESIGN
read_platform_lefs
foreach lef [flow_env FLOW_BLOCK_LEFS] {
    read_lef [flow_file $lef]
}
read_def [flow_file [flow_env FLOW_DEF]]
set block [ord::get_db_block]

# CHANGED NETS
set names {}
set in [open [flow_file [flow_env FLOW_NETS]]]
while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $in
set xs {}
set ys {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "image: $name is no routed net"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    select -type Net -name $name -highlight 0
}
if {$names eq {}} {
    error "image: the net list is empty"
}

# VIEW
# The region around every pin of the changed nets, with a margin.
set margin [ord::microns_to_dbu 6]
set area [lmap dbu [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                         [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {
    ord::dbu_to_microns $dbu
}]
# Only the changed nets are drawn, highlighted over the cells, so that the
# rest of the routing does not hide them.
gui::set_display_controls Layers/* visible true
gui::set_display_controls Nets/* visible false
gui::set_display_controls {Shape Types/Special Routing/*} visible false
gui::set_display_controls {Shape Types/Pin Names} visible false
gui::set_display_controls Misc/* visible false
gui::clear_selections
save_image -area $area -width [flow_env FLOW_IMAGE_WIDTH] [flow_env FLOW_IMAGE]
puts [format "image: %d changed nets in %.1f x %.1f um" [llength $names] \
          [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]
