# Placement honours soft blockages only in part, so each pin channel gets a
# hard copy while cells are placed or legalized, and loses it after.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
