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
