Release runs
============

``signoff run --release`` applies the release bars: an item on the pending
list fails instead of standing open. On IHP, a release of over 10,000 cells
runs the kit's main DRC rule sets and leaves out its extra ones, which the
complete runs (``signoff-9`` on the base, ``signoff-eco-5`` on the released
design) ran and passed. Each release run below wrote into a folder of its
own (``--out``), so the complete runs' folders were kept.

release-base-1: the base, ``tdec``
----------------------------------

``signoff run signoff/tdec.toml -j 6 --release --out
build/signoff/tdec_release`` at commit bd9d337, on ``closing2`` (the
database and GDS of ``closing2-3``, the ones that ``signoff-9`` judged). It
ran from 22:03:52 to 22:53:34 (2,982 s), for its first half beside
``signoff-eco-4``. The lines it printed, notes left out but for the failing
item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  bench        16 of 16 items passed, 248 s
   PASS  antenna      1 of 1 items passed, 357 s
   PASS  crossings    7 of 7 items passed, 361 s
   PASS  coverage     7 of 7 items passed, 375 s
   PASS  placement    3 of 3 items passed, 460 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  grid         7 of 7 items passed, 715 s
   PASS  parasitics   3 of 3 items passed, 801 s
   PASS  electrical   19 of 19 items passed, 802 s
   PASS  slack        39 of 39 items passed, 808 s
   PASS  corners      12 of 12 items passed, 1019 s
   PASS  exceptions   3 of 3 items passed, 1241 s
   PASS  clocks       16 of 16 items passed, 1243 s
   PASS  constrained  19 of 19 items passed, 1243 s
   PASS  sdc          23 of 23 items passed, 1250 s
   PASS  power        4 of 4 items passed, 1375 s
   PASS  lvs          13 of 13 items passed, 2453 s
   PASS  routing      6 of 6 items passed, 2455 s
   PASS  ir           2 of 2 items passed, 2509 s
   PASS  macros       19 of 19 items passed, 2525 s
   PASS  gatesim      24 of 24 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 2632 s
   FAIL  mutants      1 of 2 items passed, 2891 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 2964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=10628 synth_cells=1.4272e+05 die_area_um2=5.6895e+06 core_area_um2=5.5996e+06 cell_area_um2=2.2832e+06 wire_length_um=7.6268e+06 power_mw=135.7 period_ns=8.333 setup_slack_ns=0.20775 hold_slack_ns=0.038665 timed_endpoints=87493 exceptions=16 excepted_endpoints=27952 max_delays_ns=8
   SIGNOFF FAIL tdec (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Left open by the release bars: the mutant shortfall, ``mutants:all``, 24 of
30 caught (80% against 85%), the one item that stands in
``signoff/pending`` for ``tdec``. The control set passed (16 of 20, 80%
against 70%). Every other check passed, and the figures equal those of
``signoff-9`` (the ``record`` check compared all 16 with
``runs/signoff.csv``). The drc check ran the main rule sets (590 KLayout
rules, 0 markers) and notes that the extra rules were not run, as at every
release of over 10,000 cells, and that density was not checked; the rtl
check notes again that 26 of 46,668 compare points rest on 20,000 random
cycles rather than a full proof.

release-eco-1: the released design, ``tdec_eco``
-------------------------------------------------

``signoff run signoff/tdec_eco.toml -j 8 --release --out
build/signoff/tdec_eco_release`` at commit 3426ead, release 1.0, on ``kit2``
(the database and GDS of ``kit2-1``, the ones that ``signoff-eco-5``
judged). It ran alone from 02:07:48 to 02:54:55 (2,827 s). The lines it
printed, notes left out:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  structure    7 of 7 items passed, 149 s
   PASS  antenna      1 of 1 items passed, 301 s
   PASS  coverage     7 of 7 items passed, 349 s
   PASS  placement    3 of 3 items passed, 384 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  crossings    7 of 7 items passed, 698 s
   PASS  parasitics   3 of 3 items passed, 806 s
   PASS  electrical   19 of 19 items passed, 807 s
   PASS  slack        39 of 39 items passed, 815 s
   PASS  corners      15 of 15 items passed, 820 s
   PASS  frozen       4 of 4 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 1186 s
   PASS  exceptions   3 of 3 items passed, 1316 s
   PASS  clocks       16 of 16 items passed, 1318 s
   PASS  constrained  19 of 19 items passed, 1321 s
   PASS  sdc          23 of 23 items passed, 1326 s
   PASS  macros       19 of 19 items passed, 1385 s
   PASS  power        4 of 4 items passed, 1414 s
   PASS  routing      7 of 7 items passed, 1867 s
   PASS  ir           2 of 2 items passed, 1918 s
   FAIL  mutants      1 of 2 items passed, 1929 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 2316 s
   PASS  drc          3 of 3 items passed, 2398 s
   PASS  lvs          13 of 13 items passed, 2799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=10628 synth_cells=1.4272e+05 die_area_um2=5.6895e+06 core_area_um2=5.5996e+06 cell_area_um2=2.3452e+06 wire_length_um=7.6942e+06 power_mw=138.8 period_ns=8.333 setup_slack_ns=0.009742 hold_slack_ns=0.034437 timed_endpoints=87493 exceptions=16 excepted_endpoints=27952 max_delays_ns=8
   SIGNOFF FAIL tdec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Left open by the release bars: the mutant shortfall, ``mutants:all``, 24 of
30 caught, the one item that stands in ``signoff/pending`` for
``tdec_eco``; the control set passed. Every other check passed, among them
the ``record`` check, which found all 16 figures equal to those that
``signoff-eco-5`` wrote to ``runs/signoff.csv``, and ``frozen`` (4 of 4).
The drc check ran the main rule sets (590 KLayout rules, 0 markers) and
notes that the extra rules were not run, as at every release of over 10,000
cells; ``signoff-eco-5`` ran them on the same GDS (862 rules, 0 markers).
After the run, ``make eco-check`` at the same commit against ``closing2``
printed ``ECO CHECK PASS (0 failed)``: no barred instance, every macro in
place, 905 touched cells (893 added, 12 resized), 0.58% of 155,328.

release-base-2: the base rebuilt in one piece, ``tdec``
-------------------------------------------------------

``signoff run signoff/tdec.toml -j 6 --release --out
build/signoff/tdec_release`` at commit f36845d, on ``closing2`` as the
one-piece ``make signoff`` rebuilt it (``rebuild-1`` and ``rebuild-2``, byte
for byte equal to ``closing2-3``, runs/rebuild.rst), in the clone's build
folder. Of what it reads, f36845d differs from 438c711, at which the
one-piece run rebuilt the databases, only in the bench (the
``symbol0_notch`` case), the pending rows, the proofs, the documents and
the records; the RTL, constraints, flow and configurations are the same.
It ran from 16:57:39 to 17:54:05 (3,386 s), beside the kit ECO's second
pass of the one-piece run (6 threads) and a trial of the early-end fix's
ECO on the fix branch (8 threads; stopped at 17:30 by a guard that keeps
available memory over 5 GB, and started again at 17:53). The lines it printed, notes left out
but for the failing item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  placement    3 of 3 items passed, 132 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  crossings    7 of 7 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  coverage     7 of 7 items passed, 396 s
   PASS  grid         7 of 7 items passed, 494 s
   PASS  antenna      1 of 1 items passed, 645 s
   PASS  parasitics   3 of 3 items passed, 688 s
   PASS  electrical   19 of 19 items passed, 689 s
   PASS  slack        39 of 39 items passed, 695 s
   PASS  corners      12 of 12 items passed, 696 s
   PASS  exceptions   3 of 3 items passed, 1163 s
   PASS  clocks       16 of 16 items passed, 1165 s
   PASS  constrained  19 of 19 items passed, 1166 s
   PASS  sdc          23 of 23 items passed, 1174 s
   PASS  power        4 of 4 items passed, 1492 s
   PASS  lvs          13 of 13 items passed, 2407 s
   PASS  drc          3 of 3 items passed, 2677 s
   PASS  routing      6 of 6 items passed, 2757 s
   PASS  gatesim      24 of 24 items passed, 2765 s
   PASS  macros       19 of 19 items passed, 2768 s
   FAIL  mutants      1 of 2 items passed, 3198 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 3225 s
   PASS  ir           2 of 2 items passed, 3383 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=10628 synth_cells=1.4272e+05 die_area_um2=5.6895e+06 core_area_um2=5.5996e+06 cell_area_um2=2.2832e+06 wire_length_um=7.6268e+06 power_mw=135.68 period_ns=8.333 setup_slack_ns=0.20775 hold_slack_ns=0.038665 timed_endpoints=87493 exceptions=16 excepted_endpoints=27952 max_delays_ns=8
   SIGNOFF FAIL tdec (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Left open by the release bars: the mutant shortfall, ``mutants:all``, 24 of
30 caught, the one item that stands in ``signoff/pending`` for ``tdec``;
the control set passed (16 of 20). Its reason, as printed, names the
project's own proofs of survivors 5, 15, 25, 28 and 30 and says that 12 is
not equivalent. Every other check passed. The ``record`` check found all 16
figures equal to those in ``runs/signoff.csv``, which the base's sign-off
in ``rebuild-2`` wrote on the same databases; against ``release-base-1``
only ``power_mw`` differs (135.68 against 135.7 mW, from the bench's longer
workload). The ir check fed each rail at the 504 crossings of the chip's
assumed TopMetal2 straps (``signoff/chip_feed.toml``) and read 0.087%
(1.047 mV). The drc check ran the main rule sets and notes that the extra
rules were not run and density was not checked, as at every release of
over 10,000 cells; the base's sign-off in ``rebuild-2`` ran every rule set
on the same GDS. The rtl check notes again that 26 of 46,668 compare points
rest on 20,000 random cycles.

release-eco-2: the released design rebuilt in one piece, ``tdec_eco``
------------------------------------------------------------------------

``signoff run signoff/tdec_eco.toml -j 8 --release --out
build/signoff/tdec_eco_release`` at commit f36845d, release 1.0.1, on
``kit2`` as the one-piece ``make signoff`` rebuilt it (``rebuild-2`` and
``rebuild-3``, byte for byte equal to ``kit2-1``, runs/rebuild.rst), in the
clone's build folder. It ran alone from 23:17 on 26 December 2026 to 00:01 on
27 December (2,650 s). The lines it printed, notes left out but for the
failing item:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  placement    3 of 3 items passed, 202 s
   PASS  antenna      1 of 1 items passed, 305 s
   PASS  crossings    7 of 7 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  grid         7 of 7 items passed, 403 s
   PASS  coverage     7 of 7 items passed, 452 s
   PASS  frozen       4 of 4 items passed, 708 s
   PASS  parasitics   3 of 3 items passed, 852 s
   PASS  electrical   19 of 19 items passed, 852 s
   PASS  slack        39 of 39 items passed, 860 s
   PASS  corners      15 of 15 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 1123 s
   PASS  macros       19 of 19 items passed, 1371 s
   PASS  constrained  19 of 19 items passed, 1377 s
   PASS  exceptions   3 of 3 items passed, 1377 s
   PASS  clocks       16 of 16 items passed, 1382 s
   PASS  sdc          23 of 23 items passed, 1388 s
   PASS  power        4 of 4 items passed, 1441 s
   PASS  routing      7 of 7 items passed, 2013 s
   FAIL  mutants      1 of 2 items passed, 2088 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 2508 s
   PASS  lvs          13 of 13 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 2560 s
   PASS  ir           2 of 2 items passed, 2650 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=10628 synth_cells=1.4272e+05 die_area_um2=5.6895e+06 core_area_um2=5.5996e+06 cell_area_um2=2.3452e+06 wire_length_um=7.6942e+06 power_mw=138.78 period_ns=8.333 setup_slack_ns=0.009742 hold_slack_ns=0.034437 timed_endpoints=87493 exceptions=16 excepted_endpoints=27952 max_delays_ns=8
   SIGNOFF FAIL tdec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Left open by the release bars: the mutant shortfall, ``mutants:all``, 24 of
30 caught, the one item that stands in ``signoff/pending`` for
``tdec_eco``; the control set passed (16 of 20). The survivors are 5, 12, 15,
25, 28 and 30, as in every run since d6e7ae7. Every other check passed. The
``record`` check found all 16 figures equal to those that the kit line's
sign-off in ``rebuild-3`` wrote to ``runs/signoff.csv`` on the same
databases; against ``release-eco-1`` only ``power_mw`` differs (138.78
against 138.8 mW, from the bench's longer workload). The ir check fed each
rail at the 504 crossings of the chip's assumed TopMetal2 straps
(``signoff/chip_feed.toml``) and read 0.090% on VSS (1.08 mV, at
``clkbuf_leaf_289_clk_regs``, 1,207 um by 167 um) and 0.059% on VDD
(0.71 mV). The drc check ran the main rule sets and notes that the extra
rules were not run and density was not checked, as at every release of over
10,000 cells; the kit line's sign-off in ``rebuild-3`` ran every rule set on
the same GDS. The rtl check notes that 25 of 46,668 compare points rest on
20,000 random cycles.

Open items at release 1.0
-------------------------

- The mutant shortfall, 24 of 30 caught against 26, in both configurations:
  both release runs fail on it and on nothing else. The prover left the six
  survivors undecided (verification guide, Mutants).
- The own targets of the SRAM clock leads and of the hold buffers on SRAM
  inputs (``signoff/pending``), which the sign-off does not judge.

After the run, ``make targets-check FINAL_VARIANT=kit2
SIGNOFF_RC=build/signoff/tdec_eco_release/parasitics`` at f36845d timed the
rebuilt ``kit2`` with this run's extraction (00:04 to 00:09, 27 December)
and printed ``TARGETS CHECK OPEN (0 failed, 6 open)``: starting utilization
52.77%, zone C at most 63.0%, port-register skew 0.101, 0.047 and 0.011 ns
at slow, and open only on its two pending rows, with the SRAM clock leads of
the table in the README (0.726 to 1.088 ns at slow, 0.270 to 0.439 ns at
fast) and 2 hold buffers on SRAM inputs. The other own checks of the rebuilt
databases ran inside ``make signoff`` (runs/rebuild.rst): on ``closing2`` the
scan shift, four-state simulation, targets check and ``make proofs``, on
``kit2`` the kit check, ECO check and scan shift; the hand-off check is
``handoff-5`` (runs/handoff.rst).

Open items at release 1.0.1
---------------------------

- The mutant shortfall, 24 of 30 caught against 26, in both configurations:
  ``release-eco-2`` and ``release-base-2`` fail on it and on nothing else.
  The sign-off's prover left the six survivors undecided. The project's own
  proofs (``make proofs``) show that 5, 15, 25, 28 and 30 change no output
  under the interface's rules. Mutant 12 has neither a test nor a proof: it
  is not equivalent, and it only delays pass 2 and the output by 11 to 14
  cycles within the decoding-time bound (verification guide, Mutants).
- The own targets of the SRAM clock leads and of the hold buffers on SRAM
  inputs (``signoff/pending``), which the sign-off does not judge.
- The early-end fault of the demapper (``fault-early-end``), held by both
  released designs.
