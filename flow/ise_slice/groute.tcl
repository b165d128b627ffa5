source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib corners.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. .. tools layout.tcl]
set out [flow_env FLOW_OUT]
set reports [flow_env FLOW_REPORTS]

# DESIGN
read_platform_corners {ss ff}
read_db [flow_file [flow_env FLOW_CLOCK_DB]]
set ::clock_tree_built 1
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Overflow stops the stage, so detailed routing never starts on it.
set first_overflow [global_route_overflow $reports/congestion.rpt]
if {$first_overflow > 0} {
    error "groute: global route overflows by $first_overflow tracks"
}
estimate_parasitics -global_routing
report_stage_timing $reports groute_before
set routed_setup [worst_slack -max]
set routed_hold [worst_slack -min]

# REPAIR
global_route -start_incremental
set_repair_price $area_per_period
repair_design
repair_timing -setup
set hold_cells [repair_hold $hold_margin]
if {[limit_slvt_share $slvt_cap_pct]} {
    repair_timing -setup -skip_vt_swap
}
detailed_placement
global_route -end_incremental

# FINAL ROUTE
# A full route of the repaired design gives the guides for detailed routing
# and the overflow that it starts from.
set overflow [global_route_overflow $reports/congestion_final.rpt]
if {$overflow > 0} {
    error "groute: global route overflows by $overflow tracks after repair"
}

# OUTPUTS
estimate_parasitics -global_routing
report_stage_timing $reports groute
set figures [stage_figures]
dict set figures overflow $overflow
dict set figures before_repair_setup_wns_ps [format %.1f $routed_setup]
dict set figures before_repair_hold_wns_ps [format %.1f $routed_hold]
dict set figures hold_cells_added [llength $hold_cells]
dict set figures hold_area_pct [format %.2f [hold_area_pct]]
foreach scene {ss ff} {
    dict set figures ${scene}_setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures ${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
    dict set figures ${scene}_hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]
}
write_figures $out/groute.json $figures
write_guides $out/$design.guide
write_db $out/$design.odb
write_def $out/$design.def
