set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
