# LAYOUT PICTURE
# The layout tool draws no picture, so the placed database is painted here
# into a small palette PNG, with cells coloured by the first rule that matches
# their instance name.
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_layout_png {path microns_per_pixel palette rules} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale [expr {1.0 / ($microns_per_pixel * [$block getDbUnitsPerMicron])}]
    set width [expr {int(ceil([$die dx] * $scale))}]
    set height [expr {int(ceil([$die dy] * $scale))}]
    set canvas [lrepeat $height [string repeat \x00 $width]]

    # Macros first, then cells, spare cells and pins, each over what lies
    # below.
    set shapes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend shapes [list 0 [$inst getBBox] macro]
        } elseif {[$master getType] eq "CORE"} {
            set kind cell
            foreach {pattern colour} $rules {
                if {[string match $pattern [$inst getName]]} {
                    set kind $colour
                    break
                }
            }
            lappend shapes [list [expr {$kind eq "spare" ? 2 : 1}] [$inst getBBox] $kind]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list 3 $box pin]
                }
            }
        }
    }

    set colours [dict keys $palette]
    foreach shape [lsort -integer -index 0 $shapes] {
        lassign $shape order box kind
        set index [lsearch -exact $colours $kind]
        if {$index < 0} {
            error "image: no colour for $kind"
        }
        set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
        set x1 [expr {min($width - 1, max($x0, int(([$box xMax] - [$die xMin]) * $scale) - 1))}]
        set y0 [expr {int(([$die yMax] - [$box yMax]) * $scale)}]
        set y1 [expr {min($height - 1, max($y0, int(([$die yMax] - [$box yMin]) * $scale) - 1))}]
        set run [string repeat [format %c [expr {$index + 1}]] [expr {$x1 - $x0 + 1}]]
        for {set y $y0} {$y <= $y1} {incr y} {
            lset canvas $y [string replace [lindex $canvas $y] $x0 $x1 $run]
        }
    }

    set plte [binary format c3 {0 0 0}]
    foreach colour $colours {
        append plte [binary format c3 [dict get $palette $colour]]
    }
    set raw ""
    foreach row $canvas {
        append raw \x00 $row
    }
    set png \x89PNG\r\n\x1a\n
    append png [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
    append png [png_chunk PLTE $plte]
    append png [png_chunk IDAT [zlib compress [encoding convertto iso8859-1 $raw]]]
    append png [png_chunk IEND ""]
    set out [open $path wb]
    puts -nonewline $out $png
    close $out
}
