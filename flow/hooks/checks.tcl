proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      lappend open "$name has no block pin"
    }
  }
  if {[llength $open] > 0} {
    error "check: [llength $open] supply pins are not on their supply, such as [lrange $open 0 4]"
  }
  puts "check: every supply pin is connected"
}

proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macros"
  }
  if {[llength $faults] > 0} {
    error "check: illegal macros: [join $faults {; }]"
  }
  puts "check: [llength $boxes] macros placed legally"
}

proc flow_check_setup {} {
  with_output_to_variable text {
    check_setup -verbose
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings > 0 || [string trim $text] ne ""} {
    puts $text
    error "check: check_setup found gaps in the constraints"
  }
  puts "check: check_setup is clean"
}

# Each query of the constraints is repeated pattern by pattern, so that a
# pattern that matches nothing is found even beside others that match.
proc flow_check_sdc_matches {sdc} {
  global flow_unmatched
  set flow_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_original_$query
    proc ::$query {args} [string map [list QUERY $query] {
      global flow_unmatched
      set result [::flow_original_QUERY {*}$args]
      if {"-quiet" in $args} {
        return $result
      }
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {[llength $patterns] == 0 && [llength $result] == 0} {
        lappend flow_unmatched "QUERY $args"
      }
      foreach pattern $patterns {
        if {[llength [::flow_original_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend flow_unmatched "QUERY $pattern"
        }
      }
      return $result
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query ""
    rename ::flow_original_$query ::$query
  }
  if {$status} {
    error "check: $sdc does not read: $message"
  }
  if {[llength $flow_unmatched] > 0} {
    error "check: [llength $flow_unmatched] constraint patterns match nothing, such as [lrange $flow_unmatched 0 4]"
  }
  puts "check: every constraint pattern in $sdc matches"
}
