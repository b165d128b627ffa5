source [file join [file dirname [info script]] setup.tcl]
set reports [flow_env FLOW_REPORTS]
file mkdir $reports

# DESIGN
read_top_views ss
read_db [flow_file [flow_env FLOW_PDN_DB]]
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Repair during timing-driven placement and setup repair take a port buffer
# out again where the path is short of time, so the wire between each port
# and its buffer is held. The scan ports are rewired by the stitching, and
# are held after it.
buffer_ports -inputs -outputs

proc hold_port_nets {with_scan} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] ne "SIGNAL" || (!$with_scan && [string match scan_* [$bterm getName]])} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
                $net setDoNotTouch 1
                break
            }
        }
    }
}
hold_port_nets 0

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPINE ZONES
# Hubs 0 to 2 belong over the output half of their column, where the
# slices' dump and event pins are. Hub 3, the collector, the report path, the
# register file and the bridge belong over the last column, up to the east
# edge by the report and AXI4-Lite pins. The first global placement arranges
# each unit freely; its registers are then moved into their zone in the
# order that placement gave them, and held there while a second global
# placement settles the logic around them.
set block [ord::get_db_block]
set die_width [um [[$block getDieArea] dx]]
set columns {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set box [[$block findInst $name] getBBox]
    lappend columns [list [um [$box xMin]] [um [$box xMax]]]
}
set zones [list \
    hub0 [list [expr {([lindex $columns 0 0] + [lindex $columns 0 1]) / 2}] [lindex $columns 1 0]] \
    hub1 [list [expr {([lindex $columns 1 0] + [lindex $columns 1 1]) / 2}] [lindex $columns 2 0]] \
    hub2 [list [expr {([lindex $columns 2 0] + [lindex $columns 2 1]) / 2}] [lindex $columns 3 0]] \
    east [list [lindex $columns 3 0] $die_width]]
set zone_units [dict create hub0 {u_hub0} hub1 {u_hub1} hub2 {u_hub2} \
                    east {u_hub3 u_collector u_report u_regs u_bridge}]

proc zone_registers {patterns x0 x1} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match "$pattern.*" [$inst getName]]} {
                lappend registers $inst
                break
            }
        }
    }
    if {$registers eq {}} {
        error "place: no register of $patterns"
    }
    set xs [lmap inst $registers {um [[$inst getBBox] xMin]}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set margin 2.0
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 - $margin - 1.0}]
    if {$high - $low <= $x1 - $x0} {
        set scale 1.0
        set shift [expr {min(max($low, $x0), $x1 - ($high - $low)) - $low}]
    } else {
        set scale [expr {($x1 - $x0) / ($high - $low)}]
        set shift [expr {$x0 - $low * $scale}]
    }
    foreach inst $registers x $xs {
        set location [$inst getLocation]
        $inst setLocation [ord::microns_to_dbu [expr {$x * $scale + $shift}]] [lindex $location 1]
        $inst setPlacementStatus FIRM
    }
    return [list [llength $registers] $low $high]
}

foreach {zone span} $zones {
    lassign $span x0 x1
    lassign [zone_registers [dict get $zone_units $zone] $x0 $x1] count low high
    puts [format "place: %-5s %4d registers from x %.1f to %.1f held in %.1f to %.1f" \
              $zone $count $low $high $x0 $x1]
}
global_placement -timing_driven -density $place_density

# The ingress and centre registers from the floorplan and the zone registers
# were held through global placement; legalization may now move them a little.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# SCAN CHAINS
# The top's chains are stitched by the places of the second global
# placement, and the lockup latches are legalized with the rest. A segment
# takes the core tree's flops first, then the configuration tree's. The
# functional modes time the scan links too, and this order gives them only
# links between synchronous clocks. The TAP's flops, the only ones on TCK
# alone, stay off the chains.
source [file join [file dirname [info script]] .. scan stitch_top.tcl]
set scan_band 1.62              ;# um, six rows, as in the slice
scan_stitch_top scan_in scan_out 8 DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R $scan_band {sync\.stage\[0\]} \
    $slice_names {tck u_core_clk_mux.u_ao u_cfg_clk_mux.u_ao}

# SPARE CELLS
# The clusters follow the placed logic along the spine and in the channel,
# and stay out of the scan chains. They keep clear of the clock muxes at the
# spine centre, where the trunk comes down on M7 and M6 at double width. A
# trial with a cluster 6 um from them ended with a marker on the trunk that
# the ECO could not mend.
set spare_clusters 65
set spare_reach_um 22.0
set spare_bin_um 4.0
set spare_clear {u_core_clk_mux.u_ao 10.0 u_cfg_clk_mux.u_ao 10.0}
insert_spares [spare_sites $spare_clusters $spare_reach_um $spare_bin_um {} $spare_clear]
global_connect

# PORT NETS
# The scan ports are held once the chains are stitched.
hold_port_nets 1

# REPAIR
# The spine is about a tenth full, so repair may spend area freely on speed.
set_opt_config -area_per_period 20
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# OUTPUTS
estimate_parasitics -placement
report_stage_timing $reports place
set figures [stage_figures]
dict set figures spare_reach_um [format %.1f [spare_reach $spare_bin_um {} $spare_clear]]
write_db $out/ise_top.odb
write_def $out/ise_top.def
write_verilog $out/ise_top.v

# ROUTABILITY
# A trial global route, after the database is written, must close without
# overflow; the routing stage starts again from the written database. A route
# that cannot close leaves its congestion report beside the others.
if {[catch {global_route -verbose -congestion_report_file $reports/congestion.rpt} message]} {
    error "place: the trial global route does not close: $message"
}
dict set figures trial_route_closed 1
write_figures $out/place.json $figures
