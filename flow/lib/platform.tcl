# ENVIRONMENT
proc flow_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flow: environment variable $name is not set"
    }
    return $::env($name)
}

proc flow_file {path} {
    if {![file readable $path]} {
        error "flow: cannot read $path"
    }
    return $path
}

# PLATFORM VIEWS
# The Makefile lists the views, so that synthesis and layout read the same
# files. The fakeram Liberty is typical only and serves every corner.
proc read_platform_lefs {} {
    foreach lef [flow_env PLATFORM_LEFS] {
        read_lef [flow_file $lef]
    }
}

proc read_platform_libs {corner} {
    foreach lib [flow_env PLATFORM_LIBS_[string toupper $corner]] {
        read_liberty [flow_file $lib]
    }
    foreach lib [flow_env PLATFORM_MACRO_LIBS] {
        read_liberty [flow_file $lib]
    }
}

proc read_platform {corner} {
    read_platform_lefs
    read_platform_libs $corner
}

proc set_flow_dont_use {} {
    set_dont_use [flow_env FLOW_DONT_USE]
}
