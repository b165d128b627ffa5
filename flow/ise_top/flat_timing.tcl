source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] .. .. tools layout.tcl]

set_thread_count [flow_env FLOW_THREADS]
set corner [flow_env FLOW_CORNER]
set mode [flow_env FLOW_MODE]
set out [flow_env FLOW_OUT]
file mkdir $out
set started [clock milliseconds]

# A spoilt run leaves out one slice's parasitics or makes one slice's clock
# late, and the check must then fail.
set spoil [expr {[info exists ::env(FLOW_SPOIL)] ? $::env(FLOW_SPOIL) : ""}]

# DESIGN
# The platform's cells and macros of one corner, the routed slice netlist
# in every copy and the routed top netlist, linked with the hierarchy kept
# so that each copy takes its own parasitics.
read_platform_libs $corner
read_verilog [flow_file [flow_env FLOW_SLICE_NETLIST]]
read_verilog [flow_file [flow_env FLOW_TOP_NETLIST]]
link_design -hier ise_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == ise_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    error "flat timing: the top holds [llength $slices] copies of ise_slice, not 8"
}

# DELAY CALCULATION
# The layout tool takes the inputs of a gate that carry one signal as
# switching together and adds to their arcs. Sign-off's timer has no such
# term, so it is turned off here. Under the mbist case analysis it had put
# 7 to 12 ps on each adder of the histogram update.
time_gate_inputs_apart

# PARASITICS
# One SPEF of the slice serves every copy.
proc read_parasitics {slices spoil} {
    read_spef [flow_file [flow_env FLOW_TOP_SPEF]]
    foreach slice $slices {
        if {$spoil eq "spef $slice"} {
            continue
        }
        read_spef -path $slice [flow_file [flow_env FLOW_SLICE_SPEF]]
    }
}
read_parasitics $slices $spoil

# TOP CONSTRAINTS
# The mode's file as sign-off reads it, after the tree. Its port budgets
# count from the mean clock arrival at the top's own registers, since the
# top's sign-off sees the slices as macros. While the file is read,
# all_registers therefore leaves out the slices' registers. Counted over
# every register, the reference moves to a slice flop whose early arrival
# is about 18 ps sooner at SS, and the ports' hold checks lose as much.
set ::clock_tree_built 1
set top_sdc [flow_file [file join [flow_env FLOW_TOP_SDC_DIR] $mode.sdc]]
rename all_registers sta_all_registers
proc all_registers {args} {
    set kept {}
    foreach object [sta_all_registers {*}$args] {
        set name [get_full_name $object]
        if {[lsearch -exact $::slices [lindex [split $name /] 0]] < 0} {
            lappend kept $object
        }
    }
    return $kept
}
read_sdc $top_sdc

# The register that each budget counts from is kept with the figures, so
# that it can be held against sign-off's choice.
set references {}
foreach clock {core_clk tck} {
    if {[get_clocks -quiet $clock] eq ""} {
        continue
    }
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
        error "flat timing: the port budgets on $clock count from no register ($words)"
    }
    dict set references $clock [dict get $words -reference_pin]
}
rename all_registers {}
rename sta_all_registers all_registers
set_propagated_clock [all_clocks]

# SLICE CONSTRAINTS
# The top's files time each slice by its views, so what the slice's own
# files set on its cells and libraries is carried over here. The derates of
# the typical-only macro views name library cells and serve every copy.
# Case analysis on a slice's inner pins is set in each copy. Any other
# command that names a slice's cells, pins or nets stops the run, since it
# would not be carried over.
set slice_sdc_dir [flow_env FLOW_SLICE_SDC_DIR]
source [flow_file [file join $slice_sdc_dir variation.sdc]]

proc sdc_lines {path} {
    set in [open [flow_file $path]]
    set text [read $in]
    close $in
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+\$constraints/(\S+)} $line -> name]} {
            lappend lines {*}[sdc_lines [file join [file dirname $path] $name]]
        } else {
            lappend lines $line
        }
    }
    return $lines
}

set slice_cases {}
set slice_port_cases {}
foreach line [sdc_lines [file join $slice_sdc_dir $mode.sdc]] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+\{?([^\}\]]+)\}?\]\s*$} $line -> value pattern]} {
        lappend slice_cases $value $pattern
    } elseif {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\}\]]+)\}?\]\s*$} $line -> value port]} {
        lappend slice_port_cases $value $port
    } elseif {[regexp {\mget_(pins|cells|nets)\M} $line]} {
        error "flat timing: slice constraint not carried into the flat view: [string trim $line]"
    }
}
foreach slice $slices {
    current_instance $slice
    foreach {value pattern} $slice_cases {
        set_case_analysis $value [get_pins $pattern]
    }
    current_instance
}

# The slice's port cases must arrive from the top's own, at every cell that
# reads the port inside the slice.
proc slice_port_loads {pin} {
    return [get_pins -quiet [get_fanout -from [get_pins $pin] -flat -pin_levels 1] -filter "direction == input"]
}

proc pin_constant {pin} {
    with_output_to_variable text [list report_constant $pin]
    if {![regexp -line {^\s*\S+\s+([01XZ])(\s|$)} $text -> value]} {
        error "flat timing: cannot read the constant at [get_full_name $pin] ([string trim $text])"
    }
    return $value
}
foreach slice $slices {
    foreach {value port} $slice_port_cases {
        foreach load [slice_port_loads $slice/$port] {
            set found [pin_constant $load]
            if {$found ne $value} {
                error "flat timing: [get_full_name $load] is $found in $mode, where the slice's constraints hold $port at $value"
            }
        }
    }
}

# A late clock is planted as a long wire from the top's clock driver to
# the slice's first clock cells.
if {[lindex $spoil 0] eq "latency"} {
    lassign $spoil - slice delay
    set loads [slice_port_loads $slice/core_clk]
    set driver [get_pins -quiet [get_fanin -to [get_pins $slice/core_clk] -flat -pin_levels 1] -filter "direction == output"]
    if {[llength $driver] != 1 || $loads eq {}} {
        error "flat timing: cannot find the clock wire into $slice"
    }
    set_assigned_delay -net -from $driver -to $loads $delay
}

# Loads set by the constraints are timed only once the parasitics are read
# again.
read_parasitics $slices $spoil
set figures [dict create corner $corner mode $mode slices [llength $slices] \
                 top_sdc $top_sdc slice_cases [expr {[llength $slice_cases] / 2 * [llength $slices]}]]

# PORT BUDGET REFERENCE
dict for {clock pin} $references {
    lassign [clock_pin_arrival $pin $clock ""] early late
    dict set figures ${clock}_reference_pin [get_full_name $pin]
    dict set figures ${clock}_reference_early_ps [format %.1f $early]
    dict set figures ${clock}_reference_late_ps [format %.1f $late]
}

# ANNOTATION
# A driver without parasitics whose net has a load fails the run. Outputs
# that drive no load have no wire and so no SPEF entry.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat timing: cannot read the annotation report ([string range $text 0 200])"
}
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+/\S+|\S+)\s*$} $line -> name] || [string match Found* $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {$pins eq {}} {
        set pins [get_ports -quiet $name]
    }
    if {$pins eq {}} {
        error "flat timing: unannotated driver $name is no pin or port"
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pins]
    if {$net ne {}} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
if {$unloaded + [llength $unannotated] != $listed} {
    error "flat timing: read [expr {$unloaded + [llength $unannotated]}] of $listed unannotated drivers"
}
dict set figures unannotated_drivers [llength $unannotated]
dict set figures partially_annotated_drivers $partial
dict set figures unloaded_drivers $unloaded
if {$unannotated ne {}} {
    dict set figures unannotated_example [lindex $unannotated 0]
}

# SLACK
foreach {check delay} {setup max hold min} {
    dict set figures ${check}_wns_ps [format %.1f [worst_slack -$delay]]
    dict set figures ${check}_tns_ps [format %.1f [total_negative_slack -$delay]]
    set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set failing {}
    foreach path $ends {
        if {[get_property $path slack] < 0} {
            dict set failing [get_full_name [get_property $path endpoint]] 1
        }
    }
    dict set figures ${check}_failing_endpoints [dict size $failing]
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/$mode.$check.rpt
}

# Worst slack of the endpoints in each slice and in the top's own cells,
# to hold against the slice's own routed figures.
proc scope_slack {cells delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -to $cells -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set top_cells [concat [get_cells -filter "ref_name != ise_slice" *] [all_outputs]]
foreach {check delay} {setup max hold min} {
    set worst 1e30
    foreach slice $slices {
        set slack [scope_slack [get_cells $slice/*] $delay]
        dict set figures ${slice}_${check}_wns_ps [format %.1f $slack]
        set worst [expr {min($worst, $slack)}]
    }
    dict set figures slices_${check}_wns_ps [format %.1f $worst]
    dict set figures top_${check}_wns_ps [format %.1f [scope_slack $top_cells $delay]]
}

# CLOCKS
# Insertion and skew over every flop of the core clock, the top's and every
# slice's, and over the divided clock's flops. Macro clock pins, which each
# slice clocks ahead on purpose, are reported apart.
proc pins_by_owner {pins slices} {
    set groups {}
    foreach pin $pins {
        set owner top
        foreach slice $slices {
            if {[string match $slice/* [get_full_name $pin]]} {
                set owner $slice
                break
            }
        }
        dict lappend groups $owner $pin
    }
    return $groups
}

if {$mode eq "func"} {
    lassign [top_clock_sinks core_clk] flops macros
    set figures [dict merge $figures [arrival_figures $flops core_clk "" core_flop]]
    dict set figures core_insertion_ps [dict get $figures core_flop_latest_ps]
    dict set figures core_skew_ps [format %.1f [expr {[dict get $figures core_flop_latest_ps] \
                                                      - [dict get $figures core_flop_earliest_ps]}]]
    set groups [pins_by_owner $flops $slices]
    set latest_owner ""
    dict for {owner pins} $groups {
        set figures [dict merge $figures [arrival_figures $pins core_clk "" ${owner}_flop]]
        if {[dict get $figures ${owner}_flop_latest_ps] == [dict get $figures core_flop_latest_ps]} {
            set latest_owner $owner
        }
    }
    dict set figures core_latest_owner $latest_owner

    # Each slice's macros lead its own flops.
    if {$macros eq {}} {
        error "flat timing: core_clk reaches no macro clock pin"
    }
    set figures [dict merge $figures [arrival_figures $macros core_clk "" core_macro]]
    set leads {}
    dict for {owner pins} [pins_by_owner $macros $slices] {
        set macro_figures [arrival_figures $pins core_clk "" macro]
        set flop_mean [dict get $figures ${owner}_flop_mean_ps]
        lappend leads [expr {$flop_mean - [dict get $macro_figures macro_latest_ps]}] \
            [expr {$flop_mean - [dict get $macro_figures macro_earliest_ps]}]
    }
    dict set figures core_macro_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]]
    dict set figures core_macro_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]

    lassign [top_clock_sinks cfg_clk] flops macros
    set figures [dict merge $figures [arrival_figures $flops cfg_clk "" cfg_flop]]
    dict set figures cfg_insertion_ps [dict get $figures cfg_flop_latest_ps]
    dict set figures cfg_skew_ps [format %.1f [expr {[dict get $figures cfg_flop_latest_ps] \
                                                     - [dict get $figures cfg_flop_earliest_ps]}]]
}

dict set figures session_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
write_figures $out/$mode.json $figures
puts "flat timing: $corner $mode: written $out/$mode.json"
