set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the time unit, so the cell libraries (ps) go
# ahead of the fakeram views (ns).
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# RTL
read_rtl -top $top {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names, their polarity and their equal twins, so that
# the RTL checks of sign-off and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt

# CELL COUNTS
set counts [dict create cells 0 macros 0 registers 0 buffers 0 ties 0 logic_cells 0 slvt_cells 0]
set area 0.0
set cell_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_SL $ref]} {
        dict incr counts slvt_cells
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $ref]} {
        dict incr counts ties
    } else {
        dict incr counts logic_cells
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
        dict incr counts registers
    }
}
if {[dict get $counts macros] == 0 || [dict get $counts registers] == 0} {
    error "synth: netlist without macros or registers"
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set file [open $out/counts.txt w]
dict for {name value} $counts {
    puts $file "$name $value"
}
puts $file [format "slvt_pct %.2f" [expr {$standard ? 100.0 * [dict get $counts slvt_cells] / $standard : 0}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "area_um2 %.1f" $area]
close $file
