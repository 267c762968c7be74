# Router violation check

# Fail on violations left by the last detailed route
# The router ends after its last iteration whether or not it converged, and
# writes the violations that remain. Run r5's post-route route step stopped at
# 1,300 shorts and spacing violations for 60 iterations and went on.
proc router_violations {report} {
    if {![file readable $report]} {
        error "flow: the detailed route wrote no violation report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
proc check_router_violations {report} {
    set count [router_violations $report]
    if {$count > 0} {
        error "flow: $count router violations remain ($report)"
    }
    puts "flow: no router violation in [file tail $report]"
}
