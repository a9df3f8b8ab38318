# Detailed placement set-up

# Remove zone C's partial blockage, which only global placement should see
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

source flow/scripts/port_buffers.tcl
source flow/scripts/reset_tree.tcl
source flow/scripts/supplies.tcl
