source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_started [clock seconds]
set eco_check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)}]
set eco_report [open $::env(ECO_REPORT) a]
source [file join [file dirname [info script]] .. tools eco_route.tcl]

proc eco_note {text} {
  puts "eco: $text"
  puts $::eco_report $text
  flush $::eco_report
}

# DESIGN
# The flow mode reads the constraints that the routing stage saved. The
# sign-off modes read the project constraints again, with their mode pins
# held, and each gets a scene per corner on the same parasitics.
read_db $::env(ECO_INPUT)
set_mode flow
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hooks layer_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted as the final report does, and read again for each corner, since
# one read for all corners leaves the fast corner's hold a few ps off.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The port budgets of the sign-off modes count from the mean clock arrival,
# so their constraints are read once the parasitics are in.
set eco_modes {func shift mbist}
proc eco_mode_scenes {spef name} {
  set ::clock_tree_built 1
  foreach mode $::eco_modes {
    set ::timing_mode $mode
    read_sdc -mode $mode $::env(FLOW_SDC)
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  unset ::timing_mode
  read_spef -name $name $spef
  foreach mode $::eco_modes {
    foreach corner {slow fast} {
      set libraries $::env([string toupper $corner]_LIB_FILES)
      define_scene ${mode}_$corner -mode $mode -liberty_min $libraries -liberty_max $libraries -spef $name
    }
  }
  set_mode flow
}

# VIOLATIONS
# A miss is any slack below 0. The hold margin of placement is not applied.
# Setup slack between 0 and ECO_SETUP_AIM ps is no miss, but the repair runs
# on it and aims there.
set eco_setup_aim [expr {[info exists ::env(ECO_SETUP_AIM)] ? $::env(ECO_SETUP_AIM) : 0}]
set eco_kinds {setup -max_delay hold -min_delay slew -max_slew capacitance -max_capacitance fanout -max_fanout}

proc eco_count {scenes} {
  set counts {}
  foreach {kind option} $::eco_kinds {
    with_output_to_variable text {
      report_check_types -violators -scenes $scenes $option -format end -digits 3
    }
    dict set counts $kind [regexp -all {\(VIOLATED\)} $text]
  }
  return $counts
}

proc eco_worst {scenes delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scenes -format end -group_path_count 1 -digits 2
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "eco: no $delay path found in scenes $scenes"
  }
  return $worst
}

proc eco_survey {when} {
  set total 0
  set ::eco_worst_setup ""
  set scene_sets [list flow {slow fast}]
  foreach mode $::eco_modes {
    lappend scene_sets $mode [list ${mode}_slow ${mode}_fast]
  }
  foreach {mode scenes} $scene_sets {
    set counts [eco_count $scenes]
    set line "$when mode $mode:"
    dict for {kind count} $counts {
      append line " $kind $count"
      incr total $count
    }
    set setup [eco_worst $scenes max]
    set hold [eco_worst $scenes min]
    if {$::eco_worst_setup eq "" || $setup < $::eco_worst_setup} {
      set ::eco_worst_setup $setup
    }
    append line " (worst setup $setup ps, worst hold $hold ps)"
    eco_note $line
    if {($setup < 0 && [dict get $counts setup] == 0) || ($hold < 0 && [dict get $counts hold] == 0)} {
      error "eco: mode $mode has negative slack but no violation was counted"
    }
  }
  return $total
}

set eco_spef [file rootname $::env(ECO_OUTPUT)][expr {$eco_check_only ? "_out" : "_in"}].spef
eco_extract $eco_spef
eco_mode_scenes $eco_spef eco_rc

if {$eco_check_only} {
  set total [eco_survey after]
  set markers [eco_markers [file rootname $::env(ECO_OUTPUT)]_check_drc.rpt]
  set eco_wiring_faults [eco_wiring_faults]
  eco_note "after: $markers detailed-router violations, $eco_wiring_faults wiring faults, [expr {[clock seconds] - $eco_started}] s"
  close $eco_report
  if {$total > 0 || $markers > 0 || $eco_wiring_faults > 0} {
    error "eco: $total timing and limit violations, $markers router violations and $eco_wiring_faults wiring faults in [file tail $::env(ECO_INPUT)]"
  }
  exit
}

set total [eco_survey before]
if {$total == 0 && $::eco_worst_setup >= $eco_setup_aim} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  eco_note "no violation in any mode at either corner and setup at the aim of $eco_setup_aim ps, [file tail $::env(ECO_INPUT)] passed on unchanged"
  close $eco_report
  exit
}

# CELLS AND NETS BEFORE THE EDITS
# Fillers go first so that new and larger cells find room.
remove_fillers
set block [ord::get_db_block]

proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set cells_before [eco_cells $block]
set nets_before [eco_nets $block]

# REPAIR
source [file join [file dirname [info script]] hooks pre_global_route.tcl]
source [file join [file dirname [info script]] hooks channels_release.tcl]
global_route -start_incremental
source [file join [file dirname [info script]] .. tools eco_repair.tcl]

# Hold repair can leave a few endpoints. Each gets a delay buffer ahead of
# its pin, named so that it can be found in the database.
for {set pass 0} {$pass < 3} {incr pass} {
  set late_pins {}
  foreach scene [concat {fast slow} [lmap mode $eco_modes { list ${mode}_fast ${mode}_slow }]] {
    with_output_to_variable text {
      report_check_types -violators -scenes $scene -min_delay -format end -digits 3
    }
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && $pin ni $late_pins} {
        lappend late_pins $pin
      }
    }
  }
  if {[llength $late_pins] == 0} {
    break
  }
  foreach pin $late_pins {
    if {[get_pins -quiet $pin] eq ""} {
      continue
    }
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold_net
  }
  eco_note "repair: $pass: [llength $late_pins] hold endpoints buffered by hand"
}

# LEGALIZING
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] hooks channels_hold.tcl]
detailed_placement
source [file join [file dirname [info script]] hooks channels_release.tcl]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS
# A net whose pins changed or moved loses its wires, and global routing
# gives it new guides.
set cells_after [eco_cells $block]
set moved {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    dict set moved $name 1
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set new_cells [llength [lmap name [dict keys $cells_after] { if {[dict exists $cells_before $name]} continue; set name }]]
set gone_cells [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
eco_note "repair: [dict size $moved] cells new, resized or moved ($new_cells new, $gone_cells removed), $changed nets to route again"

# ROUTING
global_route -end_incremental
set route_report [file rootname $::env(ECO_OUTPUT)]_drc.rpt
detailed_route -output_drc $route_report -verbose 1
set markers [eco_markers $route_report]
if {$markers > 0} {
  set markers [eco_mend $route_report]
}
eco_note "route: $markers detailed-router violations"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
eco_note "repair: written [file tail $::env(ECO_OUTPUT)], [expr {[clock seconds] - $eco_started}] s"
close $eco_report
