# Measures the clock trees of a layout at one corner in one mode and prints
# one line per figure for clock_report.py to judge.

# DESIGN
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set timing_mode $::env(CLOCK_MODE)
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# CLOCK GATES UNDER A HELD TEST ENABLE
# The timer passes no clock edge through a gate whose test enable is held at
# 1, so in shift mode the gates' registers would have no arrival. scan_en is
# held at the scan flops' own enables instead, and the gates are left free,
# which changes no clock path.
if {$timing_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flop_enables [get_pins -quiet -hierarchical -filter "direction == input" */SE]
  set flop_enables [lsearch -all -inline -not -glob [lmap pin $flop_enables {
    expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? "" : $pin}
  }] ""]
  set_case_analysis 1 $flop_enables
  puts "HELD_AT_FLOPS scan_en [llength $flop_enables]"
}

# PARASITICS
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "PARASITICS spef $::env(CLOCK_SPEF)"
} else {
  source $::env(CLOCK_SET_RC)
  estimate_parasitics -placement
  puts "PARASITICS estimated"
}

# CLOCK NETWORK
# Buffers, inverters and gates are followed from the clock port down to the
# register and macro clock pins.
proc clock_network {clock sinks} {
  set visited [dict create]
  set sink_names [dict create]
  foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
  }
  set network {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [get_nets [get_full_name $source]]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      lappend network $pin
      if {[get_property $pin direction] ne "input" || [dict exists $sink_names $name]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {![dict exists $visited [get_full_name $output]]} {
          dict set visited [get_full_name $output] 1
          lappend network $output
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $network
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output, taken from
# the worst path to each endpoint.
set inputs {}
foreach port [all_inputs] {
  if {[llength [get_clocks -quiet [get_full_name $port]]] == 0} {
    lappend inputs $port
  }
}
set port_cells [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[string first / [get_full_name $pin]] >= 0} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set pin [get_property $path_end startpoint]
  if {[string first / [get_full_name $pin]] >= 0} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "PORT_REGISTERS [dict size $port_cells]"

# FIGURES PER CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set sinks [all_registers -clock $clock -clock_pins]
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    set pin [get_pins [get_full_name $macro]/clk]
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
      lappend sinks $pin
    }
  }
  set late {}
  set early {}
  set port_late {}
  set port_early {}
  foreach pin $sinks {
    set max_arrival [get_property $pin arrival_max_rise]
    set min_arrival [get_property $pin arrival_min_rise]
    if {$max_arrival eq "" || $min_arrival eq "" || [string match -nocase *inf* "$max_arrival $min_arrival"]} {
      puts "UNTIMED $name [get_full_name $pin]"
      continue
    }
    lappend late $max_arrival
    lappend early $min_arrival
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_late $max_arrival
      lappend port_early $min_arrival
    }
  }
  if {[llength $late] == 0} {
    puts "NOSINKS $name"
    continue
  }
  set late_mean [mean $late]
  set early_mean [mean $early]
  set port_deviation 0.0
  foreach max_arrival $port_late min_arrival $port_early {
    set port_deviation [expr {max($port_deviation, abs($max_arrival - $late_mean), abs($min_arrival - $early_mean))}]
  }
  set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set slew_max 0.0
  set slew_pin ""
  foreach pin [clock_network $clock $sinks] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_max} {
      set slew_max $slew
      set slew_pin [get_full_name $pin]
    }
  }
  puts [format "CLOCK %s period %.1f sinks %d latency_min %.1f latency_mean %.1f latency_max %.1f skew %.1f port_registers %d port_deviation %.1f slew_max %.1f slew_pin %s" \
    $name $period [llength $late] [tcl::mathfunc::min {*}$early] $late_mean [tcl::mathfunc::max {*}$late] \
    $skew [llength $port_late] $port_deviation $slew_max $slew_pin]
}
puts "DONE"
