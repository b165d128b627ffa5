source [file join [file dirname [info script]] setup.tcl]

# BASE
# Release 1.1's routed top after its timing ECO. Only wires and the pins of
# spare cells change: no cell is added, removed, moved or resized.
read_db [flow_file [flow_env FLOW_BASE_DB]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# NETLIST QUERIES
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ducting end: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ducting end: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ducting end: net [$net getName] has no driver"
}

# The driver of a net, past the buffers that repair and hold fixing put in.
proc logic_driver {net} {
    set inst [net_driver $net]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set inst [net_driver [pin_net $inst A]]
    }
    return $inst
}

proc expect_cell {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "ducting end: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
    }
    return $inst
}

# The input of a gate whose own driver is of the given kind.
proc input_driven_by {inst pattern} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [string match $pattern [[[net_driver [$iterm getNet]] getMaster] getName]]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "ducting end: no input of [$inst getName] is driven by a $pattern"
}

# The input of a gate whose logic driver is of the given kind.
proc input_from {inst pattern} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [string match $pattern [[[logic_driver [$iterm getNet]] getMaster] getName]]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "ducting end: no input of [$inst getName] comes from a $pattern"
}

proc first_load {net pattern} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend names [[$iterm getInst] getName]
        }
    }
    if {$names eq {}} {
        error "ducting end: no $pattern load on [$net getName]"
    }
    return [find_inst [lindex [lsort $names] 0]]
}

# COLLECTOR NETS
# Found from the collector's registers. The look-up's ducting decision is
# an AO32 ahead of ducting_q: the AND4 on its A2 ends the rising-edge
# compare. Its inputs carry the compares of count bits 0 to 3 against
# DUCT_MIN_CELLS (bit 2 on the AO32's A1) and the slope compare; the OA21
# of bit 0 also takes the AOI21 whose B input is the OR of the event's mask
# bit with carrier 3 and reset. The compares of bits 1 to 3 are taken behind
# the strong hold buffers that the timing ECO put after them, so that the
# new loads do not slow the compares themselves.
set ducting [find_inst {u_collector.ducting_q$_DFFE_PP_}]
set decision [expect_cell [logic_driver [pin_net $ducting D]] AO32*]
set compare [expect_cell [logic_driver [pin_net $decision [input_from $decision AND4*]]] AND4*]
set slope_pin [input_from $compare AO21*]
set count_bit [expect_cell [logic_driver [pin_net $compare [input_from $compare OA21*]]] OA21*]
set absent [expect_cell [net_driver [pin_net $count_bit B]] AOI21*]
set enable [expect_cell [net_driver [pin_net $decision A3]] OR2*]
set count_next [expect_cell [first_load [pin_net $count_bit A1] AO32*] AO32*]

proc logic_output {net} {
    set inst [logic_driver $net]
    return [pin_net $inst [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        [$iterm getMTerm] getName
    }] 0]]
}

set slope_high [pin_net $compare $slope_pin]
set nets [dict create \
    slope_low [pin_net [first_load $slope_high INV*] Y] \
    bit_set_term [pin_net $absent B] \
    count0 [pin_net $count_bit A1] \
    count0_n [pin_net $count_next A1] \
    min0_n [pin_net $count_bit A2] \
    equal1 [pin_net $compare [input_from $compare XOR*]] \
    equal2 [pin_net $decision [input_from $decision XOR*]] \
    equal3 [pin_net $compare [input_from $compare XNOR*]] \
    in_reset [pin_net $enable [input_driven_by $enable BUF*]] \
    carrier_bit0 [pin_net [first_load [pin_net [find_inst {u_collector.event_data[44]$_DFFE_PP_}] QN] INV*] Y] \
    carrier_bit1 [pin_net [first_load [pin_net [find_inst {u_collector.event_data[45]$_DFFE_PP_}] QN] INV*] Y] \
    scan_enable [pin_net $ducting SE] \
    ducting_n [pin_net $ducting QN] \
    clock [pin_net $ducting CLK]]
expect_cell [net_driver [dict get $nets bit_set_term]] OR4*
expect_cell [net_driver [dict get $nets count0_n]] OA21*

# The AND2 ahead of ducting_pulse takes the two-word push from an AND3,
# whose inverted copy sets the word queue's write enables. The AND3 and the
# OA33 of the queue's room take ducting_q through an inverter.
set pulse [find_inst {u_collector.ducting_pulse$_DFF_P_}]
set pulse_gate [expect_cell [logic_driver [pin_net $pulse D]] AND2*]
set push_pin [input_from $pulse_gate AND3*]
dict set nets push_two [pin_net $pulse_gate $push_pin]
dict set nets push_two_n [pin_net [first_load [dict get $nets push_two] INV*] Y]
set ducting_copy [pin_net [first_load [dict get $nets ducting_n] INV*] Y]
dict set nets ducting_copy $ducting_copy
set ducting_users {}
foreach iterm [$ducting_copy getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $decision} {
        lappend ducting_users [$iterm getInst] [[$iterm getMTerm] getName]
    }
}
if {[llength $ducting_users] != 4} {
    error "ducting end: ducting_q's copy has [expr {[llength $ducting_users] / 2}] loads besides its hold, not 2"
}

# The scan chain runs from ducting_q to the flop on its QN.
set next_flop {}
foreach iterm [[dict get $nets ducting_n] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next_flop [$iterm getInst]
    }
}
if {$next_flop eq {}} {
    error "ducting end: ducting_q's QN reaches no scan input"
}

# Bit 14 of each queue entry is loaded by an AO32 whose A3 input is low
# when the entry takes the second word of a push.
set entries {}
for {set entry 0} {$entry < 4} {incr entry} {
    set flop [find_inst "u_collector.fifo_word\[$entry\]\[14\]\$_DFFE_PP_"]
    set gate [expect_cell [net_driver [pin_net $flop D]] AO32*]
    dict set nets not_second_$entry [pin_net $gate A3]
    dict set nets bit14_$entry [pin_net $flop D]
    lappend entries $flop
}
dict for {key net} $nets {
    puts "ducting end: $key is net [$net getName]"
}

# PATCH
# ducting_end_q takes the look-up's end decision: the count compares, the
# event's mask bit set, carrier 3 and reset clear, and the slope low. Its
# scan select passes the chain from ducting_q in shift, and the decision,
# gated off by scan_en, otherwise. The compares end late in the cycle, so
# the decision is split over the select's second AND: the count compares of
# bits 0 to 2 on one pin, and the slope, the compare of bit 3 and the mask
# bit on the other, each at most three gates from the flop.
# The update then pushes the end word as a second word, and the start
# pulse keeps ducting_q alone.
# Each gate: its name, its function and its inputs. An AND2 takes an OA21
# with both A pins on one net, an AO21 with B left on the tie net, or an
# AO22 with each input on two pins.
set plan {
    either        nand2 {A ducting_n B end_flag}
    end_flag      dff   {D end_select CLK clock}
    end_copy      buf   {A end_flag}
    end_select    ao22  {A1 scan_enable A2 ducting_n B1 equal012 B2 slope_low_bit}
    equal012      and2  {a equal1 b equal02}
    slope_low_bit and2  {a slope_low b equal3_bit}
    equal02       and2  {a equal2 b equal0}
    equal3_bit    and2  {a equal3 b bit_live}
    equal0        ao22  {A1 count0 A2 min0 B1 count0_n B2 min0_n}
    bit_live      and2  {a bit_set_term b gate_live}
    gate_live     and2  {a carrier_live b scan_off}
    carrier_live  nor2  {A carrier3 B in_reset}
    carrier3      and2  {a carrier_bit0 b carrier_bit1}
    min0          inv   {A min0_n}
    scan_off      inv   {A scan_enable}
    start_push    and2  {a push_two b ducting_copy}
    end_push      nor2  {A push_two_n B end_copy}
}
for {set entry 0} {$entry < 4} {incr entry} {
    lappend plan second_$entry inv [list A not_second_$entry]
    lappend plan bit14_new_$entry ao21 [list A1 end_push A2 second_$entry B bit14_$entry]
}
set rewire {}
foreach {inst pin} $ducting_users {
    lappend rewire $inst $pin either
}
lappend rewire $pulse_gate $push_pin start_push $next_flop SI end_copy
for {set entry 0} {$entry < 4} {incr entry} {
    lappend rewire [lindex $entries $entry] D bit14_new_$entry
}

# The spare kinds that serve a function, with the pins of each input and a
# distance in um added to the kind's own, so that an AO22 stays free for
# the gates that need one, and the OA21, which drives twice as strong,
# goes first as an AND2.
proc spare_forms {function} {
    switch $function {
        inv   { return {inv_0 {A A} 0 inv_1 {A A} 0} }
        buf   { return {buf_0 {A A} 0 buf_1 {A A} 0} }
        nand2 { return {nand2 {A A B B} 0} }
        nor2  { return {nor2 {A A B B} 0} }
        and2  { return {oa21 {a {A1 A2} b B} 0 ao21 {a A1 b A2} 8 ao22 {a {A1 B1} b {A2 B2}} 20} }
        ao21  { return {ao21 {A1 A1 A2 A2 B B} 0 ao22 {A1 A1 A2 A2 B {B1 B2}} 0} }
        ao22  { return {ao22 {A1 A1 A2 A2 B1 B1 B2 B2} 0} }
        dff   { return {dff {D D CLK CLK} 0} }
    }
    error "ducting end: no spare serves $function"
}

# SPARE CHOICE
# Each gate takes the nearest unused spare of a kind that serves its
# function, measured from the drivers of its inputs and the cells that its
# output will drive.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_kind {inst} {
    regexp {^spare_c[0-9]+_(.*)$} [$inst getName] -> kind
    return $kind
}

set free {}
foreach inst [unused_spare_insts] {
    dict lappend free [spare_kind $inst] $inst
}
set loads_of {}
foreach {inst pin key} $rewire {
    dict lappend loads_of $key $inst
}
set chosen {}
set forms {}
foreach {name function inputs} $plan {
    set places {}
    foreach {pin key} $inputs {
        if {[dict exists $chosen $key]} {
            lappend places [inst_centre [dict get $chosen $key]]
        } elseif {$key ne "clock" && [dict exists $nets $key]} {
            lappend places [inst_centre [net_driver [dict get $nets $key]]]
        }
    }
    if {[dict exists $loads_of $name]} {
        foreach inst [dict get $loads_of $name] {
            lappend places [inst_centre $inst]
        }
    }
    foreach {other other_function other_inputs} $plan {
        if {[dict exists $chosen $other] && $name in [dict values $other_inputs]} {
            lappend places [inst_centre [dict get $chosen $other]]
        }
    }
    if {$places eq {}} {
        error "ducting end: $name has no placed input or load to be near"
    }
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0] / double([llength $places])}]
        set y [expr {$y + [lindex $place 1] / double([llength $places])}]
    }
    set best {}
    set best_distance 1e30
    foreach {kind pins penalty} [spare_forms $function] {
        if {![dict exists $free $kind]} {
            continue
        }
        foreach inst [dict get $free $kind] {
            lassign [inst_centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y) + [ord::microns_to_dbu $penalty]}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
                set best_pins $pins
            }
        }
    }
    if {$best eq {}} {
        error "ducting end: no unused spare serves $function for $name"
    }
    set kind [spare_kind $best]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set chosen $name $best
    dict set forms $name $best_pins
    puts [format "ducting end: %s on %s (%s), %.1f um from its pins" $name [$best getName] \
              [[$best getMaster] getName] [um [expr {round($best_distance)}]]]
}

# CLOCK
# The flop takes the core tree's leaf whose buffer lies nearest to it.
set flop_place [inst_centre [dict get $chosen end_flag]]
set best_distance 1e30
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    lassign [inst_centre $driver] cx cy
    set distance [expr {abs($cx - [lindex $flop_place 0]) + abs($cy - [lindex $flop_place 1])}]
    if {$distance < $best_distance} {
        set best_distance $distance
        dict set nets clock $net
    }
}
puts [format "ducting end: end_flag on clock leaf %s, its buffer %.1f um away" [[dict get $nets clock] getName] \
          [um [expr {round($best_distance)}]]]

# STATE BEFORE THE CHANGE
proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set state_before [instance_state]

# WIRING
# The spares' tie nets and the used spares are held; the hold is lifted
# for the change and put back after it. A spare input that its form leaves
# out stays on the tie net.
global_route -start_incremental
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ducting end: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

dict for {name inst} $chosen {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    set output [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]
    set net [odb::dbNet_create $block duct_end_$name]
    $net setSigType SIGNAL
    dict set nets $name $net
    dict set outputs $name $output
}
foreach {name function inputs} $plan {
    set inst [dict get $chosen $name]
    set form [dict get $forms $name]
    foreach {input key} $inputs {
        foreach pin [dict get $form $input] {
            connect_pin $inst $pin [dict get $nets $key]
        }
    }
    connect_pin $inst [dict get $outputs $name] [dict get $nets $name]
}
foreach {inst pin key} $rewire {
    connect_pin $inst $pin [dict get $nets $key]
}
dict for {name inst} $chosen {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "ducting end: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
    $inst setDoNotTouch 1
}
foreach net [dict values $touched] {
    if {[string match spare_c*_tie [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ROUTE
# Every net whose pins changed loses its wires and is routed again along
# new guides; the rest keep theirs.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt
drt::check_drc -output_file $out/drc.rpt
set markers 0
set in [open $out/drc.rpt]
while {[gets $in line] >= 0} {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $in
if {$markers > 0} {
    error "ducting end: $markers router markers after the change"
}

# FROZEN CELLS
set state_after [instance_state]
set changed 0
dict for {name entry} $state_after {
    if {![dict exists $state_before $name] || [dict get $state_before $name] ne $entry} {
        puts "ducting end: $name changed"
        incr changed
    }
}
set changed [expr {$changed + [dict size $state_before] - [dict size $state_after]}]
if {$changed != 0} {
    error "ducting end: $changed cells added, removed, moved or resized"
}

# OUTPUTS
write_db $out/ise_top.odb
write_def $out/ise_top.def
write_verilog $out/ise_top.v
set record [open $out/spares_used.csv w]
puts $record "gate,spare,cell,x_um,y_um,output_net"
foreach {name function inputs} $plan {
    set inst [dict get $chosen $name]
    lassign [$inst getLocation] x y
    puts $record [format "%s,%s,%s,%.3f,%.3f,%s" $name [$inst getName] [[$inst getMaster] getName] \
                      [um $x] [um $y] duct_end_$name]
}
close $record
# The spare flop stands for the patch's register, whose name the proofs
# against the RTL pair it by.
set names [open $out/registers.txt w]
puts $names "[[dict get $chosen end_flag] getName] u_collector.ducting_end_q\$_DFF_P_"
close $names
set list [open $out/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $list $name
}
close $list
write_figures $out/ducting_end.json [dict create \
    spares_used [dict size $chosen] \
    nets_rerouted [dict size $touched] \
    router_markers $markers \
    cells_changed $changed]
puts "ducting end: [dict size $chosen] spares wired, [dict size $touched] nets routed again, $markers router markers"
