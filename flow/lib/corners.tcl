# TIMING CORNERS
# Stages that repair hold load the slow and the fast corner together, each
# as a scene of its own named after the corner.
proc read_platform_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [flow_env PLATFORM_LIBS_[string toupper $corner]] [flow_env PLATFORM_MACRO_LIBS]] {
            read_liberty -corner $corner [flow_file $lib]
        }
    }
}
