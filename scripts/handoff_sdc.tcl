set level $::env(HANDOFF_LEVEL)
source [file join [file dirname [info script]] .. flow $level setup.tcl]
source [file join [file dirname [info script]] .. tools layout.tcl]
set mode [flow_env HANDOFF_MODE]
set corner [flow_env HANDOFF_CORNER]
set folder [flow_env HANDOFF_SDC_DIR]
set work [flow_env HANDOFF_WORK]
set out [flow_env FLOW_OUT]
file mkdir $work $out

# DESIGN
# The final database on extracted wires, so that the budgets take the
# reference pins that sign-off finds. Sign-off picks them at each corner,
# and they differ between corners, so each corner has a copy of its own.
if {$level eq "ise_top"} {
    read_top_views $corner
} else {
    read_platform $corner
}
read_db [flow_file [flow_env FLOW_ROUTED_DB]]
read_spef [flow_file [flow_env FLOW_ROUTED_SPEF]]
time_gate_inputs_apart

# MODE AS COMMITTED
set ::clock_tree_built 1
set committed [flow_file [file join $folder $mode.sdc]]
read_sdc $committed
write_sdc $work/${design}_${mode}_$corner.committed.sdc

# STAND-ALONE TEXT
# Every file of the constraint folder that the mode sources is written in its
# place. Sign-off's SDC procedures are left out, and each budget reference
# that at_mean_arrival returned is written as its value in this session: a
# clock, and after the tree a reference pin. After the tree at_mean_arrival
# also propagates clocks, and the copy propagates the same ones at its end.
set procedures /opt/signoff/sdc.tcl

proc reference_text {value} {
    set words {}
    set pin_next 0
    foreach word $value {
        if {$pin_next} {
            lappend words "\[get_pins {[get_full_name $word]}\]"
        } else {
            lappend words [list $word]
        }
        set pin_next [expr {$word eq "-reference_pin"}]
    }
    return "\[list [join $words]\]"
}

proc standalone_lines {path} {
    set here [file dirname $path]
    set in [open [flow_file $path]]
    set text [read $in]
    close $in
    set lines [list "# $path"]
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*set\s+constraints\s+\[file dirname \[info script\]\]\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*source\s+(.+?)\s*$} $line -> target]} {
            set target [string map [list {$constraints} $here {[file dirname [info script]]} $here] $target]
            if {$target eq $::procedures} {
                continue
            }
            if {[file dirname $target] ne $::folder} {
                error "sdc: $path sources $target, outside [set ::folder]"
            }
            lappend lines {*}[standalone_lines $target] "# end of $target"
            continue
        }
        if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s[^\]]*\]\s*$} $line -> indent name]} {
            if {![info exists ::$name]} {
                error "sdc: $path sets $name by at_mean_arrival, but the mode left no $name"
            }
            lappend lines "${indent}set $name [reference_text [set ::$name]]"
            dict incr ::references $name
            continue
        }
        lappend lines $line
    }
    return $lines
}

set references {}
set lines [standalone_lines $committed]
set propagated {}
foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} {
        lappend propagated [get_full_name $clock]
    }
}
if {$propagated ne {}} {
    lappend lines "" "# CLOCK PROPAGATION" "set_propagated_clock \[get_clocks {$propagated}\]"
}
foreach word [list at_mean_arrival mean_clock_arrival $procedures {$constraints} {info script}] {
    foreach line $lines {
        if {![string match "#*" [string trim $line]] && [string first $word $line] >= 0} {
            error "sdc: the stand-alone $mode still depends on $word: $line"
        }
    }
}
dict for {name count} $references {
    if {$count != 1} {
        error "sdc: $name is set by at_mean_arrival $count times in $mode"
    }
}
set standalone $out/${design}_${mode}_$corner.sdc
set channel [open $standalone w]
puts $channel "# $design $mode constraints for $corner, with every sourced file written in"
puts $channel [join $lines \n]
close $channel

# SAME CONSTRAINTS
# The stand-alone file, read into a mode of its own, must give the timer
# exactly the constraints that the committed files gave. The first new mode
# takes the place of the committed one.
set_mode standalone
read_sdc $standalone
write_sdc $work/${design}_${mode}_$corner.standalone.sdc

proc file_lines {path} {
    set in [open [flow_file $path]]
    set text [read $in]
    close $in
    return [split $text \n]
}
set expected [file_lines $work/${design}_${mode}_$corner.committed.sdc]
set found [file_lines $work/${design}_${mode}_$corner.standalone.sdc]
if {[llength $expected] < 10} {
    error "sdc: the timer wrote only [llength $expected] lines for $mode"
}
for {set i 0} {$i < max([llength $expected], [llength $found])} {incr i} {
    if {[lindex $expected $i] ne [lindex $found $i]} {
        error "sdc: $standalone differs from the committed $mode at line [expr {$i + 1}] of the timer's copy:\
               [lindex $expected $i] | [lindex $found $i]"
    }
}
puts "sdc: $design $mode $corner: [llength $lines] lines, [dict size $references] references resolved,\
      [llength $expected] constraint lines as committed"
