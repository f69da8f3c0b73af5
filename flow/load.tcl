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
    # Removal of rst_n at the core reset synchronizer. The functional mode has no hold check from rst_n, but the shift
    # mode times its release at the synchronizer's first stage against a minimum input delay of 0 at the mean clock
    # arrival, so the flow repairs that check here as the shift mode states it. Left out of the flow's repair, it was
    # the thinnest item of sign-off in runs r13 and r14 (+0.0012 ns in shift at the fast corner), resting on where the
    # placement put the path.
    unset_path_exceptions -hold -from [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
}
