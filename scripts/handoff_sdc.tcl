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
# After the tree at_mean_arrival returns a reference pin and propagates the
# clocks. The timer's own copy of the mode then holds only resolved values
# and objects, one port or pin a command.
set ::clock_tree_built 1
read_sdc [flow_file [file join $folder $mode.sdc]]
set committed $work/${design}_${mode}_$corner.committed.sdc
write_sdc $committed

# PLAIN SDC
proc timer_commands {path} {
    set in [open [flow_file $path]]
    set text [read $in]
    close $in
    regsub -all {\\\n\s*} $text { } text
    set commands {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend commands $line
        }
    }
    return $commands
}

# The timer writes an exception on several objects as a Tcl list of
# queries, which becomes one query of the same kind.
proc merge_lists {command} {
    set list {\[list((?:\s*\[get_\w+ \{[^\}]*\}\])+)\s*\]}
    while {[regexp -indices $list $command span inner]} {
        set queries [regexp -all -inline {\[(get_\w+) \{([^\}]*)\}\]} [string range $command {*}$inner]]
        set kinds [lsort -unique [lmap {match kind name} $queries {set kind}]]
        if {[llength $kinds] != 1} {
            error "sdc: a list of mixed objects ([join $kinds {, }]) in $command"
        }
        set names [lmap {match kind name} $queries {set name}]
        set command [string replace $command {*}$span "\[$kinds {[join $names]}\]"]
    }
    return $command
}

# Long commands break at a space, but never inside the head of a query. A
# backslash and newline read as one space inside braces too.
proc wrapped {command} {
    set lines {}
    set line ""
    regsub -all {(\[get_\w+) \{} $command "\\1\x01\{" command
    foreach word [lmap word [split $command " "] {string map {\x01 " "} $word}] {
        if {$line ne "" && [string length $line] + [string length $word] >= 110} {
            lappend lines $line
            set line "   "
        }
        append line [expr {$line eq "" ? "" : " "}] $word
    }
    lappend lines $line
    return [join $lines " \\\n"]
}

set sections {
    CLOCKS {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
            set_propagated_clock set_clock_groups}
    MODE {set_case_analysis set_disable_timing}
    VARIATION {set_timing_derate}
    BOUNDARY {set_driving_cell set_input_transition set_load}
    "PORT BUDGETS" {set_input_delay set_output_delay}
    EXCEPTIONS {set_false_path set_max_delay set_min_delay set_multicycle_path}
    "DESIGN RULES" {set_max_transition set_max_capacitance set_max_fanout}
}
set section_of {}
foreach {section names} $sections {
    foreach name $names {
        dict set section_of $name $section
    }
}

# Commands that differ only in the port or pin they name are joined into
# one command on all of them. Only these commands are joined, because each
# of them sets a value on its objects alone.
set joined {set_input_delay set_output_delay set_driving_cell set_load set_case_analysis}
set kept [dict create]
set groups [dict create]
set commands 0
foreach command [timer_commands $committed] {
    set name [lindex [split $command] 0]
    if {$name eq "current_design"} {
        continue
    }
    if {![dict exists $section_of $name]} {
        error "sdc: the timer wrote $name, which the hand-off has no place for: $command"
    }
    incr commands
    set command [merge_lists $command]
    if {$name eq "set_clock_uncertainty" && [regexp {^(.*\d)\s+(\w+)$} $command -> head clock]} {
        set command "$head \[get_clocks {$clock}\]"
    }
    set section [dict get $section_of $name]
    if {$name in $joined && [regexp {^(.*\S)\s+\[(get_ports|get_pins) \{([^\}]*)\}\]$} $command -> head kind objects]} {
        set key [list $head $kind]
        if {![dict exists $groups $key]} {
            dict lappend kept $section [list group $key]
        }
        dict lappend groups $key {*}$objects
        continue
    }
    dict lappend kept $section [list line $command]
}

set standalone $out/${design}_${mode}_$corner.sdc
set channel [open $standalone w]
puts $channel "# $design $mode at $corner"
puts $channel ""
puts $channel "set_units -time [sta::unit_scale_abbrev_suffix time]\
                           -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
set written 0
foreach {section names} $sections {
    if {![dict exists $kept $section]} {
        continue
    }
    puts $channel ""
    puts $channel "# $section"
    foreach entry [dict get $kept $section] {
        lassign $entry type value
        if {$type eq "group"} {
            lassign $value head kind
            set value "$head \[$kind {[join [dict get $groups $value]]}\]"
        }
        puts $channel [wrapped $value]
        incr written
    }
}
close $channel

# SAME CONSTRAINTS
# The plain file, read into a mode of its own, must give the timer exactly
# the constraints that the committed files gave. The first new mode takes
# the place of the committed one.
set_mode standalone
read_sdc $standalone
write_sdc $work/${design}_${mode}_$corner.standalone.sdc

proc file_lines {path} {
    set in [open [flow_file $path]]
    set text [read $in]
    close $in
    return [split $text \n]
}
set expected [file_lines $committed]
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
puts "sdc: $design $mode $corner: $commands timer commands written as $written plain commands,\
      [llength $expected] constraint lines as committed"
