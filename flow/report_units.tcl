# Worst paths by unit

# The unit of a pin is its top-level instance, or the port itself.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port $name"
    }
    return [lindex [split $name /] 0]
}

# Print the worst setup path between each pair of units, worst first
proc report_unit_paths {path_count} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -slack_max 0.0] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set key [list [unit_of $start] [unit_of $end]]
        set slack [get_property $path slack]
        if {![dict exists $worst $key]} {
            dict set worst $key [list $slack 1 [get_full_name $start] [get_full_name $end]]
        } else {
            set entry [dict get $worst $key]
            lset entry 1 [expr {[lindex $entry 1] + 1}]
            dict set worst $key $entry
        }
    }
    puts "flow: failing setup endpoints by unit (worst $path_count endpoints)"
    puts [format "%-28s %-28s %9s %6s  %s" "from unit" "to unit" "slack ns" "ends" "worst path"]
    set rows {}
    dict for {key entry} $worst {
        lappend rows [concat $key $entry]
    }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row from to slack count start end
        puts [format "%-28s %-28s %9.3f %6d  %s -> %s" $from $to $slack $count $start $end]
    }
    if {[llength $rows] == 0} {
        puts "flow: no failing setup endpoint"
    }
}
