set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 16
set chain_limit 600
set enable_fanout 24

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The root of a clock is the port reached through buffers, inverters and gates.
proc scan_clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return "open:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "deep:[$net getName]"
}

# Follows buffers and inverters from a net to the cell or port behind them.
proc scan_source {net} {
  for {set step 0} {$step < 16} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [list open ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open ""]
}

# Cells that a net feeds, past buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set step 0} {$step < 16 && [llength $nets] > 0} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $inst
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend sinks port
      }
    }
    set nets $next
  }
  return $sinks
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc scan_new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {$total == 0} {
  error "scan_stitch: no scan flops"
}
if {$total > $chain_count * $chain_limit} {
  error "scan_stitch: $total scan flops do not fit $chain_count chains of $chain_limit"
}
set domain {}
foreach inst $flops {
  dict set domain $inst [scan_clock_root [[$inst findITerm CLK] getNet]]
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes a foreign flop or the asynchronous reset, and feeds
# one flop of its own clock and nothing else. A synchronizer with a reset of
# its own has gates at both ends of its first stage, which is then known by
# the register's name.
set second_by_prefix {}
foreach inst $flops {
  set name [$inst getName]
  set at [string first {sync_stage2$} $name]
  if {$at >= 0} {
    dict set second_by_prefix [string range $name 0 [expr {$at - 1}]] $inst
  }
}
set first_stage {}
foreach inst $flops {
  set name [$inst getName]
  set at [string first {sync_stage1$} $name]
  if {$at >= 0} {
    set prefix [string range $name 0 [expr {$at - 1}]]
    if {![dict exists $second_by_prefix $prefix]} {
      error "scan_stitch: no second stage for $name"
    }
    dict set first_stage $inst [dict get $second_by_prefix $prefix]
    continue
  }
  lassign [scan_source [[$inst findITerm D] getNet]] kind source
  set foreign 0
  if {$kind eq "port" && $source eq "mc_rst_n"} {
    set foreign 1
  } elseif {$kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
    set foreign 1
  }
  if {!$foreign} {
    continue
  }
  set loads [scan_sinks [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && [dict exists $domain [lindex $loads 0]]
      && [dict get $domain [lindex $loads 0]] eq [dict get $domain $inst]} {
    dict set first_stage $inst [lindex $loads 0]
  }
}

# The reorder after the clock tree reads only the flops, their clocks and
# the first stages from here.
if {[info exists ::scan_find_only]} {
  return
}

# ORDER BY LOCATION
# Flops are cut into equal strips along x, one chain a strip, and each strip
# is walked in bands of eight rows, alternating direction. Within a strip the
# flops of one clock come before those of another.
set located {}
foreach inst $flops {
  lassign [scan_centre $inst] x y
  lappend located [list $inst $x $y]
}
set located [lsort -integer -index 1 $located]
set band [expr {round(8 * 0.27 * $micron)}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {($total - $start) / ($chain_count - $chain)}]
  set strip [lrange $located $start [expr {$start + $size - 1}]]
  incr start $size
  set keyed {}
  foreach entry $strip {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [dict get $domain $inst] $row $along]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  # No chain ends on a first stage: it trades places with the nearest flop
  # of the same clock that is not one. Where the last clock has only first
  # stages in this strip, the clocks take the other order.
  set order {}
  foreach direction {-increasing -decreasing} {
    set order {}
    foreach entry [lsort $direction -index 1 $keyed] {
      lappend order [lindex $entry 0]
    }
    set last [expr {[llength $order] - 1}]
    if {![dict exists $first_stage [lindex $order $last]]} {
      break
    }
    set clock [dict get $domain [lindex $order $last]]
    set position [expr {$last - 1}]
    while {$position >= 0} {
      set candidate [lindex $order $position]
      if {[dict get $domain $candidate] ne $clock} {
        set position -1
      } elseif {![dict exists $first_stage $candidate]} {
        break
      } else {
        incr position -1
      }
    }
    if {$position >= 0} {
      set order [lreplace $order $position $position [lindex $order $last]]
      set order [lreplace $order $last $last $candidate]
      break
    }
    set order {}
  }
  if {$order eq {}} {
    error "scan_stitch: chain $chain can only end on a synchronizer's first stage"
  }
  lappend chains $order
}

# A first stage also must not feed a lockup latch or another flop on the
# chain, so each one is moved to stand straight before its second stage.
dict for {first second} $first_stage {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set at [lsearch -exact $order $first]
    if {$at >= 0} {
      lset chains $chain [lreplace $order $at $at]
      break
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set at [lsearch -exact $order $second]
    if {$at >= 0} {
      lset chains $chain [linsert $order $at $first]
      break
    }
  }
  if {$at < 0} {
    error "scan_stitch: second stage of [$first getName] is on no chain"
  }
}

# STITCH
set lockup [$db findMaster DLLx1_ASAP7_75t_L]
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set tie_cells {}
set report {}
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $block "scan_in_$chain"]
    $port connect $net
  }
  set previous ""
  set chain_latches 0
  foreach inst $order {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      # Lockup latch, open while the launching clock is low
      lassign [scan_centre $previous] x y
      set latch [scan_new_cell $block $lockup "scan_lockup_${chain}_$chain_latches" $x $y]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [scan_new_net $block "scan_lockup_${chain}_${chain_latches}_q"]
      [$latch findITerm Q] connect $net
      incr chain_latches
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [scan_new_net $block "scan_q_[$inst getName]"]
      $output connect $net
    }
    set previous $inst
  }

  # scan_out is tied low in the RTL, through the port buffer if there is one
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set sink $port
  while {$tied ne "NULL"} {
    set driver [scan_driver $tied]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      dict set tie_cells $cell 1
      break
    }
    if {![string match BUF* $master]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$cell getName] ($master), not by a tie"
    }
    set sink [$cell findITerm A]
    set tied [$sink getNet]
  }
  $sink disconnect
  $sink connect $net

  incr latches $chain_latches
  lappend report [list $chain [llength $order] $chain_latches [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Ties that drove only scan outputs are left without loads
dict for {cell unused} $tie_cells {
  set net [[lindex [$cell getITerms] 0] getNet]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $cell
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# SCAN ENABLE TREE
# Leaves of 24 enables follow the chain order, so each is local. One trunk
# buffer a chain drives its leaves, and the port drives the trunks.
set port [$block findBTerm scan_en]
set root [$port getNet]
if {$root eq "NULL"} {
  set root [scan_new_net $block scan_en]
  $port connect $root
}
set leaves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set groups {}
  for {set first 0} {$first < [llength $order]} {incr first $enable_fanout} {
    lappend groups [lrange $order $first [expr {$first + $enable_fanout - 1}]]
  }
  set trunk_x 0
  set trunk_y 0
  set leaf_cells {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [scan_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set leaf [scan_new_cell $block $leaf_buffer "scan_en_leaf_$leaves" $x $y]
    set net [scan_new_net $block "scan_en_leaf_${leaves}_y"]
    [$leaf findITerm Y] connect $net
    foreach inst $group {
      [$inst findITerm SE] connect $net
    }
    lappend leaf_cells $leaf
    incr trunk_x $x
    incr trunk_y $y
    incr leaves
  }
  set trunk [scan_new_cell $block $trunk_buffer "scan_en_trunk_$chain" \
    [expr {$trunk_x / [llength $groups]}] [expr {$trunk_y / [llength $groups]}]]
  [$trunk findITerm A] connect $root
  set net [scan_new_net $block "scan_en_trunk_${chain}_y"]
  [$trunk findITerm Y] connect $net
  foreach leaf $leaf_cells {
    [$leaf findITerm A] connect $net
  }
}

source [file join [file dirname [info script]] supply.tcl]

# REPORT
set file [open $::env(SCAN_REPORT) w]
puts $file "chain flops lockups first last"
foreach entry $report {
  puts $file [join $entry " "]
}
close $file
puts "scan_stitch: $total flops in $chain_count chains, $latches lockup latches, $leaves enable leaves,\
  [dict size $first_stage] synchronizer first stages placed before their second stages"
