source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib vt.tcl]
source [file join [file dirname [info script]] timing.tcl]
set reports [flow_env FLOW_REPORTS]
file mkdir $reports

# DESIGN
read_top_corners {ss ff}
read_db [flow_file [flow_env FLOW_CLOCK_DB]]

# CONSTRAINTS
# The port budgets take their reference pin from the clock arrivals when the
# constraints are read, so the wires are estimated first, as sign-off reads
# the constraints on extracted wires.
set_flow_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc violation_count {path} {
    set count 0
    set in [open [flow_file $path]]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

# GLOBAL ROUTE
# Overflow stops the stage, so detailed routing never starts on a congested
# route. The verbose report holds the overflow figure.
with_output_to_variable route_report {
    global_route -verbose -congestion_report_file $reports/congestion.rpt
}
puts $route_report
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_report \
          -> overflow_h overflow_v overflow]} {
    error "route: no congestion total in the global route report"
}
if {$overflow > 0} {
    error "route: global route overflows by $overflow tracks"
}
estimate_parasitics -global_routing
report_stage_timing $reports groute_before
set figures [scene_figures groute_before_]
dict set figures overflow $overflow

# REPAIR ON GLOBAL ROUTES
set area_per_period 20
set hold_margin 5               ;# ps
set slvt_cap_pct 31.0
global_route -start_incremental
set_opt_config -area_per_period $area_per_period -close_reachable 1
repair_design
repair_timing -setup
set hold_cells [repair_hold $hold_margin]
if {[limit_slvt_share $slvt_cap_pct]} {
    repair_timing -setup -skip_vt_swap
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $reports groute
set figures [dict merge $figures [scene_figures groute_]]
dict set figures groute_hold_cells_added [llength $hold_cells]

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt
set route_violations [violation_count $reports/route_drc.rpt]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check reads zero
# by construction. It stays in the flow for a kit that has them.
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]

# FILL
# Each threshold voltage has its own fillers, so that a gap takes the implant
# of the cells beside it.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final_drc.rpt
set final_violations [violation_count $reports/final_drc.rpt]
set wiring_faults [check_wiring]

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file [flow_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
write_spef $out/$design.spef
report_stage_timing $reports route
set figures [dict merge $figures [stage_figures] [scene_figures {}]]
dict set figures route_violations $route_violations
dict set figures final_violations $final_violations
dict set figures antenna_violations $antenna_violations
dict set figures wiring_faults $wiring_faults
dict set figures hold_area_pct [format %.2f [hold_area_pct]]
write_figures $out/route.json $figures
