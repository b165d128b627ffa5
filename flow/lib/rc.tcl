# WIRE PARASITICS
proc set_flow_rc {} {
    source [flow_file [flow_env PLATFORM_DIR]/setRC.tcl]
    set_extraction_rules_file [flow_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]

    # The platform takes clock wires at 51 ohm/um, about three times what the
    # tree builder gets on M5, where the trees are routed.
    set_wire_rc -clock -layer M5
}
