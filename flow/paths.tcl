# Worst paths of a stage, kept beside its figures for the run records

# The slow corner's worst setup endpoints and path, and the fast corner's worst hold path
proc stage_paths {stage} {
    file mkdir $::build/reports
    set report $::build/reports/${stage}_paths.rpt
    report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
        -format end > $report
    report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} >> $report
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format end >> $report
    report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} >> $report
}
