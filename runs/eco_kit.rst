Kit-update ECO on the routed database
=====================================

The kit update after freeze (customer requirements, "Kit update, after
freeze") bars seven cells and raises wire capacitance by 12% on Metal1 to
Metal5 and TopMetal1. ``flow/scripts/eco_kit.tcl`` takes a signed-off routed
variant through the update as an ECO and writes the flow variant ``kit``. It
replaces every barred instance, repairs electrical limits, setup and hold
under the updated extraction with allowed cells only, routes the touched nets
again, repairs antennas, fills, and leaves the report and GDS to the flow.
Macros, pins and the outline are not edited.

Running the stage
-----------------

Run ``make eco-kit``. The target first runs ``make kit``, which writes the
updated kit to ``build/kit``, and then runs the stage only when one of its
inputs has changed (``flow/scripts/stamped.sh``). Set ``KIT_BASE`` to the
variant to start from (default ``closing2``, the signed-off base, which the
target builds first through ``make eco-closing2``; any other base's
``6_final.odb`` must already exist). The stage runs with its own pinned
thread count ``KIT_THREADS`` (default 6), so that it repeats exactly beside
the base's sign-off in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Step of ``eco-kit-run``
     - Command
   * - Extraction of the base
     - ``signoff run signoff/tdec_eco.toml -D variant=$(KIT_BASE) --only
       parasitics`` into ``build/signoff/kit_rc``
   * - ECO session
     - ``flow/scripts/eco_kit.tcl`` through the flow's ``run`` target, log
       ``6_0_eco_kit.log``
   * - Report and GDS
     - ``make do-6_report do-gds`` with ``FLOW_VARIANT=kit``,
       ``SKIP_REPORT_METRICS=1`` and the updated typical rules as
       ``RCX_RULES``
   * - Own checks
     - ``make kit-check`` (net names, ``flow/scripts/kit_check.tcl``) and
       ``make eco-check`` (barred cells, macros, touched cells)

The session prints the barred instances by cell before and after, its own
worst slacks and electrical violation counts at four points, the touched
instances against 4% of the base, and the wall time of each step. Its lines
start with ``barred``, ``timing``, ``summary``, ``touched`` and ``wall``.

Steps
-----

Read
   The base database is read with one SPEF for each corner, before and after
   the SDC (``constraints/flow.sdc``), as in the closing ECO. The platform's
   ``setRC.tcl`` values are then multiplied by 1.12 on Metal1 to Metal5 and
   for the average signal and clock wire (TopMetal1 has no entry there, and
   routing ends at Metal5). Every net is estimated once and the SPEFs are read
   again over the estimates, so repair re-estimates only the nets that it
   changes, with the raised values.

Replace
   A barred buffer or inverter keeps its instance name and takes the next
   allowed size of its function (``sg13g2_buf_1`` to ``sg13g2_buf_2``,
   ``sg13g2_inv_1`` to ``sg13g2_inv_2``), clock tree cells included. A delay
   cell becomes the smallest allowed buffer (``sg13g2_buf_2``) in place, so
   its hold delay is lost and hold repair follows. ``sg13g2_a22oi_1`` and
   ``sg13g2_a221oi_1`` have one size only. Each becomes an ``sg13g2_a21oi_1``
   (``kit_<name>_1``) fed by an ``sg13g2_and2_1`` or ``sg13g2_a21o_1``
   (``kit_<name>_2``) over a new net ``kit_<name>_net``. The input pair with
   the worse setup slack goes straight into the a21oi, and the other pair
   (with ``C1``) takes the extra stage. Every existing net keeps its name.

Electrical
   ``repair_design`` with 10% margins, then a buffer behind each driver over
   95% of its capacitance limit and ahead of each load over its slew limit
   (``eco::fix_electrical``). The design limit is lifted again afterwards, so
   the later figures count against Liberty's limits, as the first one does.

Setup and hold
   ``repair_timing -setup`` with a margin of 0.05 ns, without buffer removal
   (which would take nets out of the netlist), then ``repair_timing -hold``
   with a margin of 0.04 ns. The barred cells are set as dont-use together
   with the platform's own list, so neither step can bring one back.

Place, route and write
   Only new and resized cells are legalized (``eco::place_new``), the nets on
   every changed cell are stripped, and ``eco::route_and_write`` routes them
   incrementally, runs up to three rounds of antenna repair, fills, and writes
   ``6_1_fill.odb`` and ``6_1_fill.sdc``.

Extract
   After the database is written, the session extracts it with each corner's
   updated rules and times the result once more, for the ``routed`` figures.

Trial ``eco-kit-1``
-------------------

The first trial ran on a copy of the routed ``closed2`` database of commit
1518b3f (the database that ``signoff-3`` judged) at commit 26cda20, with 4
threads on a shared machine. The kit branch had not landed yet, so the trial
used the barred list of the requirements in a file of its own and its own
extraction rules, the kit's OpenRCX rules with the coupling and fringe columns
of Metal1 to TopMetal1 multiplied by 1.12. The same rules served both corners,
through an own OpenRCX run of the sign-off's settings. The sign-off's
extraction of the updated kit also carries each corner's spread (1.2544 at
slow, 0.9856 at fast, runs/kit_update.rst), so the trial's slow-corner loads
are 12% lighter than the sign-off's, and its slack figures are optimistic at
slow.

The repaired nets of this trial were timed with wire load models (EST-0027),
because no net had been estimated before the SPEFs were read. The script now
estimates every net first (commit daff4d3).

Barred instances:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - sg13g2_buf_1
     - 11,305
     - 0
   * - sg13g2_inv_1
     - 12,573
     - 0
   * - sg13g2_dlygate4sd3_1
     - 1,022
     - 0
   * - sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1
     - 0
     - 0
   * - sg13g2_a22oi_1
     - 1,891
     - 0
   * - sg13g2_a221oi_1
     - 210
     - 0
   * - Total
     - 27,001
     - 0

The stage swapped 24,900 cells in place and split 2,101 into 4,202.

Timing from the session (worst over both corners and the ``flow.sdc`` paths):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ns)
     - Hold (ns)
     - Slew pins
     - Capacitance pins
     - Fanout pins
   * - Base, trial extraction
     - +0.046
     - +0.031
     - 0
     - 2
     - 1
   * - After replacement
     - +0.048
     - -0.152
     - 0
     - 2
     - 1
   * - After repair
     - +0.081
     - +0.040
     - 0
     - 47 (against 285 fF)
     - 0

The capacitance count after repair is against the 95% design limit that the
trial still held at that point. The script now lifts it before the figures.

Repair inserted 9 buffers in ``repair_design``, 44 buffers for capacitance
and slew that it left, and 295 hold buffers for 161 hold endpoints, and
swapped the pins of one instance for setup. Legalization moved the 29,450 new
and resized cells by 0.3 um on average and 29.6 um at most, and 47,681 nets
were stripped for routing.

Wall times:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Extraction of the base (own OpenRCX run, two corners)
     - about 5 minutes
   * - Read
     - 384 s
   * - Replace
     - 40 s
   * - Electrical
     - 71 s
   * - Setup
     - 33 s
   * - Hold
     - 15 s
   * - Place
     - 5 s
   * - Detailed route (pin access 24 minutes, seven iterations, 0 violations)
     - 1 h 51 min
   * - First antenna round (31 nets, 48 diodes) and its detailed route
     - about 1 h 15 min
   * - Second antenna round (2 nets, 2 diodes)
     - killed in pin access

Detailed routing found 31 nets over the antenna rules afterwards. The first
repair round inserted 48 diodes and routed again (pin access 30 minutes, then
the iterations, 1 h 15 min in all), after which 2 nets were still over and
the second round inserted 2 diodes. The machine then ran out of memory, with
other runs holding about 30 GB, and the kernel killed the session (exit 137)
in the third detailed route's pin access, about 4 hours after the stage began::

   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   ...
   Out of memory: Killed process 27156 (openroad.bin) total-vm:11560388kB, anon-rss:11102172kB

The session writes nothing before the routing ends, so the trial left no
database, and the fill, the flow's report and GDS, the routed figures, the
touched count and the own checks did not run.

Trial ``eco-kit-2``
-------------------

The second trial ran ``make eco-kit FLOW_THREADS=4`` at commit daff4d3, after
the kit branch was merged, so it used ``make kit``'s files and the
sign-off's own extraction of ``closed2`` under ``signoff/tdec_eco.toml``
(parasitics group passed, 715 s). Its first figures agree with the kit's
timing study of the same database (setup -0.1633 ns at slow, runs/kit_update.rst),
which shows that the session reads the sign-off's loads:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ns)
     - Hold (ns)
     - Slew pins
     - Capacitance pins
     - Fanout pins
   * - Base, sign-off's extraction of the updated kit
     - -0.163 (TNS -2.63)
     - +0.032
     - 7
     - 14
     - 1
   * - After replacement
     - -0.121
     - -0.236
     - 7
     - 14
     - 1

The replacement gained setup, since every upsized buffer and inverter is
faster than the barred one, and cost 0.27 ns of hold, mostly where the delay
cells were. ``repair_design`` then stopped the session::

   [ERROR EST-0104] inconsistent parasitics state

This version estimated every net and read the SPEFs again over the
estimates. A scratch session on ``closed2`` showed that OpenROAD refuses any
repair once a SPEF is read after ``estimate_parasitics`` (with ``-placement``
or ``-global_routing``, with or without incremental global routing). Setting
the estimate source alone (``est::set_parasitics_src placement``) after the
SPEFs kept the worst slack at -0.1633 ns, let ``repair_design`` and
``repair_timing`` run, and gave no EST-0027. The script does that from commit
6d302e6.

Trials ``eco-kit-3`` and ``eco-kit-4``
--------------------------------------

Both ran ``make eco-kit FLOW_THREADS=6`` at commit 98978df with the kit's
files from ``make kit`` and the sign-off's extraction of the base under
``signoff/tdec_eco.toml``, beside other runs. ``eco-kit-3`` started from the
rebuilt flow's closing ECO (``KIT_BASE=closing``) and was stopped in its
detailed routing once the second pass of the closing ECO had written
``closing2``; ``eco-kit-4`` started from that first ``closing2``, which the
closing ECO's second pass has since replaced (runs/closure.rst), so it too is
a trial. Figures from the sessions' own lines:

.. list-table::
   :header-rows: 1

   * - Point
     - ``eco-kit-3`` setup / hold (ns)
     - ``eco-kit-4`` setup / hold (ns)
   * - Base, sign-off's extraction of the updated kit
     - -1.123 / +0.039
     - -0.356 / +0.040
   * - After replacement
     - -0.280 / -0.119
     - -0.345 / -0.121
   * - After repair
     - -0.070 / +0.040
     - -0.168 / +0.040

In ``eco-kit-3`` the base's worst path ran through two smallest buffers that
the closing ECO's first pass had put on 9 loads, which the replacement
upsized. In ``eco-kit-4`` (25,123 cells swapped in place and 2,080 split)
repair added 13 buffers in repair_design, 73 for the capacitance and slew
that it left, 133 setup buffers, 7 upsized cells, 28 pin swaps and 70 hold
buffers, and its setup repair stopped at -0.168 ns
(``RSZ-0062``), on the re-estimator's odd lane (``u_reestimator/u_odd/erase``
and ``used``, 54 cells from ``m3_square_i``): after 133 buffers the worst
slack had not moved past -0.168 ns. That lane is the base's own tightest
path (runs/closure.rst), so the kit ECO needs more margin on it than the
closing ECO leaves, or a repair of its own there. The session touched 30,132
cells of 383,688 and 48,568 nets before routing, the 27,203 replaced or
split cells included. Its detailed routing took 1 h 12 min with 6 threads
and ended with 0 violations; 40 nets were then over the antenna rules, and
the first repair round inserted 59 diodes. The trial was stopped in that
round's detailed route, at about 10:25 of the session's clock, so that the
sign-off of the new ``closing2`` had the machine; it wrote no database.

Pin swaps (``RSZ-0043``) change the nets of a cell whose master and place
stay, which ``eco::strip_touched`` does not see. The closing ECO's second
pass strips such nets too (``flow/scripts/eco_finish.tcl``); the kit ECO does
not yet, so its result is to be judged by lvs before use.

The ECO ``eco-kit-5``
---------------------

``make eco-kit KIT_BASE=closing2b FLOW_THREADS=6`` at commit 2a7a62e (the
kit ECO's script of 578ff74: setup repair without buffering, useful skew,
stripping of nets whose connections changed) ran from 13:52 to 17:09,
12,062 s with the base's extraction, beside the rebuild of ``closing2``
(8 threads) and the sign-off ``signoff-9``. Its base ``closing2b`` is
byte-identical to the ``closing2`` that ``make eco-closing2`` rebuilt
during the run (runs/closure.rst), so this result is the kit ECO of the
signed-off base. Because the stage's stamp holds the base's path as well as
its content, ``make eco-kit`` with the default ``KIT_BASE=closing2`` runs
the stage once more; that rerun has not been made, and its result is to be
compared with this one byte for byte.

Barred instances in the base, from the session's own count: 27,200
(``sg13g2_dlygate4sd3_1`` 937, ``sg13g2_buf_1`` 11,629, ``sg13g2_inv_1``
12,554, ``sg13g2_a221oi_1`` 206, ``sg13g2_a22oi_1`` 1,874; none of the
other two delay cells). After the ECO: 0 of each.

.. list-table::
   :header-rows: 1

   * - Point (session's own timing, updated kit's rules)
     - Setup (ns)
     - Hold (ns)
     - Slew / capacitance / fanout misses
   * - Base, sign-off's extraction of ``closing2`` under the updated kit
     - -0.053
     - +0.040
     - 0 / 14 / 0
   * - After replacement (25,120 swapped in place, 2,080 split)
     - -0.015
     - -0.121
     - 0 / 14 / 0
   * - After repair
     - +0.071
     - +0.040
     - 4 / 1 / 0
   * - Routed, own extraction with the updated kit's rules
     - +0.038
     - -0.002
     - 1 / 6 / 1

Repair added 13 buffers in repair_design and 73 where it left capacitance,
slew or fanout over the limits, upsized 4 cells and swapped pins on 6 in
setup repair (no buffering; no flop needed useful skew), and added 71 hold
buffers. The session touched 29,995 cells and 48,426 nets before routing
(the replaced cells included) and stripped 3 more nets whose connections
changed. The run's wall time by step: read 188 s, replace 34 s, electrical
60 s, setup 29 s, hold 13 s, place 5 s, route 9,227 s (incremental global
route, detailed route of every touched net to 0 violations, then antenna
rounds with 42, 2 and 0 nets), extract 355 s; the base's extraction took
666 s, and report and GDS the rest.

``make eco-check`` on the result against ``closing2b``: ECO CHECK PASS, no
instance of a barred cell, every macro at its place and orientation, no
macro added, and 715 touched cells (712 added, 3 resized, 0 removed, 0
moved), 0.46% of the base's 155,328 cells against 4%. The count leaves out
fill, taps and antenna diodes, the barred cells swapped in place, the
barred cells removed and the replacement cells named after them
(``tests/eco_check.py``). ``make kit-check``: PASS.

The flow's final report of ``kit`` (both corners loaded, the updated kit's
typical rules with the sign-off's capacitance scale) reads setup +0.04 ns,
hold -0.00 ns and TNS 0, but it is incomplete: reading the flow's own SPEF,
OpenSTA did not find over 1,000 instances whose names the replacement gave
(``STA-1648``, for example ``kit_g_core1.u_core1/u_soft_output/_08639__1``),
so their nets were timed without parasitics there. The sign-off extracts
and reads its own parasitics (``signoff-eco-1``).

Sign-off of the first pass (``signoff-eco-1``)
----------------------------------------------

``signoff run signoff/tdec_eco.toml -j 6 --record`` on ``kit`` (commit
6b84bb1's tree, started at 17:11 beside ``signoff-9``'s DRC) passed lock,
design, size, structure, bench, placement, antenna, coverage, equiv,
crossings, grid, frozen and parasitics, and failed two classes that the
pass's own timing had read as met or nearly so:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 1444 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_llr1/u_macro/A_DIN[18] 0.6123 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_core0/u_input_stack/read_stage[12]$_DFF_PN0_/Q 630 fF (at most 600), g_core1.u_core1/u_boundary/alpha_pending[54]$_DFFE_PN0P_/Q 323.7 fF (at most 300)
   FAIL  slack        34 of 39 items passed, 1624 s
           fail setup/func/slow_1p08V_125C: -0.070016 ns (at least 0), u_reestimator/u_even/m3_square_i[3]$_DFFE_PN0P_/Q to u_reestimator/u_even/used$_DFFE_PN0P_/D; 4 of 29815 endpoints miss, by 0.1234 ns in all
           fail hold/func/fast_1p32V_m40C: -0.0205 ns (at least 0), fft_data[63] to u_ingest/in_data[63]$_DFF_PN0_/D; 1 of 29807 endpoints miss, by 0.0205 ns in all

It also passed corners (15 of 15), gatesim (24 of 24), power, macros,
exceptions, clocks, constrained and sdc, the last at 2,110 s. Then, at
17:50:45, the kernel's out-of-memory killer stopped the run's own process
(``python3``, 13.3 GB resident): the machine's 47 GB were shared at that
moment by this run, the DRC of ``signoff-9`` and the extraction of ``kit``
that the second pass below had just started. The run wrote no report and
no verdict line, and routing, IR, mutants, rtl, lvs and DRC never reported
on ``kit``; its three orphaned DRC processes were stopped by hand at 18:31.
Two sign-off runs side by side were later stopped the same way
(``signoff-eco-4``, below), so ``make signoff`` now holds its sign-off runs
apart with a lock and lets only the kit ECO's sessions run beside one.

The same hold miss shows at slow and in ``shift``. The other four
capacitance pins are three flop outputs at 304.8 to 310.6 fF against 300 and the
SRAM output ``u_carrier0/u_macro/A_DOUT[30]`` at 68.2 fF against 64. The
pass had read setup +0.038 ns and hold -0.002 ns on its own extraction with
the updated kit's rules, so the sign-off reads setup 0.108 ns worse, and it
had left 1 slew, 6 capacitance and 1 fanout misses on its own count. The
cause is the one that the closing ECO met: the pass repairs on estimates,
then 71 hold buffers and the reroute of 48,000 nets change the loads that
were repaired, and nothing repairs after the routed extraction.

The fix is a second pass in the manner of the closing ECO's
(``flow/scripts/eco_kit_finish.tcl``, ``make eco-kit2``, variant
``kit2``): it reads the sign-off's extraction of ``kit`` under
``signoff/tdec_eco.toml`` with the slow wires 5% heavier, keeps every
barred cell barred, repairs capacitance and slew (20% margins, since new
wires are estimated with the kit's capacitance), setup by sizing and pin
swaps with useful skew for flops that still miss, and hold, and reroutes
only the nets whose cells or connections changed. ``make signoff`` signs
off ``kit2`` as ``tdec_eco``.

Second pass ``kit2-1``
----------------------

``make eco-kit2-run`` at commit 29f17f5 ran from 17:39 to 20:29 (6 threads,
the first 20 minutes beside two sign-off runs), from ``kit`` with the
sign-off's extraction of it under ``signoff/tdec_eco.toml``. Its session
read setup -0.067 ns and hold -0.018 ns with the slow wires 5% heavier,
against the sign-off's -0.070 and -0.021 ns on the same database, and
listed the same SRAM input over its slew limit. Repair inserted 26 buffers
and resized 4 cells in repair_design, added 54 buffers where it left
capacitance, slew or fanout from 95% of the limit, upsized 8 cells and
swapped pins on 30 in setup repair, delayed the clock of
``u_reestimator/u_even/used`` by three ``sg13g2_buf_2``, and added 39 hold
buffers, for setup +0.050 ns, hold +0.040 ns and no electrical violator as
read after repair. It touched 193 cells and 404 nets and stripped 55 more
nets whose connections changed. Detailed routing ended with 0 violations;
three antenna rounds found 14, 2 and 1 nets and inserted 22, 3 and 2
diodes, after which no net was over the rules. Each round ran the router's
pin access over the whole block again (about 14 minutes each), so the
rounds took longer than the repair and the first route together.

``make kit-check``: PASS (0 of 155,361 base nets missing, 0 of 151 ports on
another net). ``make eco-check`` against ``closing2``: ECO CHECK PASS, no
barred instance, macros unchanged, 905 touched cells (893 added, 12
resized), 0.58% of the base against 4%. The flow's final report reads
setup +0.06 ns and hold +0.03 ns, with the same ``STA-1648`` gap as on
``kit``.

``signoff-eco-2`` is ``signoff run signoff/tdec_eco.toml -D variant=kit2
--only structure,parasitics,electrical,slack -j 6`` on it (commit 12050a4's
tree):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 507 s
   PASS  slack        39 of 39 items passed, 508 s
   figures: period_ns=8.333 setup_slack_ns=0.009742 hold_slack_ns=0.034437

Every timing and electrical item that failed on ``kit`` is met on ``kit2``,
setup by 0.010 ns. That setup margin is far smaller than the pass's own
+0.050 ns with the 5% heavier wires; the difference is in the wires that
the pass estimated on placement, which the routed extraction reads longer.
``signoff-eco-3`` (``--only lvs,routing,antenna,frozen,equiv -j 10``,
same tree) then passed antenna (1 of 1), equiv (6 of 6), frozen (4 of 4),
routing (7 of 7) and lvs (13 of 13) on ``kit2``, in 2,033 s. The complete
sign-off of ``kit2``, with DRC, rtl, IR, gatesim, power and mutants, has
not run.

Sign-off of the second pass
---------------------------

``signoff-eco-4`` (``signoff run signoff/tdec_eco.toml -j 8 --record`` on
``kit2``, commit bd9d337, from 22:03:50) ran beside the base's release run
``release-base-1`` (``-j 6``). It passed 23 checks and left mutants open,
with setup, hold, electrical, gatesim and power among them, and was
stopped by the out-of-memory killer at 22:31:39 while its rule sets, lvs and
IR sessions ran beside those of the other run (its own process held 14 GB).
It wrote no report, and its orphaned rule-set processes were stopped by
hand. Run alone, ``tdec_eco`` used up to 40 GB of the machine's 47
(``signoff-eco-5``, sampled every 30 s), so no sign-off run shares the
machine with another from here.

``signoff-eco-5`` is the complete run, alone: ``signoff run
signoff/tdec_eco.toml -j 8 --record`` at commit 3be0576 on the database and
GDS of ``kit2-1``, from 22:53:59. The lines it printed, notes left out but
for the open item:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  placement    3 of 3 items passed, 178 s
   PASS  antenna      1 of 1 items passed, 282 s
   PASS  crossings    7 of 7 items passed, 350 s
   PASS  coverage     7 of 7 items passed, 354 s
   PASS  grid         7 of 7 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 652 s
   PASS  electrical   19 of 19 items passed, 653 s
   PASS  slack        39 of 39 items passed, 662 s
   PASS  corners      15 of 15 items passed, 666 s
   PASS  frozen       4 of 4 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 1087 s
   PASS  macros       19 of 19 items passed, 1164 s
   PASS  exceptions   3 of 3 items passed, 1183 s
   PASS  constrained  19 of 19 items passed, 1184 s
   PASS  clocks       16 of 16 items passed, 1184 s
   PASS  sdc          23 of 23 items passed, 1235 s
   PASS  power        4 of 4 items passed, 1327 s
   PASS  ir           2 of 2 items passed, 1821 s
   PASS  routing      7 of 7 items passed, 1938 s
   OPEN  mutants      1 of 2 items passed, 2001 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside) [open: ...]
   PASS  lvs          13 of 13 items passed, 2308 s
   PASS  rtl          7 of 7 items passed, 2327 s
   PASS  drc          3 of 3 items passed, 10298 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=10628 synth_cells=1.4272e+05 die_area_um2=5.6895e+06 core_area_um2=5.5996e+06 cell_area_um2=2.3452e+06 wire_length_um=7.6942e+06 power_mw=138.8 period_ns=8.333 setup_slack_ns=0.009742 hold_slack_ns=0.034437 timed_endpoints=87493 exceptions=16 excepted_endpoints=27952 max_delays_ns=8
   SIGNOFF OPEN tdec_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The run took 10,359 s, 10,298 of them in the kit's rule sets (862 KLayout
rules with the extra ones, 0 markers). Setup, hold, recovery and removal in
both modes at every corner, every electrical item, lvs (13 of 13), rtl
(7 of 7), equivalence, the frozen ports, pins, pin order and outline, IR
(0.05% on VDD, 0.09% on VSS) and DRC passed on ``kit2``, and the only open
item is the mutant shortfall that ``tdec`` has too. The ``frozen`` check's
own figures count 5,053 cells added, 2,080 removed, 25,132 resized and
11,409 moved against ``closing2``. They include fill and every barred cell
replaced: a scratch count on the two databases found 11,403 of the moved
cells to be barred cells given an allowed master (wider cells, legalized
beside their old places) and the other 6 to be resized allowed cells, and
no cell that kept its master moved. ``make eco-check`` leaves the
replacements out by definition and counts 905 touched cells (0.58%).
``runs/signoff.csv`` took the run's figures (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``closing2`` (``signoff-9``, installed kit)
     - First pass ``kit`` (``signoff-eco-1``)
     - Second pass ``kit2`` (``signoff-eco-5``)
   * - Barred instances
     - 27,200 (``dlygate4sd3_1`` 937, ``buf_1`` 11,629, ``inv_1`` 12,554,
       ``a221oi_1`` 206, ``a22oi_1`` 1,874)
     - 0
     - 0
   * - Touched cells against ``closing2`` (``make eco-check``)
     -
     - 715 (0.46%)
     - 905 (0.58%)
   * - Setup, slow corner (ns)
     - +0.208
     - -0.070 (4 endpoints)
     - +0.010
   * - Hold, fast corner (ns)
     - +0.039
     - -0.021 (``fft_data[63]``)
     - +0.034
   * - Electrical items
     - 19 of 19
     - 15 of 19 (1 slew, 6 capacitance pins)
     - 19 of 19
   * - Power, workload at typical (mW)
     - 135.7
     - 138.8 (summed from its instance table)
     - 138.8
   * - Verdict
     - SIGNOFF OPEN (mutants)
     - none (stopped after ``sdc``)
     - SIGNOFF OPEN (mutants)
   * - Run time of the stage
     - 1 h 6 min (``closing2-3``, the closing ECO's second pass)
     - 3 h 21 min (``eco-kit-5``, 6 threads)
     - 2 h 50 min (``kit2-1``, 6 threads)

Open
----

- ``make eco-kit`` with the default base and ``make eco-kit2`` have not run
  through their stamps. ``kit`` came from the trial base ``closing2b``,
  byte-identical to ``closing2``, and the stage's stamp holds the base's
  path, so ``make signoff`` runs the first pass once more, and the second
  pass after it, since ``kit2-1`` was made by ``make eco-kit2-run``, which
  writes no stamp. Both reruns are to be compared with ``eco-kit-5`` and
  ``kit2-1`` byte for byte.
- The flow's final report of ``kit`` lost the parasitics of over 1,000
  replacement cells (``STA-1648``); the ECO's own and the sign-off's
  timing read their own extraction and are not affected.
- ``flow/scripts/eco_kit_finish.tcl`` repeats, with another capacitance
  unit, the closing ECO second pass's lines that read the sign-off's slow
  SPEF 5% heavier and report the timing (``flow/scripts/eco_finish.tcl``).
  They are to move into the shared ``flow/scripts/eco_repair.tcl`` at the
  next change of the closing ECO, since editing either file runs both
  passes again (over an hour for the closing ECO, six for the kit ECO).
