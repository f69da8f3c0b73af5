# Database of an earlier stage with the kit's timing views
source flow/config.tcl
set build $::env(BUILD_DIR)

proc open_stage {database {corners {slow fast}}} {
    read_db $::build/$database
    define_corners {*}$corners
    foreach corner $corners {
        foreach liberty $::env(LIB_[string toupper $corner]) {
            read_liberty -corner $corner $liberty
        }
    }
    source $::env(SET_RC)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {database} {
    write_db $::build/$database
}

# The flow leaves scan enable and scan mode free, so that repair buffers their nets and times shift paths too.
# The sign-off modes hold them by case analysis.
proc read_flow_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
}
