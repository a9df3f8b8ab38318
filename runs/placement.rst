Placement
=========

``place-1`` placed the full design on the zone floorplan (flow at cdd6461,
RTL at d326e75). With ideal clocks the worst setup slack at the slow corner
was -0.43 ns (TNS -5.26 ns), just past the 5% of the period (-0.42 ns) that
the placement stage aims for. The worst path ran from ``u_xbar/app_ready``
through the demapper's packer into ``u_demapper/advance``, a pipeline enable
that reached every register of both lanes through about twenty buffers::

   Startpoint: u_xbar/app_ready$_DFF_PN0_
   Endpoint: u_demapper/u_lane0/s1_hi_hi[11]$_DFFE_PN0P_
   ...
   -0.51   slack (VIOLATED)      (an earlier placement of the same RTL)

The fix registers the lane enable one cycle ahead from the packer's count of
waiting duos (commit 2222bdc), so ``duo_ready`` now reaches 370 registers
instead of 2,756, and the re-estimator's pipeline moves on a registered slot
count instead of ``car_ready`` (03fca06). Neither change alters any output,
and the worst-map block went from 10,128 to 9,856 cycles.

The next placement, ``ci-1`` (flow at e262adf, which added one site of cell
padding to lower zone C's local density), ended at -9.05 ns. Its worst paths
are inside the forward recursion of core 1, where single gates drive long
wires with 1 to 2 ns of delay each, and its wirelength after detailed
placement rose from 6.44 to 7.05 m. The padding spread the recursion's cells,
so it is taken out again, and zone C is widened instead (1,400 um).

Not yet measured: placement of the RTL with both stall fixes. That run is the
next one, and its figure replaces ``place-1`` in the README.
