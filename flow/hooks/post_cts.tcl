# SRAM CLOCK PINS
# A macro clock pin loads as much as forty registers, so each macro gets a
# buffer of its own beside the pin. The buffer hangs on the net one level
# above the leaf of its own clock's tree whose registers lie nearest, so the
# macro is clocked with those registers. The tree is built without
# inverters, so following buffers from the root keeps the clock's polarity.
proc flow_tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [list [$block findNet $root_name] NULL]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    set register_pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $net]
          }
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [$master getName]]} {
        # A clock gate sits far earlier in the tree than the registers
        # behind it, so a leaf of gates is no register leaf.
        lappend register_pins $iterm
      }
    }
    if {[llength $register_pins] > 0 && $parent ne "NULL"} {
      set x 0
      set y 0
      foreach iterm $register_pins {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
      }
      set count [llength $register_pins]
      lappend leaves [list $net $parent [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaves_by_clock [dict create]
set index 0
set ::flow_sram_buffers {}
foreach entry $::flow_sram_clocks {
  lassign $entry inst root_name
  if {![dict exists $leaves_by_clock $root_name]} {
    dict set leaves_by_clock $root_name [flow_tree_leaves $root_name]
  }
  set leaves [dict get $leaves_by_clock $root_name]
  if {[llength $leaves] == 0} {
    error "No register leaf found under clock net $root_name for [$inst getName]"
  }
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net parent x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_net parent_net
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Macro pins face the centre, so the buffer goes on the pin side.
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$pin_x - 2000}]
  } else {
    set buffer_x [expr {$pin_x + 2000}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM [$inst getName] clock from [$parent_net getName], above [$leaf_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its registers"
  lappend ::flow_sram_buffers $buffer
  incr index
}
global_connect

# The buffers are legalized while the pin channels are still soft, and then
# fixed, so that later legalizing with hard channels cannot push them away.
# Every other cell is locked meanwhile, so that no logic moves into a channel.
source [file join [file dirname [info script]] channels_release.tcl]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::flow_sram_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer $::flow_sram_buffers {
  $buffer setPlacementStatus FIRM
}

# PORT BUFFERS
# Logic rebuilt by the repairs can take a port's buffer away. Each signal
# port that no longer meets exactly one buffer gets one of its own, kept
# from later repairs by dont_touch.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_master "port_buf_[llength $port_buffers]"]
  set inner [odb::dbNet_create $block "port_net_[llength $port_buffers]"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
  puts "Port $name gets buffer [$buffer getName]"
}
global_connect
source [file join [file dirname [info script]] channels_hold.tcl]
detailed_placement
source [file join [file dirname [info script]] channels_release.tcl]

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach buffer $port_buffers {
  set_dont_touch [get_cells $buffer]
}

# BALANCE
# A macro clock pin loads its leaf and sits far from the leaf's registers,
# so the tree is evened out again with the macros on it.
source [file join [file dirname [info script]] .. .. tools cts_balance.tcl]
estimate_parasitics -placement
with_output_to_variable text {
  report_clock_latency
}
puts $text

# SCAN ORDER
# The chains were stitched by location before the tree was built, so many
# neighbours share only the root buffer and their hops need hold buffers.
# Each chain is walked again along the tree.
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# HOLD BEFORE REPAIR
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10 -format summary
}
set file [open [file join $::env(FLOW_REPORTS) cts_hold_before_repair.rpt] w]
puts $file $text
close $file

source [file join [file dirname [info script]] channels_hold.tcl]
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] channels_release.tcl]
check_placement -verbose
estimate_parasitics -placement

# CLOCK AND TIMING REPORTS
set folder $::env(FLOW_REPORTS)
with_output_to_variable text {
  report_clock_skew
  report_clock_latency
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 20 -format end
}
set file [open [file join $folder cts_timing.rpt] w]
puts $file $text
close $file
