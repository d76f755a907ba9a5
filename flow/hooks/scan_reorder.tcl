set ::scan_find_only 1
source [file join [file dirname [info script]] scan_stitch.tcl]
unset ::scan_find_only

# The scan input of a flop or a lockup latch, the scan_out port, and the
# buffers and inverters between them
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDF[HL]x} $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Clock nets from the root down to the flop's own leaf
proc scan_clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path [list $net]
  for {set step 0} {$step < 64} {incr step} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
    set path [linsert $path 0 $net]
  }
  return $path
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Walks a group of flops below one clock net. Branches are taken one at a
# time, the nearest first, so that chain neighbours share the deepest buffer
# they can. A branch that holds an end of the segment is taken first or last.
proc scan_tree_order {members depth first last from} {
  upvar #0 scan_paths paths scan_places places
  set deeper 0
  foreach inst $members {
    if {[llength [dict get $paths $inst]] > $depth} {
      set deeper 1
      break
    }
  }
  if {!$deeper} {
    set order {}
    set rest {}
    foreach inst $members {
      if {$inst ne $first && $inst ne $last} {
        lappend rest $inst
      }
    }
    if {[lsearch -exact $members $first] >= 0} {
      lappend order $first
      set from [dict get $places $first]
    }
    while {[llength $rest] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $rest {
        set distance [scan_distance $from [dict get $places $inst]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $inst
      set from [dict get $places $inst]
    }
    if {$last ne $first && [lsearch -exact $members $last] >= 0} {
      lappend order $last
    }
    return $order
  }

  set branches {}
  foreach inst $members {
    set path [dict get $paths $inst]
    set key [expr {[llength $path] > $depth ? [lindex $path $depth] : "here"}]
    dict lappend branches $key $inst
  }
  set head ""
  set tail ""
  dict for {key group} $branches {
    if {[lsearch -exact $group $first] >= 0} {
      set head $key
    }
    if {[lsearch -exact $group $last] >= 0} {
      set tail $key
    }
  }
  # Both ends below one branch, with others beside it: the last flop is
  # walked alone after them.
  if {$head ne "" && $head eq $tail && $first ne $last && [dict size $branches] > 1} {
    set group [dict get $branches $head]
    set at [lsearch -exact $group $last]
    dict set branches $head [lreplace $group $at $at]
    dict set branches end [list $last]
    set tail end
  }
  set order {}
  set keys [dict keys $branches]
  while {[llength $keys] > 0} {
    if {$head ne "" && [lsearch -exact $keys $head] >= 0} {
      set key $head
    } else {
      set key ""
      set best_distance -1
      foreach candidate $keys {
        if {$candidate eq $tail && [llength $keys] > 1} {
          continue
        }
        foreach inst [dict get $branches $candidate] {
          set distance [scan_distance $from [dict get $places $inst]]
          if {$best_distance < 0 || $distance < $best_distance} {
            set key $candidate
            set best_distance $distance
          }
        }
      }
    }
    set at [lsearch -exact $keys $key]
    set keys [lreplace $keys $at $at]
    set group [scan_tree_order [dict get $branches $key] [expr {$depth + 1}] $first $last $from]
    lappend order {*}$group
    set from [dict get $places [lindex $group end]]
  }
  return $order
}

# Flops of a chain in order, and the lockup latches with their positions
proc scan_trace {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set latches {}
  for {set step 0} {$step < 4000} {incr step} {
    set steps [scan_next $net]
    if {[llength $steps] != 1} {
      error "scan_reorder: chain $chain forks or stops after [llength $flops] flops"
    }
    lassign [lindex $steps 0] kind inst
    if {$kind eq "port"} {
      return [list $flops $latches]
    }
    if {$kind eq "latch"} {
      lappend latches [list [llength $flops] $inst]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  error "scan_reorder: chain $chain does not reach scan_out\[$chain\]"
}

# Clock nets that two flops share from the root
proc scan_shared_depth {one two} {
  upvar #0 scan_paths paths
  set first [dict get $paths $one]
  set second [dict get $paths $two]
  set depth 0
  while {$depth < [llength $first] && $depth < [llength $second]
         && [lindex $first $depth] eq [lindex $second $depth]} {
    incr depth
  }
  return $depth
}

# A hop on one leaf ranks above any other, and a hop is better the deeper
# the buffer its ends share
proc scan_hop_rank {one two} {
  upvar #0 scan_paths paths
  if {[dict get $paths $one] eq [dict get $paths $two]} {
    return 100
  }
  return [scan_shared_depth $one $two]
}

# Shortens a whole segment with both ends fixed by 2-opt over stretches of
# up to 80 flops. A reversal is taken only where neither new hop ranks
# below the worse of the two it replaces, and their sum does not fall.
proc scan_shorten {order} {
  upvar #0 scan_places places
  set points {}
  foreach inst $order {
    lappend points [dict get $places $inst]
  }
  set count [llength $order]
  for {set pass 0} {$pass < 4} {incr pass} {
    set better 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set before [lindex $points [expr {$i - 1}]]
      set start [lindex $points $i]
      set limit [expr {min($count - 2, $i + 80)}]
      for {set j [expr {$i + 1}]} {$j <= $limit} {incr j} {
        set end [lindex $points $j]
        set next [lindex $points [expr {$j + 1}]]
        set gain [expr {[scan_distance $before $start] + [scan_distance $end $next]
                        - [scan_distance $before $end] - [scan_distance $start $next]}]
        if {$gain <= 0} {
          continue
        }
        set a [lindex $order [expr {$i - 1}]]
        set b [lindex $order $i]
        set c [lindex $order $j]
        set d [lindex $order [expr {$j + 1}]]
        set old_one [scan_hop_rank $a $b]
        set old_two [scan_hop_rank $c $d]
        set new_one [scan_hop_rank $a $c]
        set new_two [scan_hop_rank $b $d]
        if {min($new_one, $new_two) < min($old_one, $old_two) || $new_one + $new_two < $old_one + $old_two} {
          continue
        }
        set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
        set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
        set start [lindex $points $i]
        set better 1
      }
    }
    if {!$better} {
      break
    }
  }
  return $order
}

# Hops by shared clock nets, for the log
proc scan_hop_summary {orders} {
  upvar #0 scan_paths paths scan_places places
  set depths {}
  set leaf 0
  set wire 0
  foreach order $orders {
    for {set position 1} {$position < [llength $order]} {incr position} {
      set one [lindex $order [expr {$position - 1}]]
      set two [lindex $order $position]
      set depth [scan_shared_depth $one $two]
      dict incr depths $depth
      if {$depth == [llength [dict get $paths $two]] && $depth == [llength [dict get $paths $one]]} {
        incr leaf
      }
      incr wire [scan_distance [dict get $places $one] [dict get $places $two]]
    }
  }
  set text "hops by shared depth"
  foreach depth [lsort -integer [dict keys $depths]] {
    append text " $depth:[dict get $depths $depth]"
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return "$text, $leaf on one leaf, [format %.0f [expr {$wire / double($micron)}]] um between flop centres"
}

# CHAINS AND CLOCK PATHS
set ::scan_paths {}
set ::scan_places {}
foreach inst $flops {
  dict set ::scan_paths $inst [scan_clock_path $inst]
  dict set ::scan_places $inst [scan_centre $inst]
}
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entry [scan_trace $block $chain]
  set order [lindex $entry 0]
  dict for {stage1 stage2} $first_stage {
    set at [lsearch -exact $order $stage1]
    if {$at >= 0 && [lindex $order [expr {$at + 1}]] ne $stage2} {
      error "scan_reorder: first stage [$stage1 getName] is not stitched before its second stage"
    }
  }
  lappend traced $entry
}

# ORDER ALONG THE TREE
# The ends of each chain and the flops on both sides of a lockup latch
# stay, so the stitch report and the latch placement still hold. A first
# stage leaves the walk and returns straight before its second stage.
set before {}
set after {}
foreach entry $traced {
  lassign $entry order latches
  lappend before $order
  set cuts [list 0]
  foreach latch $latches {
    lappend cuts [lindex $latch 0]
  }
  lappend cuts [llength $order]
  set new_order {}
  for {set segment 0} {$segment < [llength $cuts] - 1} {incr segment} {
    set members [lrange $order [lindex $cuts $segment] [expr {[lindex $cuts [expr {$segment + 1}]] - 1}]]
    set walked {}
    foreach inst $members {
      if {![dict exists $first_stage $inst]} {
        lappend walked $inst
      }
    }
    set first [lindex $members 0]
    if {[dict exists $first_stage $first]} {
      set first [dict get $first_stage $first]
    }
    set last [lindex $members end]
    set from [dict get $::scan_places $first]
    set walked [scan_shorten [scan_tree_order $walked 0 $first $last $from]]
    set segment_order {}
    foreach inst $walked {
      dict for {stage1 stage2} $first_stage {
        if {$stage2 eq $inst && [lsearch -exact $members $stage1] >= 0} {
          lappend segment_order $stage1
        }
      }
      lappend segment_order $inst
    }
    if {[lsort $segment_order] ne [lsort $members]} {
      error "scan_reorder: segment $segment of chain [llength $after] lost or gained flops"
    }
    lappend new_order {*}$segment_order
  }
  lappend after $new_order
}
puts "scan_reorder: before, [scan_hop_summary $before]"
puts "scan_reorder: after, [scan_hop_summary $after]"

# RESTITCH
# A flop whose neighbour changed takes its scan input from the new
# neighbour's output. Buffers that then feed nothing are removed.
set emptied {}
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old [lindex $before $chain]
  set new [lindex $after $chain]
  set cuts {}
  foreach latch [lindex $traced $chain 1] {
    dict set cuts [lindex $latch 0] 1
  }
  for {set position 1} {$position < [llength $new]} {incr position} {
    if {[dict exists $cuts $position]} {
      continue
    }
    set previous [lindex $new [expr {$position - 1}]]
    set inst [lindex $new $position]
    if {[lindex $old [expr {[lsearch -exact $old $inst] - 1}]] eq $previous} {
      continue
    }
    set scan_input [$inst findITerm SI]
    dict set emptied [$scan_input getNet] 1
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    incr moved
  }
}
set removed 0
set nets [dict keys $emptied]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set cell [$driver getInst]
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend nets $input
  }
}

# CHECK
# The chains are traced again and must keep their flops, ends and latches.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_trace $block $chain] order latches
  if {$order ne [lindex $after $chain]} {
    error "scan_reorder: chain $chain does not trace as ordered"
  }
  if {[lindex $order 0] ne [lindex $before $chain 0] || [lindex $order end] ne [lindex $before $chain end]} {
    error "scan_reorder: chain $chain changed its ends"
  }
  if {[llength $latches] != [llength [lindex $traced $chain 1]]} {
    error "scan_reorder: chain $chain changed its lockup latches"
  }
  for {set position 0} {$position < [llength $order] - 1} {incr position} {
    set inst [lindex $order $position]
    if {[dict exists $first_stage $inst] && [lindex $order [expr {$position + 1}]] ne [dict get $first_stage $inst]} {
      error "scan_reorder: first stage [$inst getName] is not straight before its second stage"
    }
  }
}
puts "scan_reorder: $chain_count chains reordered along the tree, $moved scan inputs moved, $removed scan buffers removed"
