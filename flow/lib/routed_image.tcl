source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] image.tcl]

# Layer colours can only be set through the display controls of a GUI
# session, which QT_QPA_PLATFORM=offscreen keeps off the screen.
if {![gui::enabled]} {
    error "image: run OpenROAD with -gui, since the layer colours need the GUI"
}

# DESIGN
read_platform_lefs
foreach lef [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : ""}] {
    read_lef [flow_file $lef]
}
read_def [flow_file [flow_env FLOW_DEF]]

set block [ord::get_db_block]
set design [$block getName]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "image: $design has no routed signal net in [flow_env FLOW_DEF]"
}

# COLOURS
set background {12 14 20}
set block_fill {48 54 74}
set block_edge {150 160 190}
set layer_colours [dict create \
    M2 {70 130 255} \
    M3 {250 90 70} \
    M4 {60 200 90} \
    M5 {200 145 45} \
    M6 {150 85 215} \
    M7 {60 215 230} \
    M8 {250 110 190} \
    M9 {240 240 130}]
set grid_weight 0.25            ;# supply wires are mixed this far from the background

set signal_layers [flow_env FLOW_IMAGE_LAYERS]
foreach layer $signal_layers {
    if {![dict exists $layer_colours $layer]} {
        error "image: no colour for layer $layer"
    }
}

# M1 and the M2 rails would cover every row in one colour at this scale, so
# the grid is drawn from M3 up.
set grid_layers {M3 M4 M5 M6 M7 M8 M9}

proc hex_colour {rgb} {
    return [format "#%02x%02x%02x" {*}$rgb]
}

# DISPLAY
# Cells, macros, pins and names are left out, and the blocks are painted
# from the database instead.
dict for {layer rgb} $layer_colours {
    gui::set_display_controls Layers/$layer color [hex_colour $rgb]
}
gui::set_display_controls Instances/* visible false
gui::set_display_controls Blockages/* visible false
gui::set_display_controls Misc/* visible false
gui::set_display_controls {Shape Types/Pins} visible false
gui::set_display_controls {Shape Types/Pin Names} visible false
gui::set_display_controls {Shape Types/Routing/Vias} visible false
gui::set_display_controls {Shape Types/Special Routing/Vias} visible false

# RENDERING
set die [$block getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
set width [flow_env FLOW_IMAGE_WIDTH]
set image [flow_env FLOW_IMAGE]
set scratch [file rootname $image]

proc render {path layers special area width} {
    gui::set_display_controls Layers/* visible false
    foreach layer $layers {
        gui::set_display_controls Layers/$layer visible true
    }
    gui::set_display_controls {Shape Types/Routing/Segments} visible [expr {!$special}]
    gui::set_display_controls {Shape Types/Special Routing/Segments} visible $special
    save_image -area $area -width $width $path

    set channel [open $path rb]
    set data [read $channel]
    close $channel
    file delete $path
    if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header columns rows]} {
        error "image: $path is not a binary PPM"
    }
    set pixels [regexp -all -inline {...} [string range $data [string length $header] end]]
    if {[llength $pixels] != $columns * $rows} {
        error "image: $path holds [llength $pixels] pixels, not $columns x $rows"
    }
    return [list $columns $rows $pixels]
}

proc colour_counts {pixels} {
    set counts [dict create]
    foreach pixel $pixels {
        dict incr counts $pixel
    }
    return $counts
}

# COLOUR MATCHING
# The renderer draws on black and blends thin wires into it, so a colour
# drawn for a layer lies on the line from black to the layer's colour.
set black {0 0 0}
set faint_share 0.3             ;# less of a layer's colour counts as background
set pure_distance 25            ;# off the line by less is the layer alone
set stray_distance 60           ;# off every line between two colours by more is something else drawn
set stray_share 0.01

proc mix_distance {rgb from to} {
    lassign $rgb r g b
    lassign $from r0 g0 b0
    lassign $to r1 g1 b1
    set share [expr {(($r - $r0) * ($r1 - $r0) + ($g - $g0) * ($g1 - $g0) + ($b - $b0) * ($b1 - $b0)) \
        / double(($r1 - $r0) ** 2 + ($g1 - $g0) ** 2 + ($b1 - $b0) ** 2)}]
    set share [expr {max(0.0, min(1.0, $share))}]
    set distance [expr {sqrt(($r - $r0 - $share * ($r1 - $r0)) ** 2 + ($g - $g0 - $share * ($g1 - $g0)) ** 2 \
        + ($b - $b0 - $share * ($b1 - $b0)) ** 2)}]
    return [list $share $distance]
}

# LAYER CHECKS
# Each signal layer is first rendered alone at half width. It must show, and
# in its own colour, or the renderer did not take the colour or the DEF is
# not the routed one. In the whole picture a blend of two layers can look
# like a third, so it cannot tell. Grey is the outline of the die and the
# rows, which every rendering holds.
set figures {}
foreach layer $signal_layers {
    set colour [dict get $layer_colours $layer]
    lassign [render $scratch.$layer.ppm $layer 0 $area [expr {$width / 2}]] columns rows pixels
    set drawn 0
    set wrong 0
    dict for {pixel count} [colour_counts $pixels] {
        binary scan $pixel cu3 rgb
        lassign [mix_distance $rgb $black $colour] share distance
        if {$rgb eq $black || [lindex [mix_distance $rgb $black {255 255 255}] 1] < $distance} {
            continue
        }
        incr drawn $count
        if {$share >= $faint_share && $distance > $pure_distance} {
            incr wrong $count
        }
    }
    if {$drawn == 0} {
        error "image: no $layer wire is drawn in [hex_colour $colour]"
    }
    if {$wrong > $stray_share * $drawn} {
        error "image: $wrong of $drawn pixels of $layer are not drawn in [hex_colour $colour]"
    }
    lappend figures "$layer [format %.1f [expr {100.0 * $drawn / ($columns * $rows)}]]%"
}

# PICTURE
# Signal wires and the supply grid are rendered apart, so that the grid can
# go underneath in faint colours. Drawn as they are, the M8 and M9 mesh of
# the top would hide everything below it.
lassign [render $scratch.signal.ppm $signal_layers 0 $area $width] columns rows signal_pixels
lassign [render $scratch.grid.ppm $grid_layers 1 $area $width] grid_columns grid_rows grid_pixels
if {$grid_columns != $columns || $grid_rows != $rows} {
    error "image: the two renderings differ in size"
}
set total [expr {$columns * $rows}]

set palette [list $background $block_fill $block_edge]
set signal_targets [list {255 255 255} ""]
set grid_targets [list {255 255 255} ""]
dict for {layer rgb} $layer_colours {
    if {$layer in $signal_layers} {
        lappend signal_targets $rgb [format %c [llength $palette]]
        lappend palette $rgb
    }
    if {$layer in $grid_layers} {
        lappend grid_targets $rgb [format %c [llength $palette]]
        lappend palette [lmap channel $rgb base $background {expr {round($base + $grid_weight * ($channel - $base))}}]
    }
}

# Each colour drawn is taken to the layer whose line from black comes
# nearest. White stands for grey of every shade, which is the outline of the
# die and the rows and maps to the background. Edges of one layer over
# another blend the two, so only a colour far from every line between two
# colours counts as stray.
proc colour_map {pixels targets} {
    global black faint_share stray_distance
    set colours [lmap {colour index} $targets {set colour}]
    set map [dict create]
    set strays {}
    dict for {pixel count} [colour_counts $pixels] {
        binary scan $pixel cu3 rgb
        set best ""
        set best_distance ""
        foreach {colour index} $targets {
            lassign [mix_distance $rgb $black $colour] share distance
            if {$share < $faint_share && $index ne ""} {
                continue
            }
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        dict set map $pixel $best
        if {$best_distance eq "" || $best_distance <= $stray_distance} {
            continue
        }
        set explained 0
        for {set i 0} {$i < [llength $colours] && !$explained} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $colours] && !$explained} {incr j} {
                set distance [lindex [mix_distance $rgb [lindex $colours $i] [lindex $colours $j]] 1]
                set explained [expr {$distance <= $stray_distance}]
            }
        }
        if {!$explained} {
            lappend strays [list $count $rgb]
        }
    }
    return [list $map $strays]
}

foreach kind {signal grid} {
    lassign [colour_map [set ${kind}_pixels] [set ${kind}_targets]] ${kind}_map strays
    set stray 0
    foreach entry $strays {
        incr stray [lindex $entry 0]
    }
    if {$stray > $stray_share * $total} {
        set commonest [lmap entry [lrange [lsort -integer -index 0 -decreasing $strays] 0 2] {
            hex_colour [lindex $entry 1]
        }]
        error "image: $stray pixels of the $kind rendering match no layer, most of them [join $commonest {, }]"
    }
}

# BLOCKS
# Macros in the slice and slices at the top are filled below the wires and
# outlined above them.
set scale [expr {double($columns) / [$die dx]}]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
        set x1 [expr {min($columns - 1, int(([$box xMax] - [$die xMin]) * $scale) - 1)}]
        set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale))}]
        set y1 [expr {min($rows - 1, int(([$die yMax] - [$box yMin]) * $scale) - 1)}]
        lappend blocks [list $x0 $y0 $x1 $y1]
    }
}

set underlay [lrepeat $rows [string repeat \x00 $columns]]
foreach box $blocks {
    lassign $box x0 y0 x1 y1
    set run [string repeat \x01 [expr {$x1 - $x0 + 1}]]
    for {set y $y0} {$y <= $y1} {incr y} {
        lset underlay $y [string replace [lindex $underlay $y] $x0 $x1 $run]
    }
}

# COMPOSITION
set canvas {}
for {set y 0} {$y < $rows} {incr y} {
    set first [expr {$y * $columns}]
    set last [expr {$first + $columns - 1}]
    set row [lmap signal [lrange $signal_pixels $first $last] grid [lrange $grid_pixels $first $last] \
            under [split [lindex $underlay $y] ""] {
        set index [dict get $signal_map $signal]
        if {$index eq ""} {
            set index [dict get $grid_map $grid]
        }
        if {$index eq ""} {
            set index $under
        }
        set index
    }]
    lappend canvas [join $row ""]
}

foreach box $blocks {
    lassign $box x0 y0 x1 y1
    set edge [string repeat \x02 [expr {$x1 - $x0 + 1}]]
    lset canvas $y0 [string replace [lindex $canvas $y0] $x0 $x1 $edge]
    lset canvas $y1 [string replace [lindex $canvas $y1] $x0 $x1 $edge]
    for {set y $y0} {$y <= $y1} {incr y} {
        set line [lindex $canvas $y]
        lset canvas $y [string replace [string replace $line $x0 $x0 \x02] $x1 $x1 \x02]
    }
}

# PNG
set raw ""
foreach row $canvas {
    append raw \x00 $row
}
set plte ""
foreach rgb $palette {
    append plte [binary format c3 $rgb]
}
set png \x89PNG\r\n\x1a\n
append png [png_chunk IHDR [binary format IIccccc $columns $rows 8 3 0 0 0]]
append png [png_chunk PLTE $plte]
append png [png_chunk IDAT [zlib compress [encoding convertto iso8859-1 $raw] 9]]
append png [png_chunk IEND ""]

set limit [expr {1024 * [flow_env FLOW_IMAGE_MAX_KB]}]
if {[string length $png] > $limit} {
    error "image: the picture of $design takes [string length $png] bytes, over $limit"
}
set out [open $image wb]
puts -nonewline $out $png
close $out

puts "image: $design $columns x $rows px, [expr {([string length $png] + 1023) / 1024}] kB,\
    $routed routed nets, pixels drawn by each signal layer alone: [join $figures {, }]"
