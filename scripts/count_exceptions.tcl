# INPUTS
foreach name {EXCEPTIONS_LIBS EXCEPTIONS_NETLIST EXCEPTIONS_SPEF EXCEPTIONS_SDC EXCEPTIONS_MODE EXCEPTIONS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set mode $::env(EXCEPTIONS_MODE)

# DESIGN
foreach lib $::env(EXCEPTIONS_LIBS) { read_liberty $lib }
read_verilog $::env(EXCEPTIONS_NETLIST)
link_design pothole_mcs
read_spef $::env(EXCEPTIONS_SPEF)

# EXCEPTIONS OF THE CONSTRAINTS
# Each exception command is recorded with its file and line before the timer
# takes it, so that its own -from, -through and -to can be searched later.
# The port budgets need the tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
set recorded {}
proc record {command args} {
    set frame [info frame -1]
    set site [file tail [dict get $frame file]]:[dict get $frame line]
    lappend ::recorded [list $command $site $args]
    uplevel 1 [linsert $args 0 ::real_$command]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename ::$command ::real_$command
    interp alias {} ::$command {} record $command
}
source $::env(EXCEPTIONS_SDC)
if {![llength $recorded]} { error "no exception in $::env(EXCEPTIONS_SDC)" }

# ENDPOINTS
# An exception covers the endpoints of the setup paths that its own -from,
# -through and -to select. A setup false path hides those paths, so it is
# lifted for its own count and set again.
proc endpoints {selection} {
    set found {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint {*}$selection] {
        dict set found [get_full_name [$end pin]] 1
    }
    dict keys $found
}

set out [open $::env(EXCEPTIONS_OUT) w]
set total 0
foreach exception $recorded {
    lassign $exception command site options
    set selection {}
    set sides {}
    for {set at 0} {$at < [llength $options]} {incr at} {
        set word [lindex $options $at]
        switch -- $word {
            -from - -through - -to { lappend selection $word [lindex $options [incr at]] }
            -setup - -hold { lappend sides $word }
        }
    }
    set cuts_setup [expr {$command eq "set_false_path" && "-hold" ni $sides}]
    if {$cuts_setup} { unset_path_exceptions -setup {*}$selection }
    set ends [endpoints $selection]
    if {$cuts_setup} { real_set_false_path {*}$options }

    set count [llength $ends]
    if {$count == 0} { error "$site $command matches no endpoint in mode $mode" }
    incr total $count
    set example [lindex [lsort $ends] 0]
    puts $out [join [list $mode $site $command $count $example] \t]
    puts [format "%-6s %-22s %-15s %6d  %s" $mode $site $command $count $example]
}
puts $out [join [list $mode total - $total -] \t]
puts [format "%-6s total %d endpoints in %d exceptions" $mode $total [llength $recorded]]
close $out
