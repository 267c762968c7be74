# Hook stage
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_FROM)

# Run the hook if the project has one
set hook $flow_dir/$::env(FLOW_HOOK).tcl
if {[file exists $hook]} {
    puts "hook: running $hook"
    source $hook
} else {
    puts "hook: $hook is not present, database passed on unchanged"
}

save_stage $::env(FLOW_HOOK)
