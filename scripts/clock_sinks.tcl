# Lists every ck_mc sink with its arrivals, the clock gate above it, its
# depth of clock cells and its leaf, and every hold buffer with the pin it
# pads and the start and end of the earliest path through that pin.

# DESIGN
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set timing_mode func
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] in {CLK clk}} {
      return $pin
    }
  }
  return ""
}

proc location {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [format "%.2f,%.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# SINKS
set out [open $::env(CLOCK_SINKS) w]
puts $out "sink,master,arrival_max_ps,arrival_min_ps,gate,depth,leaf,x_um,y_um"
set sinks [all_registers -clock ck_mc -clock_pins]
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set gate ""
  set leaf ""
  set depth 0
  set driver_pin $pin
  while {1} {
    set net [get_nets -quiet -of_objects $driver_pin]
    if {$net eq ""} {
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      break
    }
    set driver_cell [get_cells -of_objects [lindex $drivers 0]]
    if {$leaf eq ""} {
      set leaf [get_full_name $driver_cell]
    }
    if {[string match ICG* [get_property $driver_cell ref_name]] && $gate eq ""} {
      set gate [get_full_name $driver_cell]
    }
    incr depth
    set clock_input ""
    foreach input [get_pins -of_objects $driver_cell -filter "direction == input"] {
      if {[get_name $input] in {CLK A}} {
        set clock_input $input
        break
      }
    }
    if {$clock_input eq ""} {
      break
    }
    set driver_pin $clock_input
  }
  puts $out [format "%s,%s,%.1f,%.1f,%s,%d,%s,%s" [get_full_name $cell] [get_property $cell ref_name] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $gate $depth $leaf [location $cell]]
}
close $out
puts "SINKS [llength $sinks]"

# HOLD BUFFERS
# Each hold buffer is followed through the hold buffers after it to the pins
# it feeds, and the earliest path through each such pin is timed once.
set block [ord::get_db_block]
set ends [dict create]
set end_pins [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[string match hold* [$load_inst getName]]} {
        if {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          lappend queue $load_inst
        }
      } else {
        set cell [get_cells [$load_inst getName]]
        set pin [get_pins -of_objects $cell -filter "name == [[$load getMTerm] getName]"]
        dict lappend ends [get_full_name $pin] [$inst getName]
        dict set end_pins [get_full_name $pin] $pin
      }
    }
  }
}
set out [open $::env(CLOCK_HOLDS) w]
puts $out "pin,master,buffers,start,end,slack_ps,start_arrival_ps,end_arrival_ps"
dict for {name buffer_names} $ends {
  set pin [dict get $end_pins $name]
  set start ""
  set end ""
  set slack ""
  set start_arrival ""
  set end_arrival ""
  set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  if {$path ne ""} {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [format %.1f [get_property $path slack]]
    if {[string first / $start] >= 0} {
      set clock [clock_pin [get_cells -of_objects $start_pin]]
      if {$clock ne ""} {
        set start_arrival [format %.1f [get_property $clock arrival_min_rise]]
      }
    }
    if {[string first / $end] >= 0} {
      set clock [clock_pin [get_cells -of_objects $end_pin]]
      if {$clock ne ""} {
        set end_arrival [format %.1f [get_property $clock arrival_max_rise]]
      }
    }
  }
  puts $out [format "%s,%s,%d,%s,%s,%s,%s,%s" $name [get_property [get_cells -of_objects $pin] ref_name] \
    [llength [lsort -unique $buffer_names]] $start $end $slack $start_arrival $end_arrival]
}
close $out
puts "HOLD_BUFFERS $buffers ends [dict size $ends]"
