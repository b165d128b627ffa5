source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib corners.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
set out [flow_env FLOW_OUT]
set reports [flow_env FLOW_REPORTS]

# DESIGN
read_platform_corners {ss ff}
read_db [flow_file [flow_env FLOW_GROUTE_DB]]
read_guides [flow_file [flow_env FLOW_GROUTE_GUIDES]]
set ::clock_tree_built 1
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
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

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt
set route_violations [violation_count $reports/route_drc.rpt]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check reads zero
# by construction. It stays in the flow for a kit that has them.
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]

# FILL
# Fillers go in after routing. They hold only the supply rails, which the
# router has already kept clear of. Each threshold voltage needs its own,
# so that a gap takes the implant of the cells beside it.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement
drt::check_drc -output_file $reports/final_drc.rpt
set final_violations [violation_count $reports/final_drc.rpt]

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# TIMING ON EXTRACTED WIRES
# ASAP7 has one set of RC rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file [flow_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
write_spef $out/$design.spef
foreach scene {ss ff} {
    read_spef -corner $scene $out/$design.spef
}
report_stage_timing $reports route
set figures [stage_figures]
dict set figures route_violations $route_violations
dict set figures final_violations $final_violations
dict set figures antenna_violations $antenna_violations
dict set figures hold_area_pct [format %.2f [hold_area_pct]]
foreach scene {ss ff} {
    dict set figures ${scene}_setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures ${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
    dict set figures ${scene}_hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]
    dict set figures ${scene}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $scene]]
}
write_figures $out/route.json $figures

# CHECKS
# Router markers and antenna faults stop the stage. Its reports stay.
if {$route_violations + $final_violations + $antenna_violations > 0} {
    error "route: $route_violations router markers, $final_violations after fill, $antenna_violations antenna faults"
}
