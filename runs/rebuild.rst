Rebuild from a clean checkout
=============================

``make signoff`` rebuilds every result from the committed files: the flow to
GDS, both passes of the closing ECO (``closing2``), both passes of the kit
ECO (``kit2``), and the complete sign-off of both with the own checks. This
record covers what stopped it on an empty build folder, the thread counts of
the signed-off line, the digests that a rebuild is compared with, and the
one-piece run.

Stock-flow steps started together
---------------------------------

``make signoff`` runs ``$(MAKE) -j2 signoff-base signoff-eco``. The stock
flow's make inherited the job slots, so a call that names several steps, such
as ``do-yosys-canonicalize do-yosys do-1_synth``, started them together, and
synthesis read the canonicalized design before it was written. On a clean
checkout of 4a7daba with an empty build folder, ``make -j4 synth`` stopped
after 15 s:

.. code-block:: text

   ERROR: File `build/tdec/results/ihp-sg13g2/tdec/main/1_1_yosys_canonicalize.rtlil' not found or is a directory
   make[1]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1
   make: *** [flow/flow.mk:24: synth] Error 2

Every call of the stock flow in ``flow/flow.mk`` now passes ``-j1`` (the
macro ``ORFS``), so the steps of one call run in order whatever ``-j`` the
caller has. That covers ``do-finish do-gds``, ``do-6_report do-gds`` and the
ECO stages' calls as well. The stock flow's make prints ``warning: -j1
forced in submake: resetting jobserver mode`` once per call. On a clean
checkout of the fix (commit 3993f98's tree) with an empty build folder,
``make -j4 synth`` ran to the end in 244 s, and its ``1_synth.odb`` and
``1_2_yosys.v`` equal those of the signed-off line byte for byte.

Thread counts
-------------

The signed-off line ran synthesis, floorplan and placement with 7 threads
(``ORD-0030`` in each log of ``synth-4``, ``floor-4`` and ``place-5``), the
clock tree, routing, final report and both closing ECO passes with 8, and
both kit ECO passes with 6. ``make signoff`` ran the first three stages with
8. Each stage now has its own count in ``flow/flow.mk`` (``SYNTH_THREADS``
to ``KIT_THREADS``), set with ``override`` so that a count on the command
line cannot change it, and the count is part of the stage's stamp
(``threads=N`` among the inputs of ``flow/scripts/stamped.sh``). A stage
whose count changes therefore runs again.

Digests
-------

The stamping script writes the SHA-256 of each stage's outputs to
``build/tdec/stamps/<stage>.sha256`` when the stage ends: the netlist and
database of synthesis, the database of floorplan, placement, clock tree and
routing, and ``6_final.gds``, ``.odb``, ``.v`` and ``.def`` of the final
stage and of the four ECO variants. ``runs/stage_digests.sha256`` holds
those of the signed-off line, written by ``make stage-digests`` from the
build folder that ``signoff-9`` and ``signoff-eco-5`` judged.
``make rebuild-compare`` compares a build folder with it. A GDS carries its
write date in its header and in each structure, so two streams of one
database differ in about 2,500 bytes (``closing2`` against ``closing2b``);
one whose digest differs is compared again by KLayout's ``strmcmp`` against
the reference folder given in ``COMPARE_REFERENCE``. The comparison
(``flow/scripts/compare_digests.sh``) was seen to fail on a list with one
digest changed and one file missing (``differs`` and ``missing``, exit 1)
and on a list with no digest (exit 2), and it passes on the build folder of
the signed-off line (26 outputs, none differs).

The one-piece run
-----------------

``rebuild-1`` is ``make signoff`` on a clean clone of main at 3993f98, with
``build/`` linked to an empty folder, started at 04:40:50 on 2026-12-26. It
resumes across sessions through its stamps, with no stage run by hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Outputs against the signed-off line
   * - Synthesis
     - 7
     - 235 s
     - ``1_synth.odb`` and ``1_2_yosys.v`` equal
   * - Floorplan
     - 7
     - 289 s
     - ``2_floorplan.odb`` equal
   * - Placement
     - 7
     - 2,286 s
     - ``3_place.odb`` equal
   * - Clock tree
     - 8
     - 1,161 s
     - ``4_cts.odb`` equal
   * - Routing
     - 8
     - 6,198 s
     - ``5_route.odb`` equal
   * - Final report and GDS
     - 8
     - 1,042 s
     - ``6_final.odb``, ``.v`` and ``.def`` equal; ``6_final.gds`` equal to
       the signed-off line's by ``strmcmp``, its digest other by the write
       dates
   * - Closing ECO, first pass (``closing``), with the sign-off's
       extraction of the final database
     - 8
     - 5,276 s
     - ``6_final.odb``, ``.v`` and ``.def`` equal; GDS equal by ``strmcmp``
   * - Closing ECO, second pass (``closing2``, the signed-off base), with
       the sign-off's extraction of ``closing``
     - 8
     - 2,907 s
     - ``6_final.odb``, ``.v`` and ``.def`` equal; GDS equal by ``strmcmp``
   * - Kit ECO, first pass (``kit``), with the sign-off's extraction of
       ``closing2``, beside the base's sign-off
     - 6
     - 11,251 s
     - ``6_final.odb``, ``.v`` and ``.def`` equal; GDS equal by ``strmcmp``

Time in the kit ECO's first pass
--------------------------------

The route step of ``eco-kit-5`` took 9,227 s of the stage's 3 h 21 min
(``wall route`` in ``6_0_eco_kit.log``). The pass touched 29,995 cells and
stripped the wires of every signal net on any of their pins:

.. code-block:: text

   [INFO FLW-0998] Swapped 25120 cells in place and split 2080.
   [INFO FLW-0983] ECO touched 29995 cells of 383688 and 48426 nets.
   [INFO FLW-0979] ECO stripped 3 more nets whose connections changed.

A comparison of the DEF of ``closing2`` with that of ``kit`` (cells by name,
master, origin and orientation, fill left out) sorts the touched cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Their wires
   * - Moved by the legalization of wider masters
     - 11,404
     - must be rerouted
   * - Swapped in place, ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and delay
       cells to ``sg13g2_buf_2``, and other in-place swaps
     - 7,513
     - must be rerouted: ``sg13g2_buf_2`` has its input on the right, where
       ``sg13g2_buf_1`` has it on the left
   * - Swapped in place, ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 6,206
     - could keep them: the input of ``sg13g2_inv_2`` contains that of
       ``sg13g2_inv_1``, and its output covers the other's centre line
   * - Added (split AND-OR cells, repair buffers)
     - 4,934
     - new

Of the 48,426 stripped nets, 10,352 (21%) touch no other changed cell than
an inverter swapped in place. A pass that kept their wires would reroute
about 38,000 nets. The time would fall less than the count: each
``detailed_route`` call spends about 15 minutes on pin access over the whole
block before it routes anything (``DRT-0166``, elapsed 15:12), and the pass
made three calls, the first route (1 h 3 min) and two antenna rounds for 42
and then 2 nets (about 36 and 35 minutes). The antenna rounds, not the
number of nets, are the largest share that a change could remove.

``kit-trial-1`` measured the first change. It ran the first pass from
``closing2`` with 6 threads, the pass's scripts of 3993f98 and one change in
a scratch copy of ``eco::strip_touched``: an ``sg13g2_inv_1`` that became an
``sg13g2_inv_2`` at the same origin kept its wires (09:29 end, beside
``rebuild-1`` and the proofs):

.. code-block:: text

   [INFO FLW-0983] ECO touched 23789 cells of 383688 and 38072 nets.
   [INFO FLW-0982] Trial: 6206 inverters widened in place kept their wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-kit-5``
     - ``kit-trial-1``
   * - Nets stripped
     - 48,426
     - 38,072
   * - Pin access of the first call (the same work in both)
     - 15 min 12 s
     - 11 min 32 s
   * - First detailed route, violations after its first iteration
     - 1 h 3 min, 44,348
     - 54 min, 47,007
   * - Antenna rounds (nets, diodes)
     - 42 and 2 nets, 60 and 2 diodes, 67 min
     - 44 and 5 nets, 76 and 8 diodes, 53 min
   * - Route step
     - 9,227 s
     - 7,517 s
   * - Setup and hold after routing (the pass's own extraction)
     - +0.038 ns, -0.002 ns
     - +0.053 ns, -0.001 ns

The machine's load differed between the two runs: the trial's pin access,
which does the same work in both, took 24% less time, and its first route
only 14% less.
The kept wires gave the router 6% more violations to clear, since their ends
no longer match the wider cells' pins. A smaller reroute therefore does not
shorten the stage. Its time is in the whole-block work of each
``detailed_route`` call (pin access and the iterations' sweeps), and the
antenna rounds, each a further call, are the share that a change could
remove.

Neither change was made for this release. Either one changes the routing of
``kit`` and ``kit2``, so the rebuild could no longer be compared with the
signed-off ``kit2`` byte for byte, and the new ``kit2`` would need its own
complete sign-off (about 9 hours with both ECO passes). The antenna rounds stay open until
the one-piece run has compared ``kit2``; the smaller reroute is dropped.

At 10:04 the run had rebuilt ``closing2``, the database that ``signoff-9``
and ``release-base-1`` signed, byte for byte. It then started the base's
sign-off and the kit ECO, which the end of the session stopped.

``rebuild-2`` resumed it: the clone was updated to 438c711, whose
``make signoff`` also stamps each sign-off part, and ``make signoff`` was
started there again at 11:04:34 on 2026-12-26 (log
``rebuild-2.log``). The stamps kept every stage up to ``closing2``, since no
input of them had changed. The kit ECO's first pass ran beside the base's
sign-off, took 11,251 s and ended at 14:12, and its ``kit`` equals
``eco-kit-5``'s byte for byte (``make rebuild-compare`` with
``COMPARE_REFERENCE=/var/cache/tdec/build``: 22 outputs equal or with the
same layout, the four of ``kit2`` still missing). The run used up to 42.5 GB
of the machine's 47 at 11:45, while the sign-off's rule sets and the kit
ECO's detailed routing ran together (sampled once a minute).

The base's sign-off in ``rebuild-2`` (``signoff run signoff/tdec.toml -j 8
--record`` inside ``make signoff-base``, 11:12 to 14:27, its DRC with every
rule set 11,580 s) judged the rebuilt ``closing2`` and ended as ``signoff-9``
did::

   SIGNOFF OPEN tdec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Of its 87 figures, every timing, area, cell and wiring figure equals
``signoff-9``'s (setup +0.208 ns, hold +0.039 ns, 142,718 synthesized cells,
155,506 placed). Thirteen differ, all from the bench and the supplies: the
bench's run time, the workload's length (343,128.9 ns against 343,008.9 ns,
since the bench gained its interface checks after ``signoff-9``), and with it
the power (135.68 mW against 135.70 mW) and its parts, and the IR drop
(0.087% against 0.086% on VSS), which is now fed through the chip's assumed
TopMetal2 straps (runs/ir_feed.rst). The own checks that follow it in the
same make passed: scan shift (8 of 8 chains), four-state, and the targets
check open on its two pending rows only.
