# DESIGN
foreach lib $::env(LOCKUP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LOCKUP_NETLIST)
link_design pothole_mcs
read_spef $::env(LOCKUP_SPEF)

# CHAIN DESCRIPTION
set flops [dict create]
set latches {}
set text [open $::env(LOCKUP_DESCRIPTION)]
foreach line [split [read $text] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    flop { dict set flops "[lindex $fields 1] [lindex $fields 2]" [lindex $fields 3] }
    lockup { lappend latches [lrange $fields 1 3] }
  }
}
close $text
if {[llength $latches] == 0} {
  puts "no lockup latch in $::env(LOCKUP_DESCRIPTION)"
  exit 1
}

# The flop names hold brackets, which are escaped for get_cells.
proc find_cell {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    error "no single instance $name in the netlist"
  }
  return $cell
}

# SHIFT MODE
set ::clock_tree_built 1
read_sdc $::env(LOCKUP_SDC)
set_propagated_clock [all_clocks]
if {$::env(LOCKUP_FAULT) ne ""} {
  read_sdc $::env(LOCKUP_FAULT)
  puts "fault: $::env(LOCKUP_FAULT)"
}

# HOP END POINTS
# Each latch sits between positions AFTER and AFTER + 1 of its chain.
set failures 0
set hop_points [dict create]
foreach latch $latches {
  lassign $latch chain after name
  set next [expr {$after + 1}]
  if {![dict exists $flops "$chain $after"] || ![dict exists $flops "$chain $next"]} {
    puts "chain $chain: no flop at position $after or $next around $name"
    incr failures
    dict set hop_points $name {}
    continue
  }
  set launch [find_cell [dict get $flops "$chain $after"]]
  set capture [find_cell [dict get $flops "$chain $next"]]
  set cell [find_cell $name]
  dict set hop_points $name [list \
    into [list -from $launch -through [get_pins -of_objects $launch -filter "name == QN"] -to [get_pins -of_objects $cell -filter "name == D"]] \
    out [list -through [get_pins -of_objects $cell -filter "name == Q"] -to [get_pins -of_objects $capture -filter "name == SI"]]]
}

# Under the crossing exceptions the hops out of the latches have no hold check.
set held 0
dict for {name hops} $hop_points {
  if {[dict exists $hops out]} {
    incr held [llength [find_timing_paths {*}[dict get $hops out] -path_delay min -group_path_count 100]]
  }
}
puts "hold paths out of the latches under the crossing exceptions: $held"

# CROSSING EXCEPTIONS
# The constraints bound every path between ck_mc and hclk by a max delay that
# ignores clock latency and drop its hold check. In shift both clocks come
# from the tester's one source, so the hops are timed here as ordinary paths.
# unset_path_exceptions (reset_path before OpenSTA 3) drops an exception only
# when its own -from and -to meet the ones given, and those of the crossings
# name clocks, so they go for the whole clock pair. Only the hop paths are
# reported in this session.
unset_path_exceptions -from [get_clocks ck_mc] -to [get_clocks hclk]
unset_path_exceptions -from [get_clocks hclk] -to [get_clocks ck_mc]

# HOPS
# Into each latch from the QN of the flop before it, and out of it to the SI
# of the flop after it, setup and hold. -through the latch's Q also takes a
# path that flows through the open latch.
set corner $::env(LOCKUP_CORNER)
set rows {}
foreach latch $latches {
  lassign $latch chain after name
  set timed 0
  set hops [dict get $hop_points $name]
  foreach {hop points} $hops {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths {*}$points -path_delay $delay -group_path_count 100 -endpoint_path_count 100 \
        -unique_paths_to_endpoint]
      set worst ""
      foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
          puts "$name $hop $check: slack '$slack' is not a number"
          incr failures
          continue
        }
        if {[$path_end is_path_delay]} {
          puts "$name $hop $check: still bound by a path delay exception"
          incr failures
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set start [get_full_name [get_property $path_end startpoint]]
          set end [get_full_name [get_property $path_end endpoint]]
        }
      }
      if {$worst eq ""} {
        lappend rows [list $corner $chain $name $hop $check 0 - - -]
        puts "$name $hop $check: no timed path"
        incr failures
        continue
      }
      incr timed [llength $ends]
      if {$worst < 0} {
        incr failures
      }
      lappend rows [list $corner $chain $name $hop $check [llength $ends] [format %.1f $worst] $start $end]
    }
  }
  if {$timed == 0} {
    puts "$name: no timed path"
    incr failures
  }
}

# TABLE
puts [format "%-6s %-5s %-16s %-4s %-5s %5s %10s  %s" corner chain latch hop check paths slack_ps "worst path"]
foreach row $rows {
  lassign $row corner chain name hop check count slack start end
  puts [format "%-6s %-5s %-16s %-4s %-5s %5s %10s  %s -> %s" $corner $chain $name $hop $check $count $slack $start $end]
}
if {$failures} {
  puts "lockup hops $corner: FAIL, $failures faults on [llength $latches] latches"
  exit 1
}
puts "lockup hops $corner: PASS, [llength $rows] checks on [llength $latches] latches"
