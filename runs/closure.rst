Closure
=======

Two lines of work ran side by side on this machine. The closing ECO of the
earlier line was run again with its corrected script, to give a routed
database that the complete sign-off can judge early (``eco-3``, variant
``closed2``). Beside it, the flow was rebuilt from synthesis with every fix
that the routed-database ECOs had made moved into its own stages
(``place-5`` to ``route-2``, variant ``main``), so that one small ECO finishes
it (variant ``closing``). Both used the frozen RTL and outline. The
rebuild's floorplan has the same outline, the same 10 macro places and
orientations, and the same 151 pin shapes as the earlier line's floorplan
(compared by an odb script on both ``2_floorplan.odb``).

The closing ECO again: eco-3
----------------------------

``make eco-close`` ran at 8d24062 (8 threads) on ``closed``, with the script
that keeps each port's name on the port's net. It buffered the five scan
ports, put 86 buffers where repair_design left capacitance or slew over the
limits, moved 2 of the ring clock root's 9 loads behind a new buffer, and
touched 144 cells and 300 nets. Detailed routing ended with 0 violations and
antenna repair took three rounds (32, 3, 1, then 0 nets). The stage wrote its
database after 2 hours 29 minutes. The make process that ran it then ended
without running the report and GDS steps and without an error line in its
log, and the cause was not found. The same two steps (``do-6_report do-gds``
of the variant ``closed2``) were then started by hand and took 20 minutes.

The rebuilt ``closed2`` passes the structure check (7 of 7), which failed on
the port naming before, and the scan shift testbench shifts all eight chains
(``make scan-shift FINAL_VARIANT=closed2``: 8 of 8, 1,806 or 1,807 flops
each). Its sign-off run is ``signoff-4`` below.

The rebuild
-----------

Each fix below has its cause in an earlier report. The settings and their
derivation are in the floorplan guide (Closure settings).

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in the earlier line
     - Fix in the flow's own stages
   * - Setup and capacitance after extraction
     - The flow repaired against the platform's wire table, which reads
       Metal5 at about half the extracted capacitance and long nets 27% low
       at global route, and the sign-off scales the extraction by 1.12 at
       slow
     - Per-layer wire capacitance fitted to the nominal extraction of
       ``route-1``, set per corner with the sign-off's 1.12 and 0.88
   * - Recovery in ``shift``
     - The reset trees of the smallest buffers missed the 8 ns bound by
       0.52 ns, and the first ECO upsized 2,231 of them
     - Reset-tree buffers upsized to ``sg13g2_buf_4`` before detailed
       placement (2,244)
   * - Port buffers
     - Scan ports arrive after the flow's port buffering, and five met
       logic directly
     - Scan ports buffered before detailed placement (11)
   * - Clock fanout
     - The ring clock root had 16 loads
     - Clock nets over 8 loads split after the memory taps (1 net, 16 loads
       over 2 buffers)
   * - Zone C density (R4)
     - 62.9% placed grew to 74.1% after the tree, hold buffers, repair and
       both ECOs
     - Partial placement blockage at 84% over zone C in global placement
   * - SRAM clock leads (R3)
     - Taps chosen on placement estimates ended at 1.081 and 0.781 ns
     - Taps aim at 0.9 ns, keep the earliest feeding flop 0.25 ns behind at
       fast, and the closing ECO retaps on the routed leads
   * - Hold buffers on SRAM inputs
     - The feeding flops of LLR bank 1, extrinsic bank 1 and metric RAM 0b
       were clocked too early at fast for the inputs' 0.30 ns hold time
       (``u_xbar/llr_write_data[32]`` led ``u_llr1`` by 0.17 ns, so repair
       put a 0.26 ns delay cell on ``A_DIN[0]``)
     - The earliest-feeding-flop lead above

Stage by stage, with 7 threads for synthesis to placement and 8 after it
(wall times from ``build/tdec/stamps/times.log``):

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Wall time
     - Figures (flow's own, slow corner)
   * - ``synth-4``
     - synthesis of the RTL at e96bc65
     - 7 min
     - 142,718 cells, 133,964 without buffers and ties (142,560 and 133,803
       in ``synth-3``'s netlist, which predates the crossbar change e96bc65),
       counted from the netlist
   * - ``floor-4``
     - floorplan
     - 6.5 min
     - outline, macros and pins equal to the earlier line's
   * - ``place-5``
     - placement
     - 52 min
     - WNS -0.22 ns with ideal clocks (TNS -6.72 ns), 150,817 instances;
       zone C's densest bin 56.1% after global placement (62.6% in
       ``route-1``) and 57.8% placed (62.9%); floorplan check passes
   * - ``cts-5``
     - clock tree and first repair
     - 23 min
     - WNS -0.67 ns (TNS -57.46 ns), 724 hold buffers, 4 of them on SRAM
       inputs (5 in ``route-1``)
   * - ``route-2``
     - global route and repair
     - 44 min
     - WNS -0.67 ns (TNS -17.71 ns) at global route, no overflow, 10.29 m
       of wire (10.04 m in ``route-1``)

   * - ``route-2``
     - detailed routing with one antenna round
     - 1 hour 47 minutes
     - 0 routing violations after the first pass (35,149 at its start)
   * - ``final-2``
     - fill, final report and GDS
     - 27 min
     - with the sign-off's capacitance scale: setup -0.19 ns (TNS -0.26
       ns); 7 slew pins, 4 fanout pins (repair buffers with 9 or 10 loads)
       and 45 capacitance pins over (core 1's boundary and backward
       normalization flops up to 0.40 pF against 0.30, and carrier-store
       outputs up to 0.09 pF against 0.064)

The routed database of the rebuild, timed with the sign-off's own extraction
of it (``signoff run --only parasitics``, run ``main_rc``) in the targets
check, meets R4: zone C's densest bin is 62.6% routed, against 74.7% on
``closed2``. The SRAM clock leads are not met yet: four pins lie outside the
window at slow (core 1's metric RAM 1.109 ns, extrinsic bank 1 A 1.186 ns,
carrier store 1 0.793 ns, LLR bank 1 0.716 ns) and LLR bank 1 leads by only
0.276 ns at fast. The 4 hold buffers that drive SRAM inputs (17 delay cells
counted along their chains) all drive LLR bank 1, whose tap stayed on the
latest tree net the tree stage found and whose feeding flops in the crossbar
therefore sit within the inputs' hold time. The closing ECO retaps every pin
outside its window on these routed leads; it does not remove delay cells
that a retap makes redundant, so LLR bank 1's are expected to remain.

The setup figures of the rebuild are not comparable with ``route-1``'s at
the same stages, because the calibrated table reads long nets up to twice
as heavy. The zone C blockage gave less than it asked for (84% of the free
area gave 90% of the former density), so the routed figure decides whether
84% was enough. The placement estimates put 12 memory clock pins outside
their windows in ``cts-5``, which is why the closing ECO measures the leads
again on the routed database.

Worst paths of signoff-4
------------------------

``tests/worst_paths/summary.py`` times a routed database with the sign-off's
own SPEF of each corner, loaded one corner a session as the sign-off does, and
lists the worst path of the ten worst endpoints in each path group
(``build/worst_paths_closed2``). On ``closed2`` with ``signoff-4``'s
extraction it reproduces the sign-off's worst setup slack (-0.060 ns). In
``clk`` at slow, all ten worst setup endpoints are bits of the demapper's
``position`` register, fed from the ingest queue's read pointer:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Cells on the data path
   * - -0.060
     - ``u_ingest/u_queue/head[1]``
     - ``u_demapper/position[13]``
     - 39
   * - -0.024
     - ``u_ingest/u_queue/head[1]``
     - ``u_demapper/position[0]``
     - 39
   * - -0.005
     - ``u_ingest/u_queue/head[1]``
     - ``u_demapper/position[22]``
     - 37
   * - +0.016 to +0.042
     - ``u_ingest/u_queue/head[1]``
     - ``u_demapper/position[21, 7, 17, 19, 20, 14, 6]``
     - 37 or 38

The path is limited by its depth: the queue's head pointer selects the
waiting beat, whose carrier count and loading decide the demapper's next
position, 37 to 39 cells in one cycle, with the launching flop's 0.645 ns
clock-to-output as the largest single stage. The recovery paths from the
core reset synchronizer have 3.46 ns or more to spare, the ``rst_n`` bound
4.19 ns, and ``ring_clk`` paths 18.6 ns.

In ``clk`` at fast the ten worst hold endpoints have 0.041 to 0.049 ns,
three stages each, the launching flop included, mostly the held configuration and status
words of the register ring's handshake and the input stack of core 1
feeding core 0. The worst ``ring_clk`` hold endpoint has 0.032 ns (ring
output shift register), and the worst removal path 0.254 ns.

Before the closing ECO
----------------------

``tests/worst_paths/summary.py`` on the rebuild's final database with the
sign-off's extraction of it (``build/worst_paths/main``) gives setup -0.186
ns at slow at 2 endpoints, both in the re-estimator's odd lane
(``u_reestimator/u_odd/m3_square_i[3]`` to ``used`` and ``erase``, 54 cells
deep), with +0.207 ns next. Hold at fast misses by up to 0.138 ns at the
ten worst ``clk`` endpoints, all flop to flop through three stages (core 0's
input stack to the output unit, and the crossbar and bank read registers)
and one FFT input. Global routing reads a short net at about twice its
extracted capacitance (0-5 fF nets, ratio 2.03 in the calibration data),
which the per-layer table cannot remove, so hold at the flow's fast corner
reads better than extracted and its hold repair stops short.

The closing ECO (``make eco-closing`` at cb7a79e, 8 threads) read the
sign-off's extraction of that database, with the slow wires 5% heavier
(WNS -0.27 ns and hold -0.23 ns as read). It moved 4 memory clock taps on
the routed leads (estimated figures, read before rerouting):

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - Lead at slow before (ns)
     - Move
     - Lead at slow after, estimated (ns)
   * - core 1 metric RAM a, ``A_CLK``
     - 1.069
     - one tree level down, ``sg13g2_buf_4``
     - 0.921
   * - extrinsic bank 0, ``A_CLK``
     - 1.015
     - one tree level down, ``sg13g2_buf_2``
     - 0.924
   * - extrinsic bank 1, ``A_CLK``
     - 1.237
     - two tree levels down, ``sg13g2_buf_16``
     - 0.901
   * - LLR bank 1, ``A_CLK``
     - 0.788
     - same net, ``sg13g2_buf_16``
     - 0.900

Carrier store 1 kept its tap (0.870 ns, but its earliest feeding flop leads
by 0.242 ns at fast, and no tree net on its register's path did better).
The ECO then put 47 buffers where repair_design left capacitance, slew or
fanout over the limits, upsized 2 cells for setup and inserted 137 hold
buffers, and read +0.09 ns setup and +0.04 ns hold with its margins. It
touched 222 cells and 483 nets, against 2,341 cells in the earlier line's
first ECO.

After the closing ECO
---------------------

The ECO's detailed routing ended with 0 violations, after three antenna
rounds (20 nets, then 1, then none). The flow's final report of the variant
``closing``, read with the sign-off's capacitance scale, shows no capacitance
or slew pin over its limit and one fanout pin (``fanout55996/X``, 9 loads),
but setup at -0.85 ns (TNS -6.85 ns) with both corners loaded, against the
+0.09 ns that the ECO read before routing. Timed one corner a session with
the same scaled extraction (``build/worst_paths/closing_flow``), the worst
``clk`` setup path is -0.265 ns, from ``u_sequencer/reest_clock_enable``
through the ingest's select logic to carrier store 1's byte-mask inputs
(``A_BM``), ten endpoints between -0.265 and -0.208 ns:

.. code-block:: text

        9    1.344    6.498 ^ fanout55996/X (sg13g2_buf_1)
        7    0.909    7.407 ^ u_ingest/place49788/X (sg13g2_buf_1)
        5    1.226    9.943 v u_ingest/_0787_/Y (sg13g2_nand2_1)
                     -0.265   slack (VIOLATED)

The cause is the ECO's own repair: repair_design split that enable net with
a smallest buffer (``fanout55996``), which the ECO timed with an estimated
wire before routing, and which drives 9 loads over a long routed wire. This
is the first run of the rebuilt flow's closing ECO, and it is not closed:
the next step is a second, short pass of the same ECO on the variant
``closing`` that upsizes or splits that buffer, or keeps repair_design off
the smallest buffer in the ECO. The sign-off of ``closing`` was started
after this record was written.

The targets check of ``closing`` with ``signoff-5``'s extraction meets R4
(zone C's densest bin 62.6%) and leaves 2 hold buffers on SRAM inputs (4
before the ECO). R3 is still missed: at slow carrier store 1 reads 0.792 ns,
extrinsic bank 1 A 0.709 ns and B 1.067 ns, and LLR bank 1 0.739 ns, and at
fast extrinsic bank 1 A reads 0.266 ns and LLR bank 1 0.287 ns. The retap's
estimates were made on the routed parasitics of the nets before the move
(extrinsic bank 1 A was estimated at 0.901 ns and routed at 0.709 ns), so a
retap needs its result measured again after routing.

Second pass of the closing ECO
------------------------------

``make eco-closing2`` runs ``flow/scripts/eco_finish.tcl`` on the routed
database of the first pass (``closing``) and writes the variant
``closing2``, which ``signoff/tdec.toml`` and ``make signoff`` now judge. It
reads the sign-off's extraction of ``closing`` (``--only parasitics``, into
``build/signoff/closing_rc``) with the slow wires 5% heavier, as the first
pass does.

First run (commit 98978df, 8 threads, 63 minutes). The pass barred
``sg13g2_buf_1`` and ``sg13g2_inv_1`` and repaired what missed. As read,
setup was -0.955 ns in the flow's constraints (``scan_en`` to the SISO
cores' clock gates, through ``fanout56012``, another smallest buffer of the
first pass, at a slew of 1.95 ns) and -0.519 ns on the carrier store 1
byte-mask path, with ``fanout55996`` at 9 loads. Repair inserted 3 buffers,
upsized 6 cells, swapped pins on 14 and added 6 hold buffers, and read +0.109
ns setup and +0.041 ns hold; 14 cells and 27 nets were touched, and the
route ended with 0 violations after one antenna round (1 diode). Both
smallest buffers were gone. A complete sign-off of that database
(``signoff-6``, started through ``make signoff`` at 3dddb8c) printed
structure, equiv, electrical (19 of 19), antenna, crossings, grid,
parasitics and coverage passed, and then:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 652 s
           fail setup/func/slow_1p08V_125C: -0.15563 ns (at least 0), u_reestimator/u_odd/m3_square_i[3]$_DFFE_PN0P_/Q to u_reestimator/u_odd/used$_DFFE_PN0P_/D; 2 of 29815 endpoints miss, by 0.1974 ns in all

The session had read +0.109 ns on that same path after repair. Its log
shows why: ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.`` at each repair command. Both passes read the sign-off's SPEF but
set no estimate source, so every net that a repair changed was timed with
wire load models, which give no wire on this kit, and the repair judged its
moves on optimistic delays. The same cause put ``fanout55996`` on 9 loads in
the first pass. The sign-off's own path (``build/worst_paths/closing2``
then) has the same 54 cells as the session's, each 5 to 10% slower, and four
``sg13g2_buf_1`` rebuffer cells of an earlier repair in series on it, each
with one load (0.47 ns together). ``signoff-6`` was stopped, before its DRC,
lvs, rtl, gatesim and mutants checks ended, so that the corrected pass could
take its place.

Second run (commit 5acfc5c, 8 threads, 93 minutes). The pass now
sets the placement estimate as the source after reading the SPEFs (as the
kit ECO does), so changed nets are estimated with the calibrated layer RC and
no ``EST-0027`` appears; takes out the rebuffer cells with one load on setup
paths within 0.1 ns (5 cells: the four on the odd lane and one on the
``scan_en`` tree), by hand, since ``remove_buffers`` stopped with
``GRT-0703`` inside incremental global routing; repairs with buffer removal
off; and strips, besides the nets of changed cells, every net whose
connections changed (removed buffers and swapped pins), which the first
pass's stripping does not see. As read: setup -0.955 ns, -0.758 ns with the
rebuffer cells out. Repair inserted 3 buffers in repair_design, 68 setup
buffers, upsized 5 cells, swapped pins on 20 and added 6 hold buffers, and
read +0.069 ns setup (the 0.1 ns margin was not reached: ``RSZ-0062``) and
+0.041 ns hold, with one flop output at 0.31 pF against 0.30 under the 5%
heavier wires. It touched 81 cells of 383,689 and 102 nets, and stripped 36
more nets whose connections changed.

The route ended with 0 violations after one antenna round (2 nets, 2
diodes). The complete sign-off of this database (``signoff-7``, ``make
signoff`` at a1af51c, with the setup row taken off the pending list) then
printed lock, design, size, bench, structure, placement, antenna, coverage,
crossings, grid, equiv, parasitics, electrical (19 of 19) and corners
passed, and:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 1025 s
           fail setup/func/slow_1p08V_125C: -0.47676 ns (at least 0), u_reestimator/u_odd/m3_square_i[3]$_DFFE_PN0P_/Q to u_reestimator/u_odd/erase$_DFFE_PN0P_/D; 2 of 29815 endpoints miss, by 0.9426 ns in all

The worst path (``build/worst_paths/closing2``) is new: from ``_06691_`` it
runs through 29 ``sg13g2_buf_2`` cells named ``rebuffer56202`` to
``rebuffer56230``, each with one load and 0.10 to 0.21 ns, 3.6 ns in all,
into ``_06879_``. Repair's buffering had put the side load of ``_06691_``
behind a buffer again and again, and read the chain on placement estimates
with every cell at the same spot; once legalised and routed, the side path
became the critical one. This is the trap that the stock flow's notes give
for repair_timing on a routed block. The rest of ``signoff-7`` (DRC, lvs,
rtl, gatesim, mutants, power, IR) was left running, to give the other
classes their verdict on this layout.

Third run (trial into the variant ``closing2b``, not yet the stage's
output). Repair now sizes and swaps pins only (``-skip_buffering``), and a
flop whose input still misses the margin while every path from its output
has more than 1 ns gets its clock delayed by three ``sg13g2_buf_2`` on its
clock pin (useful skew). A scratch timing run of ``closing2`` at slow,
without wire parasitics, showed the odd lane's ``erase`` flop feeding the
re-estimator's held decision registers through one multiplexer with 7.2 ns
to spare; the pass itself tests each flop with the extracted wires before it
delays a clock.

The trial (commit 0665f1a's pass, 6 threads) read setup -0.955 ns as
before, -0.758 ns with the same 5 rebuffer cells out, and -0.024 ns after
sizing and pin swaps (5 cells upsized, 12 swaps). It then delayed the clocks
of ``u_reestimator/u_odd/used`` and ``erase``, the only flops still inside
the margin whose outputs had over 1 ns to give, repaired setup without
violations and added 6 hold buffers: setup +0.122 ns and hold +0.041 ns as
read with the 5% heavier wires, one flop output at 0.31 pF against 0.30.
It touched 19 cells and 34 nets and stripped 26 more nets whose connections
changed; the route ended with 0 violations and no antenna net. The flow's
final report of ``closing2b`` with the sign-off's capacitance scale, both
corners loaded, reads setup +0.20 ns, hold +0.04 ns and TNS 0 (against
-0.48 ns for the second run and -0.16 ns for the first).

``signoff-8`` is ``signoff run signoff/tdec.toml -D variant=closing2b
--only structure,parasitics,slack,electrical -j 4`` on that database (commit
0665f1a's tree): structure 7 of 7, parasitics, and electrical 19 of 19
passed, and every timing item of slack met, with the run's figures
``setup_slack_ns=0.20775 hold_slack_ns=0.038665``. The slack check failed
only on the pending row of ``signoff-7``, under which nothing fails here.
The third run of the pass thus closes setup and hold in the sign-off's own
timing on the trial database. It is not yet the database that ``make
signoff`` builds: the stage ``eco-closing2`` has to run again (its script
changed since ``closing2`` was written), and the complete sign-off, DRC
included, has to judge that result.

Third run as the stage's output (``closing2-3``). ``make eco-closing2``
(commit 2a7a62e's tree, whose pass is 578ff74's, 8 threads) rebuilt
``closing2`` from ``closing-1`` in 3,989 s. Its log reads the same steps and
counts as the trial (-0.955, -0.758 and -0.024 ns, 19 cells and 34 nets
touched, 26 more nets stripped), and its ``6_final.odb``, ``6_final.v`` and
``6_final.def`` are byte-identical to those of ``closing2b`` (``cmp``),
made with 6 threads. The figures of ``signoff-8`` thus hold for the
database that ``make signoff`` signs off, and the setup row left the
pending list before the complete sign-off of it (``signoff-9``).
