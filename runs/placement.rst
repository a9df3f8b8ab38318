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

The next placement, ``ci-1`` (RTL f05ac8d, flow e262adf, which added one
site of cell padding to lower zone C's local density), ended at -9.05 ns
(TNS -1,543.56 ns), and a placement without the padding and with zone C
widened to 1,400 um (RTL 2222bdc and later, ``place-2`` in the table) ended at
-8.26 ns (TNS -38,812 ns). So the padding is not the cause. In both, the
worst paths start at the SISO cores' window selects (``backward_load``,
``forward_load``) and the input stack's direction flag, each of which drives
over a thousand loads. Placement turns each into a chain of seven or more
small buffers (about 4 ns), in front of up to 11 levels of soft-output or
recursion logic whose gates then drive long wires (1 to 2 ns a gate)::

   Startpoint: u_core0/backward_load$_DFF_PN0_
   Endpoint: u_core0/u_soft_output/pair_best[170]$_DFF_PN0_
   ...
   0.61    4.50 ^ u_core0/place52454/X (sg13g2_buf_1)
   ...
   2.04   12.94 ^ u_core0/u_soft_output/_12053_/Y (sg13g2_xnor2_1)
   ...
          15.70   data arrival time

``place-1`` had the same SISO RTL and met -0.43 ns, so the result of the
timing-driven placement and its buffering is not stable on these nets. The fix
that follows from the paths is in the RTL: give each window select and the
stack direction one register per group of loads (kept apart in synthesis), so
no select needs a buffer tree. Commit 79f29ed makes that change: 8 copies of
``forward_load``, 16 of ``backward_load`` and 32 of the stack direction, each
kept apart in synthesis and driving at most 64 loads (53 flip-flops more per
core), with every unit and bench output unchanged. Placed at 79f29ed
(``place-3``), the design ends at -7.87 ns with TNS -18,447 ns, against -8.26
and -38,812 ns before, so the copies halve the total but leave the worst
path far out. The worst paths there have not been read yet, and the placed
slack is not within 5% of the period.

The placement of the current RTL and flow (``place-4``, commit 20251a5, with
placement density 0.60) ends at -0.00 ns with a TNS of -0.01 ns at the slow
corner, with ideal clocks, scan flops, clock gates, the 5% derates and the
250 ps uncertainty in. Two endpoints miss by less than 5 ps. The worst path
runs through the re-estimator's residual code, 48 gates from a registered
square to the erasure decision::

   Startpoint: u_reestimator/u_even/m3_square_q[3]$_DFFE_PN0P_
   Endpoint: u_reestimator/u_even/used$_DFFE_PN0P_
   ...
   7.73   data arrival time
   7.73   data required time

The window-select paths of ``place-2`` and ``place-3`` are gone from the
list, since the copied selects of 79f29ed each drive at most 64 loads. At
global placement (before the resizer's repair of slew and capacitance) the
worst path was the scan output ``scan_out[0]`` (-1.61 ns), which the resizer
then buffered. Zone C's densest bin is 62.9%, below the 65% of the floorplan,
so the pending row for zone C was removed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Zone C density
   * - ``place-3`` (79f29ed, density 0.56)
     - -7.87
     - -18,447
     - 59.6%
   * - ``place-4`` (20251a5, density 0.60)
     - -0.00
     - -0.01
     - 62.9%

The figures are from ``report_worst_slack`` and ``report_tns`` on
``3_place.odb`` with placement parasitics, in one OpenROAD session with the
slow and fast corners loaded.
