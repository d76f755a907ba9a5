# Placement honours soft blockages only in part, so each pin channel gets a
# hard copy while cells are placed or legalized, and loses it after.
# The copy leaves out the fixed cells (taps) inside the channel, row by row,
# since the placement check fails on a fixed cell under a hard blockage.
set block [ord::get_db_block]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED} && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    # One hard copy a row, cut only where a fixed cell stands in that row.
    for {set y0 [$box yMin]} {$y0 < [$box yMax]} {set y0 $y1} {
      set y1 [expr {min([$box yMax], ($y0 / $row_height + 1) * $row_height)}]
      set cuts {}
      foreach fixed $fixed_boxes {
        if {[$fixed xMax] > $x0 && [$fixed xMin] < $x1 && [$fixed yMax] > $y0 && [$fixed yMin] < $y1} {
          lappend cuts [list [$fixed xMin] [$fixed xMax]]
        }
      }
      set start $x0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_start cut_end
        if {$cut_start > $start} {
          odb::dbBlockage_create $block $start $y0 $cut_start $y1
        }
        set start [expr {max($start, $cut_end)}]
      }
      if {$start < $x1} {
        odb::dbBlockage_create $block $start $y0 $x1 $y1
      }
    }
  }
}
