# Reset tree drive

# Upsize the buffers that repair put on both reset trees
# In the shift mode the raw rst_n and ring_rst_n reach every flop through the synchronizer bypass,
# bounded at 8 ns from the port. A tree of the smallest buffers missed that by 0.52 ns at the slow
# corner in the first sign-off run, and sg13g2_buf_4 throughout met it with 0.72 ns to spare.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {[string match "u_core_reset/*" [$inst getName]] || [string match "u_ring_reset/*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set upsized 0
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![string match "sg13g2_buf_*" $master]} {
      continue
    }
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr upsized
    }
    lappend nets [[$inst findITerm X] getNet]
  }
}
utl::info FLW 993 "Upsized $upsized buffers of the reset trees to sg13g2_buf_4."
