Hand-off views
==============

``make handoff`` writes the views that chip integration receives (abstract,
netlist, GDS, SPEF, timing models and SDC) from the final database, and
``make handoff-check`` compares the timing models with the sign-off's own
timing. ``handoff-7`` is the run on the design handed over now, ``kit2`` of
the mended RTL, whose views the integration guide describes (at the end).
``handoff-3`` and ``handoff-4`` are the runs on release 1.0.1's ``kit2``.
``handoff-2``, on the first pass ``kit``, and
``handoff-1``, on the closing ECO's database ``closed2``, are kept below as
history.

Mapping a view to the sign-off
------------------------------

The sign-off times every port against the mean clock arrival at the block's
registers, with 5% early and late derates and a ``sg13g2_buf_4`` at every
input. The views are nominal and start at an ideal clock pin. The check
therefore moves each sign-off figure to the view's terms before it compares.

For a clock-to-output arc, the sign-off's arrival at the port is the period,
plus the late derate times the reference register's mean arrival, less the
output budget, the setup uncertainty and the slack. The required time takes
the reference register's late arrival with no reconvergence credit, as the
sign-off's path reports show (in ``signoff-eco-1``,
``u_core0/u_metric_b/read_data[38]`` at 2.9410 ns at slow, its mean 2.8009
times 1.05). The delay of the clock pin's driver, read from the ``clk (in)``
or ``ring_clk (in)`` line of the sign-off's setup report, is taken off, and
the rest is divided by the late derate. The view's table is read at the
pin's capacitance plus the sign-off's load on the port.

For a setup arc, the period less the setup uncertainty, the input budget,
the reference register's late arrival and the slack leaves the late data
delay plus the setup time less the early capture latency. The check divides
it by the late derate, moves the capture latency (the sign-off's mean
arrival at the capturing register) from early to nominal, adds the clock
pin's driver and takes off the input's driver, the driving cell's delay into
the pin's capacitance from the cell Liberty file.

The tolerance is 0.08 ns. The views have ideal transitions at the ports,
where the sign-off's ``sg13g2_buf_4`` gives ``clk`` a transition of 0.238 ns
at slow on ``kit`` (``signoff-eco-1``). On ``closed2`` that slowed the first
clock buffer by 0.055 ns (``wire53761``, 0.2417 against 0.1871 ns in sessions
with and without the drivers, both with the kit's 0.1.4 cell files,
``handoff-1``). The setup time's own share of the derate, which the mapping
leaves out, is at most 5% of 0.5 ns.

Each group's ports are the ones of its worst sign-off path at slow, output
setup for the clock-to-output arc and input setup for the setup arc, and the
same ports are read at every corner. The ports therefore change with the
database.

handoff-3 and handoff-4, released design
----------------------------------------

``handoff-3`` is ``make handoff`` (one job) at commit ea22f42 on the database
and GDS of ``kit2-1`` (variant ``kit2``, ``HANDOFF_VARIANT`` by default). It
ran from 22:06:02 to 22:21:48 (946 s) beside two sign-off runs, and wrote
every view with the updated kit's rules of each corner at scale 1, as for
``kit``. Every extraction log reads::

   [INFO RCX-0045] Extract 158332 nets, 917705 rsegs, 917705 caps, 1283499 ccs

and every session renamed 4,534 instances and nets with escaped slashes and
read ``Parasitics: 673 drivers without a load are bare, 0 partly annotated``.

The abstract of ``handoff-3`` obstructed Metal1 to TopMetal1 from x = 0 to
4,747.825 um only, the extent of the occupied shapes, which left a strip of
0.335 um inside the east edge of the 4,748.16 um outline open to the chip's
wiring (on ``kit`` the rectangles ended at 4,747.345 um). The layout session
of ``flow/handoff.tcl`` now widens each obstruction to the outline and stops
when one of the six layers is missing; with ``LAYER TopMetal1`` taken out of
a copy of the abstract, the same lines stopped with ``the abstract obstructs
5 of Metal1 to TopMetal1 with 6 rectangles`` and status 1. ``handoff-4`` is
``make -j2 handoff`` after that change (commit 3be0576), which
wrote the abstract, netlist, Liberty and SDC views again from 22:35:49 to
22:41:23 (334 s) and kept the SPEF files of ``handoff-3``. Its abstract
differs from that of ``handoff-3`` in the six ``OBS`` rectangles only
(``RECT 0 0 4748.16 1198.26``); the pin table from it equals that of
``kit`` (``flow/scripts/pin_table.py``, 149 signal pins).

Each SPEF view equals the sign-off's extraction of the same corner in
``signoff-eco-4`` (``build/signoff/tdec_eco/parasitics``) apart from the
``*DATE`` line, 6,254,355 lines each. Each SDC view, with its 60
``set_load`` values taken from pF to fF, equals the constraints that the
sign-off read in its mode at the slow corner (485 lines each). Both name
the reference registers ``u_reestimator/u_stream/next_duo[4]$_DFFE_PN0P_/CLK``
for the 253 budget lines of ``clk`` and
``u_cfg_sync/config_pending$_DFF_PN1_/CLK`` for the 39 of ``ring_clk``: the
ECO's repairs moved the register nearest the mean arrival.

``make handoff-check`` on the views of ``handoff-4`` against the timing of
``signoff-eco-4`` printed the table below, equal line for line to the one it
printed on the views of ``handoff-3``, and again equal once the complete run
``signoff-eco-5`` had replaced that folder (same database, commit 3be0576).
The three SPEF views also equal ``signoff-eco-5``'s extraction but for the
date:

.. code-block:: text

   corner   group arc   port         clock       slack  sign-off     view    diff
   slow     fft   c2q   fft_ready    clk         3.360     3.962    3.896  -0.067 ok
   slow     fft   setup fft_data[63] clk         2.470    -0.717   -0.663  +0.054 ok
   slow     mac   c2q   mac_valid    clk         3.201     3.685    3.619  -0.067 ok
   slow     mac   setup mac_ready    clk         1.534    -0.239   -0.170  +0.069 ok
   slow     ring  c2q   ring_out[4]  ring_clk   20.114     1.071    1.028  -0.043 ok
   slow     ring  setup ring_in[0]   ring_clk   18.446     1.771    1.818  +0.047 ok
   slow     scan  c2q   scan_out[2]  clk         1.561     5.247    5.181  -0.067 ok
   slow     scan  setup scan_in[0]   clk         2.793    -1.241   -1.223  +0.018 ok
   typical  fft   c2q   fft_ready    clk         3.966     2.468    2.445  -0.023 ok
   typical  fft   setup fft_data[63] clk         3.383    -0.554   -0.535  +0.018 ok
   typical  mac   c2q   mac_valid    clk         3.674     2.318    2.294  -0.024 ok
   typical  mac   setup mac_ready    clk         2.604    -0.233   -0.207  +0.025 ok
   typical  ring  c2q   ring_out[4]  ring_clk   20.382     0.663    0.643  -0.021 ok
   typical  ring  setup ring_in[0]   ring_clk   19.368     1.066    1.089  +0.023 ok
   typical  scan  c2q   scan_out[2]  clk         2.669     3.275    3.251  -0.023 ok
   typical  scan  setup scan_in[0]   clk         3.548    -0.853   -0.835  +0.018 ok
   fast     fft   c2q   fft_ready    clk         4.281     1.650    1.650  -0.001 ok
   fast     fft   setup fft_data[63] clk         3.880    -0.446   -0.447  -0.000 ok
   fast     mac   c2q   mac_valid    clk         3.913     1.573    1.572  -0.001 ok
   fast     mac   setup mac_ready    clk         3.218    -0.240   -0.237  +0.003 ok
   fast     ring  c2q   ring_out[4]  ring_clk   20.533     0.435    0.428  -0.008 ok
   fast     ring  setup ring_in[0]   ring_clk   19.887     0.666    0.676  +0.010 ok
   fast     scan  c2q   scan_out[2]  clk         3.270     2.185    2.184  -0.001 ok
   fast     scan  setup scan_in[0]   clk         3.947    -0.606   -0.598  +0.008 ok

   Tolerance 0.080 ns
   PASS 24 arcs compared, 0 failures

The largest differences are again -0.067 ns (``fft_ready``, ``mac_valid``
and ``scan_out[2]`` clock-to-output) and +0.069 ns (``mac_ready`` setup),
all at the slow corner. The ECO moved the sign-off's figures by at most
0.2 ns (``fft_data[63]`` setup, now the worst ``fft`` input at 2.470 ns) and
the views followed them.

Not checked in handoff-3 and handoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check reads setup arcs and the late clock-to-output only. Hold arcs, the
early clock-to-output, the ``shift`` mode and the clock pins' tree paths are
not compared, and the abstract and the netlist are not compared with the
GDS. The check was not run again on a bad input with these views; its
failures on bad inputs are shown under ``handoff-2`` and ``handoff-1``.

handoff-2, kit-update ECO
-------------------------

``handoff-2`` is ``make -j2 handoff FINAL_VARIANT=kit`` on the tree of commit
6b84bb1, on the database and GDS of ``eco-kit-5`` (variant ``kit``), the
files that ``signoff-eco-1`` judges. For ``kit`` the Makefile extracts each
corner with the updated kit's rules of that corner from ``make kit``
(``build/kit/slow_1p08V_125C.rules``, ``typ_1p20V_25C.rules`` and
``fast_1p32V_m40C.rules``) at scale 1, as ``signoff/tdec_eco.toml`` does,
and times the models with the flow's cell Liberty files, the ones that the
sign-off read. The run went from 17:11:57 to 17:26:07, 850 s with two jobs,
and started beside ``signoff-eco-1`` (``-j 6``). The views were finished in
this order:

.. list-table::
   :header-rows: 1

   * - Views
     - Finished
   * - ``tdec.gds``, ``tdec.lef``, ``tdec.v``
     - 17:12:42
   * - ``tdec_slow.spef``, ``tdec_typical.spef``, ``tdec_fast.spef``
     - 17:14:59, 17:16:05, 17:17:58
   * - ``tdec_func.sdc``, ``tdec_shift.sdc``
     - 17:19:19, 17:21:20
   * - ``tdec_slow.lib``, ``tdec_typical.lib``, ``tdec_fast.lib``
     - 17:22:47, 17:24:42, 17:26:07

Every extraction log reads the same counts, for example at slow::

   [INFO RCX-0435] Reading extraction model file build/kit/slow_1p08V_125C.rules ...
   [INFO RCX-0045] Extract 158151 nets, 916712 rsegs, 916712 caps, 1280642 ccs
   Wrote build/tdec/handoff/kit/tdec_slow.spef with *C_UNIT 1 PF

Every session renamed 4,534 instances and nets with escaped slashes, and
every SDC and Liberty session read::

   Parasitics: 673 drivers without a load are bare, 0 partly annotated

Views against the sign-off's own files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SPEF view was compared with ``diff`` against the sign-off's extraction
of the same corner (``build/signoff/tdec_eco/parasitics/<corner>.spef``).
The three pairs differ in line 3 only, the ``*DATE`` line, and each file has
6,245,064 lines.

Each SDC view was compared with the constraints that ``signoff-eco-1`` read
in its mode at the slow corner
(``build/signoff/tdec_eco/timing/<mode>/slow_1p08V_125C/effective.sdc``).
Without changes, ``diff`` finds the 60 ``set_load`` lines of each mode
different, 0.010000 or 0.020000 in the view against 10.000000 or 20.000000
in the sign-off's copy. With the view's loads multiplied by 1000 (pF to fF),
``diff`` finds no difference in either mode (485 lines each). Both name the
same reference registers, ``u_core0/u_metric_b/read_data[38]$_DFF_P_/CLK``
for the 253 budget lines of ``clk`` and
``u_ring/erase_threshold[4]$_DFFE_PN0P_/CLK`` for the 39 of ``ring_clk``.
The comparison was seen to fail once: with the maximum input delay of
``fft_data[63]`` changed from 3.3 to 3.2 ns in a copy of ``tdec_func.sdc``,
``diff`` printed that line and exited with status 1.

Timing models against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check is the command that ``make handoff-check FINAL_VARIANT=kit``
runs. The table below is from that command with its paths given explicitly,
run once ``signoff-eco-1`` had reported its slack check (2.4 s)::

   python3 tests/handoff_check.py --views build/tdec/handoff/kit \
       --signoff build/signoff/tdec_eco --cells $FLOW_HOME/platforms/ihp-sg13g2/lib

.. code-block:: text

   corner   group arc   port         clock       slack  sign-off     view    diff
   slow     fft   c2q   fft_ready    clk         3.365     3.963    3.896  -0.067 ok
   slow     fft   setup fft_valid    clk         2.587    -0.818   -0.754  +0.063 ok
   slow     mac   c2q   mac_valid    clk         3.205     3.687    3.620  -0.067 ok
   slow     mac   setup mac_ready    clk         1.534    -0.244   -0.176  +0.069 ok
   slow     ring  c2q   ring_out[4]  ring_clk   20.115     1.072    1.028  -0.043 ok
   slow     ring  setup ring_in[0]   ring_clk   18.446     1.771    1.818  +0.047 ok
   slow     scan  c2q   scan_out[1]  clk         1.488     5.322    5.259  -0.064 ok
   slow     scan  setup scan_in[1]   clk         2.835    -1.251   -1.262  -0.010 ok
   typical  fft   c2q   fft_ready    clk         3.970     2.469    2.445  -0.023 ok
   typical  fft   setup fft_valid    clk         3.451    -0.613   -0.590  +0.023 ok
   typical  mac   c2q   mac_valid    clk         3.678     2.318    2.295  -0.024 ok
   typical  mac   setup mac_ready    clk         2.603    -0.236   -0.210  +0.026 ok
   typical  ring  c2q   ring_out[4]  ring_clk   20.382     0.663    0.643  -0.021 ok
   typical  ring  setup ring_in[0]   ring_clk   19.367     1.066    1.089  +0.023 ok
   typical  scan  c2q   scan_out[1]  clk         2.562     3.381    3.360  -0.021 ok
   typical  scan  setup scan_in[1]   clk         3.570    -0.857   -0.865  -0.008 ok
   fast     fft   c2q   fft_ready    clk         4.284     1.651    1.650  -0.001 ok
   fast     fft   setup fft_valid    clk         3.925    -0.486   -0.485  +0.002 ok
   fast     mac   c2q   mac_valid    clk         3.915     1.573    1.572  -0.001 ok
   fast     mac   setup mac_ready    clk         3.216    -0.242   -0.239  +0.003 ok
   fast     ring  c2q   ring_out[4]  ring_clk   20.533     0.435    0.428  -0.008 ok
   fast     ring  setup ring_in[0]   ring_clk   19.887     0.666    0.676  +0.010 ok
   fast     scan  c2q   scan_out[1]  clk         3.163     2.291    2.290  -0.000 ok
   fast     scan  setup scan_in[1]   clk         3.971    -0.619   -0.626  -0.007 ok

   Tolerance 0.080 ns
   PASS 24 arcs compared, 0 failures

The slack column is the sign-off's, and the two columns after it are in ns
from an ideal clock pin without derate. The largest differences are -0.067 ns (``fft_ready`` and ``mac_valid``
clock-to-output) and +0.069 ns (``mac_ready`` setup), all at the slow corner,
where the sign-off's clock transition is largest (0.238 ns at slow, 0.141 ns
at typical and 0.082 ns at fast). At typical and fast every arc agrees
within 0.026 ns.

The check still fails on a bad input with these views. With the typical
model in place of the fast one (links in a scratch folder), seven of the
eight fast arcs missed and the run exited with status 1::

   fast     fft   c2q   fft_ready    clk         4.284     1.651    2.445  +0.795 MISMATCH
   ...
   FAIL 24 arcs compared, 7 failures

handoff-1 against handoff-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``handoff-1`` (``closed2``)
     - ``handoff-2`` (``kit``)
   * - Extraction rules and scale (slow, typical, fast)
     - kit's nominal rules, 1.12, 1, 0.88
     - updated kit's rules of each corner, 1, 1, 1
   * - Wall time, two jobs
     - 659 s
     - 850 s
   * - Escaped names renamed
     - 4,478
     - 4,534
   * - Drivers without a load, left bare
     - 599
     - 673
   * - ``clk`` pin capacitance, slow model
     - 151 fF
     - 142 fF
   * - SPEF and SDC against the sign-off
     - equal but for the date and the load unit
     - equal but for the date and the load unit
   * - Arcs within 0.08 ns, largest difference
     - 24 of 24, 0.069 ns
     - 24 of 24, 0.069 ns

The netlist of ``kit`` no longer has the closing ECO's port fault of
``closed2``. Each of ``scan_in[2]`` to ``scan_in[4]`` drives only its own
``sg13g2_buf_4`` port buffer in ``tdec.v``, and the sign-off's structure
check passed 7 of 7 items on ``kit`` (``signoff-eco-1``).

Not checked in handoff-2
~~~~~~~~~~~~~~~~~~~~~~~~

The check reads setup arcs and the late clock-to-output only. Hold arcs, the
early clock-to-output, the ``shift`` mode and the clock pins' tree paths are
not compared, so the hold miss at ``fft_data[63]`` that ``signoff-eco-1``
reports is not seen by it. The abstract and the netlist are not compared with
the GDS. ``signoff-eco-1`` stopped after its ``sdc`` check and gave no
verdict for drc, lvs, routing, rtl, ir and mutants, so the GDS in the views
is not verified against the kit's rules or against the netlist. The
scan-shift testbench has not been run on the netlist of
``kit``. The views carry the electrical and slack misses of ``kit`` as they
are. A second pass of the kit-update ECO is to repair them, and the views are
then to be written and checked again from its database.

handoff-1, closing ECO
----------------------

``handoff-1`` is ``make -j2 handoff`` at commit f79f5b2 on a copy of the
closing ECO's database and GDS (variant ``closed2``, the files that
``signoff-3`` judged), followed by ``make handoff-check`` with
``HANDOFF_SIGNOFF`` set to the folder of ``signoff-3``. The views took 659
seconds with two jobs, on a machine shared with other runs (load average
about 17 on 15 cores). Each extraction took 1.5 to 2 minutes, each SDC
session about 2.5 minutes and each Liberty session about 3 minutes. The
check took 2 seconds.

The three SPEF files equal the sign-off's extraction of ``closed2`` line for
line, apart from the date. The ``func`` and ``shift`` SDC views equal the
constraints that the sign-off read at the slow corner, with the same
reference registers, apart from the unit of the output loads (pF here, fF in
the sign-off's copy).

.. code-block:: text

   corner   group arc   port         clock       slack  sign-off     view    diff
   slow     fft   c2q   fft_ready    clk         3.779     3.834    3.778  -0.056 ok
   slow     fft   setup fft_data[63] clk         2.155    -0.671   -0.618  +0.053 ok
   slow     mac   c2q   mac_data[7]  clk         3.038     4.111    4.054  -0.057 ok
   slow     mac   setup mac_ready    clk         1.285    -0.291   -0.239  +0.052 ok
   slow     ring  c2q   ring_out[7]  ring_clk   19.982     1.192    1.156  -0.036 ok
   slow     ring  setup ring_in[0]   ring_clk   18.636     1.612    1.651  +0.038 ok
   slow     scan  c2q   scan_out[0]  clk         1.988     5.112    5.043  -0.069 ok
   slow     scan  setup scan_in[0]   clk         1.949    -0.678   -0.679  -0.002 ok
   typical  fft   c2q   fft_ready    clk         4.197     2.388    2.374  -0.014 ok
   typical  fft   setup fft_data[63] clk         3.183    -0.493   -0.479  +0.014 ok
   typical  mac   c2q   mac_data[7]  clk         3.527     2.597    2.583  -0.014 ok
   typical  mac   setup mac_ready    clk         2.457    -0.243   -0.228  +0.015 ok
   typical  ring  c2q   ring_out[7]  ring_clk   20.292     0.748    0.729  -0.018 ok
   typical  ring  setup ring_in[0]   ring_clk   19.474     0.976    0.997  +0.021 ok
   typical  scan  c2q   scan_out[0]  clk         2.811     3.280    3.250  -0.030 ok
   typical  scan  setup scan_in[0]   clk         3.032    -0.482   -0.491  -0.009 ok
   fast     fft   c2q   fft_ready    clk         4.421     1.597    1.605  +0.008 ok
   fast     fft   setup fft_data[63] clk         3.755    -0.400   -0.407  -0.007 ok
   fast     mac   c2q   mac_data[7]  clk         3.788     1.771    1.778  +0.007 ok
   fast     mac   setup mac_ready    clk         3.150    -0.261   -0.266  -0.005 ok
   fast     ring  c2q   ring_out[7]  ring_clk   20.469     0.497    0.488  -0.008 ok
   fast     ring  setup ring_in[0]   ring_clk   19.939     0.623    0.635  +0.011 ok
   fast     scan  c2q   scan_out[0]  clk         3.311     2.225    2.215  -0.010 ok
   fast     scan  setup scan_in[0]   clk         3.617    -0.359   -0.371  -0.013 ok

   Tolerance 0.080 ns
   PASS 24 arcs compared, 0 failures

The slack column is the sign-off's, and the two columns after it are in ns
from an ideal clock pin without derate. The largest difference is 0.069 ns,
at the slow corner, where the transitions differ most.

Causes and fixes
~~~~~~~~~~~~~~~~

The first sessions read the parasitics with about 2,000 warnings of missing
instances and nets, such as ``clkbuf_leaf_410_u_demapper/gated_clk:X not
found``. The tree builder escapes the slashes in the names that it makes
under a kept module, and the extraction keeps that form, which a SPEF
reader with the ``|`` divider cannot match. Every session now renames the
4,478 escaped instances and nets to plain slashes first, as the sign-off's
own export of the layout does, and stops when a loaded driver has no
parasitics. The 599 drivers left bare have no load (the tree's dummy loads,
44 unread SRAM outputs and the unread ``fft_data`` bits). With the net
``accept_enable`` cut out of a copy of the slow SPEF, the SDC session stopped
with ``1 loaded drivers without parasitics (u_sequencer/_346_/Y)`` and exit
status 1.

A first slow session read the cell files of the kit under ``$PDK_ROOT``
(revision 0.1.4), where the sign-off and the flow read the flow's copy
(revision 0.1.3). The two differ in the delay tables of a few cells
(``a21oi``, ``a22oi``, ``nor4``, ``o21ai``, ``nand4``) and in the setup of the
scan flops, by up to 4 ps a table entry. On the same database, SPEF and SDC,
a session with the kit's files read ``mac_ready`` to
``u_output/mac_data[15]`` at 1.114 ns of slack, where ``signoff-3`` reads
1.285 ns, and ``fft_data[63]`` at 2.075 against 2.155 ns. The views now read
the cell files named by ``HANDOFF_CELLS``, the flow's by default.

``write_timing_model`` kept the constraints' 10 fF load on each output in the
path's arrival and then added the table's load on top of it. The Liberty
sessions now leave out the loads along with the drivers.

The model carries no derate. In a session without the drivers, the path
from a falling ``mac_ready`` into ``u_output/mac_data[15]`` gives a setup
arc of +0.146 ns with the derates and -0.101 ns without them, and the slow
view written with the same files held -0.101 ns (all with the kit's 0.1.4
files). The check maps the
sign-off's figures to nominal terms, and the integration guide tells the
chip to apply its own derates.

The first mapping read the clock-to-output tables at the sign-off's load
alone and kept the input's driver in the setup figure. The scan ports, whose
wires inside the block are long, then missed:

.. list-table::
   :header-rows: 1

   * - Arc at slow (difference, ns)
     - First mapping
     - Final mapping
     - Slow view with one arc edited
   * - ``scan_out[0]`` clock-to-output
     - -0.399 (MISMATCH)
     - -0.069
     - -0.069
   * - ``scan_in[0]`` setup
     - -0.146 (MISMATCH)
     - -0.002
     - -0.002
   * - ``mac_data[7]`` clock-to-output
     - -0.062
     - -0.057
     - +0.141 (MISMATCH)

The check is seen to fail on bad inputs. With 0.2 ns added to the
``cell_rise`` values of ``mac_data[7]`` in a copy of the slow view in
``/tmp``, it printed::

   slow     mac   c2q   mac_data[7]  clk         3.038     4.111    4.252  +0.141 MISMATCH
   FAIL slow mac clock-to-output mac_data[7]: view 4.252 ns, sign-off 4.111 ns
   FAIL 24 arcs compared, 1 failures

With the typical view copied in place of the fast one, six of the eight
fast arcs missed (``fft_ready`` 2.374 against 1.597 ns). With every setup arc
of the fast view renamed to ``setup_falling``, it printed four lines such as
``FAIL fast mac setup mac_ready: no setup_rising arc from clk at
mac_ready``, and with a sign-off folder that does not exist, one line for
each corner's ``effective.sdc``. Each of these runs exited with status 1.

Not checked
~~~~~~~~~~~

The check reads setup arcs and the late clock-to-output only. Hold arcs, the
early clock-to-output, the ``shift`` mode and the clock pins' tree paths are
not compared. The abstract and the netlist are not compared with the GDS,
and the netlist of ``closed2`` keeps the closing ECO's port naming fault at
``scan_in[2]`` to ``scan_in[4]`` (``signoff/pending``).

handoff-5, the released design as the one-piece run rebuilt it
---------------------------------------------------------------

``make -j4 handoff`` and ``make handoff-check
HANDOFF_SIGNOFF=build/signoff/tdec_eco`` at the release commit f36845d, on
``kit2`` as ``make signoff`` rebuilt it (``rebuild-3``), against the timing
of the kit line's sign-off in that run; 22:21:45 to 22:26:52 on 26 December
2026 (5 minutes with four jobs). The check printed ``PASS 24 arcs compared,
0 failures`` within 0.080 ns. Every view equals ``handoff-4``'s by its
SHA-256 (GDS, abstract LEF, netlist, the three Liberty views and both SDC
files) but the three SPEF files, which differ only in their ``*DATE``
line.

handoff-6, the demapper fix ECO
-------------------------------

``make handoff HANDOFF_VARIANT=kit3`` (one job) at commit bbaca51 on
``kit3`` from ``fix-eco-3``, 01:21 to 01:45 on 27 December 2026 beside the
sign-off of ``kit3``, then ``make handoff-check HANDOFF_VARIANT=kit3``
against that sign-off's timing (``build/signoff/tdec_fix``) once its slack
check had ended. The check printed ``PASS 24 arcs compared, 0 failures``,
the largest difference 0.069 ns against the tolerance of 0.080 ns.

Against the views of ``kit2`` (``handoff-5``), the abstract LEF is equal by
its SHA-256, so the pins, obstructions and outline are unchanged. The three
Liberty views differ by at most 3.3 ps in any table value (563 tables a
corner), and their area field by 2.5 um2. The two SDC files
name another register's clock pin as the ``-reference_pin`` of the port
delays (``u_reestimator/u_stream/next_duo[13]`` in place of
``next_duo[4]``), with the same delays. The netlist holds the three cells.

handoff-7, the mended RTL's kit2
--------------------------------

``handoff-7`` wrote the views of ``kit2`` of the mended RTL's line (``kit2-2``)
with ``make -j2`` beside its sign-off ``signoff-eco-6``, in 4 min 21 s, then
copied both sign-off reports and both touched lists with ``make handoff``,
and ran ``make handoff-check`` against ``signoff-eco-6``. The three SPEF
views equal the sign-off's extraction but for the date, and the two SDC
views its effective constraints but for the unit of the loads.

.. code-block:: text

   Read build/tdec/handoff/kit2/tdec_touched.csv: 25295 barred_swapped, 2190 barred_removed, 4380 barred_replacement, 504 added, 0 removed, 5 resized, 0 moved, 0 pins_swapped, 200 reconnected
   Read build/tdec/handoff/kit2/tdec_touched_closing2.csv: 0 barred_swapped, 0 barred_removed, 0 barred_replacement, 306 added, 2 removed, 12 resized, 0 moved, 0 pins_swapped, 341 reconnected
   Read build/tdec/handoff/kit2/tdec_signoff.json: sign-off of tdec_eco, SIGNOFF OPEN, on build/tdec/results/ihp-sg13g2/tdec/kit2/6_final.odb as it is
   Read build/tdec/handoff/kit2/tdec_signoff_closing2.json: sign-off of tdec, SIGNOFF OPEN, on build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.odb as it is
   slow     mac   setup mac_ready    clk         1.596    -0.272   -0.201  +0.071 ok
   slow     fft   c2q   fft_ready    clk         3.184     4.117    4.047  -0.070 ok
   PASS 24 arcs compared, 0 failures

Every arc agreed within the check's 0.08 ns. The largest differences, 0.071
and 0.070 ns, are the slow corner's, where the views' ideal transitions
differ most from the sign-off's driven ports.
