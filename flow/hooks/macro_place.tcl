source $::env(FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MACROS BY QUERY
# The subchannel and class come from the instance path, whether it reads
# u_retry_list_s1c2 or g_sub[1].g_class[2].u_retry_list.
set retry_lists {}
set header_slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32" && ([regexp {u_retry_list_s(\d+)c(\d+)} $name -> sub cls]
      || [regexp {g_sub\\?\[(\d+)\\?\]\.g_class\\?\[(\d+)\\?\]\.u_retry_list} $name -> sub cls])} {
    lappend retry_lists [list $sub $cls $name]
  } elseif {$master eq "fakeram7_64x28" && ([regexp {u_header_store_s(\d+)} $name -> sub]
      || [regexp {g_sub\\?\[(\d+)\\?\]\.u_header_store} $name -> sub])} {
    dict lappend header_slices $sub $name
  } else {
    error "macro_place: $name ($master) belongs to no retry list or header store"
  }
}

# Slices of one header store are ranked by name, so slice 0 sits on the south edge.
set wanted {}
foreach entry [lsort -dictionary -index 2 $retry_lists] {
  lassign $entry sub cls name
  dict set wanted [list retry $sub $cls] $name
}
dict for {sub names} $header_slices {
  set index 0
  foreach name [lsort -dictionary $names] {
    dict set wanted [list header $sub $index] $name
    incr index
  }
}

# PLACE INTO SLOTS
set channels {}
foreach slot $macro_slots {
  lassign $slot kind sub index master x y orient channel
  set key [list $kind $sub $index]
  if {![dict exists $wanted $key]} {
    error "macro_place: no $master for slot $key"
  }
  set name [dict get $wanted $key]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  dict unset wanted $key
  lappend channels [list $name $channel]
}
if {[dict size $wanted] > 0} {
  error "macro_place: no slot for [dict values $wanted]"
}

# PIN CHANNELS
# Soft blockages keep logic out of the channels on the macros' pin side
# while repair may still put buffers there. Each one spans the macro's
# height and stops short of the row-end taps at the halos, two sites more
# since rows are cut on the site grid.
set site [[lindex [$block getRows] 0] getSite]
set tap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set inner [expr {(int(ceil((round($macro_halo * $micron) + $tap) / double([$site getWidth]))) + 2) * [$site getWidth]}]
foreach entry $channels {
  lassign $entry name channel
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set reach [expr {round($channel * $micron) - $inner}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $inner}]
    set x2 [expr {[$box xMax] + $reach}]
  } else {
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMin] - $inner}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
puts "macro_place: [llength $channels] macros placed, [llength $channels] pin channels blocked soft"

# EAST END REGION
# The rows east of the last retry list hold no logic of their own. Left open,
# they fill with entry-array and picker logic of subchannel 1 whose nets then
# run back to the middle region under all four east lists, so they are
# blocked soft like the pin channels and keep only buffers.
set core [$block getCoreArea]
set east_edge 0
foreach entry $channels {
  set box [[$block findInst [lindex $entry 0]] getBBox]
  set east_edge [expr {max($east_edge, [$box xMax])}]
}
set blockage [odb::dbBlockage_create $block [expr {$east_edge + $inner}] [$core yMin] [$core xMax] [$core yMax]]
$blockage setSoft
puts "macro_place: east end region blocked soft from x [expr {($east_edge + $inner) / double($micron)}] um"

# RETRY-LIST REGISTERS UNDER THEIR LISTS
# Left to itself, placement pulls the controllers of the east lists into the
# middle region, 20 to 80 um west of their macros, and the 74 data, address
# and control nets of each list then cross the corner of the list beside it.
# The registers of each east list are kept in the rows below its own slot
# (other cells may share them), so those nets run down its pin channel.
set band [expr {round(8.1 * $micron)}]    ;# thirty rows
set halo_dbu [expr {round($macro_halo * $micron)}]
set east_lists {}
foreach entry $retry_lists {
  lassign $entry sub cls name
  if {$sub == 1} {
    lappend east_lists $name
  }
}
foreach entry $channels {
  lassign $entry name channel
  if {$name ni $east_lists} {
    continue
  }
  regexp {^(.*u_retry_list[^.]*)\.} $name -> prefix
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($channel * $micron)}]
  set y2 [expr {[$box yMin] - $halo_dbu}]
  set region [odb::dbRegion_create $block "${prefix}_rows"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 [expr {$y2 - $band}] [$box xMax] $y2
  set count 0
  foreach member [$block getInsts] {
    if {[string first "$prefix." [$member getName]] == 0 && ![[$member getMaster] isBlock]} {
      $region addInst $member
      incr count
    }
  }
  if {$count == 0} {
    error "macro_place: no registers found for $name"
  }
  puts "macro_place: $count registers of $prefix in the rows under its slot"
}
