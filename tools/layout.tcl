# LAYOUT TOOL OPTIONS
# Commands of the layout tool that go beyond OpenROAD's own. The flow
# scripts under flow/ call these procs and keep to OpenROAD's commands.

# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it. Clock
# gates are not copied, so that the equivalence check pairs every gate with
# the RTL's.
proc build_clock_tree {buffers max_skew} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew
}

# REPAIR PRICE
# -area_per_period sets what 1 % of the period is worth in area. With
# -close_reachable the repair goes on past an end that cannot meet and
# closes the others, where it would otherwise stop at the worst.
proc set_repair_price {area_per_period} {
    set_opt_config -area_per_period $area_per_period -close_reachable 1
}

# GLOBAL ROUTE OVERFLOW
# global_route passes a route whose demand exceeds the adjusted capacity
# while tracks are still free (GRT-9010). Its verbose congestion table
# (GRT-0096) ends in a line with the total overflow, which is returned here.
proc global_route_overflow {congestion_report} {
    with_output_to_variable report {global_route -verbose -congestion_report_file $congestion_report}
    puts $report
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $report -> overflow]} {
        error "global route: the congestion table has no total line"
    }
    return $overflow
}

# TIMING AS SIGN-OFF TIMES IT
# The delay calculation takes the inputs of a gate that carry one signal as
# switching together and adds to their arcs. Sign-off's timer does not, so
# sessions that stand in for sign-off's timing turn this off.
proc time_gate_inputs_apart {} {
    set_joint_inputs 0
}
