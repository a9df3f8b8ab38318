Demapper fix ECO
================

The frozen RTL hangs on a block that directly follows an early end of the
demapper's re-estimation sweep (verification guide, Known faults). The fix
is one line of the demapper: ``done`` rises only with no carrier in flight.
It is taken in as an ECO on the released ``kit2``, so the frozen RTL, its
flow and the databases that it builds stay as they are and ``make`` still
rebuilds them byte for byte.

Why an ECO
----------

``fix-place-1`` ran synthesis, floorplan and placement with the fixed RTL in
place of the frozen one (``make place`` at ecfb3f9 on the trial branch
``h-fix``, 7 threads). Synthesis gave 142,439 cells against 142,718, and
placement ended at a worst slack of -0.53 ns and a total of -106.81 ns,
where ``place-5`` of the signed-off line ended at -0.22 ns and -6.72 ns. The
one-line change moves synthesis and placement as a whole, so a new
implementation would start further from closure than the signed-off line
did. A change of a few cells on the routed database keeps the closed layout.

The patch and the edit
----------------------

``eco/demapper_done.patch`` holds the RTL change. ``make eco-rtl`` applies
every patch in ``eco/`` to a copy of ``rtl/`` in ``build/eco`` and writes a
design file that lists the copy, and ``make synth-fixed`` synthesizes it as
the variant ``fixed``. ``signoff/tdec_fix.toml`` is the configuration of
this ECO: the limits, kit update and constraints of ``signoff/tdec_eco.toml``,
the patched RTL as its design, ``kit3`` as its layout and the ``fixed``
netlist as its synthesized netlist, and a ``[frozen]`` table against
``closing2``. It is a file of its own because the kit ECO's stages take
``signoff/tdec_eco.toml`` as an input, and any change to it would run them
again.

In the routed netlist the demapper's ``done`` is the net ``demap_done``,
driven by one inverter of the state decode (``u_demapper/_0636_``,
``sg13g2_inv_2`` on ``kit2``) and read by one gate of the sequencer.
``flow/scripts/eco_fix.tcl`` checks that structure and the five
``in_flight`` registers and stops otherwise. It moves the inverter's output
to a new net and drives ``demap_done`` from an ``sg13g2_and3_1`` of it and of
an ``sg13g2_nor3_1`` and an ``sg13g2_nor2_1`` of the ``in_flight`` bits. The
three cells are legalised next to the inverter with every other cell locked,
and only the 9 nets on new and moved pins are routed again.

Trials on the branch
--------------------

On the trial branch ``h-fix`` the same edit ran as ``fix-eco-2`` on
``kit2-1`` (commit 64c87ff). ``fix-check-1`` then passed the sign-off's
design, equiv (6 of 6), rtl (7 of 7) and routing (7 of 7) checks on ``kit3``
against the fixed RTL and its netlist, and ``fix-check-2`` showed that the
equiv check sees the fix: on ``kit2`` 12 of 14,451 registers' next states
differ, all in the sequencer, which reads ``done``. The same three cells on
``closing2`` gave ``closing3`` (``fix-eco-base-2``, 5936400), which passed
the same four checks (``fix-check-3`` and ``fix-check-4``). The base is not
taken further: it stays the frozen design, and the fix goes into the
released design alone. That branch changed the
RTL in ``rtl/`` and made the signed-off line read release 1.0's RTL from its
commit, which changed every stamp of the line. It is kept in the history but
not merged: the patch in ``eco/`` replaces it.

fix-eco-3: make signoff-fix
---------------------------

``make signoff-fix`` at commit bbaca51, in the build folder of the one-piece
run (``rebuild-1`` to ``rebuild-3``), started at 00:02 on 27 December 2026.
Every stage up to ``kit2`` kept its stamp::

   main/closing2: inputs unchanged since the last run, build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.gds kept
   eco_kit: inputs unchanged since the last run, build/tdec/results/ihp-sg13g2/tdec/kit/6_final.gds kept
   eco_kit2: inputs unchanged since the last run, build/tdec/results/ihp-sg13g2/tdec/kit2/6_final.gds kept

The stage ``eco_fix`` extracted ``kit2`` under ``signoff/tdec_fix.toml``
(660 s), ran the edit (00:13 to 00:45, detailed route 12 min 41 s) and wrote
the final report and GDS, 4,056 s in all. The ECO printed:

.. code-block:: text

   timing before:
   worst slack max 0.058
   worst slack min 0.034
   cell u_demapper/_0636_ sg13g2_inv_2 at 1803.36 491.4
   cell u_demapper/eco_drained_lo_nor sg13g2_nor3_1 at 1799.04 491.4
   cell u_demapper/eco_drained_hi_nor sg13g2_nor2_1 at 1808.64 491.4
   cell u_demapper/eco_done_and sg13g2_and3_1 at 1805.28 491.4
   [INFO FLW-0983] ECO touched 3 cells of 385709 and 9 nets.
   timing edited:
   worst slack max 0.058
   worst slack min 0.034
   [INFO DRT-0199]   Number of violations = 0.

On the ECO's own view (the sign-off's extraction, placed wires for the
changed nets), setup slack through ``demap_done`` went from 4.383 to
4.166 ns and hold from 0.568 to 0.579 ns. The router's four iterations ended
with 53, 39, 39 and 0 violations, and no antenna violation was left. Then
``make eco-check`` against ``closing2`` printed:

.. code-block:: text

   PASS 0 instances of barred cells in the ECO, none allowed
   INFO touched: 896 added, 0 removed, 12 resized, 0 moved
   PASS 908 touched cells, 0.58% of the base's 155328, under 4%
   ECO CHECK PASS (0 failed)

The ``fixed`` synthesis took 361 s. The ECO's ODB, Verilog and DEF have the
SHA-256 of ``fix-eco-2``'s (``752819d6...`` for the ODB), and the ``fixed``
synthesis that of the trial's (``dbd1c481...`` for ``1_synth.odb``), so the
results of ``fix-check-1`` hold for these databases too.

The ECO's session reads the sign-off's SPEF as the kit ECO's second pass
does, with the same warnings: the 2,000 that it printed before the message
limit (1,000 each of STA-1648 and STA-1650) all name instances and nets that
the kit ECO added (``kit_*``), which the session does not find, so those
nets are estimated on placement inside the ECO. The sign-off reads its own
extraction.

fix-signoff-1: the sign-off of kit3
-----------------------------------

``signoff run signoff/tdec_fix.toml -D variant=kit3 -j 8 --record`` inside
``make signoff-fix``, started at 01:16 on 27 December 2026 after the stage
``eco_fix`` and the ``fixed`` synthesis. By 04:50 it had printed these lines
(notes left out but for the open item):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 179 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  placement    3 of 3 items passed, 354 s
   PASS  antenna      1 of 1 items passed, 443 s
   PASS  crossings    7 of 7 items passed, 521 s
   PASS  equiv        6 of 6 items passed, 674 s
   PASS  coverage     7 of 7 items passed, 740 s
   PASS  grid         7 of 7 items passed, 817 s
   PASS  frozen       4 of 4 items passed, 1102 s
   PASS  parasitics   3 of 3 items passed, 1194 s
   PASS  electrical   19 of 19 items passed, 1194 s
   PASS  slack        39 of 39 items passed, 1209 s
   PASS  corners      15 of 15 items passed, 1213 s
   PASS  gatesim      24 of 24 items passed, 1681 s
   PASS  macros       19 of 19 items passed, 1764 s
   PASS  power        4 of 4 items passed, 1767 s
   PASS  exceptions   3 of 3 items passed, 1968 s
   PASS  constrained  19 of 19 items passed, 1971 s
   PASS  clocks       16 of 16 items passed, 1972 s
   PASS  sdc          23 of 23 items passed, 1980 s
   OPEN  mutants      1 of 2 items passed, 2294 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  routing      7 of 7 items passed, 2645 s
   PASS  ir           2 of 2 items passed, 3175 s
   PASS  rtl          7 of 7 items passed, 3187 s
   PASS  lvs          13 of 13 items passed, 3475 s

The drc check, with every rule set, had started at 01:50; one extra rule set
(``extra0``, one thread) was still running at 04:50, as in ``rebuild-3``,
where the same check took 9,433 s. The run's verdict, its figures line and
the own checks that ``make signoff-fix`` runs after it (kit and ECO checks,
scan shift of ``kit3``, ``make early-end-fixed``, the four-state simulation
of the ``fixed`` netlist and the targets check of ``kit3``) were not in when
this record was written, and the part's stamp was not written. Up to there,
every check passed but mutants, which stayed open on the pending row
``tdec_fix:mutants:all``: the sign-off drew the same mutants on the patched
RTL and left the same survivors (5, 12, 15, 25, 28 and 30, and 90, 91, 93 and
95 in control logic). equiv proved ``kit3`` against the ``fixed`` netlist
and rtl against the patched RTL (25 of 46,668 compare points on 20,000
random cycles); the bench's twelve runs and the 24 gate-level runs passed;
``frozen`` passed 4 of 4 against ``closing2``.

From the sign-off's timing tables (``timing/<mode>/<corner>/sta.tsv``) the
worst setup slack in ``func`` at slow is +0.00974 ns at
``u_reestimator/u_odd/used``, and the worst hold slack at fast +0.0345 ns at
``u_xbar/core_in_lb[1]``, in both modes, as on ``kit2`` (+0.009742 and
+0.034437 ns in ``release-eco-2``).
