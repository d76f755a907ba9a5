source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_started [clock seconds]
set eco_report [open $::env(ECO_REPORT) w]

proc eco_note {text} {
  puts "eco1: $text"
  puts $::eco_report $text
  flush $::eco_report
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# LOOKUPS
# Every name comes from the netlist of release 1.0. Registers are found by
# their name ahead of the synthesis suffix, and each must be there once, so
# a renamed register stops the stage.
set registers [dict create]
set spacers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers $inst
  }
}

proc eco_inst {register} {
  if {![dict exists $::registers $register] || [llength [dict get $::registers $register]] != 1} {
    error "eco1: register $register is not found once"
  }
  return [lindex [dict get $::registers $register] 0]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# A port's logic takes its signal behind the input buffer.
proc eco_port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco1: port $port does not end on one input buffer"
  }
  return [eco_pin_net $buffer Y]
}

proc eco_flop_qn {register} {
  return [eco_pin_net [eco_inst $register] QN]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEW CELLS
# Each new cell is named eco1_*, and each is first put at the mean place of
# the release cells it connects to, or of a given anchor.
set new_cells {}
set new_nets {}
set anchors [dict create]

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}

proc eco_cell {name master pins} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    error "eco1: instance $name exists already"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# RELEASE SIGNALS
# Flops give their complement on QN, so the logic below is written on the
# inverted values (suffix _n).
set pending_n [eco_flop_qn u_cfg_cdc.start_pending]
set held_start_n [eco_flop_qn u_cfg_cdc.held_start]
set cfg_req_n [eco_flop_qn u_cfg_cdc.cfg_req_h]
set cfg_ack_n [eco_flop_qn u_cfg_cdc.u_cfg_ack_sync.sync_stage2]
set status_req_n [eco_flop_qn u_cfg_cdc.u_status_req_sync.sync_stage2]
set status_ack_n [eco_flop_qn u_cfg_cdc.status_ack_h]
set mc_reset_n [eco_flop_qn u_cfg_cdc.u_mc_reset_sync.sync_stage2]
set data_write_n [eco_flop_qn u_ahb_regs.data_write]
foreach bit {0 1 2 3} {
  set data_sel_n($bit) [eco_flop_qn "u_ahb_regs.data_sel\\\[$bit\\\]"]
}
set hresetn [eco_port_net hresetn]
set hwdata0 [eco_port_net {ahb_hwdata[0]}]

# The copy fields: busy is bit 95, done 94 and the FAIL bits 93 to 78.
proc eco_copy {bit} {
  return [eco_inst "u_cfg_cdc.copy\\\[$bit\\\]"]
}

# NEW FLOPS
# Named as the patched synthesis names them, so that the equivalence check
# pairs them. Their D, scan and clock pins are connected further down.
set flop_master SDFHx1_ASAP7_75t_L
set acked_n [eco_net eco1_start_acked_n]
set landed_n [eco_net eco1_start_landed_n]
set acked_d [eco_net eco1_start_acked_d]
set landed_d [eco_net eco1_start_landed_d]
set acked_pad [eco_net eco1_start_acked_pad]
set landed_pad [eco_net eco1_start_landed_pad]
set acked_flop [eco_cell {u_cfg_cdc.start_acked$_SDFF_PP0_} $flop_master [list D $acked_pad QN $acked_n]]
set landed_flop [eco_cell {u_cfg_cdc.start_landed$_SDFF_PP0_} $flop_master [list D $landed_pad QN $landed_n]]

# The short path from the hresetn port through one gate read about 1 ps of
# hold at FF, and the post-route stage pads only misses, so each D input
# gets one buffer for the flow's hold margin.
eco_cell eco1_u_acked_pad BUFx2_ASAP7_75t_L [list A $acked_d Y $acked_pad]
eco_cell eco1_u_landed_pad BUFx2_ASAP7_75t_L [list A $landed_d Y $landed_pad]

# WAIT
# wait = pending | held_start & cfg_req | acked | landed
set req_out_n [eco_net eco1_req_out_n]
set wait_n [eco_net eco1_wait_n]
set wait [eco_net eco1_wait]
eco_cell eco1_u_req_out OR2x2_ASAP7_75t_L [list A $held_start_n B $cfg_req_n Y $req_out_n]
eco_cell eco1_u_wait_n AND4x1_ASAP7_75t_L [list A $pending_n B $req_out_n C $acked_n D $landed_n Y $wait_n]
eco_cell eco1_u_wait INVx2_ASAP7_75t_L [list A $wait_n Y $wait]

# STATUS CAPTURE
set status_req [eco_net eco1_status_req]
set capture [eco_net eco1_capture]
set capture_n [eco_net eco1_capture_n]
eco_cell eco1_u_status_req INVx1_ASAP7_75t_L [list A $status_req_n Y $status_req]
eco_cell eco1_u_capture AND2x2_ASAP7_75t_L [list A $status_req B $status_ack_n Y $capture]
eco_cell eco1_u_capture_n NAND2x1_ASAP7_75t_L [list A $status_req B $status_ack_n Y $capture_n]

# ACKED
# next = hresetn & mc_reset_h_n & ~pending & (held_start & cfg_req & cfg_ack | acked & ~capture)
set ack_event [eco_net eco1_ack_event]
set acked_hold [eco_net eco1_acked_hold]
set acked_set [eco_net eco1_acked_set]
set link_mc [eco_net eco1_link_mc]
eco_cell eco1_u_ack_event NOR3x1_ASAP7_75t_L [list A $held_start_n B $cfg_req_n C $cfg_ack_n Y $ack_event]
eco_cell eco1_u_acked_hold NOR2x1_ASAP7_75t_L [list A $acked_n B $capture Y $acked_hold]
eco_cell eco1_u_acked_set OR2x2_ASAP7_75t_L [list A $ack_event B $acked_hold Y $acked_set]
eco_cell eco1_u_link_mc INVx1_ASAP7_75t_L [list A $mc_reset_n Y $link_mc]
eco_cell eco1_u_acked_d AND4x1_ASAP7_75t_L [list A $hresetn B $link_mc C $pending_n D $acked_set Y $acked_d]

# LANDED
# With the link up: ~pending & (capture ? acked : landed). With the ck_mc
# reset seen in hclk: wait | bist_start, where bist_start is a write of 1 to
# CTRL (register index 1) in its data phase.
set landed_next [eco_net eco1_landed_next]
set landed_up [eco_net eco1_landed_up]
set select_ctrl [eco_net eco1_select_ctrl]
set bist_write [eco_net eco1_bist_write]
set landed_down [eco_net eco1_landed_down]
set landed_any [eco_net eco1_landed_any]
eco_cell eco1_u_landed_next AOI22x1_ASAP7_75t_L [list A1 $capture A2 $acked_n B1 $capture_n B2 $landed_n Y $landed_next]
eco_cell eco1_u_landed_up AND2x2_ASAP7_75t_L [list A $pending_n B $landed_next Y $landed_up]
eco_cell eco1_u_select_ctrl NOR2x1_ASAP7_75t_L [list A $data_write_n B $data_sel_n(0) Y $select_ctrl]
eco_cell eco1_u_bist_write AND5x1_ASAP7_75t_L [list A $select_ctrl B $data_sel_n(1) C $data_sel_n(2) D $data_sel_n(3) E $hwdata0 Y $bist_write]
eco_cell eco1_u_landed_down OR2x2_ASAP7_75t_L [list A $wait B $bist_write Y $landed_down]
eco_cell eco1_u_landed_any AO22x1_ASAP7_75t_L [list A1 $link_mc A2 $landed_up B1 $mc_reset_n B2 $landed_down Y $landed_any]
eco_cell eco1_u_landed_d AND2x2_ASAP7_75t_L [list A $hresetn B $landed_any Y $landed_d]

# MASKED COPY
# The read logic of each field moves to a masked net. The flop's own hold
# path and the scan chain stay on the flop, so the copy itself is unchanged.
proc eco_reaches {iterm target} {
  set seen {}
  set work [list [$iterm getInst]]
  while {[llength $work]} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    if {$inst eq $target} {
      return 1
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isSequential] || [dict size $seen] > 64} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        foreach next [[$out getNet] getITerms] {
          if {[$next isInputSignal]} {
            lappend work [$next getInst]
          }
        }
      }
    }
  }
  return 0
}

proc eco_mask {bit master other} {
  set flop [eco_copy $bit]
  set net [eco_pin_net $flop QN]
  set masked [eco_net "eco1_copy_${bit}_n"]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $flop || [[$iterm getMTerm] getName] eq "SI" || [eco_reaches $iterm $flop]} {
      continue
    }
    $iterm disconnect
    $iterm connect $masked
    incr moved
  }
  if {$moved == 0} {
    error "eco1: copy bit $bit has no read load"
  }
  set gate [eco_cell "eco1_u_mask_$bit" $master [list A $net B $other Y $masked]]
  dict set ::anchors [$gate getName] $flop
  eco_note "mask: copy bit $bit, $moved loads moved to [$masked getName]"
}

# busy: ~(busy | wait) = busy_n & wait_n. done and FAIL: ~(x & ~wait) = x_n | wait.
eco_mask 95 AND2x2_ASAP7_75t_L $wait_n
eco_mask 94 OR2x2_ASAP7_75t_L $wait
for {set bit 78} {$bit <= 93} {incr bit} {
  eco_mask $bit OR2x2_ASAP7_75t_L $wait
}

# SCAN AND CLOCK
# The new flops go into an hclk segment of a chain near them, ahead of a
# flop whose chain neighbour before it is an hclk flop too, never between
# the two stages of a synchronizer. The release chain description gives
# the order.
set chain_limit 600
set description [open $::env(ECO_SCAN_DESCRIPTION)]
set chain_of [dict create]
set chain_length [dict create]
set previous_flop [dict create]
set lockup_after [dict create]
set last [dict create]
while {[gets $description line] >= 0} {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    chain {
      dict set chain_length [lindex $fields 1] [lindex $fields 4]
    }
    flop {
      lassign $fields - chain position name clock
      dict set chain_of $name [list $chain $position $clock]
      if {[dict exists $last $chain]} {
        dict set previous_flop $name [dict get $last $chain]
      }
      dict set last $chain [list $name $clock $position]
    }
    lockup {
      dict set lockup_after "[lindex $fields 1] [lindex $fields 2]" 1
    }
  }
}
close $description

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set target [eco_center [eco_inst u_cfg_cdc.start_pending]]
set best ""
set best_distance 0
dict for {name place} $chain_of {
  lassign $place chain position clock
  if {$clock ne "hclk" || ![dict exists $previous_flop $name] || [string match *sync_stage2* $name]
      || [dict exists $lockup_after "$chain [expr {$position - 1}]"]
      || [dict get $chain_length $chain] + 2 > $chain_limit} {
    continue
  }
  lassign [dict get $previous_flop $name] before before_clock
  if {$before_clock ne "hclk"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: chain flop $name is not in the layout"
  }
  set distance [eco_distance [eco_center $inst] $target]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco1: no hclk chain segment can take the new flops"
}
lassign [dict get $chain_of [$best getName]] chain position
set scan_into [eco_pin_net $best SI]
set scan_enable [eco_pin_net $best SE]
[$best findITerm SI] disconnect
[$acked_flop findITerm SI] connect $scan_into
[$landed_flop findITerm SI] connect $acked_n
[$best findITerm SI] connect $landed_n
foreach flop [list $acked_flop $landed_flop] {
  [$flop findITerm SE] connect $scan_enable
}
eco_note "scan: chain $chain takes the new flops ahead of position $position ([$best getName]), [expr {[dict get $chain_length $chain] + 2}] flops"

# The stitch report of the release gets the two flops in that chain.
set report_in [open $::env(ECO_SCAN_REPORT_IN)]
set report_out [open $::env(ECO_SCAN_REPORT) w]
while {[gets $report_in line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq $chain} {
    lset fields 1 [expr {[lindex $fields 1] + 2}]
    set line [join $fields]
  }
  puts $report_out $line
}
close $report_in
close $report_out

# The nearest leaf buffer of the hclk tree clocks both flops.
set leaf ""
set leaf_distance 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_hclk [$inst getName]]} {
    continue
  }
  set distance [eco_distance [eco_center $inst] $target]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $inst
    set leaf_distance $distance
  }
}
if {$leaf eq ""} {
  error "eco1: no leaf buffer of the hclk tree"
}
set leaf_net [eco_pin_net $leaf Y]
foreach flop [list $acked_flop $landed_flop] {
  [$flop findITerm CLK] connect $leaf_net
}
eco_note "clock: [$leaf getName] ([$leaf_net getName]) clocks the new flops, [format %.1f [expr {double($leaf_distance) / $micron}]] um away"

# PLACEMENT
# A cell starts at the mean place of the release cells on its nets, or of
# its anchor flop. Fillers give way only around the new cells, and every
# release cell is locked while the new cells are legalized.
proc eco_start_place {inst} {
  if {[dict exists $::anchors [$inst getName]]} {
    return [eco_center [dict get $::anchors [$inst getName]]]
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [lsearch -exact $::new_cells $cell] < 0} {
        lassign [eco_center $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return $::target
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set fillers_removed 0
set clear [expr {2 * $micron}]
set spacer_places {}
foreach inst $spacers {
  lappend spacer_places [list $inst {*}[eco_center $inst]]
}
foreach inst $new_cells {
  lassign [eco_start_place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept {}
  foreach place $spacer_places {
    lassign $place other ox oy
    if {abs($ox - $x) < $clear && abs($oy - $y) < $clear / 4} {
      odb::dbInst_destroy $other
      incr fillers_removed
    } else {
      lappend kept $place
    }
  }
  set spacer_places $kept
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set farthest 0
foreach inst $new_cells {
  set distance [eco_distance [eco_center $inst] [eco_start_place $inst]]
  set farthest [expr {max($farthest, $distance)}]
}
eco_note "place: [llength $new_cells] new cells, $fillers_removed fillers and decaps removed, farthest [format %.1f [expr {double($farthest) / $micron}]] um from its start"

# ROUTING
# Nets that gained or lost a pin lose their wires and are routed again.
source [file join [file dirname [info script]] hooks pre_global_route.tcl]
source [file join [file dirname [info script]] hooks channels_release.tcl]
set touched [dict create]
foreach net $new_nets {
  dict set touched [$net getName] $net
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict set touched [$scan_into getName] $scan_into
for {set bit 78} {$bit <= 95} {incr bit} {
  set net [eco_pin_net [eco_copy $bit] QN]
  dict set touched [$net getName] $net
}
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
eco_note "route: [dict size $touched] nets routed again"
set route_report [file rootname $::env(ECO_OUTPUT)]_drc.rpt
detailed_route -output_drc $route_report -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
eco_note "written [file tail $::env(ECO_OUTPUT)], [expr {[clock seconds] - $eco_started}] s"
close $eco_report
