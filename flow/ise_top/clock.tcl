source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib vt.tcl]
source [file join [file dirname [info script]] timing.tcl]
set reports [flow_env FLOW_REPORTS]
file mkdir $reports

# DESIGN
# Hold is repaired at FF and setup at SS in the same session.
read_top_corners {ss ff}
read_db [flow_file [flow_env FLOW_PLACED_DB]]
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set latency_table [slice_latency_table [flow_env SLICE_LIB_SS] core_clk]
set slice_skew [slice_report_figure [flow_env FLOW_SLICE_CLOCK_SS] skew_ps]

# HAND-BUILT CELLS
# A buffer placed by hand drives a clock net of its own name.
proc hand_cells {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(core|cfg|tck)_(trunk|htree|column|zone|ingress|far|near|test|tap)} [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc add_clock_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc box_centre {box} {
    return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Register clock pins on a net, as the timer names them.
proc register_pins {net_name} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    if {$pins eq {}} {
        error "clock: no register on $net_name"
    }
    return $pins
}

proc latest_arrival {pins clock} {
    set latest -1e30
    foreach pin $pins {
        set latest [expr {max($latest, [mid_arrival $pin $clock ss])}]
    }
    return $latest
}

# TRUNK CELLS
# The trunk, H-tree and taps are LVT, which costs no share of the SLVT cap
# and shortens the common clock path.
set trunk_cell BUFx16f_ASAP7_75t_L
set htree_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set column_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set trunk_step 170.0            ;# um of wide trunk wire between repeaters

# Trunk wires on M6 and M7 take twice the spacing. The kit's width table
# allows no width between 0.032 and 0.160 um on these layers, so they take
# 0.160 um, the first legal width above twice the default.
set trunk_rule clock_trunk
create_ndr -name $trunk_rule -width {M6:M7 0.160} -spacing {M6:M7 *2}
set trunk_nets {}

# ROOT
set core_mux [$block findInst u_core_clk_mux.u_ao]
set cfg_mux [$block findInst u_cfg_clk_mux.u_ao]
if {$core_mux eq "NULL" || $cfg_mux eq "NULL"} {
    error "clock: no test-clock mux"
}
set root_port [$block findBTerm core_clk]
set port_net [$root_port getNet]
set mux_input [$core_mux findITerm A1]
if {[$mux_input getNet] ne $port_net || [llength [net_loads $port_net]] != 1} {
    error "clock: the core_clk port does not drive the test-clock mux alone"
}
lassign [box_centre [[lindex [$root_port getBPins] 0] getBBox]] port_x port_y
lassign [box_centre [$core_mux getBBox]] mux_x spine_y

# CHANNEL TRUNK
# The root runs from the north pin down the central channel to the mux, with
# repeaters in the channel's own rows.
set channel_x0 1e30
set channel_x1 -1e30
set channel_y1 -1e30
foreach row [$block getRows] {
    if {[string match *_channel [$row getName]]} {
        set box [$row getBBox]
        set channel_x0 [expr {min($channel_x0, [um [$box xMin]])}]
        set channel_x1 [expr {max($channel_x1, [um [$box xMax]])}]
        set channel_y1 [expr {max($channel_y1, [um [$box yMax]])}]
    }
}
if {$channel_x1 < $channel_x0} {
    error "clock: no rows in the central channel"
}
set trunk_x [expr {min(max($port_x, $channel_x0 + 1.0), $channel_x1 - 2.0)}]
set trunk_top [expr {min($port_y, $channel_y1) - 1.0}]
set segments [expr {int(ceil(($trunk_top - $spine_y) / $trunk_step))}]
$mux_input disconnect
set net $port_net
for {set stage 0} {$stage < $segments} {incr stage} {
    set y [expr {$trunk_top - $stage * ($trunk_top - $spine_y) / $segments}]
    set net [add_clock_buffer core_trunk_$stage $trunk_cell $trunk_x $y $net]
    lappend trunk_nets $net
}
$mux_input connect $net
puts [format "clock: core trunk of %d repeaters from y %.1f to the mux at y %.1f" $segments $trunk_top $spine_y]

# SINKS OF THE CORE TREE
# The divider's toggle flop is a source of the divided clock rather than a
# sink of the core clock. It stays on the mux output and so runs ahead of
# the core flops, since the divided clock could not otherwise meet its
# insertion target.
set core_net [[$core_mux findITerm Y] getNet]
set divider_input [[[[$cfg_mux findITerm A1] getNet] getFirstOutput] getInst]
while {![[$divider_input getMaster] isSequential]} {
    set inputs {}
    foreach iterm [$divider_input getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        error "clock: no register drives the divided clock"
    }
    set divider_input [[[[lindex $inputs 0] getNet] getFirstOutput] getInst]
}
set divider_clock [$divider_input findITerm CLK]
if {$divider_clock eq "NULL" || [$divider_clock getNet] ne $core_net} {
    error "clock: the divider [$divider_input getName] is not on the core clock"
}

set slice_pins {}
set flop_pins {}
foreach iterm [net_loads $core_net] {
    if {$iterm eq $divider_clock} {
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slice_pins $iterm
    } else {
        lappend flop_pins $iterm
    }
    $iterm disconnect
}

# H-TREE
# The mux feeds a binary tree along the spine whose leaves stand on the
# spine's centre line at the x of each slice column, and each leaf drives
# the clock pins of the column's two slices. Every branch of a level has the
# same length, so the tree is balanced by its drawing.
set columns {}
foreach iterm $slice_pins {
    dict lappend columns [format %.3f [lindex [box_centre [$iterm getBBox]] 0]] $iterm
}
set columns [lsort -real -index 0 [lmap {x pins} $columns {list $x $pins}]]
if {[llength $columns] != 4 || [lsort -unique [lmap column $columns {llength [lindex $column 1]}]] ne "2"} {
    error "clock: the slice clock pins do not stand in four columns of two"
}

set column_nets {}
proc build_htree {columns input y level} {
    global htree_cells column_cell column_nets trunk_nets
    if {[llength $columns] == 1} {
        lassign [lindex $columns 0] x pins
        set net [add_clock_buffer core_column_[llength $column_nets] $column_cell $x $y $input]
        move_pins $pins $net
        lappend column_nets $net
        lappend trunk_nets $net
        return
    }
    set x [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2.0}]
    set cell [lindex $htree_cells [expr {min($level, [llength $htree_cells] - 1)}]]
    set net [add_clock_buffer core_htree_${level}_[format %.0f $x] $cell $x $y $input]
    lappend trunk_nets $net
    set half [expr {[llength $columns] / 2}]
    build_htree [lrange $columns 0 [expr {$half - 1}]] $net $y [expr {$level + 1}]
    build_htree [lrange $columns $half end] $net $y [expr {$level + 1}]
}
build_htree $columns $core_net $spine_y 0

# TOP FLOP ZONES
# Each top flop hangs on the leaf of the column nearest to it, through a tap
# beside that leaf. The RE register slices at the west edge take a tap of
# their own on the first leaf and run ingress_lead ahead of the slices'
# flops. Their inputs then meet hold at the pins with fewer buffers, since
# the input delay counts from the mean arrival, and their outputs have that
# much more of the cycle on the way to the slices.
# The lead takes these flops off the mean arrival at the RE pins by more
# than sign-off's 5% of the period, so the sign-off configuration lists them
# as registers clocked apart for pin timing.
set ingress_lead 60.0           ;# ps at SS
set zone_pins [dict create 0 {} 1 {} 2 {} 3 {}]
set ingress_pins {}
foreach iterm $flop_pins {
    if {[string match u_re_slice* [[$iterm getInst] getName]]} {
        lappend ingress_pins $iterm
        continue
    }
    set x [lindex [box_centre [$iterm getBBox]] 0]
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $columns $column 0]) < abs($x - [lindex $columns $nearest 0])} {
            set nearest $column
        }
    }
    dict lappend zone_pins $nearest $iterm
}
set tap_nets {}
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $columns $column 0]
    set net [add_clock_buffer core_zone_$column $tap_cell [expr {$x + 2.0}] $spine_y [lindex $column_nets $column]]
    move_pins [dict get $zone_pins $column] $net
    lappend tap_nets $net
    puts [format "clock: zone %d at x %.1f, %d flops" $column $x [llength [dict get $zone_pins $column]]]
}
set net [add_clock_buffer core_ingress $tap_cell [expr {[lindex $columns 0 0] + 4.0}] $spine_y [lindex $column_nets 0]]
move_pins $ingress_pins $net
lappend tap_nets $net
puts [format "clock: ingress zone, %d flops, %.1f ps ahead" [llength $ingress_pins] $ingress_lead]

# CONFIGURATION TREE
# The divided clock leaves its mux at the spine centre and runs east to the
# register file, where a tap feeds the flops and the axil_clk port buffer.
# Flops near the mux take a tap of their own there, and so does the mux's
# test clock input.
set cfg_net [[$cfg_mux findITerm Y] getNet]
set cfg_near_reach 60.0
lassign [box_centre [$cfg_mux getBBox]] cfg_x cfg_y
set cfg_near {}
set cfg_far {}
set far_x 0.0
foreach iterm [net_loads $cfg_net] {
    set x [lindex [box_centre [$iterm getBBox]] 0]
    if {abs($x - $cfg_x) <= $cfg_near_reach} {
        lappend cfg_near $iterm
    } else {
        lappend cfg_far $iterm
        set far_x [expr {$far_x + $x}]
    }
    $iterm disconnect
}
if {$cfg_far eq {}} {
    error "clock: no configuration flop lies east of the mux"
}
set far_x [expr {$far_x / [llength $cfg_far]}]
set segments [expr {max(1, int(ceil(($far_x - $cfg_x) / $trunk_step)))}]
set net $cfg_net
for {set stage 0} {$stage < $segments} {incr stage} {
    set x [expr {$cfg_x + 2.0 + $stage * ($far_x - $cfg_x) / $segments}]
    set net [add_clock_buffer cfg_trunk_$stage $trunk_cell $x $cfg_y $net]
    lappend trunk_nets $net
}
set net [add_clock_buffer cfg_far $tap_cell $far_x $cfg_y $net]
move_pins $cfg_far $net
lappend tap_nets $net
if {$cfg_near ne {}} {
    set net [add_clock_buffer cfg_near $tap_cell [expr {$cfg_x - 2.0}] $cfg_y $cfg_net]
    move_pins $cfg_near $net
    lappend tap_nets $net
}
set test_input [$cfg_mux findITerm B1]
set net [add_clock_buffer cfg_test $tap_cell [expr {$cfg_x - 4.0}] $cfg_y [$test_input getNet]]
move_pins [list $test_input] $net
puts [format "clock: configuration trunk of %d repeaters to x %.1f, %d far and %d near pins" \
          $segments $far_x [llength $cfg_far] [llength $cfg_near]]

# TEST CLOCK
# The TAP's flops take a tap of their own off the TCK tree, beside the mux.
set tck_net [[$block findBTerm tck] getNet]
set tap_flops {}
foreach iterm [net_loads $tck_net] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend tap_flops $iterm
    }
}
set net [add_clock_buffer tck_tap $tap_cell [expr {$mux_x - 4.0}] $spine_y $tck_net]
move_pins $tap_flops $net
lappend tap_nets $net

# TRUNK WIRES
# The trunk runs on M6 along the spine and on M7 down the channel. The slice
# clock pins are on M5, so the column nets may reach down to it.
foreach net $trunk_nets {
    set layers [expr {[string match core_column_* [$net getName]] ? "M5-M7" : "M6-M7"}]
    set_net_routing -layers $layers [get_nets [$net getName]]
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
global_connect
detailed_placement
foreach inst [hand_cells] {
    $inst setPlacementStatus FIRM
}

# DELAY TARGETS
# Each tap's registers are noted while they still hang on its net. A zone's
# latest flop is to meet the latest flop of its column's slices, which is the
# pin's arrival plus the clock tree delay of the slice's view. The near
# configuration flops follow the far ones. With test_mode set, TCK enters
# the configuration tree behind its mux and skips the divider, and the TAP's
# flops have no mux at all, so both taps bring their flops to the core flops
# under TCK.
set taps {}
set core_flops {}
for {set column 0} {$column < 4} {incr column} {
    set pins [register_pins core_zone_$column]
    lappend core_flops {*}$pins
    set slices [lmap iterm [lindex $columns $column 1] {get_pins [[$iterm getInst] getName]/core_clk}]
    dict set taps core_zone_$column [dict create phase zones clock core_clk chain_clock core_clk \
        pins $pins target [list slices $slices 0.0]]
    if {$column == 0} {
        set pins [register_pins core_ingress]
        lappend core_flops {*}$pins
        dict set taps core_ingress [dict create phase zones clock core_clk chain_clock core_clk \
            pins $pins target [list slices $slices $ingress_lead]]
    }
}
set cfg_far_pins [register_pins cfg_far]
if {$cfg_near ne {}} {
    dict set taps cfg_near [dict create phase near clock cfg_clk chain_clock cfg_clk \
        pins [register_pins cfg_near] target cfg_far]
}
dict set taps cfg_test [dict create phase test clock tck chain_clock tck pins $cfg_far_pins target core]
dict set taps tck_tap [dict create phase test clock tck chain_clock tck pins [register_pins tck_tap] target core]

# SUBTREES
# The trees below the taps are the tree builder's. The delay chains set the
# balance between them, so the builder leaves the time behind the mux
# inputs out of its own.
set tree_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set tree_skew 30
lappend tap_nets $tck_net
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $tree_buffers \
    -max_skew $tree_skew -no_insertion_delay
report_cts -out_file $reports/cts.rpt
puts "spares: [hold_spare_flops] spare flops held"
detailed_placement

# DELAY CHAINS
# A chain of small buffers ahead of a tap delays all that hangs on it. Its
# stages mix threshold voltages to come within a few ps of the delay asked
# for, and their delays are scaled by what each chain is measured to give.
# Each phase aims at arrivals that the one before fixes.
set chain_stage_guess {R 24.0 L 20.0 SL 16.0}
set chain_tolerance 5.0
set chain_rounds 6

proc chain_delay {vts stage_delays} {
    set delay 0.0
    foreach vt $vts {
        set delay [expr {$delay + [dict get $stage_delays $vt]}]
    }
    return $delay
}

# The shortest mix of stages whose delay comes nearest the wanted one.
proc choose_chain {wanted stage_delays} {
    set best {}
    set best_miss $wanted
    set most [expr {int(ceil($wanted / [dict get $stage_delays SL])) + 1}]
    for {set count 1} {$count <= $most} {incr count} {
        for {set slvt 0} {$slvt <= $count} {incr slvt} {
            for {set lvt 0} {$lvt <= $count - $slvt} {incr lvt} {
                set vts [concat [lrepeat [expr {$count - $slvt - $lvt}] R] [lrepeat $lvt L] [lrepeat $slvt SL]]
                set miss [expr {abs($wanted - [chain_delay $vts $stage_delays])}]
                if {$miss < $best_miss - 0.5} {
                    set best $vts
                    set best_miss $miss
                }
            }
        }
    }
    return $best
}

proc set_chain {tap vts} {
    set block [ord::get_db_block]
    set input [[$block findInst $tap] findITerm A]
    set source [$input getNet]
    while {[string match ${tap}_delay_* [[[$source getFirstOutput] getInst] getName]]} {
        set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    foreach inst [$block getInsts] {
        if {[string match ${tap}_delay_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match ${tap}_delay_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    $input disconnect
    lassign [box_centre [[$block findInst $tap] getBBox]] x y
    set net $source
    set stage 0
    foreach vt $vts {
        set net [add_clock_buffer ${tap}_delay_$stage BUFx2_ASAP7_75t_$vt [expr {$x - 1.0 - $stage}] $y $net]
        incr stage
    }
    $input connect $net
}

proc tap_target {entry latest} {
    set target [dict get $entry target]
    if {[lindex $target 0] ne "slices"} {
        return [dict get $latest $target]
    }
    lassign $target kind slices lead
    set latest -1e30
    foreach pin $slices {
        set latest [expr {max($latest, [mid_arrival $pin core_clk ss] \
                              + [table_lookup $::latency_table [pin_slew $pin]])}]
    }
    return [expr {$latest - $lead}]
}

dict for {tap entry} $taps {
    dict set taps $tap vts {}
    dict set taps $tap stage_delays $chain_stage_guess
}
set worst 0.0
foreach phase {zones near test} {
    # The test phase times TCK through the muxes alone.
    if {$phase eq "test"} {
        set_case_analysis 1 [get_ports test_mode]
    }
    for {set round 1} {$round <= $chain_rounds} {incr round} {
        estimate_parasitics -placement
        set clock [expr {$phase eq "test" ? "tck" : "core_clk"}]
        set latest [dict create core [latest_arrival $core_flops $clock]]
        if {$phase eq "near"} {
            dict set latest cfg_far [latest_arrival $cfg_far_pins cfg_clk]
        }
        set changed 0
        dict for {tap entry} $taps {
            if {[dict get $entry phase] ne $phase} {
                continue
            }
            set vts [dict get $entry vts]
            set chain 0.0
            if {$vts ne {}} {
                set chain_clock [dict get $entry chain_clock]
                set chain [expr {[mid_arrival [get_pins $tap/A] $chain_clock ss]
                                 - [mid_arrival [get_pins ${tap}_delay_0/A] $chain_clock ss]}]
                set scale [expr {$chain / [chain_delay $vts [dict get $entry stage_delays]]}]
                dict set taps $tap stage_delays [dict map {vt delay} [dict get $entry stage_delays] {
                    expr {$delay * $scale}
                }]
            }
            set target [tap_target $entry $latest]
            set arrival [latest_arrival [dict get $entry pins] [dict get $entry clock]]
            set miss [expr {$target - $arrival}]
            dict set taps $tap miss $miss
            puts [format "clock: %s round %d, %s latest %.1f ps for %.1f ps, chain %.1f ps {%s}" \
                      $phase $round $tap $arrival $target $chain $vts]
            if {abs($miss) <= $chain_tolerance || ($vts eq {} && $miss < 0)} {
                continue
            }
            set wanted [choose_chain [expr {$chain + $miss}] [dict get $taps $tap stage_delays]]
            if {$wanted ne $vts} {
                dict set taps $tap vts $wanted
                set_chain $tap $wanted
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
        global_connect
        detailed_placement
    }
    dict for {tap entry} $taps {
        if {[dict get $entry phase] ne $phase} {
            continue
        }
        set miss [dict get $entry miss]
        if {$miss > 0 || [dict get $entry vts] ne {}} {
            set worst [expr {max($worst, abs($miss))}]
        }
    }
    if {$phase eq "test"} {
        unset_case_analysis [get_ports test_mode]
    }
}
puts [format "clock: taps within %.1f ps of their targets" $worst]

# The hand-built cells and the nets that they drive keep their size, place
# and wiring from here on. Each net takes a name apart from its driver's,
# since a SPEF reader takes node N of a net that shares an instance's name
# for pin N of that instance.
foreach inst [hand_cells] {
    set net [[$inst findITerm Y] getNet]
    if {[$net getName] eq [$inst getName]} {
        $net rename [$inst getName]_net
    }
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean flop arrival once the tree stands, so the
# constraints are read again.
# The wires are estimated first, since the budgets take their reference pin
# from the arrivals at the time the constraints are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc [flow_file [flow_env FLOW_SDC]]
estimate_parasitics -placement
report_stage_timing $reports tree
set figures [scene_figures tree_]

# REPAIR
set area_per_period 20
set hold_margin 5               ;# ps
set slvt_cap_pct 31.0           ;# the specification's 32 %, less a point for later stages
repair_design
detailed_placement
estimate_parasitics -placement
set_opt_config -area_per_period $area_per_period -close_reachable 1
repair_timing -setup
detailed_placement
estimate_parasitics -placement
set hold_cells [repair_hold $hold_margin]
detailed_placement
estimate_parasitics -placement
if {[limit_slvt_share $slvt_cap_pct]} {
    estimate_parasitics -placement
    repair_timing -setup -skip_vt_swap
    detailed_placement
}
check_placement

# OUTPUTS
estimate_parasitics -placement
report_stage_timing $reports clock
set figures [dict merge [stage_figures] $figures]
dict set figures hold_cells [llength $hold_cells]
dict set figures hold_area_pct [format %.2f [hold_area_pct]]
dict for {tap entry} $taps {
    dict set figures chain_stages_$tap [llength [dict get $entry vts]]
}
set figures [dict merge $figures [scene_figures {}]]
dict for {key value} [top_clock_figures core_clk ss $latency_table $slice_skew] {
    dict set figures ss_core_$key $value
}
dict for {key value} [top_clock_figures cfg_clk ss {} 0] {
    dict set figures ss_cfg_$key $value
}
foreach scene {ss ff} {
    set all [dict get [arrival_figures $core_flops core_clk $scene flop] flop_mean_ps]
    set ingress [dict get [arrival_figures [dict get $taps core_ingress pins] core_clk $scene flop] flop_mean_ps]
    dict set figures ${scene}_ingress_lead_ps [format %.1f [expr {$all - $ingress}]]
}
write_figures $out/clock.json $figures
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
