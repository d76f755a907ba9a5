source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc plant_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Instances of the worst data path, launch register first.
proc plant_path_cells {delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -format full -group_path_count 1 -path_group ck_mc -digits 2
  }
  set names {}
  foreach line [split $text \n] {
    if {[regexp {\s(\S+)/(\S+) \((\S+_ASAP7_75t_\S+)\)\s*$} $line -> name pin master] && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Smallest drive of the same function that fits in the cell's place.
proc plant_smaller {master} {
  if {![regexp {^(.*?)x(p?[0-9p]+)(_ASAP7_75t_\w+)$} [$master getName] -> stem drive tail]} {
    return ""
  }
  set best ""
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem]x(p?\[0-9p\]+)[string map {. \\.} $tail]\$" [$other getName] -> size]
          && [$other getWidth] <= [$master getWidth] && [$other getName] ne [$master getName]
          && ($best eq "" || [$other getWidth] < [$best getWidth])} {
        set best $other
      }
    }
  }
  return $best
}

plant_extract
with_output_to_variable text {
  report_worst_slack -max
  report_worst_slack -min
}
puts "plant: input [string map {\n {, }} [string trim $text]]"

# HOLD MISSES
# At the endpoints of the worst hold paths at the fast corner, the chain of
# single-load buffers ahead of the data pin is bypassed and taken out, and a
# register that launches the path takes the SLVT cell of the same footprint.
# Hold buffers leave their paths well above the worst, so the search runs
# over 4,000 endpoints: on the DDR5-8000 grade's layout the worst 400 had no
# buffer ahead of them.
global_route -start_incremental
set touched {}
with_output_to_variable text {
  report_checks -path_delay min -scenes fast -path_group ck_mc -format end -group_path_count 4000 -endpoint_path_count 1 -digits 2
}
set bypassed 0
set unbuffered 0
foreach line [split $text \n] {
  if {$bypassed == 6 || ![regexp {^(\S+)/(\S+) \(} $line -> name pin]} {
    continue
  }
  set load [[$block findInst $name] findITerm $pin]
  set chain {}
  set net [$load getNet]
  while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || [$cell isDoNotTouch]} {
      break
    }
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    incr unbuffered
    continue
  }
  $load disconnect
  $load connect $net
  lappend touched $net
  foreach cell $chain {
    set inner [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $inner
  }
  set launch ""
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set faster [$db findMaster [regsub {_L$} [[$cell getMaster] getName] _SL]]
    if {[$iterm isOutputSignal] && [[$cell getMaster] isSequential] && $faster ne "NULL"
        && [$faster getWidth] == [[$cell getMaster] getWidth]} {
      $cell swapMaster $faster
      set launch ", [$cell getName] made [$faster getName]"
    }
  }
  puts "plant: $name/$pin bypasses [llength $chain] buffers$launch"
  incr bypassed
}

# SETUP MISSES
# Cells of the worst paths are downsized, and their nets get new wires.
set downsized {}
for {set round 0} {$round < 3} {incr round} {
  foreach name [lrange [plant_path_cells max slow] 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || $name in $downsized} {
      continue
    }
    set smaller [plant_smaller [$inst getMaster]]
    if {$smaller eq ""} {
      continue
    }
    puts "plant: $name [[$inst getMaster] getName] -> [$smaller getName]"
    $inst swapMaster $smaller
    lappend downsized $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
        lappend touched $net
      }
    }
    if {[llength $downsized] % 4 == 0} {
      break
    }
  }
  estimate_parasitics -placement
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1
puts "plant: $unbuffered hold endpoints passed over with no buffer ahead"
puts "plant: $bypassed hold endpoints bypassed, [llength $downsized] cells downsized, [llength $touched] nets routed again"

plant_extract
with_output_to_variable text {
  report_worst_slack -max
  report_worst_slack -min
}
puts "plant: planted [string map {\n {, }} [string trim $text]]"
write_db $::env(ECO_OUTPUT)
