Antenna diodes at the SRAM macros
=================================

The SRAM macros' LEF abstracts carry none of their own metal or gates, so
``check_antennas`` cannot see the antenna ratio of a net that crosses a
macro's edge, and the kit's antenna deck counts a net's driver or diode for
every metal layer once any layer joins it. Both are the sign-off's own
antenna checks, and both passed the layouts of the mended RTL up to
``signoff-10`` and ``signoff-eco-6``. A net into a macro input that climbs to
Metal4 before it reaches its driver charges the gates inside the macro with
every layer made before that, and the macro's own wire adds to it.

The flow therefore puts an ``sg13g2_antennanp`` beside each macro input and
beside each gate that a macro output drives (``flow/scripts/macro_diodes.tcl``):
before global routing, again after global routing's repairs, and in every
ECO stage for the gates that its edits add. ``make antenna-check`` runs a
strict copy of the kit's deck on the final GDS, the macros' cells included,
which counts a diffusion only from the layer that joins it (verification
guide, Antennas with the macros' metal). The own row ``antenna-strict`` of
the pending list records that the sign-off cannot judge this.

All runs below are on this machine, which took 1.6 to 1.7 times the earlier
machine's time for the same stages (synthesis 179 s against 107 s).

Synthesis to clock tree
-----------------------

``cts-7`` (``make cts`` at 2611593, 7 threads to placement and 8 for the
tree) ran synthesis (179 s), floorplan (190 s), placement (1,516 s) and the
clock tree (661 s). Each stage's outputs have the SHA-256 that
``runs/stage_digests.sha256`` records for the signed-off line of the mended
RTL, so the stages before routing are that line's.

Routing with the diodes
-----------------------

``route-4`` (``make eco-closing2`` at ab89bf2, routing and final stage with
12 threads) put 3,148 diodes before global routing, one for each of the
3,148 pins across the macros' edges, with the largest legalization move
23.5 um. Global routing ended with no overflow on any layer (10.50 m of
wire, 156,622 nets, Metal2 61.5% and Metal3 52.2% used); its repair inserted
75 buffers, 15 more and 65 hold buffers, and ended at -0.216 ns and -40.0 ns
of setup (``route-3``: -0.21 ns and -11.96 ns); the pass after it added 48
diodes for the gates that the repairs put on macro nets. The antenna repair
after global routing took 146 violations to 0 (97 and 2 diodes, 92
jumpers). Detailed routing took 35,535 violations to 0 in four passes
(9,861, 8,785, 146, 0), and its two antenna rounds added 20 and 1 diodes.
Routing took 4,534 s and the final stage 724 s. The flow's final report
reads +0.42 ns of setup, 0 setup violations, 128 hold violations, 32
capacitance, 26 fanout and 1 slew item (``route-3``: +0.30 ns, 144 hold
violations), which the closing ECO repairs on the sign-off's extraction.

``runs/diodes_closing2.png`` shows the first 240 um of LLR bank 0's pin
edge in ``closing2-5`` (``python3 flow/scripts/diode_picture.py
build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.odb u_llr0/u_macro
runs/diodes_closing2.png``): the macro grey, its signal pins blue along its
south edge, the flow's diodes red in the first row past the 20 um halo,
102 of them in the window, and a few more beside the gates that the
macro's outputs drive.

``antenna-1``, ``make antenna-check FINAL_VARIANT=main`` on the flow's
final GDS (4 threads, 45 minutes, 6.2 GB at most):

.. code-block:: text

   ANTENNA PASS: no gate of build/tdec/results/ihp-sg13g2/tdec/main/6_final.gds is over a limit

The GDS read held 414 cells, the SRAMs' bit cells among them, and the
deck ran to its last rule (Ant.i) with an empty report.

Closing ECO
-----------

Both passes ran as before, with ``eco::place_new`` now adding the diodes
that their edits left missing (10 threads each, inside the same ``make
eco-closing2``).

.. list-table::
   :header-rows: 1

   * - Pass
     - Start, on the sign-off's extraction
     - Repairs
     - Macro diodes added
     - Touched
     - ECO reading after repair
     - Routing
     - Time
   * - ``closing-5``
     - setup -0.20 ns, hold -0.10 ns (of ``route-4``)
     - 11 resized, 46 buffers by ``repair_design``, 57 more on what it
       left, 3 resized for setup, 206 hold buffers
     - 66 of 3,164 pins
     - 391 cells, 669 nets
     - +0.11 ns, +0.04 ns
     - 0 violations; antenna rounds of 13 and 1 nets (21 and 1 diodes)
     - 3,594 s
   * - ``closing2-5``
     - setup -0.255 ns, hold +0.036 ns (of ``closing-5``)
     - 23 buffers by ``repair_design``, 13 more on what it left, 2 resized
       for setup, 5 hold buffers
     - 33 of 3,155 pins
     - 76 cells, 87 nets
     - +0.111 ns, +0.040 ns
     - 0 violations; one antenna round of 2 nets (3 diodes)
     - 2,319 s

The ECO readings are estimates on the rerouted nets; the sign-off's
extraction of ``closing2`` is in the next section.

Checks of closing2-5
--------------------

Three runs judged ``closing2-5`` side by side on the tree of 5ada03d: the
strict antenna check (3 threads), the sign-off's DRC alone (``signoff run
signoff/tdec.toml --only drc -j 8 --out build/signoff/tdec_drc``,
``signoff-drc-1``) and every other group of the sign-off but the RTL-level
bench, coverage and mutants, which judge the same RTL and bench as
``signoff-10`` (``--only`` with the remaining 27 groups, ``-j 4``, ``--out
build/signoff/tdec_rest``, ``signoff-rest-1``).

``antenna-2`` (2,430 s):

.. code-block:: text

   ANTENNA PASS: no gate of build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.gds is over a limit

``signoff-rest-1`` ended SIGNOFF FAIL after 31 minutes, with 22 checks
passed, size open on its pending row, and two failures:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 573 s
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_llr0/u_macro/A_DOUT[1] 77.97 fF (at most 64), u_ext1/u_macro/A_DOUT[24] 74.22 fF (at most 64)
           note: antenna diodes count as capacitance, and not as fanout

and ``goals``, whose item ``bench_block_cycles`` needs the bench run that
this part left out (the outline's two items passed). The four pins over
64 fF at slow are ``u_llr0`` A_DOUT[1] (77.97 fF), ``u_ext1`` A_DOUT[24]
(74.22), A_DOUT[14] (72.25) and A_DOUT[13] (68.61); three of them are over
at typical as well. Each net runs 250 to 310 um from the SRAM pin to a
cluster of loads within 25 um of each other: on A_DOUT[1] the flop, a buffer of
``eco::fix_electrical`` (``sg13g2_buf_4``) and two diodes; on the three
``u_ext1`` nets a buffer of ``eco::fix_electrical`` and one diode. The
procedure splits a driver's loads by distance and puts the far half behind
a buffer at their centre; with the diodes a gate and its diode were two
loads side by side, so the buffer took one of them and sat beside it, and
the SRAM still drove the whole wire. Buffers of the first pass that drive
a diode alone stand in ``closing2-5`` too. 8cc08e9 leaves the diodes out of the split and moves
each onto the buffer's net with the load nearest to it. The changed
procedure, run on ``closing2-5`` with the sign-off's extraction of
``signoff-rest-1`` read as the closing ECO's second pass reads it (slow
wires 5% heavier; no routing), found six pins over at slow and left none
by the timer's estimate (``electrical-fix-1``). The closing ECO has not run again with it.

Every other figure of ``signoff-rest-1``: setup +0.148 ns (``func``) and
+15.251 ns (``shift``) at slow; hold +0.035 ns at fast in both modes;
recovery +3.669 ns and removal +0.632 ns at slow, removal +0.225 ns at
fast; the scan hop of chain 7 +15.251 ns setup at slow and +21.189 ns hold
at fast; IR 0.053% on VDD (0.641 mV) and 0.059% on VSS (0.711 mV); 135.48
mW; lvs 13 of 13, routing 6 of 6 (0 opens, shorts and rule violations),
antenna 1 of 1, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 (34 of 47,355
compare points on random cycles), crossings 7 of 7, structure 7 of 7,
macros 19 of 19, grid 7 of 7.

``signoff-drc-1``, the sign-off's DRC alone on ``closing2-5`` with 8
jobs, ended SIGNOFF PARTIAL with drc passed, 3 of 3 items, after 7,118 s
(its notes: the SRAMs are the kit's black boxes, density was not checked).

The own checks on ``closing2-5``, after it: ``make scan-shift``, 8 of 8
chains; ``make targets-check SIGNOFF_RC=build/signoff/tdec_rest/parasitics``,
open on its rows only (starting utilization 53.29%; at slow ``u_carrier1``
0.754 ns and ``u_ext1`` A 0.776 ns under the 0.8 ns lead, the other ten
clock pins 0.806 to 0.922 ns; at fast every pin 0.306 to 0.404 ns; the
same 2 hold buffers on LLR bank 1's inputs; zone C at most 61.2%; port
register skew 0.163, 0.034 and 0.023 ns at slow); ``make
closing-touched``, 369 touched cells (0.24% of 156,770), 717 rows. The
synthesized netlist is the one that ``signoff-10``'s four-state run
judged, so that run was not repeated.

The closing ECO's first pass with the mend
------------------------------------------

``closing-6`` (``make eco-closing`` at 3b6f558, 10 threads, 3,221 s, beside
``signoff-drc-1``) ran the first pass again with the changed
``eco::fix_electrical``. It started from the same -0.20 ns and -0.10 ns,
put 46 buffers by ``repair_design``, 57 more on what that left and 206
hold buffers, read +0.11 ns and +0.04 ns after repair, added 64 diodes for
new gates, touched 389 cells and 669 nets, and routed to 0 violations with
antenna rounds of 13 and 2 nets (21 and 2 diodes). Of its 56 buffers named
``eco_cap``, none drives only diodes; in ``closing2-5``, 17 of 69 did. The
second pass and the checks have not run on it.

