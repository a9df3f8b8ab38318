Layout of the mended RTL
========================

The RTL after release 1.0.1 mends the hang after a cut block, carries the
early-end fix and holds the channel estimate in units of 2^-F sample
units. Its changes reach every unit that the flow places, so its layout is
a new run of the whole line, with the flow, the closing ECO and the kit ECO
as they are, inside the frozen outline, pins and macro places. ``make
signoff`` builds it; the runs below were started by hand as ``make cts``
and ``make final`` on main, which run the same stamped stages.

Synthesis and placement
-----------------------

``place-6`` ran synthesis, floorplan and placement at 2e5b08b with 7
threads. Synthesis gave 145,122 cells (136,123 as the size check counts
them) against release 1.0.1's 142,718. The mended re-estimator carries most
of the growth:

.. list-table::
   :header-rows: 1

   * - Module (synthesized area, um2)
     - Release 1.0.1 RTL
     - Mended RTL
   * - ``reest_symbol``, even and odd lanes
     - 103,050 and 97,374
     - 113,630 and 107,486
   * - ``demap_lane``, lanes 0 and 1
     - 175,109 and 161,404
     - 176,615 and 164,178
   * - ``reestimator`` (own logic)
     - 138,160
     - 142,454
   * - Whole block
     - 2,852,507
     - 2,877,966

The floorplan check puts the starting utilization at 53.29% of the frozen
core, against 52.75% for the frozen RTL, outside its band of 52% plus or
minus 1:

.. code-block:: text

   OPEN starting utilization 53.29% (cells with scan and macros over a core of 4733 by 1183 um), target 52%
   PASS zone C local density at most 56.1% (bin at (3520, 908)), below 65%
   FLOORPLAN CHECK OPEN (0 failed, 1 open)

Every other item of the check passed: halos, keep-outs, orientations, zone
C, pins, the eight chains (1,834 to 1,835 flops each, 14,678 scan flops)
and the routing layers. Placement ended at a worst setup slack of -0.08 ns
and a total of -0.12 ns with ideal clocks and the calibrated wire RC
(``place-5``: -0.22 ns and -6.72 ns), with 152,664 instances at 55.6%.

Clock tree
----------

``cts-6`` (8 threads, 461 s) built the tree and repaired setup and hold at
both corners. It ended at -0.68 ns and -62.45 ns of setup with 606 hold
buffers and hold met (``cts-5``: -0.67 ns, -57.46 ns, 724 hold buffers).
The worst path before the repair ran from core 0's last scan flop to
``scan_out[0]`` on the west edge, 4.7 mm away, since chain 0 is the
eastmost slice. The memory clock report counts 10 misses over the 12
memory clock pins, of the slow lead window (0.8 to 1.0 ns), the fast lead
(at least 0.3 ns) and the earliest feeding flop (at least 0.25 ns): at slow
``u_carrier0`` 1.072, ``u_ext1`` A 1.236 and B 0.687, ``u_llr0`` 1.289 and
``u_llr1`` 0.747 ns, at fast ``u_ext1`` B 0.243 and ``u_llr1`` 0.290 ns,
and feeding flops at 0.193 (``u_ext0`` A), 0.211 (``u_ext1`` B) and 0.123 ns
(``u_llr1``). These are the tree's figures with placement parasitics,
before the closing ECO's retap:

.. code-block:: text

   [INFO RSZ-0032] Inserted 606 hold buffers.
   [INFO FLW-0961] Memory clock pins outside their lead: 10.
   [INFO FLW-0962] Hold buffers on memory input nets: 2.
   worst slack max -0.68
   worst slack min 0.02
   tns max -62.45

Routing
-------

``route-3`` (``make final`` at 2e5b08b: global and detailed routing, then
the final report and GDS, 8 threads) took 3,643 s for routing and 532 s for
the final report. Global routing ended with no overflow on any layer
(Metal2 61%, Metal3 52%, Metal4 26%, Metal5 14% of their capacity) and its
repair at -0.21 ns and -11.96 ns with 60 more hold buffers (``route-2``:
-0.67 ns and -17.71 ns). The antenna repair took 202 violations to 0.
Detailed routing took 46 minutes to 0 violations (96, 5, 1, 0 after its
optimization iterations), with no antenna violation left. The final report,
with the sign-off's capacitance scale:

.. code-block:: text

   Final timing with the sign-off's capacitance scale
   worst slack max 0.30
   worst slack min -0.12
   tns max 0.00

The flow's own final report counts 144 hold violations, 26 capacitance, 7
fanout and 1 slew item, and with the sign-off's capacitance scale two
carrier store data inputs exceed their slew limit (0.61 and 0.67 ns against
0.60). The closing ECO works on these with the sign-off's own extraction, as on the release
line (``final-2``: -0.19 ns and -0.26 ns of setup).

.. image:: routed_main.png
   :alt: Routed mended RTL before the closing ECO

``runs/routed_main.png`` is ``route-3``'s final routing picture (``make
routed-picture PICTURE_VARIANT=main``): macros light green, the band of
logic between the rows, and zone C's cores on the east.

A stage run twice
-----------------

Synthesis was stamped on the whole of ``design.json``, so the bench
settings that the new bench runs added to it at 9f80798 changed the
synthesis stamp and, through the chain of stamps, every stage after it.
``make early`` then started synthesis and placement again while ``make
final`` of ``route-3`` was ending, and the closing ECO that followed
``route-3`` found its stamps out of date and started placement a second
time, in the same build folder. Both were stopped within minutes, and
``route-3``'s clock tree, routing and final databases were left as they
were. Synthesis is now stamped on the RTL files of ``design.json`` and
their order (``rtl_order``), so a change to the bench settings no longer
reaches the layout. The line was started again at that commit as
``layout-2`` (``make final``, then ``make eco-closing2``) at 17:25 on 27
December. Its clock tree and routing equal those of the first run by the
SHA-256 of their databases, and so do the final database, netlist and DEF;
the final GDS differs by its write dates. Its synthesis and floorplan equal
those of the run that ``make early`` started at 17:09, whose first run's
digests were overwritten:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``layout-2`` wall time
     - Outputs against the first run
   * - Synthesis, floorplan
     - 107 s, 107 s
     - equal to the 17:09 run
   * - Placement, clock tree
     - 947 s, 393 s
     - clock tree equal
   * - Routing
     - 3,451 s
     - equal
   * - Final report and GDS
     - 497 s
     - ``6_final.odb``, ``.v``, ``.def`` equal; GDS other by its dates

Closing ECO
-----------

The closing ECO's first pass started at 18:56 on ``layout-2``'s final
database. The sign-off's extraction of it (``signoff run signoff/tdec.toml
-D variant=main --only parasitics``, 247 s) passed, and on it the pass read
setup met and hold short, before its repairs:

.. code-block:: text

   worst slack max 0.10
   worst slack min -0.11
   tns max 0.00
   [INFO FLW-0996] Moved 3 memory clock taps.
   [INFO FLW-0986] Inserted 55 buffers where repair_design left capacitance, slew or fanout over the limits.

It repaired 27 slew, 7 fanout and 88 capacitance items (27 buffers and 10
resized cells, then the 55 buffers above), resized one cell for setup and
added 210 hold buffers for 215 endpoints, and ended its own timing at
+0.15 ns of setup and +0.04 ns of hold. It touched 306 of 384,602 cells and
625 nets, routed them to 0 violations with 10 antenna diodes and no
antenna violation left, and took 1,957 s with its final report and GDS
(``eco-closing``: 5,276 s on the release line):

.. code-block:: text

   [INFO RSZ-0032] Inserted 210 hold buffers.
   worst slack max 0.15
   worst slack min 0.04
   [INFO FLW-0983] ECO touched 306 cells of 384602 and 625 nets.

The second pass read the sign-off's extraction of ``closing`` (248 s),
with the slow wires 5% heavier, through the shared procedures that both
second passes now use, at +0.155 ns of setup and +0.024 ns of hold. It found
no fanout-one rebuffer chain and no flop to delay, repaired hold to
+0.042 ns, routed to 0 violations and ended after 1,385 s with its final
report and GDS as ``closing2``, the base that ``signoff/tdec.toml`` judges
(``eco-closing2``: 2,907 s on the release line). Its sign-off has not run.

``make closing-touched`` then wrote the instances that the closing ECO
touched in ``closing2`` against the flow's final database (655 rows; the
list now stands in ``build/signoff/touched_closing2.csv``):

.. code-block:: text

   INFO base 156719 cells, ECO 157020 cells (fill, taps and antenna diodes aside)
   INFO touched: 303 added, 2 removed, 12 resized, 0 moved
   INFO same master, other nets: 0 with swapped input pins, 338 reconnected
   INFO 317 touched cells, 0.20% of the base's 156719, not judged
   PASS 655 touched instances written to build/signoff/tdec/touched_closing2.csv
   ECO CHECK PASS (0 failed)

Base sign-off, first attempts
-----------------------------

The first ``make signoff`` on this ``closing2`` stopped its base part at
once: the list above lay in the sign-off's own folder, and the sign-off
refuses a folder that holds files of another writer.

.. code-block:: text

   SIGNOFF ERROR: /var/cache/tdec/build/signoff/tdec holds files that signoff did not write; give another --out

The touched lists now go to ``build/signoff/touched_<variant>.csv``, beside
the sign-off folders (df3a6e3). The base's sign-off then ran
(``make signoff-base``) and failed electrical on two SRAM outputs, in
``func`` and ``shift`` alike, while slack (36 of 36), corners, clocks, sdc,
power, gatesim and every earlier check passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 470 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_ext1/u_macro/A_DOUT[17] 68.43 fF (at most 64), u_carrier0/u_macro/A_DOUT[50] 65.07 fF (at most 64)

The closing ECO's second pass had read three SRAM outputs over 64 fF from
its start (the third in a metric bank of core 0), and ``repair_design``
left all three. The first pass buffers what ``repair_design`` leaves
(``eco::fix_electrical``), the second did not. It now does (c30d45a), and
the sign-off run and the kit ECO that had started on the old ``closing2``
were stopped before they ended, since both judge or build on it.

The second pass ran again in 1,394 s. It put 3 buffers on the far loads of
the three outputs, left no capacitance violator in its own reading,
repaired hold from +0.024 ns to +0.042 ns with 9 buffers, and routed with 0
violations and 0 antenna violations:

.. code-block:: text

   [INFO FLW-0986] Inserted 3 buffers where repair_design left capacitance, slew or fanout over the limits.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   Final timing with the sign-off's capacitance scale
   worst slack max 0.31
   worst slack min 0.04

Base sign-off
-------------

``signoff-10`` (``make signoff-base`` inside ``make signoff``, the tree at
69557a5) judged this ``closing2`` with every DRC rule set and ended SIGNOFF
OPEN after 6,593 s with its own checks, open on the mutant shortfall and the
size miss alone:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 415 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  drc          3 of 3 items passed, 5863 s
   SIGNOFF OPEN tdec (not signed off): 27 passed; open: mutants, size; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closing2``, ``signoff-10``
   * - setup, ``func``, slow
     - +0.331 ns
   * - setup, ``shift``, slow (chain 7's hop into ``ring_clk``)
     - +15.351 ns
   * - hold, both modes, fast
     - +0.042 ns
   * - hold of chain 7's hop, fast
     - +21.168 ns
   * - recovery and removal, ``func``, slow
     - +3.705 ns and +0.628 ns
   * - IR drop with the chip's assumed feed
     - 0.053% (VDD) and 0.059% (VSS)
   * - power, workload at typical
     - 135.43 mW

In ``shift`` the sign-off times chain 7's hop from ``scan_lockup_latch_7``
into ``u_cfg_sync/u_sync_config_acknowledge/first_stage`` with clock latency
on both shift clocks, and reports no recovery or removal item, since the
resets are held at 1. Its own checks passed: the scan shift (8 of 8 chains),
four-state simulation (4,589 ``clk`` and 956 ``ring_clk`` edges, no unknown
sample), ``make proofs`` (every run as expected), the targets check (open
on its pending rows only) and ``make closing-touched`` (320 cells, 0.20%,
661 rows). The text of the two SRAM rows in ``signoff/pending`` was brought
to the targets check's figures after this run.

Kit ECO
-------

The kit ECO's first pass (``eco-kit-6``, 6 threads, beside the base's
sign-off) read the base under the updated kit at -0.096 ns of setup with 10
capacitance violators, replaced every barred instance, repaired and rerouted
48,704 nets in 4,637 s, and ended after 5,637 s at +0.101 ns and +0.025 ns on
its own routed reading. ``make eco-check`` passed on ``kit`` (404 touched
cells, 0.26%).

.. code-block:: text

   timing before   setup   -0.096 ns  hold    0.041 ns  slew    2  capacitance   10  fanout    0
   [INFO FLW-0998] Swapped 25295 cells in place and split 2190.
   timing repaired setup    0.120 ns  hold    0.040 ns  slew    4  capacitance    0  fanout    0
   timing routed   setup    0.101 ns  hold    0.025 ns  slew    0  capacitance    2  fanout    1

The second pass needs the sign-off's extraction of ``kit``, which waits on
the lock that holds sign-off runs apart, and the base's sign-off then held it
in its last DRC deck. The waiting pass was stopped and started again by hand
as ``make eco-kit2 SIGNOFF_ONE_AT_A_TIME=``, since an extraction alone fits
in memory beside one DRC deck. ``kit2-2`` read ``kit`` at -0.084 ns, put 58
buffers where ``repair_design`` left electrical items and 15 hold buffers,
routed with 0 violations after its antenna rounds, and ended after 2,675 s
(final report +0.21 ns and +0.04 ns with the sign-off's capacitance scale).
``make kit-check`` and ``make eco-check`` passed on ``kit2``:

.. code-block:: text

   INFO barred cells replaced: 25295 swapped in place, 2190 removed, 4380 replacement cells added
   INFO touched: 504 added, 0 removed, 5 resized, 0 moved
   INFO same master, other nets: 0 with swapped input pins, 200 reconnected
   PASS 509 touched cells, 0.32% of the base's 157023, under 4%
   PASS 32574 touched instances written to build/signoff/touched_kit2.csv
   ECO CHECK PASS (0 failed)

Kit line sign-off and hand-off
------------------------------

``signoff-eco-6`` (``make signoff-eco`` at 1368446, started by hand once
``kit2`` was built, since the first ``make signoff`` had stopped its eco part
with the waiting pass) judged ``kit2`` with every DRC rule set and ended
SIGNOFF OPEN after 5,820 s with its own checks, open on the mutant shortfall
and the size miss alone:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 409 s
   PASS  slack        36 of 36 items passed, 546 s
   PASS  drc          3 of 3 items passed, 5684 s
   SIGNOFF OPEN tdec_eco (not signed off): 28 passed; open: mutants, size; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kit2``, ``signoff-eco-6``
     - ``closing2``, ``signoff-10``
   * - setup, ``func``, slow
     - +0.173 ns
     - +0.331 ns
   * - setup, ``shift``, slow (chain 7's hop)
     - +15.196 ns
     - +15.351 ns
   * - hold, both modes, fast
     - +0.040 ns
     - +0.042 ns
   * - hold of chain 7's hop, fast
     - +21.218 ns
     - +21.168 ns
   * - IR drop, VDD and VSS
     - 0.052% and 0.061%
     - 0.053% and 0.059%
   * - power, workload at typical
     - 138.37 mW
     - 135.43 mW
   * - rtl compare points on random cycles
     - 34 of 47,355
     - 33 of 47,355

Its own checks passed: ``make kit-check`` (0 of 157,078 base nets missing,
0 of 151 ports on another net), ``make eco-check`` as above and the scan
shift of ``kit2`` (8 of 8 chains). The targets check on ``kit2`` with this
run's extraction (``make targets-check FINAL_VARIANT=kit2
SIGNOFF_RC=build/signoff/tdec_eco/parasitics``) was open on its pending rows
only: the same three SRAM clock pins outside their lead (0.688, 0.730 and
0.763 ns at slow, 0.264, 0.287 and 0.297 ns at fast), the same 2 hold
buffers, zone C at 63.4%.

``handoff-7`` (``make -j2`` of the views on ``kit2`` beside the sign-off,
then ``make handoff`` and ``make handoff-check``) wrote every view and
copied both sign-off reports and both touched lists:

.. code-block:: text

   Read build/tdec/handoff/kit2/tdec_signoff.json: sign-off of tdec_eco, SIGNOFF OPEN, on build/tdec/results/ihp-sg13g2/tdec/kit2/6_final.odb as it is
   Read build/tdec/handoff/kit2/tdec_signoff_closing2.json: sign-off of tdec, SIGNOFF OPEN, on build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.odb as it is
   Tolerance 0.080 ns
   PASS 24 arcs compared, 0 failures

The largest difference was 0.071 ns, on the setup arc of ``mac_ready`` at
slow. No release run has judged this layout.
