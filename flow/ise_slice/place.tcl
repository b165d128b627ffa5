source [file join [file dirname [info script]] setup.tcl]
set out [flow_env FLOW_OUT]
set reports [flow_env FLOW_REPORTS]

# DESIGN
read_platform_libs ss
read_db [flow_file [flow_env FLOW_FLOORPLAN_DB]]
read_sdc [flow_file [flow_env FLOW_SDC]]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by the flops' places from global placement. Each lockup
# latch starts on the last flop of its chain and is legalized with the rest.
source [file join [file dirname [info script]] .. scan stitch.tcl]
set scan_band 1.62              ;# um, six rows, the band that gave the shortest links
scan_stitch_chains scan_in scan_out 8 DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R $scan_band {sync\.stage\[0\]}

# SPARE CELLS
# The clusters follow the placed logic, so they come after global placement
# and after the chains, which they stay out of. None goes into a read
# capture strip.
set spare_clusters 42
set spare_reach_um 22.0
set spare_bin_um 4.0
insert_spares [spare_sites $spare_clusters $spare_reach_um $spare_bin_um {*_capture}]
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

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
report_stage_timing $reports place
set figures [stage_figures]
dict set figures spare_reach_um [format %.1f [spare_reach $spare_bin_um {*_capture}]]
write_figures $out/place.json $figures
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
