source [file join [file dirname [info script]] platform.tcl]

# LAYOUT
# A top's hardened blocks come in through their abstracts.
read_platform_lefs
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
    foreach lef $::env(FLOW_BLOCK_LEFS) {
        read_lef [flow_file $lef]
    }
}
read_def [flow_file [flow_env FLOW_ROUTED_DEF]]

# VIA RESISTANCE
# The platform states its via resistances in the units of the Liberty
# files, so one corner's files are read before its values.
read_platform_libs ss
source [flow_file [flow_env PLATFORM_DIR]/setRC.tcl]

# EXTRACTION
# ASAP7 has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
write_spef [flow_env FLOW_SPEF]
