# Worst setup and hold slack of each path class of the final layout, in one
# mode at one corner, for the budget table of the specification.

# DESIGN
foreach lef $::env(CLASS_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_def $::env(CLASS_DEF)
set timing_mode $::env(CLASS_MODE)
set SPEED_GRADE $::env(SPEED_GRADE)
set clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

# CLASSES
# A path belongs to the first class whose start and end patterns it matches.
# Retry-list and header reads start at a macro's clock pin.
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "direction == input && name == clk"]
set ck_mc_registers [all_registers -clock ck_mc -edge_triggered]
set hclk_registers [all_registers -clock hclk -edge_triggered]
set classes [list \
  admission [list -to [get_pins -hierarchical u_admit.*/D]] \
  pickers [list -to [get_pins -hierarchical {u_picker_s*/D}]] \
  grant [list -to [concat [get_pins -hierarchical {u_grant_s*/D u_free_list_s*/D}] [get_ports mesh_gnt*]]] \
  macro_reads [list -from $macro_clocks] \
  mesh_inputs [list -from [get_ports -filter "direction == input" mesh_*]] \
  mesh_outputs [list -to [get_ports -filter "direction == output" mesh_*]] \
  sequencer_inputs [list -from [get_ports -filter "direction == input" seq*]] \
  sequencer_outputs [list -to [get_ports -filter "direction == output" seq*]] \
  hclk_to_ck_mc [list -from [get_clocks hclk] -to $ck_mc_registers] \
  ck_mc_to_hclk [list -from [get_clocks ck_mc] -to $hclk_registers] \
  gate_enables [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]] \
  bist_start [list -from [get_cells {u_ingress.mesh_req_ready* u_ingress.req_valid* u_ingress.alloc_valid* u_ingress.wr_valid* u_mbist_ctrl.busy*}] \
    -to [concat [get_pins -hierarchical u_mbist_ctrl.*/D] [get_pins -hierarchical u_ingress.mesh_req_ready*/D]]] \
  ck_mc [list -from [get_clocks ck_mc] -to [get_clocks ck_mc]] \
]

# SLVT share of the driving cells along the worst setup paths of a class.
proc slvt_share {ends count} {
  set cells 0
  set slvt 0
  foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      incr cells
      if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
      }
    }
  }
  return [format "%.1f" [expr {$cells == 0 ? 0.0 : 100.0 * $slvt / $cells}]]
}

foreach {check delay} {setup max hold min} {
  foreach {name options} $classes {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "CLASS $name $check none"
      continue
    }
    set worst [lindex $ends 0]
    set failing 0
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$slack < [get_property $worst slack]} {
        set worst $path_end
      }
      if {$slack < 0} {
        incr failing
      }
    }
    set ends [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
    puts [format "CLASS %s %s %.1f endpoints %d failing %d worst %s slvt %s" $name $check \
      [get_property $worst slack] [llength $ends] $failing \
      [get_full_name [get_property $worst endpoint]] [slvt_share $ends 100]]
  }
}
puts DONE
