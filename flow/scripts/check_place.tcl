# Placement checks

# Share the count with the procedures below, because the flow sources this file inside a procedure
global failures
set failures 0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  global failures
  incr failures
  puts "CHECK FAIL: $message"
}

# Read the constraints again and catch names that match nothing
utl::teeStringBegin
read_sdc $::env(TDEC_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}
puts "Checked the constraints of $::env(TDEC_SDC)."

# Catch unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail "check_setup: [lindex [split $setup_log "\n"] 0]"
}
puts "Checked the timing setup."

# Check the legality of the cells
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
puts "Checked the cell placement."

# Check each macro against the core, the grid and the other macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Checked [llength $macros] macros."

# Check that every supply pin has its net and every supply net reaches the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set error [catch {check_power_grid -net $net} message]
  set grid_log [utl::teeStringEnd]
  if {$error || [regexp {WARNING} $grid_log]} {
    fail "power grid of $net: [lindex [split [string trim $grid_log] "\n"] 0] $message"
  }
}
puts "Checked the supplies."

if {$failures} {
  utl::error FLW 941 "The placed design failed $failures checks."
}
puts "The placed design passed every check."
