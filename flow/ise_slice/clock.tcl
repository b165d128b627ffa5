source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib corners.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. .. tools layout.tcl]
set out [flow_env FLOW_OUT]
set reports [flow_env FLOW_REPORTS]

# DESIGN
# Both corners are loaded, so that repairs see hold at FF and setup at SS.
read_platform_corners {ss ff}
read_db [flow_file [flow_env FLOW_PLACED_DB]]
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS OFF THE ROOT
set clock core_clk
set detached [detach_macro_clocks $clock]
puts "clock: [llength $detached] macro clock pins detached"

# TREE
# RVT buffers give about 280 ps of insertion at SS, inside the slice's share
# of the top's budget, and leave the SLVT share to the logic.
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set tree_skew 40                ;# the specification's 60 ps, less room for routing
build_clock_tree $clock_buffers $tree_skew
puts "spares: [hold_spare_flops] spare flops held"
report_cts -out_file $reports/cts.rpt

# MACRO TAPS
# Macros are clocked about 50 ps ahead of the flops, which covers their
# 50 ps input hold without buffers on every address and data pin. The chains
# end in strong buffers, because a macro clock pin loads 25 fF.
estimate_parasitics -placement
set macro_lead 50
set tap_reach 40                ;# um from the macro clock pin to its tap
set tap_far_reach 120           ;# um, for chains of two stages or more
set tap_tolerance 5
set tap_rounds 10
set tap_chains {
    {BUFx12f_ASAP7_75t_R}
    {BUFx12f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_SL}
    {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    {BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
set macro_buffers [hang_macro_clocks $detached $clock $tap_chains $macro_lead \
                       $tap_reach $tap_far_reach $tap_tolerance $tap_rounds ss]

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean flop arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc [flow_file [flow_env FLOW_SDC]]
estimate_parasitics -placement
report_stage_timing $reports tree
set tree_setup [worst_slack -max]
set tree_hold [worst_slack -min]

# SETUP REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
set_repair_price $area_per_period
repair_timing -setup
detailed_placement

# HOLD REPAIR
estimate_parasitics -placement
set hold_cells [repair_hold $hold_margin]
detailed_placement

# SLVT CAP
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
set figures [stage_figures]
dict set figures tree_setup_wns_ps [format %.1f $tree_setup]
dict set figures tree_hold_wns_ps [format %.1f $tree_hold]
dict set figures macro_clock_buffers [llength $macro_buffers]
dict set figures hold_cells [llength $hold_cells]
dict set figures hold_area_um2 [format %.2f [cell_area_um2 $hold_cells]]
dict set figures hold_area_pct [format %.2f [hold_area_pct]]
foreach scene {ss ff} {
    dict for {key value} [clock_tree_figures $clock $scene] {
        dict set figures ${scene}_$key $value
    }
    dict set figures ${scene}_setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures ${scene}_hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]
}
write_figures $out/clock.json $figures
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
