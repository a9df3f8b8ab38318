Runs of tdec
============

Every run below up to ``signoff-eco-6`` was made on the earlier work machine
with the thread count pinned (8 threads for the flow, 7 for synthesis to
placement of the signed-off line, 6 for the kit ECO); the runs from
``cts-7`` on were made on the present one, 1.6 to 1.7 times slower at the
same counts, with 12 threads for routing and the final stage and 10 for
each closing pass. Slack is at the slow corner (``slow_1p08V_125C``),
in the ``func`` mode, from the flow's own reports. Placement figures use ideal
clocks; global-route figures use the built clock tree and placement
parasitics. Only the ``signoff-*`` rows are sign-off figures, from the
sign-off's own extraction at each corner.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - ``synth-1``
     - ef61cf7 / c9cf3f2
     - synthesis
     -
     -
     -
     -
     -
     - 140,247 cells (131,965 without buffers and ties), 2.80 mm2 with macros
   * - ``synth-2``
     - 897a25e, ABC speed script
     - synthesis
     -
     -
     -
     -
     -
     - 142,708 cells, 3.04 mm2
   * - ``synth-3``
     - 897a25e, Booth multipliers, ripple carries
     - synthesis
     -
     -
     -
     -
     -
     - 131,243 cells (122,948 without buffers), 2.75 mm2
   * - ``place-1``
     - d326e75 / cdd6461
     - GDS (detailed route 0 violations, 0 antenna violations after repair)
     - -0.43 placed, -0.60 routed globally, +0.07 at finish (flow report)
     - -5.26 placed, -45.01 routed globally, 0 at finish
     - 0 violations after repair (1,038 hold buffers, none on SRAM inputs)
     - 0
     - not run
     - 153,073 placed instances, 51.9% starting utilization, 57% (3.20 mm2) at finish
   * - ``place-2``
     - 2222bdc and later / config with zone C at 1,400 um, no padding
     - placement
     - -8.26
     - -38,812
     - not reported
     - not run
     - not run
     - 
   * - ``place-3``
     - 79f29ed / HEAD config
     - placement
     - -7.87
     - -18,447
     - not reported
     - not run
     - not run
     - 
   * - ``ci-1``
     - f05ac8d / e262adf
     - placement
     - -9.05
     - -1,543.56
     - -0.58 at an SRAM input, ideal clock
     - not run
     - not run
     - 54% utilization after placement
   * - ``place-4``
     - 20251a5 / 20251a5
     - placement
     - -0.00 (ideal clock)
     - -0.01
     - -0.60 at an SRAM input, ideal clock (the early SRAM clock comes with the tree)
     - not run
     - not run
     - 142,560 synthesized cells (133,803 without buffers and ties), 150,352 placed instances, 52.75% starting utilization, 55% after placement
   * - ``route-1``
     - 79f29ed / 47703d5
     - GDS
     - -0.53 at global route; +0.09 at finish (flow report, nominal RC)
     - 0 at finish
     - met at finish (flow report)
     - 0
     - 0 routing violations, 0 antenna violations (flow)
     - 154,447 instances before fill, 57.53% utilization at finish
   * - ``signoff-1``
     - 79f29ed / 47703d5
     - full sign-off run on ``route-1``
     - -0.197 (``func``, slow, maximum RC)
     - -1.912 (20 endpoints)
     - -0.0001 (``func``, fast, one input port)
     - 
     - see runs/signoff.rst
     - 133,803 logic cells (size check)

   * - ``eco-1``
     - 79f29ed / c07a2a5, variant ``closed``
     - GDS (ECO on ``route-1``, 2,341 cells touched)
     - -0.036 (sign-off)
     - -0.036 (1 endpoint)
     - -0.001 at ``fft_data[56]`` (sign-off, fast)
     -
     - 0 routing, 0 antenna violations
     - see ``signoff-2``
   * - ``signoff-2``
     - 79f29ed and e96bc65 / c07a2a5
     - full sign-off run on ``eco-1``, verdict FAIL
     - -0.036 (``func``, slow, maximum RC)
     - -0.036
     - -0.001 (``func``, fast)
     -
     - 0 errors in every rule set
     - 133,803 logic cells, 2.28 mm2 of cells, 133.8 mW (workload, typical)
   * - ``eco-2a``
     - 1518b3f (first version), variant ``closed2a``
     - GDS (149 cells touched)
     - +0.046 (sign-off, ``--only slack,electrical``)
     - 0
     - -0.0011 at ``fft_data[56]`` (sign-off, fast)
     -
     - 0 routing, 0 antenna violations
     - 41 capacitance and 4 slew pins over at slow
   * - ``eco-2``
     - 1518b3f, variant ``closed2``
     - GDS (106 cells touched, two antenna repair rounds)
     - +0.046 (sign-off)
     - 0
     - +0.032 (sign-off, fast)
     -
     - 0 routing, 0 antenna violations (flow); DRC not run
     - 1 capacitance pin over at slow (311.4 fF)
   * - ``signoff-3``
     - 1827be3 / 1518b3f
     - every check but DRC on ``eco-2``, verdict FAIL
     - +0.046 (``func``, slow, maximum RC)
     - 0
     - +0.032 (fast)
     -
     - not run
     - see runs/signoff.rst
   * - ``eco-3``
     - 8d24062, variant ``closed2`` rebuilt
     - GDS (closing ECO on ``closed``, 144 cells touched, three antenna
       rounds)
     - -0.060 (sign-off)
     - -0.089 (3 endpoints)
     - met at fast (sign-off)
     -
     - 0 routing, 0 antenna violations (flow); DRC running
     - one SRAM output at 64.79 fF against 64 at slow
   * - ``signoff-4``
     - a30f5c5 / 8d24062
     - every check but DRC on ``eco-3`` (``--only``, so PARTIAL), DRC in a
       run of its own
     - -0.060 (``func``, slow, maximum RC)
     - -0.089
     - met
     -
     - see runs/signoff.rst
     - 133,800 logic cells (size check)
   * - ``place-5``
     - e96bc65 / 81b8825, variant ``main``
     - placement (synthesis and floorplan run again, 7 threads)
     - -0.22 (ideal clock, calibrated wire RC)
     - -6.72
     - not reported
     -
     -
     - 150,817 placed instances, 55.2% utilization after placement
   * - ``cts-5``
     - e96bc65 / ab51a4c
     - clock tree and its repair
     - -0.67
     - -57.46
     - met (724 hold buffers)
     -
     -
     -
   * - ``route-2``
     - e96bc65 / ab51a4c
     - detailed route, one antenna round
     - -0.67 at global route
     - -17.71
     - met (70 hold buffers)
     - 0
     - 0 routing violations (flow)
     - 10.29 m of wire at global route
   * - ``final-2``
     - e96bc65 / ab51a4c
     - GDS of the rebuilt flow (variant ``main``)
     - -0.19 (flow report with the sign-off's capacitance scale)
     - -0.26
     - see runs/closure.rst
     -
     - not run
     - 57.91% utilization; zone C 62.6% (targets check with the sign-off's extraction)
   * - ``closing-1``
     - e96bc65 / cb7a79e, variant ``closing``
     - GDS (closing ECO on ``final-2``, 222 cells touched, three antenna
       rounds)
     - -0.265 (sign-off)
     - -5.146 (33 endpoints)
     - +0.026 (sign-off, fast)
     -
     - 0 routing, 0 antenna violations (flow); DRC not run
     - no slew, capacitance or fanout pin over (sign-off)
   * - ``signoff-5``
     - 232c51c / cb7a79e
     - structure, parasitics, slack and electrical on ``closing-1``
     - -0.265 (``func``, slow)
     - -5.146
     - +0.026
     -
     - not run
     - see runs/signoff.rst
   * - ``closing2-1``
     - e96bc65 / 98978df, variant ``closing2``
     - GDS (second pass of the closing ECO on ``closing-1``, 14 cells
       touched, one antenna round); replaced by ``closing2-2``
     - -0.156 (sign-off)
     - -0.197 (2 endpoints)
     - met (sign-off)
     -
     - 0 routing, 0 antenna violations (flow); DRC not run
     - every electrical item met (sign-off)
   * - ``signoff-6``
     - 3dddb8c / 98978df
     - complete sign-off of ``closing2-1`` through ``make signoff``, stopped
       after slack, before DRC, lvs, rtl, gatesim and mutants ended
     - -0.156
     - -0.197
     - met
     -
     - not reached
     - see runs/closure.rst
   * - ``closing2-2``
     - e96bc65 / 5acfc5c, variant ``closing2``
     - GDS (second pass again, with an estimate source; 81 cells touched
       and 36 more nets rerouted, one antenna round)
     - -0.477 (sign-off)
     - -0.943 (2 endpoints)
     - +0.041 (fast, ``make worst-paths``)
     -
     - 0 routing, 0 antenna violations (flow)
     - every electrical item met (sign-off); zone C 62.6%
   * - ``signoff-7``
     - a1af51c / 5acfc5c
     - complete sign-off of ``closing2-2`` through ``make signoff``
     - -0.477
     - -0.943
     - met
     -
     - stopped at the session's end before DRC reported
     - see runs/closure.rst and the README
   * - ``closing2b``
     - e96bc65 / 0665f1a, variant ``closing2b`` (trial)
     - GDS (third run of the second pass on ``closing-1``: sizing, pin swaps
       and useful skew on 2 flops; 19 cells touched)
     - +0.208 (sign-off)
     - 0
     - +0.039 (sign-off)
     -
     - 0 routing, 0 antenna violations (flow); DRC not run
     - every electrical item met (sign-off)
   * - ``signoff-8``
     - 0665f1a / 0665f1a
     - structure, parasitics, slack and electrical on ``closing2b``
     - +0.208
     - 0
     - +0.039
     -
     - not run
     - every timing item met; slack failed only on the stale pending row
   * - ``closing2-3``
     - e96bc65 / 578ff74, variant ``closing2``
     - GDS (third run of the second pass, rebuilt by ``make eco-closing2``,
       3,989 s; byte-identical to ``closing2b``)
     - +0.208 (sign-off)
     - 0
     - +0.039 (sign-off)
     -
     - 0 routing, 0 antenna violations (flow)
     - every electrical item met (sign-off)
   * - ``signoff-9``
     - 6b84bb1 / 578ff74
     - complete sign-off of ``closing2-3`` through ``make signoff-base``:
       SIGNOFF OPEN, mutants only
     - +0.208
     - 0
     - +0.039
     -
     - passed, 3 of 3 rule sets
     - 28 checks passed; 135.7 mW; see runs/signoff.rst
   * - ``eco-kit-5``
     - e96bc65 / 578ff74, variant ``kit``
     - GDS (kit-update ECO from ``closing2b``; 0 barred instances left, 715
       cells touched, 0.46%)
     - +0.038 (session), -0.070 (sign-off)
     - -0.123 (sign-off, 4 endpoints)
     - -0.002 (session), -0.021 (sign-off)
     -
     - 0 routing violations, antennas repaired in 2 rounds (flow)
     - 1 slew and 6 capacitance misses (sign-off); 12,062 s
   * - ``signoff-eco-1``
     - 6b84bb1 / 578ff74
     - ``signoff run signoff/tdec_eco.toml`` on ``eco-kit-5``
     - -0.070
     - -0.123
     - -0.021
     -
     - see runs/eco_kit.rst
     - electrical 15 of 19, slack 34 of 39; stopped by the out-of-memory
       killer after sdc, before DRC, lvs, rtl, IR and mutants reported; see
       runs/eco_kit.rst
   * - ``kit2-1``
     - e96bc65 / 29f17f5, variant ``kit2``
     - GDS (second pass of the kit ECO on ``eco-kit-5``; 193 cells touched,
       three antenna rounds)
     - +0.010 (sign-off)
     - 0
     - +0.034 (sign-off)
     -
     - 0 routing, 0 antenna violations (flow)
     - every electrical item met (sign-off); 905 touched cells against
       ``closing2``, 0.58%
   * - ``signoff-eco-2``
     - 12050a4 / 29f17f5
     - structure, parasitics, electrical and slack of ``tdec_eco`` on
       ``kit2-1``
     - +0.010
     - 0
     - +0.034
     -
     - not run
     - 4 of 4 checks passed; see runs/eco_kit.rst
   * - ``signoff-eco-3``
     - 7c4c3c4 / 29f17f5
     - lvs, routing, antenna, frozen and equiv of ``tdec_eco`` on ``kit2-1``
     -
     -
     -
     -
     - not run
     - 5 of 5 checks passed, lvs 13 of 13
   * - ``signoff-eco-4``
     - bd9d337 / 29f17f5
     - every check of ``tdec_eco`` on ``kit2-1``; stopped by the
       out-of-memory killer after 24 checks (beside ``release-base-1``)
     - +0.010
     - 0
     - +0.034
     -
     - no verdict (stopped while its rule sets ran)
     - 23 checks passed and mutants open (pending row) before the stop; see
       runs/release.rst
   * - ``signoff-eco-5``
     - 3be0576 / 29f17f5, variant ``kit2``
     - ``signoff run signoff/tdec_eco.toml -j 8 --record`` on ``kit2-1``,
       alone
     - +0.010
     - 0
     - +0.034
     -
     - 0 (every rule set, 862 rules, 10,298 s)
     - SIGNOFF OPEN on mutants only, 29 checks passed, 10,359 s; see
       runs/eco_kit.rst
   * - ``release-base-1``
     - bd9d337 / 578ff74, variant ``closing2``
     - ``signoff run signoff/tdec.toml -j 6 --release`` on ``closing2-3``
     - +0.208
     - 0
     - +0.039
     -
     - 0 (main rule sets; a release of over 10,000 cells leaves out the extra
       ones)
     - SIGNOFF FAIL on mutants only, 29 checks passed, 2,982 s; see
       runs/release.rst
   * - ``handoff-3``, ``handoff-4``
     - ea22f42, 3be0576 / 29f17f5
     - hand-off views of ``kit2-1`` and their check against ``signoff-eco-4``'s
       timing
     -
     -
     -
     -
     -
     - 24 of 24 arcs within 0.08 ns (largest 0.069 ns), see runs/handoff.rst
   * - ``scan-shift-kit2``
     - bd9d337 / 29f17f5
     - ``tests/scan_shift/run.sh`` on the database of ``kit2-1``
     -
     -
     -
     -
     -
     - 8 of 8 chains shifted (1,807 and 1,806 flops)
   * - ``eco-kit-3``, ``eco-kit-4``
     - 98978df, variant ``kit``
     - kit-update ECO trials from ``closing-1`` and ``closing2-1``, stopped in
       detailed routing and in its first antenna round
     - -0.070, -0.168 (session, before routing)
     -
     - +0.040 (session)
     -
     - 0 routing violations (``eco-kit-4``, 1 h 12 min)
     - see runs/eco_kit.rst
   * - ``handoff-1``
     - f79f5b2 / 1518b3f
     - hand-off views of ``eco-2`` and their check against ``signoff-3``
     -
     -
     -
     -
     -
     - 24 of 24 arcs within 0.08 ns, see runs/handoff.rst
   * - ``race-1``, ``race-2``
     - 4a7daba, 3993f98
     - ``make -j4 synth`` on a clean checkout with an empty build folder
     -
     -
     -
     -
     -
     - ``race-1`` stopped after 15 s (synthesis read the canonicalized design
       before it was written); ``race-2`` passed in 244 s, its netlist and
       database equal to the signed-off line's; see runs/rebuild.rst
   * - ``rebuild-1``
     - 3993f98
     - ``make signoff`` on a clean clone with an empty build folder, resumed
       through its stamps
     -
     -
     -
     -
     -
     - synthesis, floorplan, placement, clock tree, routing, final database,
       ``closing`` and ``closing2`` equal to the signed-off line byte for
       byte, in 235, 289, 2,286, 1,161, 6,198, 1,042, 5,276 and 2,907 s (GDS
       equal by ``strmcmp``); the kit ECO and the sign-offs still to run;
       see runs/rebuild.rst
   * - ``mutants-patience32``
     - 3993f98
     - ``signoff run`` of ``signoff/tdec.toml`` with ``patience = 32``,
       ``--only lock,design,bench,mutants``
     -
     -
     -
     -
     -
     - 24 of 30 and 16 of 20, the same survivors; the prover's limits stay at
       20 s and 36 s of CPU time; see doc/verification.rst (Mutants)
   * - ``bench-mutants-2``
     - d211016
     - ``signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants
       -j 4`` with the added interface checks
     -
     -
     -
     -
     -
     - 24 of 30 and 16 of 20, the same survivors; twelve runs in 13.7 s;
       99.91% of lines and 98.97% of branches
   * - ``gatesim-bench2``
     - 9c506e8 / 29f17f5
     - ``signoff run signoff/tdec_eco.toml --only gatesim -j 4`` on ``kit2``
       with the added interface checks
     -
     -
     -
     -
     -
     - 24 of 24 items passed, 579 s
   * - ``ir-feed-1`` to ``ir-feed-3``
     - a41d08a / 29f17f5
     - ``signoff run --only ir -j 4`` on ``kit2`` fed from assumed chip
       TopMetal2 straps
     -
     -
     -
     -
     -
     - 0.059% (VDD), 0.090% (VSS) at 150 um per net; at most 0.74% with one
       strap per net; see runs/ir_feed.rst
   * - ``proofs-1``, ``proofs-2``
     - e382d0e, 18e0c6c
     - ``make proofs`` (own equivalence proofs of the surviving mutants)
     -
     -
     -
     -
     -
     - ``proofs-1``: mutants 28, 15 and 5 proved, 25 stopped undecided at
       600 s (frame 16), 698 s; ``proofs-2``: 28, 15, 5 and 25 proved and
       every variant failing as expected, 508 s; see doc/verification.rst
       (Own proofs)
   * - ``kit-trial-1``
     - 3993f98, variant ``kit_trial``
     - the kit ECO's first pass from ``closing2`` with the wires of inverters
       widened in place kept (scratch copy of the pass)
     - +0.053 (session, after routing)
     -
     - -0.001 (session)
     -
     - 0 routing violations after two antenna rounds
     - 38,072 nets stripped (48,426 in ``eco-kit-5``), route step 7,517 s
       against 9,227 s, no shorter relative to the same pin access; see
       runs/rebuild.rst
   * - ``rebuild-2``
     - 438c711
     - ``make signoff`` resumed in the clone of ``rebuild-1``, updated to
       438c711 (sign-off parts stamped)
     -
     -
     -
     -
     -
     - every stage up to ``closing2`` kept by its stamp; ``kit`` equal to
       ``eco-kit-5``'s byte for byte in 11,251 s (GDS equal by ``strmcmp``);
       the base's sign-off and ``kit2`` still running at the end of the
       session; see runs/rebuild.rst
   * - ``proofs-mutant30``, ``proofs-dedupe``, ``proofs-3``
     - 17578fd, 4305723, 3048a52
     - ``make proofs`` with mutant 30's proof, then with the groups cut out
       of ``tdec`` (``tests/formal/group.py``), then with mutant 12's
     -
     -
     -
     -
     -
     - mutant 30 proved in two parts (36 s), four of mutant 25's tasks
       stopped by a memory guard in ``proofs-mutant30`` and passed on their
       own rerun (581 s); ``proofs-dedupe`` 22 runs as expected in 1,137 s;
       ``proofs-3`` 24 runs as expected in 13 min; see doc/verification.rst
       (Own proofs)
   * - ``notch-mutants``
     - c988b0a
     - ``signoff run signoff/tdec.toml --only
       lock,design,bench,coverage,mutants -j 3`` with the ``symbol0_notch``
       case
     -
     -
     -
     -
     -
     - 24 of 30 and 16 of 20, the same survivors; bench 14.0 s; coverage
       99.91% and 98.97%; see doc/verification.rst (Mutants)
   * - ``mutant12-compare``
     - 568e8d3, e0f9465
     - ``tests/formal/mutant12/compare.sh``: the bench on the RTL and on
       mutant 12, every output compared in every cycle
     -
     -
     -
     -
     -
     - with a notch of 7 or more pairs the output comes 11 to 14 cycles
       sooner on the RTL, with the same words and status; the gaps runs of
       the notched block and a single-estimate block hang on the RTL with
       seeds 4, 6 and 8; see doc/verification.rst (Mutant 12)
   * - ``early-end-1``
     - 4d6abdf
     - ``make early-end``
     -
     -
     -
     -
     -
     - FAIL, gaps seeds 4, 6 and 8 of 10 hang, about 9 min; a listed miss,
       see doc/verification.rst (Known faults)
   * - ``early-end-2``, ``early-end-3``
     - ce438c0, 0010110
     - ``make early-end`` with the ``symbol0_notch`` case merged, then
       ``SEEDS=4`` through the shared bench build (``tests/bench/build.sh``)
     -
     -
     -
     -
     -
     - FAIL again on seeds 4, 6 and 8 (7 min 31 s), and on seed 4 (about
       9 min with one build job)
   * - ``fix-place-1``
     - ecfb3f9 (branch ``h-fix``)
     - ``make place`` of the RTL with the early-end fix
     - -0.53
     - -106.81
     -
     -
     -
     - 142,439 synthesized cells; placement 2,335 s, against -0.22 and
       -6.72 ns of ``place-5``; recorded on the branch
   * - ``rebuild-3``
     - 438c711
     - ``make signoff`` resumed in the clone of ``rebuild-1``: the kit ECO's
       second pass, then the sign-off of ``kit2``
     -
     -
     -
     -
     - 0 routing violations after three antenna rounds
     - ``kit2`` in 9,750 s; ``make rebuild-compare``: 26 of 26 outputs of
       the signed-off line equal (GDS by ``strmcmp``); sign-off of ``kit2``
       SIGNOFF OPEN on mutants only, 29 checks passed, figures of
       ``signoff-eco-5`` (setup +0.010, hold +0.034 ns) but power 138.782
       mW, DRC with every rule set 0; own checks passed; ``make signoff:
       base 0``, ``eco 0``; see runs/rebuild.rst
   * - ``handoff-5``
     - f36845d, variant ``kit2``
     - ``make -j4 handoff`` and ``make handoff-check`` on ``kit2`` as
       ``rebuild-3`` rebuilt it, against that run's sign-off
     -
     -
     -
     -
     -
     - 24 of 24 arcs within 0.08 ns; views equal to ``handoff-4``'s but the
       SPEF dates; see runs/handoff.rst
   * - ``release-base-2``
     - f36845d, variant ``closing2``
     - ``signoff run signoff/tdec.toml -j 6 --release --out
       build/signoff/tdec_release`` on ``closing2`` as ``make signoff``
       rebuilt it in one piece
     - +0.208
     - 0
     - +0.039
     -
     - 0 (main rule sets)
     - SIGNOFF FAIL on mutants only (24 of 30), 29 checks passed, record 16
       of 16, IR 0.087% with the chip's feed, 3,386 s; see runs/release.rst
   * - ``release-eco-2``
     - f36845d, variant ``kit2``
     - ``signoff run signoff/tdec_eco.toml -j 8 --release --out
       build/signoff/tdec_eco_release`` on ``kit2`` as ``make signoff``
       rebuilt it in one piece
     - +0.010
     - 0
     - +0.034
     -
     - 0 (main rule sets)
     - SIGNOFF FAIL on mutants only (24 of 30), 30 checks passed, record 16
       of 16, IR 0.090% (VSS) and 0.059% (VDD) with the chip's feed, 2,650
       s; see runs/release.rst
   * - ``fix-eco-2``, ``fix-check-1``, ``fix-check-2``
     - 64c87ff (branch ``h-fix``)
     - ``make eco-fix-run`` on ``kit2-1`` (variant ``kit3``), then the
       sign-off's design, equiv, rtl and routing on ``kit3`` and its equiv on
       ``kit2``, against the fixed RTL
     -
     -
     -
     -
     - 0 routing and antenna violations
     - three cells added; ``eco-check`` PASS (908 touched); ``kit3`` 4 of 4
       checks passed, ``kit2`` fails equiv on 12 sequencer registers; see
       runs/fix_eco.rst
   * - ``fix-eco-base-2``, ``fix-check-3``, ``fix-check-4``
     - 5936400 (branch ``h-fix``)
     - ``make eco-fix-run`` on ``closing2-3`` (variant ``closing3``), then
       the sign-off's design, equiv, rtl and routing on it against the
       fixed RTL
     -
     -
     -
     -
     - 0 routing and antenna violations
     - three cells added; 4 of 4 checks passed (routing in its rerun, after
       a memory guard stopped the first); the base is not taken further,
       since the fix goes into ``kit2`` alone (runs/fix_eco.rst)
   * - ``fix-eco-3``
     - bbaca51, variant ``kit3``
     - ``make signoff-fix`` in the one-piece run's build folder: the stage
       ``eco_fix`` (extraction of ``kit2`` under ``signoff/tdec_fix.toml``,
       the three-cell edit, final report and GDS) and ``make synth-fixed``
     - +0.058 (ECO view)
     - 0
     - +0.034 (ECO view)
     -
     - 0 routing and antenna violations
     - every stage to ``kit2`` kept its stamp; 4,056 s; ``eco-check`` PASS
       (908 touched, 0.58%); ODB, Verilog and DEF equal to ``fix-eco-2``'s;
       see runs/fix_eco.rst
   * - ``fix-signoff-1``, ``handoff-6``
     - bbaca51, variant ``kit3``
     - ``signoff run signoff/tdec_fix.toml -D variant=kit3 -j 8 --record``
       inside ``make signoff-fix``; ``make handoff`` and ``make
       handoff-check`` on ``kit3``
     - +0.010
     - 0
     - +0.034
     -
     - not ended (every rule set)
     - 27 checks passed, mutants open (24 of 30, same survivors); DRC with
       every rule set, verdict and own checks not in by the end of the
       session; hand-off check 24 of 24 arcs; see runs/fix_eco.rst
   * - ``dense-map-1``, ``dense-map-2``
     - 6751a91
     - bench run ``workload`` on four maps with nearly every carrier at 10
       bits, ``CORES`` = 2 and 1, in a scratch copy
     -
     -
     -
     -
     -
     - 10,730 to 10,741 cycles, and 16,874 to 16,885 with one core; see
       runs/slowest_map.rst
   * - ``place-6``
     - 2e5b08b, variant ``main``
     - placement of the mended RTL (synthesis and floorplan with it, 7
       threads)
     - -0.08 (ideal clock, calibrated wire RC)
     - -0.12
     - not reported
     -
     -
     - 145,122 synthesized cells; 152,664 placed instances, 55.6%; starting
       utilization 53.29% (listed miss); see runs/mend_layout.rst
   * - ``cts-6``
     - 2e5b08b
     - clock tree and its repair
     - -0.68
     - -62.45
     - met (606 hold buffers)
     -
     -
     - 155,967 instances, 58.0%
   * - ``route-3``
     - 2e5b08b
     - routing, final report and GDS (``make final``)
     - -0.21 at global route; +0.30 in the final report
     - -11.96 at global route; 0 in the final report
     - 60 more hold buffers; -0.12 and 144 endpoints in the final report
     - 0
     - 0 routing and 0 antenna violations (flow)
     - 7.77 m of wire; 58% utilization; see runs/mend_layout.rst
   * - ``layout-2``
     - 0540b0a, the same RTL, synthesis stamped on the RTL files
     - the same stages again, then the closing ECO (``make final``, ``make
       eco-closing2``)
     - +0.10 (sign-off extraction, before the closing ECO)
     - 0
     - -0.11 (same)
     - 0
     - 0 routing violations (flow)
     - clock tree, route and final databases equal to ``route-3``'s;
       closing ECO first pass 1,957 s (306 cells touched, +0.15 ns, +0.04
       ns), second pass 1,385 s (+0.155 ns, hold +0.042 ns, 0 routing
       violations) as ``closing2``; ``make closing-touched``: 317 touched,
       655 rows; no sign-off yet; see runs/mend_layout.rst
   * - ``mutants-1``, ``proofs-4``
     - 9f80798 (the mended RTL and the new bench runs)
     - ``signoff run signoff/tdec.toml --only
       lock,design,bench,coverage,mutants -j 6``; ``make proofs``
     -
     -
     -
     -
     -
     - bench 16 of 16, coverage passed; mutants 25 of 30 (26 needed),
       survivors 5, 12, 25, 28, 31; 17 of 20 in control; the own proofs
       24 of 24 runs as expected
   * - ``early-3``
     - 0540b0a and later, placed database of ``layout-2``
     - ``signoff run signoff/tdec.toml --early build/tdec/placed.odb -j 2``
     -
     -
     -
     -
     -
     - lock, constrained 19 of 19, exceptions 3 of 3, sdc 23 of 23 passed
   * - ``closing2-4``
     - c30d45a, variant ``closing2``
     - the closing ECO's second pass again, with ``eco::fix_electrical``
       after ``repair_design`` (``make eco-closing2`` inside ``make
       signoff``)
     - +0.155 (ECO reading); +0.31 in the final report
     - 0
     - +0.042 (ECO reading)
     -
     - 0 routing and 0 antenna violations (flow)
     - 1,394 s; 3 buffers on three SRAM outputs over 64 fF, 9 hold
       buffers; see the run record Layout of the mended RTL
   * - ``signoff-10``
     - 69557a5, variant ``closing2`` of ``closing2-4``
     - ``make signoff-base`` (``signoff run signoff/tdec.toml -j 8
       --record`` and the own checks)
     - +0.331 (``func``), +15.351 (``shift``)
     - 0
     - +0.042
     -
     - passed, every rule set
     - SIGNOFF OPEN, 27 passed, open on mutants and size; scan shift 8 of
       8, four-state, proofs, targets check open on its rows only,
       closing-touched 661 rows; 6,593 s
   * - ``eco-kit-6``
     - 69557a5, variant ``kit``
     - the kit ECO's first pass on ``closing2-4`` (6 threads, beside
       ``signoff-10``)
     - +0.101 (ECO's routed reading)
     - 0
     - +0.025 (same)
     -
     - 0 routing and 0 antenna violations (flow)
     - 27,485 barred instances replaced, 0 left; 48,704 nets rerouted;
       ``eco-check`` PASS, 404 touched (0.26%); 5,637 s
   * - ``kit2-2``
     - 1368446, variant ``kit2``
     - the kit ECO's second pass (``make eco-kit2
       SIGNOFF_ONE_AT_A_TIME=``, started by hand)
     - +0.093 (ECO reading); +0.21 in the final report
     - 0
     - +0.040 (ECO reading)
     -
     - 0 routing and 0 antenna violations (flow)
     - 58 electrical and 15 hold buffers; ``kit-check`` and ``eco-check``
       PASS, 509 touched (0.32%), 32,574 rows; 2,675 s
   * - ``signoff-eco-6``, ``handoff-7``
     - 1368446, variant ``kit2``
     - ``make signoff-eco`` (``signoff run signoff/tdec_eco.toml -D
       variant=kit2 -j 8 --record`` and the own checks); the hand-off views,
       ``make handoff`` and ``make handoff-check``
     - +0.173 (``func``), +15.196 (``shift``)
     - 0
     - +0.040
     -
     - passed, every rule set
     - SIGNOFF OPEN, 28 passed, open on mutants and size; scan shift 8 of
       8; 5,820 s; hand-off check 24 of 24 arcs within 0.071 ns, both
       sign-off reports on their databases
   * - ``cts-7``
     - 2611593, variant ``main``
     - synthesis to clock tree (``make cts``) on the present machine
     -
     -
     -
     -
     -
     - every output equal to the recorded digests of the mended line;
       179, 190, 1,516 and 661 s
   * - ``route-4``
     - ab89bf2
     - routing and final stage with the antenna diodes at the SRAM macros
       (inside ``make eco-closing2``, 12 threads)
     - -0.216 at global route; +0.42 in the final report
     - -40.0 at global route; 0 in the final report
     - 65 hold buffers; 128 hold violations in the final report
     - 0
     - 0 routing and 0 antenna violations (flow)
     - 3,148 diodes before global routing and 48 after its repairs;
       10.50 m of global-route wire; 4,534 s and 724 s; see
       runs/antenna_diodes.rst
   * - ``antenna-1``
     - ab89bf2, variant ``main``
     - ``make antenna-check FINAL_VARIANT=main`` (4 threads)
     -
     -
     -
     -
     - ANTENNA PASS, no gate over a limit
     - 45 minutes
   * - ``closing-5``, ``closing2-5``
     - ab89bf2, variants ``closing`` and ``closing2``
     - both closing ECO passes with the diodes (10 threads)
     - +0.11 and +0.111 (ECO readings)
     - 0
     - +0.04 and +0.040 (ECO readings)
     -
     - 0 routing and 0 antenna violations (flow)
     - 66 and 33 diodes for new gates; 391 and 76 cells touched; 3,594 s
       and 2,319 s
   * - ``antenna-2``
     - 5ada03d, variant ``closing2``
     - ``make antenna-check`` (3 threads)
     -
     -
     -
     -
     - ANTENNA PASS, no gate over a limit
     - 2,430 s
   * - ``signoff-rest-1``
     - 5ada03d, variant ``closing2`` of ``closing2-5``
     - ``signoff run signoff/tdec.toml --only`` every group but bench,
       coverage, mutants and drc, ``-j 4``, ``--out build/signoff/tdec_rest``
     - +0.148 (``func``), +15.251 (``shift``)
     - 0
     - +0.035
     -
     -
     - SIGNOFF FAIL: electrical (four SRAM outputs 68.61 to 77.97 fF over
       64 at slow) and goals (``bench_block_cycles`` needs the bench run
       left out); 22 passed; then scan shift 8 of 8, targets check open on
       its rows only, closing-touched 717 rows; 31 minutes
   * - ``signoff-drc-1``
     - 5ada03d, variant ``closing2`` of ``closing2-5``
     - ``signoff run signoff/tdec.toml --only drc -j 8 --out
       build/signoff/tdec_drc``
     -
     -
     -
     -
     - passed, 3 of 3 items (SIGNOFF PARTIAL, drc alone)
     - 7,118 s; notes: the SRAMs are the kit's black boxes, density not
       checked
   * - ``electrical-fix-1``
     - 8cc08e9 (``eco::fix_electrical`` as changed), on ``closing2-5``
     - the procedure alone, with the extraction of ``signoff-rest-1``, no
       routing
     -
     -
     -
     -
     -
     - six pins over the capacitance limit before, none after, by the
       timer's estimate
   * - ``closing-6``
     - 3b6f558, variant ``closing``
     - the closing ECO's first pass with the mended ``eco::fix_electrical``
       (``make eco-closing``, 10 threads, beside ``signoff-drc-1``)
     - +0.11 (ECO reading)
     - 0
     - +0.04 (ECO reading)
     -
     - 0 routing and 0 antenna violations (flow)
     - 64 diodes for new gates; 389 cells touched; none of its 56
       ``eco_cap`` buffers drives only diodes (17 of 69 in ``closing2-5``);
       3,221 s
   * - ``closing2-6``
     - 376af74, variant ``closing2``
     - the closing ECO's second pass on ``closing-6`` (inside ``make
       eco-kit2``, 10 threads)
     - -0.239 at the start; +0.111 (ECO reading)
     - 0
     - +0.036 at the start; +0.040 (ECO reading)
     -
     - 0 routing and 0 antenna violations (flow)
     - 13 buffers for electrical items, 2 sized up, 4 hold buffers, 19
       diodes for new gates; 38 cells touched; 2,446 s
   * - ``signoff-11``
     - 376af74, variant ``closing2`` of ``closing2-6``
     - ``make signoff-base`` (``signoff run signoff/tdec.toml -j 8
       --record`` and the own checks), beside ``eco-kit-7``
     - +0.165 (``func``), +15.251 (``shift``)
     - 0
     - +0.035
     -
     - passed, 3 of 3 items
     - SIGNOFF OPEN, 27 passed, open on mutants (24 of 30) and size;
       electrical 19 of 19 (largest SRAM output load 61.82 fF); scan shift
       8 of 8, four-state, proofs, targets check open on its rows only,
       closing-touched 692 rows, strict antenna check ``antenna-3``; 1 h
       46 min, 9,185 s with the own checks
   * - ``antenna-3``
     - 376af74, variant ``closing2`` of ``closing2-6``
     - ``make antenna-check`` (4 threads, inside ``signoff-11``)
     -
     -
     -
     -
     - ANTENNA PASS, no gate over a limit
     - 2,026 s
   * - ``eco-kit-7``
     - 376af74, variant ``kit``
     - the kit ECO's first pass on ``closing2-6`` (6 threads, beside
       ``signoff-11``)
     - -0.263 at the start; +0.151 (ECO's routed reading)
     - 0
     - +0.037 at the start; +0.007 (same)
     -
     - 0 routing and 0 antenna violations (flow)
     - 27,547 barred instances replaced (25,357 swapped, 2,190 split), 0
       left; 30 diodes for new gates and 88 in two antenna rounds; 48,688
       nets rerouted; ``eco-check`` PASS, 309 touched (0.20%); 5,596 s
   * - ``kit2-3``
     - 376af74, variant ``kit2``
     - the kit ECO's second pass on ``eco-kit-7`` (inside ``make eco-kit2``,
       6 threads)
     - -0.043 at the start; +0.057 (ECO reading)
     - 0
     - +0.007 at the start; +0.040 (ECO reading)
     -
     - 0 routing and 0 antenna violations (flow)
     - 87 buffers for electrical items, 59 hold buffers, 28 diodes for new
       gates and 24 in two antenna rounds; 182 cells touched; ``eco-check``
       PASS, 463 touched (0.29%); 5,514 s
   * - ``kit2-quick-1``
     - 376af74, variant ``kit2`` of ``kit2-3``
     - ``signoff run signoff/tdec_eco.toml -D variant=kit2 --only
       parasitics,electrical,slack -j 6 --out build/signoff/kit2_quick``
     - +0.133 (``func``), +15.073 (``shift``)
     - 0
     - +0.041
     -
     -
     - SIGNOFF PARTIAL, the three groups passed (electrical 19 of 19,
       largest SRAM output load 63.25 fF); then targets check open on its
       rows only, scan shift 8 of 8; 328 s
   * - ``antenna-4``
     - 376af74, variant ``kit2`` of ``kit2-3``
     - ``make antenna-check FINAL_VARIANT=kit2`` (4 threads)
     -
     -
     -
     -
     - ANTENNA FAIL: 2 gates over a limit, ratio 200.61 at Metal4 under
       the SCD pin of ``u_reestimator/u_odd/m2_product_im[2]`` (no SRAM
       net)
     - 37 minutes
   * - ``antenna-fix-1``
     - ``flow/scripts/antenna_fix.tcl`` before commit, on a copy of
       ``kit2-3`` (variant ``kit2fix``)
     - the fix's OpenROAD step by hand with the markers of ``antenna-4``,
       then the final report, GDS and strict check (6 threads)
     -
     -
     -
     -
     - 0 routing and 0 antenna violations (flow); then
       ANTENNA PASS, no gate over a limit (41 minutes)
     - 1 diode at the SCD pin and 2 by the macro-diode pass; 19 minutes
       for the ECO

Records
-------

The records of the runs that decided something are ``runs/synthesis.rst``,
``runs/placement.rst``, ``runs/clock_tree.rst``, ``runs/routing.rst``,
``runs/eco.rst``, ``runs/closure.rst``, ``runs/worst_paths.rst``,
``runs/kit_update.rst``, ``runs/eco_kit.rst``, ``runs/signoff.rst``,
``runs/handoff.rst``, ``runs/release.rst``, ``runs/ir_feed.rst``,
``runs/rebuild.rst``, ``runs/fix_eco.rst``, ``runs/slowest_map.rst``, ``runs/mend_layout.rst`` and
``runs/antenna_diodes.rst``. The routed pictures are from
``closing2-6`` with the antenna diodes (``runs/routed.png``, which showed
``closing2-3`` of release 1.0.1 up to ab89bf2 and ``closing2-5`` up to 376af74; ``runs/diodes_closing2.png``
shows its diodes at one macro edge, by ``flow/scripts/diode_picture.py``), ``kit2-2`` of the
mended RTL (``runs/routed_kit2.png``, which showed release 1.0.1's
``kit2-1`` up to e1fc06b) and ``route-3`` of the mended RTL
(``runs/routed_main.png``), all by ``make routed-picture``, and
``runs/placed.png`` from ``place-4`` (``flow/scripts/layout_picture.py``).

``runs/signoff.csv`` is written by the sign-off itself (``signoff run
--record``): the ``tdec`` rows last by the base's sign-off in ``signoff-11``
(``closing2-6``, the base with the antenna diodes), the ``tdec_eco``
rows by the kit line's sign-off in ``rebuild-3`` (which changed only
``power_mw``, from 138.804 to 138.782).
