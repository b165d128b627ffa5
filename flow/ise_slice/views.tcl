source [file join [file dirname [info script]] setup.tcl]
set out [flow_env FLOW_OUT]
set corner [flow_env FLOW_CORNER]

source [file join [file dirname [info script]] .. .. tools layout.tcl]

# DESIGN
# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which hides hold at the top.
read_platform_libs $corner
read_db [flow_file [flow_env FLOW_PLACED_DB]]

# CONSTRAINTS
# The views take constraints without input drivers, since write_timing_model
# would count the clock port's driving cell into every arc.
read_sdc [flow_file [flow_env FLOW_VIEWS_SDC]]
set_propagated_clock [all_clocks]
read_spef [flow_file [flow_env FLOW_ROUTED_SPEF]]

# The layout tool's delay calculation adds a term for gate inputs that
# switch together, which sign-off's timer does not, so the views leave it
# out.
time_gate_inputs_apart

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
