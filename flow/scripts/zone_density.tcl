# Zone C placement density

# Cap zone C's placement density with a partial blockage over the whole zone
# The tree, hold buffers and repair add cells there after placement. The densest 100 um bin grew
# from 62.9% placed to 74.1% after routing (factor 1.18), so zone C is placed at about 84% of the
# global target to end near 62%, below the floorplan's 65%. The detailed placer must not see the
# blockage, so detail_place_pre.tcl removes it once global placement is done.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bank [$block findInst u_ext0/u_macro]
if {$bank eq "NULL"} {
  utl::error FLW 991 "Extrinsic bank 0 not found, so zone C has no west edge."
}
set core [$block getCoreArea]
set west [expr {double([[$bank getBBox] xMax]) / $units}]
set region [list $west [expr {double([$core yMin]) / $units}] \
  [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}]]
create_blockage -region $region -max_density $::env(TDEC_ZONE_C_DENSITY)
utl::info FLW 992 "Zone C from x = $west um placed at $::env(TDEC_ZONE_C_DENSITY)% of the free area."
