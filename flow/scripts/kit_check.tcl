# Net names after the kit-update ECO

read_db $::env(KIT_CHECK_ODB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(KIT_CHECK_BASE)
set base_block [[$base_db getChip] getBlock]
set failures 0

# Check that every net of the base keeps its name
set missing {}
foreach net [$base_block getNets] {
  if {[$block findNet [$net getName]] eq "NULL"} {
    lappend missing [$net getName]
  }
}
puts "kit_check: [llength $missing] of [llength [$base_block getNets]] base nets missing [lrange $missing 0 9]"
if {[llength [$base_block getNets]] == 0 || $missing ne {}} {
  incr failures
}

# Check that every port sits on the net that it had in the base
set moved {}
foreach bterm [$base_block getBTerms] {
  set now [$block findBTerm [$bterm getName]]
  if {$now eq "NULL" || [$now getNet] eq "NULL" || [[$now getNet] getName] ne [[$bterm getNet] getName]} {
    lappend moved [$bterm getName]
  }
}
puts "kit_check: [llength $moved] of [llength [$base_block getBTerms]] ports on another net [lrange $moved 0 9]"
if {[llength [$base_block getBTerms]] == 0 || $moved ne {}} {
  incr failures
}

if {$failures > 0} {
  puts "kit_check: FAIL"
  exit 1
}
puts "kit_check: PASS"
