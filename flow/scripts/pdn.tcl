# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The vertical TopMetal1 straps are the block's supply pins, where the chip's TopMetal2 straps cross them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Memory grid
# Cross the memories' upright Metal4 supply pins with Metal5 straps, because the cell grid alone never reaches them.
# VDD! covers only the lower 39 to 47 um of a memory and VDDARRAY! the rest, so a 16 um pitch puts a VDD
# strap across both in either orientation.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch $memories $master] < 0} {
    lappend memories $master
  }
}
define_pdn_grid -name memory_grid -macro -cells $memories -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memory_grid -layer Metal5 -width 1.6 -spacing 6.4 -pitch 16.0 -offset 3.2
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
