# Barred cells and net names after the kit-update ECO

read_db $::env(KIT_CHECK_ODB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(KIT_CHECK_BASE)
set base_block [[$base_db getChip] getBlock]
set failures 0

# Count the barred instances by cell
set counts [dict create]
foreach line [split [read [open $::env(KIT_CHECK_BARRED)]] \n] {
  if {[string trim $line] ne ""} {
    dict set counts [string trim $line] 0
  }
}
if {[dict size $counts] == 0} {
  puts "kit_check: FAIL the barred list $::env(KIT_CHECK_BARRED) is empty"
  exit 1
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $counts $cell]} {
    dict incr counts $cell
  }
}
dict for {cell count} $counts {
  puts "kit_check: $cell $count instances"
  if {$count > 0} {
    incr failures
  }
}

# Check that every net of the base keeps its name
set missing {}
foreach net [$base_block getNets] {
  if {[$block findNet [$net getName]] eq "NULL"} {
    lappend missing [$net getName]
  }
}
puts "kit_check: [llength $missing] of [llength [$base_block getNets]] base nets missing [lrange $missing 0 9]"
if {$missing ne {}} {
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
if {$moved ne {}} {
  incr failures
}

if {$failures > 0} {
  puts "kit_check: FAIL"
  exit 1
}
puts "kit_check: PASS"
