package require json

proc readback_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "readback: environment variable $name is not set"
    }
    return $::env($name)
}

# A view that is missing, empty or unreadable stops the session.
proc view {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "readback: missing view $path"
    }
    if {[file size $path] == 0} {
        error "readback: empty view $path"
    }
    return $path
}

set check [readback_env HANDOFF_CHECK]
set handoff [readback_env HANDOFF_DIR]
set level [readback_env HANDOFF_LEVEL]
set corner [readback_env HANDOFF_CORNER]
set result [readback_env HANDOFF_RESULT]
set_thread_count [readback_env HANDOFF_THREADS]
set figures [dict create check $check level $level corner $corner]

proc write_result {path figures} {
    set lines {}
    foreach key [lsort [dict keys $figures]] {
        set value [dict get $figures $key]
        if {![string is double -strict $value]} {
            set value "\"[string map {\\ \\\\ \" \\\"} $value]\""
        }
        lappend lines "  \"$key\": $value"
    }
    set channel [open $path w]
    puts $channel "\{\n[join $lines ",\n"]\n\}"
    close $channel
}

# Port bits and declarations of a module, from the header of a netlist
# that the layout tool wrote.
proc netlist_ports {path module} {
    set in [open [view $path]]
    set ports {}
    set inside 0
    while {[gets $in line] >= 0} {
        if {[regexp "^module\\s+$module\\s*\\(" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line \
                                  -> direction range msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {$inside && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $in
    if {$ports eq {}} {
        error "readback: no ports of $module in $path"
    }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits $name
            continue
        }
        for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
            lappend bits "$name\[$i\]"
        }
    }
    return [lsort $bits]
}

proc compare_names {what expected found} {
    set missing {}
    foreach name $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {[lsearch -sorted -exact $expected $name] < 0} {
            lappend extra $name
        }
    }
    if {$missing ne {} || $extra ne {}} {
        error "readback: $what: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }
}

proc platform_lefs {} {
    foreach lef [readback_env PLATFORM_LEFS] {
        read_lef [view $lef]
    }
}

proc platform_libs {corner} {
    foreach lib [concat [readback_env PLATFORM_LIBS_[string toupper $corner]] [readback_env PLATFORM_MACRO_LIBS]] {
        read_liberty [view $lib]
    }
}

# Drivers without parasitics whose net has a load. Outputs that drive
# nothing have no wire and no entry in the SPEF.
proc loaded_unannotated {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
        error "readback: cannot read the annotation report ([string range $text 0 200])"
    }
    set loaded {}
    set names 0
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        incr names
        set pins [get_pins -quiet $name]
        if {$pins ne {}} {
            set net [get_nets -quiet -of_objects $pins]
        } elseif {[get_ports -quiet $name] ne {}} {
            set net [get_nets -quiet $name]
        } else {
            error "readback: unannotated driver $name is no pin or port"
        }
        if {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend loaded $name
        }
    }
    if {$names != $listed} {
        error "readback: read $names of $listed unannotated drivers"
    }
    return [list $listed $loaded]
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The final netlist linked against the kit, and at the top against the
# slice's LEF and Liberty of this corner, then its SPEF and one mode's
# stand-alone constraints.
if {$check eq "netlist"} {
    set mode [readback_env HANDOFF_MODE]
    set views [file join $handoff $level]
    platform_lefs
    platform_libs $corner
    if {$level eq "ise_top"} {
        read_lef [view [file join $handoff ise_slice ise_slice.lef]]
        read_liberty [view [file join $handoff ise_slice ise_slice_$corner.lib]]
    }
    read_verilog [view $views/$level.v]
    link_design $level
    dict set figures instances [llength [get_cells *]]

    if {$level eq "ise_top"} {
        set slices [get_cells -filter "ref_name == ise_slice" *]
        if {[llength $slices] != 8} {
            error "readback: the top holds [llength $slices] slices, not 8"
        }
        set master [[ord::get_db] findMaster ise_slice]
        if {$master eq "NULL" || ![$master isBlock]} {
            error "readback: the slice's LEF gives no block ise_slice"
        }
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict set lef_pins [$mterm getName] 1
            }
        }
        set lib_pins [lsort [lmap pin [get_lib_pins ise_slice_$corner/ise_slice/*] {
            set name [get_property $pin name]
            if {[get_property $pin direction] in {power ground}} continue
            if {[llength [get_lib_pins -quiet ise_slice_$corner/ise_slice/$name\[*\]]]} continue
            set name
        }]]
        compare_names "slice LEF pins against its $corner Liberty" $lib_pins $lef_pins
        dict set figures slice_pins [llength $lib_pins]
    }

    puts "readback: sdc begin"
    read_sdc [view $views/${level}_${mode}_$corner.sdc]
    puts "readback: sdc end"
    set_propagated_clock [all_clocks]
    dict set figures clocks [llength [all_clocks]]

    # Loads set by the constraints are timed only once the parasitics are read.
    read_spef [view $views/$level.spef]
    lassign [loaded_unannotated] listed loaded
    dict set figures unannotated_drivers $listed
    dict set figures loaded_unannotated_drivers [llength $loaded]
    if {$loaded ne {}} {
        error "readback: [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
    }
    dict set figures setup_wns_ps [format %.2f [worst_slack -max]]
    dict set figures hold_wns_ps [format %.2f [worst_slack -min]]

    # The mode's copies for the other corners go into modes of their own,
    # once the figures are taken, since the first new mode replaces the one
    # that was timed.
    set_mode check_$mode
    puts "readback: sdc begin"
    foreach other [readback_env HANDOFF_OTHER_CORNERS] {
        read_sdc -mode ${mode}_$other [view $views/${level}_${mode}_$other.sdc]
    }
    puts "readback: sdc end"
    dict set figures constraint_copies [expr {1 + [llength [readback_env HANDOFF_OTHER_CORNERS]]}]
    write_result $result $figures
    puts "readback: $level $mode $corner: linked, annotated, constrained"
    exit
}

if {$check ne "model"} {
    error "readback: unknown check $check"
}

# TOP AS A BLOCK
# The top's own abstract and Liberty of one corner stand for the top in a
# shell that brings every port out, as the SoC will place it. Its ports
# must match the final netlist's on both views.
set views [file join $handoff ise_top]
set work [readback_env HANDOFF_WORK]
file mkdir $work
platform_lefs
platform_libs $corner
read_lef [view $views/ise_top.lef]
read_liberty [view $views/ise_top_$corner.lib]

set ports [netlist_ports $views/ise_top.v ise_top]
set bits [port_bits $ports]
set names [lmap port $ports {lindex $port 0}]
set shell [open $work/ise_top_shell_$corner.v w]
puts $shell "module ise_top_shell ([join $names {, }]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $shell "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $shell "  ise_top u_top ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $shell "endmodule"
close $shell
read_verilog $work/ise_top_shell_$corner.v
link_design ise_top_shell
dict set figures port_bits [llength $bits]

set library ise_top_$corner
set lib_bits {}
foreach pin [get_lib_pins $library/ise_top/*] {
    set name [get_property $pin name]
    if {[get_property $pin direction] in {power ground}
            || [llength [get_lib_pins -quiet $library/ise_top/$name\[*\]]]} {
        continue
    }
    dict set lib_bits $name [get_property $pin direction]
}
compare_names "Liberty ports against the netlist" $bits $lib_bits

set master [[ord::get_db] findMaster ise_top]
if {$master eq "NULL" || ![$master isBlock]} {
    error "readback: the top's LEF gives no block ise_top"
}
set lef_bits {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_bits [$mterm getName] 1
    }
}
compare_names "LEF pins against the netlist" $bits $lef_bits
dict set figures lef_width_um [ord::dbu_to_microns [$master getWidth]]
dict set figures lef_height_um [ord::dbu_to_microns [$master getHeight]]

foreach {name direction} {core_clk input tck input axil_clk output} {
    set pin [get_lib_pins $library/ise_top/$name]
    if {[get_property $pin direction] ne $direction || ![get_property $pin is_clock]} {
        error "readback: $name is no $direction clock pin in $library"
    }
}
dict set figures clock_pins "core_clk tck axil_clk"

# BUDGETS
# The SoC's side of each interface, counted as the specification counts it
# from the reference arrivals written beside the model, with the same
# derates, input drivers and output load as the top's own timing. Through
# the model each interface must give the slack that the top gave without
# the credit for shared clock paths, which a model cannot carry. The budget
# must hold in the top, and through the model too unless the shortfall is
# listed.
set channel [open [view $views/ise_top_${corner}_ports.json]]
set reference [json::json2dict [read $channel]]
close $channel

# The reference pins must be those that the functional constraints of this
# corner name, one for each clock.
set channel [open [view $views/ise_top_func_$corner.sdc]]
set constraints [read $channel]
close $channel
regsub -all {\\\n\s*} $constraints { } constraints
foreach {name clock} {core core_clk tap tck} {
    set pattern [format {-clock \[get_clocks \{%s\}\][^\[]*-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $clock]
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline -- $pattern $constraints] {set pin}]]
    if {[llength $pins] != 1} {
        error "readback: ise_top_func_$corner.sdc names [llength $pins] reference pins for $clock, not one"
    }
    set pin [lindex $pins 0]
    if {$pin ne [dict get $reference ${name}_reference_pin]} {
        error "readback: the model's $name reference pin [dict get $reference ${name}_reference_pin]\
               is not $pin of ise_top_func_$corner.sdc"
    }
}
dict set figures core_reference_pin [dict get $reference core_reference_pin]
dict set figures tap_reference_pin [dict get $reference tap_reference_pin]

set budgets [readback_env HANDOFF_BUDGETS_PS]
lassign [readback_env HANDOFF_UNCERTAINTY_PS] setup_uncertainty hold_uncertainty
set tolerance [readback_env HANDOFF_MODEL_TOLERANCE_PS]
set listed_short [expr {[info exists ::env(HANDOFF_MODEL_SHORT)] ? $::env(HANDOFF_MODEL_SHORT) : ""}]
set period [dict get $reference period_ps]
set core_early [dict get $reference core_reference_early_ps]
set core_late [dict get $reference core_reference_late_ps]
set tap_early [dict get $reference tap_reference_early_ps]
set tap_late [dict get $reference tap_reference_late_ps]

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name tck -period 20000 [get_ports tck]
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_top/axil_clk]
set_clock_latency -source -early [dict get $reference axil_clk_early_ps] [get_clocks axil_clk]
set_clock_latency -source -late [dict get $reference axil_clk_late_ps] [get_clocks axil_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group {core_clk axil_clk} -group tck
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
lassign [readback_env HANDOFF_DERATES] early_derate late_derate
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate
set_load [readback_env HANDOFF_OUTPUT_LOAD_FF] [all_outputs]
set_driving_cell -lib_cell [dict get $reference input_driver_cell] -pin [dict get $reference input_driver_pin] \
    [all_inputs]

proc interface_ports {name} {
    return [get_ports [dict get $::reference ${name}_patterns]]
}

foreach {interface budget clock early late} [list \
        re [dict get $budgets re] core_clk $core_early $core_late \
        rpt [dict get $budgets rpt] core_clk $core_early $core_late \
        tap [dict get $budgets tap] tck $tap_early $tap_late] {
    set inputs [interface_ports ${interface}_in]
    set outputs [interface_ports ${interface}_out]
    set_input_delay -clock $clock -max [expr {$late + $budget}] $inputs
    set_input_delay -clock $clock -min $early $inputs
    if {$interface eq "tap"} {
        set edge -clock_fall
        set early [dict get $reference tap_reference_fall_early_ps]
        set late [dict get $reference tap_reference_fall_late_ps]
    } else {
        set edge {}
    }
    set_output_delay -clock $clock {*}$edge -max [expr {$budget - $early}] $outputs
    set_output_delay -clock $clock {*}$edge -min [expr {-$late}] $outputs
}

# The register file runs on cfg_clk, which the model relates to its master
# core_clk, so each AXI4-Lite path takes two core cycles, from one axil_clk
# edge to the next.
set axil_budget [dict get $budgets axil]
set_input_delay -clock axil_clk -max $axil_budget [interface_ports axil_in]
set_input_delay -clock axil_clk -min 0 [interface_ports axil_in]
set_output_delay -clock axil_clk -max $axil_budget [interface_ports axil_out]
set_output_delay -clock axil_clk -min 0 [interface_ports axil_out]
set_multicycle_path -setup -end 2 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_multicycle_path -hold -end 1 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks axil_clk]

proc worst_port_slack {ports side delay} {
    set worst 1e30
    foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set misses {}
foreach interface {re_in re_out rpt_in rpt_out axil_in axil_out tap_in tap_out} {
    set ports [interface_ports $interface]
    if {[llength $ports] != [dict get $reference ${interface}_ports]} {
        error "readback: $interface has [llength $ports] ports in the shell, [dict get $reference ${interface}_ports] in the top"
    }
    set side [expr {[string match *_in $interface] ? "from" : "to"}]
    foreach {check delay} {setup max hold min} {
        set slack [worst_port_slack $ports $side $delay]
        if {$slack == 1e30} {
            error "readback: the model times no $check path of $interface"
        }
        set top [dict get $reference ${interface}_${check}_ps]
        set bare [dict get $reference ${interface}_${check}_no_crpr_ps]
        dict set figures ${interface}_${check}_ps [format %.2f $slack]
        dict set figures ${interface}_${check}_top_ps $top
        dict set figures ${interface}_${check}_top_no_crpr_ps $bare
        if {abs($slack - $bare) > $tolerance} {
            lappend misses "$interface $check slack [format %.2f $slack] ps through the model, $bare ps in the top"
        }
        if {$top < 0} {
            lappend misses "$interface $check slack $top ps in the top"
        }
        set key $interface:$check:$corner
        if {($slack < 0) != ($key in $listed_short)} {
            lappend misses "$interface $check slack [format %.2f $slack] ps through the model,\
                            [expr {$key in $listed_short ? "listed as short" : "not listed as short"}]"
        } elseif {$slack < 0} {
            puts "readback: $interface $check is short through the model by [format %.2f [expr {-$slack}]] ps\
                  and meets its budget by $top ps in the top (listed)"
        }
    }
}

# ARCS
# The check and output arcs of a few ports, at the slews of the shell, as
# their value and the most that the budget allows. The margin is the slack.
foreach port [readback_env HANDOFF_ARC_PORTS] {
    set interface [expr {[string match rpt* $port] ? "rpt" : "re"}]
    set budget [dict get $budgets $interface]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    set setup [worst_port_slack [get_ports $port] [expr {$input ? "from" : "to"}] max]
    set hold [worst_port_slack [get_ports $port] [expr {$input ? "from" : "to"}] min]
    if {$input} {
        set setup_limit [expr {$period - $setup_uncertainty - $core_late - $budget}]
        set hold_limit [expr {$core_early - $hold_uncertainty}]
        set arcs [list setup [expr {$setup_limit - $setup}] $setup_limit hold [expr {$hold_limit - $hold}] $hold_limit]
    } else {
        set max_limit [expr {$period - $setup_uncertainty - $budget + $core_early}]
        set min_limit [expr {$hold_uncertainty + $core_late}]
        set arcs [list clock_to_output_max [expr {$max_limit - $setup}] $max_limit \
                      clock_to_output_min [expr {$min_limit + $hold}] $min_limit]
    }
    foreach {arc value limit} $arcs {
        dict set figures "arc $port $arc" [format "%.2f %s %.2f" $value [expr {$arc eq "clock_to_output_min" ? ">=" : "<="}] $limit]
    }
}

write_result $result $figures
if {$misses ne {}} {
    error "readback: the model of $corner misses: [join $misses {; }]"
}
puts "readback: ise_top as a block at $corner: ports, clock pins and budgets agree with the top"
exit
