# Clock fanout

# Split every clock net that drives more than the Liberty fanout limit of 8
# The tree builder keeps its leaves within CTS_CLUSTER_SIZE, but a root can exceed it (clknet_0_ring_clk
# had 16 loads in route-1), and the memory taps add loads to tree nets after the tree is built.
# The loads go, in order along x, to new buffers of at most 8 loads each, all on the same level.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driven 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x]
    }
  }
  if {!$driven || [llength $loads] + [llength [$net getBTerms]] <= 8} {
    continue
  }
  set name [$net getName]
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend pins [lindex $load 0]
    }
    set tag "[string map {/ _} $name]_$group"
    insert_buffer -buffer_cell sg13g2_buf_16 -net $name -load_pins $pins \
      -buffer_name clock_split_$tag -net_name clock_split_net_$tag
  }
  utl::info FLW 994 "Clock net $name: [llength $loads] loads split over $groups buffers."
  incr split
}
utl::info FLW 995 "Split $split clock nets over the fanout limit."
