First full sign-off run
=======================

``signoff-1`` is ``signoff run signoff/tdec.toml -j 8 --record`` on the
routed database and GDS of ``route-1`` (RTL 79f29ed, flow 47703d5), with
the sign-off configuration of commit 47703d5 and later. It is the first run
with every check. It had failing checks, and its DRC was still running when it was stopped, so it gave no final verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What it printed
   * - lock, design, bench, coverage, placement, antenna, equiv, grid,
       parasitics, corners, macros, gatesim, exceptions, constrained, clocks,
       sdc, power, routing, ir, lvs
     - pass
     - gatesim 24 of 24 items, lvs 13 of 13, ir 0.07% on VDD and 0.06% on VSS
   * - size
     - fail
     - ``1.338e+05 cells (at most 1.02e+05), buffers and ties aside; 68000 planned``
   * - structure
     - fail
     - the scan lockup latch of chain 7, and the unread zero bits
       ``fft_data[62:58]``, were not listed under ``[[allow]]``
   * - crossings
     - fail
     - ``48 crossings with no [[crossing]] entry``
   * - rtl
     - fail
     - ``64 of 14768 registers' next states differ from the RTL:
       u_xbar.u_q_queue.entries[0]`` and ``loops: only in the RTL: the loop
       through u_xbar.push_entry[14]``
   * - slack
     - fail
     - ``setup/func/slow_1p08V_125C: -0.19703 ns ... u_ingest/u_queue/head[0]
       to u_demapper/position[13]; 20 of 29815 endpoints miss``,
       ``hold/func/fast_1p32V_m40C: -0.000106 ns ... fft_data[56] to
       u_ingest/in_data[56]``, ``recovery/shift/slow_1p08V_125C: -0.52099 ns
       ... rst_n to u_reestimator/held_power[17]; 285 of 13873 endpoints``
   * - electrical
     - fail
     - 35 slew and 76 capacitance pins over at the slow corner (worst
       ``u_backward_normalize/distance[63]`` at 413 fF against 300), and
       ``clkbuf_0_ring_clk/X 16 (at most 8)``
   * - mutants
     - open
     - 23 of 30 (pending row)
   * - drc
     - no verdict yet: the main, front-end, wells and three extra rule sets report 0 errors; three extra rule sets were still running when the run was stopped
     -

Fixes that followed
-------------------

The structure and crossings misses were missing entries, not faults. The
lockup latch and the five zero bits of the FFT beats went under
``[[allow]]``, and the five crossings under ``[[crossing]]`` (the two
synchronized handshakes, both reset synchronizers, and the held
configuration and status words as qualified data). ``signoff run --only
structure,crossings`` then passed both checks on the same database.

The rtl miss came from the RTL. The crossbar built its Q queue entry with
writes at computed indices, which the sign-off's reading of the RTL turns
into loops, so the queue's registers could not be matched. Commit e96bc65
builds the entry with a select on the bank bit. ``signoff run --only
rtl,coverage`` on the same routed netlist then passed rtl (7 of 7) and
coverage.

The timing and electrical misses come from the sign-off's extraction, which
takes the capacitance 1.12 times the nominal rules at the slow corner, while
the flow repaired against the nominal figures (the flow's own finish report
read WNS +0.09 ns and no slew miss). The recovery miss is the raw ``rst_n``
in the shift mode, where the reset synchronizers are bypassed and the reset
tree of small buffers takes 8.24 ns against the 8 ns bound. The routed
database ECO (``flow/scripts/eco_timing.tcl``, ``make eco-timing``, variant
``closed``) repairs slew and capacitance with 15% margins, upsizes the 2,231
smallest buffers of the core reset tree, splits the ring clock root that
drives 16 buffers, and repairs setup and hold with margins of 0.25 and
0.05 ns. It touched 2,341 cells and rerouted 2,482 nets.

Full run on the first ECO (signoff-2)
-------------------------------------

``signoff-2`` is ``signoff run signoff/tdec.toml -D variant=closed -j 6
--record`` on the routed database and GDS of ``eco-1`` (variant ``closed``,
runs/eco.rst), at commit c07a2a5. Every check ran. The lines it printed for
the checks that did not pass:

.. code-block:: text

   OPEN  size         1 of 2 items passed
           fail cells: 1.338e+05 cells (at most 1.02e+05), buffers and ties aside; 68000 planned
   OPEN  electrical   4 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 51 pins over; worst g_core1.u_core1/u_boundary/alpha_pending[42]$_DFFE_PN0P_/Q 376.8 fF (at most 300)
           fail slew/func/slow_1p08V_125C: 5 pins over; worst g_core1.u_core1/u_metric_b/u_macro/A_DIN[52] 0.7183 ns (at most 0.5952)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_ring_clk/X 9 (at most 8)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_carrier0/u_macro/A_DOUT[53] 64.47 fF (at most 64)
   OPEN  slack        36 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.035922 ns (at least 0) ... 1 of 29815 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.000958 ns (at least 0), fft_data[56] to u_ingest/in_data[56]$_DFF_PN0_/D; 2 of 29807 endpoints miss
   FAIL  rtl          4 of 6 items passed
           fail registers: 969 of 14649 registers' next states differ from the RTL: u_demapper.u_lane0.s0_bits_i, ...
           fail macros: 448 of 2616 macro inputs differ from the RTL: u_llr1.u_macro/A_ADDR[0], ...
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Lock, design, bench, coverage, structure, placement, crossings, antenna,
equiv, grid, parasitics, corners, power, exceptions, clocks, constrained,
sdc, macros, gatesim (24 of 24), ir, routing and lvs (13 of 13) passed.

The rtl miss is not in the design. The same RTL passed rtl (7 of 7) on
``route-1`` on a quiet machine, and equiv proves the ECO's netlist equal to
the synthesized one. In this run the check shared the machine with the DRC
decks and an ECO. Its first reading of the RTL (``read_slang-written``)
finished at 14:44, and 52 minutes later the check read the RTL again with
Yosys's optimisation (``read_slang-optimised``), which merges equal
registers of the two demapper lanes. The register pairs then no longer
matched (209 RTL registers and 32 netlist registers without a partner).
The sign-off's patience went from 4 to 8 for the next run.

DRC of ``signoff-2`` ran every rule set of the kit's deck, one thread each,
for 14,895 seconds in all, and reported 0 errors (``PASS drc 3 of 3 items``,
with the SRAMs as black boxes and density not checked). The run ended
``SIGNOFF FAIL tdec (not signed off): 24 passed; failed: rtl; open: mutants,
size, slack, electrical``, and wrote its figures to runs/signoff.csv.

Closing ECO, every check but DRC (signoff-3)
--------------------------------------------

``signoff-3`` is ``signoff run signoff/tdec.toml -D variant=closed2 --only``
with every check but drc, ``-j 10 --record``, on the database and GDS of
``eco-2`` (runs/eco.rst), at commit 1827be3 with patience 8. DRC was left
out because its rule sets took over four hours in ``signoff-2``.

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail undriven: 3 undriven nets and pins not listed under [[allow]] what = "undriven": hold54971.A, hold54972.A, hold54985.A
           fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[2], scan_in[3], scan_in[4]
   OPEN  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_core1.u_core1/u_boundary/alpha_pending[38]$_DFFE_PN0P_/Q 311.4 fF (at most 300)
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row tdec:slack: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: ... setup_slack_ns=0.045687 hold_slack_ns=0.031655 ...
   SIGNOFF FAIL tdec (not signed off): 23 passed; failed: structure, slack; open: mutants, size, electrical; ... not run: drc

Every timing item passed: setup +0.046 ns in ``func`` at slow, hold +0.032
ns at fast, and shift setup +0.709 ns. The slack check failed only on the
pending row of ``signoff-1``, which the pending list has since replaced with
rows for each variant. Gatesim (24 of 24), lvs (13 of 13), equiv and rtl (7
of 7) passed. The structure miss is the port naming fault of the closing ECO
(runs/eco.rst), and the electrical miss the one flop output that rose after
rerouting. Both are corrected in the ECO script, and ``closed2`` has to be
rebuilt and judged again, DRC included.

Rebuilt closing ECO, every check but DRC (signoff-4)
----------------------------------------------------

``signoff-4`` is ``signoff run signoff/tdec.toml -D variant=closed2 -D
flow=base --only`` with every check but drc, ``-j 4``, on the database and
GDS of ``eco-3`` (``closed2`` rebuilt at 8d24062), at commit a30f5c5. DRC ran
beside it as ``--only drc`` with its own output folder, because its rule sets
take about four hours. The run took 67 minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 1562 s
   FAIL  electrical   17 of 19 items passed, 1949 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_carrier1/u_macro/A_DOUT[10] 64.79 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_carrier1/u_macro/A_DOUT[10] 64.79 fF (at most 64)
   FAIL  slack        38 of 39 items passed, 1955 s
           fail setup/func/slow_1p08V_125C: -0.060488 ns (at least 0), u_ingest/u_queue/head[1]$_DFFE_PN0P_/Q to u_demapper/position[13]$_DFFE_PN0P_/D; 3 of 29815 endpoints miss, by 0.08902 ns in all
   PASS  lvs          13 of 13 items passed, 3281 s
   PASS  rtl          7 of 7 items passed, 3321 s
   PASS  gatesim      24 of 24 items passed, 3370 s
   OPEN  mutants      1 of 2 items passed, 4005 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL tdec (not signed off): 26 passed; failed: slack, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults; not run: drc

The structure check passes now that the port buffers keep the ports' names,
and the scan shift testbench builds and shifts all eight chains again. Hold
met at every corner (+0.032 ns in ``func`` at fast), shift setup has 0.718
ns, and recovery and removal passed. The goals check reads the outline at
5,689,530 um2, inside the frozen 5,689,000 to 5,690,000, and the worst-map
block at 10,628 cycles. Power is 133.8 mW at typical and the static drop
0.066%.

Two misses remain, each on a net that the rebuilt ECO routed again. Its
routing and antenna rounds took the ingest-to-demapper path from +0.046 ns
in ``signoff-3`` to -0.060 ns (the stage's own timing read +0.10 ns with its
0.1 ns margin before routing), and left one carrier-store output 0.79 fF
over the SRAM's own 64 fF limit. The closing ECO now reads the slow wires 5%
heavier than the sign-off, which puts both nets inside its repair, and it is
run on the rebuilt flow's database rather than on ``closed2`` again.

The pending rows ``tdec:slack`` and ``tdec:electrical`` were written after
this run started, so it reports both misses as failures.

Closing ECO of the rebuilt flow, timing and electrical (signoff-5)
------------------------------------------------------------------

``signoff-5`` is ``signoff run signoff/tdec.toml --only
structure,parasitics,slack,electrical -j 8`` on the variant ``closing`` (the
default), at commit 232c51c. It took 10 minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 82 s
   FAIL  electrical   19 of 20 items passed, 612 s
           fail pending/*: nothing fails under the pending row tdec:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 620 s
   OPEN  slack        38 of 39 items passed, 622 s
           fail setup/func/slow_1p08V_125C: -0.2654 ns (at least 0), u_sequencer/reest_clock_enable$_DFFE_PN0P_/Q to u_carrier1/u_macro/A_BM[36]; 33 of 29815 endpoints miss, by 5.146 ns in all
   figures: period_ns=8.333 setup_slack_ns=-0.2654 hold_slack_ns=0.026368

Every slew, capacitance and fanout item passed on the rebuilt flow's closing
ECO, so the electrical row that ``signoff-4`` left was stale here and has
been removed. Hold is met at every corner (+0.026 ns). Setup misses at 33
endpoints behind the smallest buffer that the ECO's repair_design put on a
select path into carrier store 1 (runs/closure.rst, After the closing ECO).
The other checks, DRC included, were not run on ``closing`` in this run.

Second pass of the closing ECO (signoff-6, signoff-7, signoff-8)
----------------------------------------------------------------

``signoff-6`` (``make signoff`` at 3dddb8c) judged the first run of the
closing ECO's second pass and was stopped after its slack check read -0.156
ns, before DRC, lvs, rtl, gatesim and mutants ended; its slack miss came
from repairs timed on wire load models (runs/closure.rst).

``signoff-7`` (``make signoff`` at a1af51c, ``-j 8 --record``) is the
complete run on the second run of that pass (variant ``closing2``, flow
commit 5acfc5c), with the setup row taken off the pending list. Lines it
printed, in order of finishing, up to the time of this record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  placement    3 of 3 items passed, 191 s
   PASS  antenna      1 of 1 items passed, 342 s
   PASS  coverage     7 of 7 items passed, 386 s
   PASS  crossings    7 of 7 items passed, 426 s
   PASS  grid         7 of 7 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  parasitics   3 of 3 items passed, 1014 s
   PASS  electrical   19 of 19 items passed, 1014 s
   FAIL  slack        38 of 39 items passed, 1025 s
           fail setup/func/slow_1p08V_125C: -0.47676 ns (at least 0), u_reestimator/u_odd/m3_square_i[3]$_DFFE_PN0P_/Q to u_reestimator/u_odd/erase$_DFFE_PN0P_/D; 2 of 29815 endpoints miss, by 0.9426 ns in all
   PASS  corners      12 of 12 items passed, 1028 s
   PASS  exceptions   3 of 3 items passed, 1667 s
   PASS  clocks       16 of 16 items passed, 1670 s
   PASS  constrained  19 of 19 items passed, 1677 s
   PASS  sdc          23 of 23 items passed, 1687 s
   PASS  gatesim      24 of 24 items passed, 1800 s
   PASS  macros       19 of 19 items passed, 1897 s
   PASS  power        4 of 4 items passed, 2020 s
   PASS  routing      6 of 6 items passed, 2391 s
   OPEN  mutants      1 of 2 items passed, 2669 s
   PASS  ir           2 of 2 items passed, 2761 s
   PASS  rtl          7 of 7 items passed, 3127 s
   PASS  lvs          13 of 13 items passed, 3315 s

Its DRC, whose rule sets run about four hours, had not reported when this
record was written, so the run has no verdict line here and its figures
(power, IR drop, coverage) are not yet in runs/signoff.csv. lvs passing
shows that the pass's stripping of nets whose connections changed (pin swaps
and removed buffers) left no open or short.

``signoff-8`` (structure, parasitics, slack and electrical, ``-j 4``) on the
trial of the pass's third run (``closing2b``): every timing and electrical
item met, setup +0.208 ns and hold +0.039 ns, structure 7 of 7; the slack
check failed only because the pending row of ``signoff-7`` had nothing to
cover.

Sign-off of the rebuilt closing2 (signoff-9)
--------------------------------------------

``make signoff-base`` at commit 6b84bb1 (every flow stage and both passes of
the closing ECO skipped as unchanged, ``closing2`` from ``closing2-3``),
that is ``signoff run signoff/tdec.toml -j 8 --record`` followed by the own
checks. It started at 15:00, beside the kit ECO ``eco-kit-5``. The lines it
printed, notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  structure    7 of 7 items passed, 169 s
   PASS  placement    3 of 3 items passed, 206 s
   PASS  coverage     7 of 7 items passed, 255 s
   PASS  antenna      1 of 1 items passed, 326 s
   PASS  crossings    7 of 7 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  grid         7 of 7 items passed, 590 s
   PASS  electrical   19 of 19 items passed, 834 s
   PASS  parasitics   3 of 3 items passed, 841 s
   PASS  slack        39 of 39 items passed, 847 s
   PASS  corners      12 of 12 items passed, 849 s
   PASS  exceptions   3 of 3 items passed, 1328 s
   PASS  constrained  19 of 19 items passed, 1330 s
   PASS  clocks       16 of 16 items passed, 1332 s
   PASS  sdc          23 of 23 items passed, 1332 s
   PASS  gatesim      24 of 24 items passed, 1337 s
   PASS  power        4 of 4 items passed, 1376 s
   PASS  macros       19 of 19 items passed, 1519 s
   PASS  routing      6 of 6 items passed, 1779 s
   PASS  ir           2 of 2 items passed, 2052 s
   OPEN  mutants      1 of 2 items passed, 2206 s
   PASS  rtl          7 of 7 items passed, 2631 s
   PASS  lvs          13 of 13 items passed, 2897 s
   PASS  drc          3 of 3 items passed, 11991 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=10628 synth_cells=1.4272e+05 die_area_um2=5.6895e+06 core_area_um2=5.5996e+06 cell_area_um2=2.2832e+06 wire_length_um=7.6268e+06 power_mw=135.7 period_ns=8.333 setup_slack_ns=0.20775 hold_slack_ns=0.038665 timed_endpoints=87493 exceptions=16 excepted_endpoints=27952 max_delays_ns=8
   SIGNOFF OPEN tdec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

This is the first complete run with every class but mutants passed on the
database that ``make signoff`` builds: setup and hold in both modes at every
corner, recovery and removal, electrical, lvs (13 of 13), rtl (7 of 7),
equivalence, crossings, IR and DRC with the kit's rule sets, which took
3 hours 20 minutes of the run with ``-j 8``. The DRC notes that the SRAMs
are black boxes (the kit's) and that density was not checked. The rtl check
notes that 26 of 46,668 compare points, in the re-estimator's even lane,
rest on 20,000 random cycles rather than a full proof. The open item is the
mutant shortfall, 24 of 30, with the six survivors that the prover left
undecided (verification guide, Mutants). The own checks that followed in
``make signoff-base``: scan shift 8 of 8 chains passed; the targets check
on ``signoff-9``'s extraction is OPEN only on the two pending rows of the
SRAM clock leads (4 pins at slow, 2 at fast) and the 2 hold buffers on SRAM
inputs, with zone C at 62.6% and every port-register skew met.
