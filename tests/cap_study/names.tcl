# Plain names for a flat database

# Drop the escape before a slash once any name holds a bare one, as the sign-off's export does, so that
# the database and the SPEF name each net one way.
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0} {
  set renamed 0
  foreach one $named {
    if {[regsub -all {\\/} [$one getName] / plain]} {
      $one rename $plain
      incr renamed
    }
  }
  puts "renamed $renamed escaped names"
}
