source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. .. tools layout.tcl]
set corner [flow_env FLOW_CORNER]

# DESIGN
# One corner a session, as for the slice's views: with several loaded, every
# view takes the slow clock-to-output.
read_top_views $corner
read_db [flow_file [flow_env FLOW_ROUTED_DB]]
read_spef [flow_file [flow_env FLOW_ROUTED_SPEF]]

# As for the slice's views, gate inputs that carry one signal are timed
# apart, as sign-off's timer and the SoC's will time them.
time_gate_inputs_apart

# CONSTRAINTS
# The functional mode, read after the tree and on extracted wires. The mode
# file sets input drivers in boundary.sdc, and write_timing_model would count
# the clock port's driver into every arc, so set_driving_cell is held back
# while the file is read for the views.
set ::clock_tree_built 1
set mode_sdc [flow_file [flow_env FLOW_MODE_SDC]]
set input_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::input_drivers $args
}
read_sdc $mode_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Loads set by the constraints are timed only once the parasitics are read
# again.
read_spef [flow_file [flow_env FLOW_ROUTED_SPEF]]

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# CONSTRAINTS AS SIGN-OFF READS THEM
# From here on the top is timed as sign-off times it: the mode file is read
# once more, drivers and all, which also picks the reference pins with the
# drivers in place. The read-back gives the model the same driver, so it
# must be one cell on every input.
if {[llength $input_drivers] != 1} {
    error "views: the constraints set [llength $input_drivers] input drivers, the read-back takes one"
}
set driver [lindex $input_drivers 0]
if {[llength $driver] != 5 || [lindex $driver 0] ne "-lib_cell" || [lindex $driver 2] ne "-pin"
        || [llength [lindex $driver 4]] != [llength [all_inputs]]} {
    error "views: the input driver is not one cell on every input ($driver)"
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef [flow_file [flow_env FLOW_ROUTED_SPEF]]
set figures [dict create corner $corner period_ps [get_property [get_clocks core_clk] period] \
                 input_driver_cell [lindex $driver 1] input_driver_pin [lindex $driver 3]]

# BUDGET REFERENCES
# Port budgets count from the reference pin that the constraints chose for
# each clock, and the AXI4-Lite budgets from the axil_clk pin. The model
# carries the port arcs but not these arrivals, so they are written beside it.
proc reference_pin {outside} {
    set at [lsearch -exact $outside -reference_pin]
    if {$at < 0} {
        error "views: the budgets name no reference pin ($outside), so the tree was not seen"
    }
    return [lindex $outside [expr {$at + 1}]]
}

foreach {name outside clock} [list core $::core_outside core_clk tap $::tap_outside tck] {
    set pin [reference_pin $outside]
    lassign [clock_pin_arrival $pin $clock ""] early late
    dict set figures ${name}_reference_pin [get_full_name $pin]
    dict set figures ${name}_reference_early_ps [format %.2f $early]
    dict set figures ${name}_reference_late_ps [format %.2f $late]
}

# tdo launches and is captured on the falling edge of TCK, so its budget
# counts from that edge's arrival. TCK has the default waveform, which falls
# half a period in.
proc fall_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock v\\) r \\S+ f (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "views: no falling arrival of $clock at [get_full_name $pin] ([string trim $text])"
    }
    set edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}
lassign [fall_arrival [reference_pin $::tap_outside] tck] early late
dict set figures tap_reference_fall_early_ps [format %.2f $early]
dict set figures tap_reference_fall_late_ps [format %.2f $late]

lassign [clock_pin_arrival [get_ports axil_clk] axil_clk ""] early late
dict set figures axil_clk_early_ps [format %.2f $early]
dict set figures axil_clk_late_ps [format %.2f $late]

# PORT SLACK
# The worst slack of each interface under the mode's own budgets, for the
# read-back to hold the model against. A model cannot carry the credit for
# the clock path that a port register shares with the reference pin, so each
# slack is also taken without that credit, which is what the model must
# reproduce.
set interfaces {
    re_in   {from {re*_valid re*_last re*_data[*] re*_carrier[*] re*_symbol[*] re*_prb[*] re*_stream[*] re*_type[*]}}
    re_out  {to {re*_ready}}
    rpt_in  {from {rpt_tready}}
    rpt_out {to {rpt_tvalid rpt_tlast rpt_tdata[*] rpt_tuser[*]}}
    axil_in {from {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                   axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}}
    axil_out {to {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                  axil_rdata[*] axil_rresp[*] irq}}
    tap_in  {from {tms tdi}}
    tap_out {to {tdo}}
}
foreach {interface ends} $interfaces {
    lassign $ends side patterns
    set ports [get_ports $patterns]
    dict set figures ${interface}_ports [llength $ports]
    dict set figures ${interface}_patterns [join $patterns " "]
    foreach {credit suffix} {1 "" 0 _no_crpr} {
        set ::sta_crpr_enabled $credit
        foreach {check delay} {setup max hold min} {
            set worst 1e30
            foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            if {$worst == 1e30} {
                error "views: no $check path of $interface is timed"
            }
            dict set figures ${interface}_${check}${suffix}_ps [format %.2f $worst]
        }
    }
}
set ::sta_crpr_enabled 1
write_figures $out/${design}_${corner}_ports.json $figures
