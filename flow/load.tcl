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
    # Setup from the scan controls is judged in the shift mode, at 40 ns. At the functional period it only drew
    # repair toward the scan enable's nets (-5.9 ns at the clock gates' SCE pins after the tree on d2682b6). Hold stays
    # timed, so that shift paths still get hold repair.
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
}
