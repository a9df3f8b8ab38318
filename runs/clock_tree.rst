Clock tree and memory clocks
============================

In ``place-1`` the tree was built from the west clock pins with at most 8
sinks a leaf, and ``flow/scripts/memory_clock.tcl`` then tapped each SRAM
clock pin from the tree so that it leads the flops around the macro. The
script's report (harness log of the clock-tree stage):

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Lead at slow (ns)
     - Lead at fast (ns)
   * - ``u_carrier0/u_macro`` A_CLK
     - 0.813
     - 0.353
   * - ``u_carrier1/u_macro`` A_CLK
     - 0.867
     - 0.429
   * - ``u_llr0/u_macro`` A_CLK
     - 0.901
     - 0.388
   * - ``u_llr1/u_macro`` A_CLK
     - 0.870
     - 0.375
   * - ``u_ext0/u_macro`` A_CLK, B_CLK
     - 0.979, 0.808
     - 0.395, 0.319
   * - ``u_ext1/u_macro`` A_CLK, B_CLK
     - 0.841, 0.853
     - 0.304, 0.310
   * - metric RAMs of core 0
     - 0.879, 0.905
     - 0.368, 0.389
   * - metric RAMs of core 1
     - 0.914, 0.895
     - 0.392, 0.377

At the clock-tree stage every lead was within 0.8 to 1.0 ns at the slow
corner and at least 0.3 ns at the fast corner, as the design review's finding
on SRAM hold asks. Hold
repair then inserted 1,038 buffers, none of them on an SRAM input net
(``Hold buffers on memory input nets: 0``). Before the tree, with ideal
clocks, the SRAM data inputs showed -0.59 ns of hold slack; the early clock
removes that without a buffer.

Global routing of the same run had no overflow on any layer (Metal2 48.9%,
Metal3 45.8%, Metal4 11.1%, Metal5 8.2% used) and 10.09 m of wire. Its worst
setup slack with the tree's latencies was -0.60 ns (103 endpoints), with no
hold violation. Detailed routing of the same run ended with 0 violations after
3,465 s on 7 threads (``[INFO DRT-0199] Number of violations = 0``). The
antenna check after it found 71 violations (``GRT-0012``). After the repair
and a second detailed route the run ended with 0 routing and 0 antenna
violations and wrote the GDS (``build/tdec/final.gds``). The flow's finish
report gives WNS +0.07 ns, TNS 0 and 3.20 mm2 of cells (57%). These are the
flow's own figures with its own parasitics: the full ``signoff run`` has not
been made on this database. In the same run two SRAM clock pins of extrinsic
bank 1 led by 0.285 and 0.294 ns at the fast corner, just under the 0.3 ns
asked for; the clock script now returns such a tap to the level that missed
least (commit baa494d), which has not been rerun to the end.
