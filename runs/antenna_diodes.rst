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
edge in ``closing2-6`` (``closing2-5`` up to 376af74; ``python3 flow/scripts/diode_picture.py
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
by the timer's estimate (``electrical-fix-1``). Both closing passes ran again with it
(``closing-6``, ``closing2-6``, below).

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
``eco_cap``, none drives only diodes; in ``closing2-5``, 17 of 69 did.

The closing ECO's second pass with the mend
-------------------------------------------

``closing2-6`` (``make eco-kit2`` at 376af74, which ran the second pass
first, 10 threads, 2,446 s) started on the sign-off's extraction of
``closing-6`` at -0.239 ns of setup and +0.036 ns of hold. ``repair_design``
put 11 buffers on 42 nets and ``eco::fix_electrical`` 2 more on what it
left, two gates were sized up and one swapped its pins for setup, and 4
hold buffers went in; the ECO read +0.111 ns and +0.040 ns after repair.
It added 19 diodes for new gates (of 3,148 pins across the macros'
edges), touched 38 cells and 39 nets, and routed to 0 violations (211, 87,
81, 2, 2, 0), with one antenna round of 1 net and 1 diode. Of its 57
buffers named ``eco_cap``, none drives only diodes (a query of the routed
database in OpenROAD, which the repository does not hold).

Sign-off of closing2-6
----------------------

``signoff-11`` (``make signoff-base`` at 376af74: ``signoff run
signoff/tdec.toml -j 8 --record`` and the own checks, beside the kit
ECO's first pass) ended SIGNOFF OPEN, 27 checks passed, open on mutants
and size only, after 1 h 46 min (DRC 6,376 s):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 447 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  drc          3 of 3 items passed, 6376 s
   SIGNOFF OPEN tdec (not signed off): 27 passed; open: mutants, size; not applicable: frozen, rebuilt, levels, faults, record

The largest SRAM output load is now ``u_carrier0`` A_DOUT[50] at 61.82 fF
(at most 64) at slow. Setup +0.165 ns (``func``) and +15.251 ns
(``shift``) at slow; hold +0.035 ns at fast in both modes; recovery
+3.671 ns and removal +0.632 ns at slow, removal +0.225 ns at fast; the
scan hop of chain 7 +15.251 ns setup at slow and +21.189 ns hold at fast;
IR 0.053% on VDD (0.641 mV) and 0.059% on VSS (0.711 mV); 135.47 mW at
typical; lvs 13 of 13, routing 6 of 6, antenna 1 of 1, gatesim 24 of 24,
equiv 6 of 6, rtl 7 of 7 (34 of 47,355 compare points on 20,000 random
cycles), bench 16 of 16 (10,628 cycles for the workload), coverage 7 of 7
(99.83% of lines, 98.87% of branches). Mutants caught 24 of 30 (80%),
one fewer than the 25 of its pending row: mutant 15 (a register of the
forward normalization left without reset), which the sign-off proved
equivalent in its earlier runs on the same RTL and bench, survived in
this one; the pending row covers the item, so it stays open.

The own checks that ``make signoff-base`` ran after it: ``make
scan-shift``, 8 of 8 chains; ``make four-state``, no unknown sample at
4,589 ``clk`` and 956 ``ring_clk`` edges; ``make targets-check``, open on
its rows only (starting utilization 53.29%; at slow ``u_carrier1`` 0.754
ns and ``u_ext1`` A 0.772 ns under the 0.8 ns lead, the other ten clock
pins 0.805 to 0.922 ns; at fast every pin 0.303 to 0.404 ns; the same 2
hold buffers on LLR bank 1's inputs; zone C at most 61.2%; port register
skew 0.162, 0.034 and 0.023 ns at slow); ``make proofs``, every run as
expected; ``make closing-touched``, 345 touched cells (0.22% of 156,770),
692 rows; ``make antenna-check`` (``antenna-3``), below.

``antenna-3``, the strict antenna check of ``closing2-6`` (4 threads,
2,026 s, 6.2 GB at most), with the deck run to its last rule (Ant.i):

.. code-block:: text

   ANTENNA PASS: no gate of build/tdec/results/ihp-sg13g2/tdec/closing2/6_final.gds is over a limit

``make signoff-base`` wrote its stamp after 9,185 s, the own checks
included.

Kit ECO with the diodes
-----------------------

``eco-kit-7`` (the kit ECO's first pass on ``closing2-6``, 6 threads,
5,596 s, beside ``signoff-11``) started at -0.263 ns and +0.037 ns on the
sign-off's extraction under the updated kit, swapped 25,357 barred cells
in place and split 2,190 (+0.203 ns, -0.083 ns after), put 56 buffers on
what ``repair_design`` left and 68 hold buffers (+0.198 ns, +0.040 ns),
added 30 diodes for new gates, and rerouted 48,688 nets to 0 violations
with antenna rounds of 48 and 4 nets (84 and 4 diodes); its routed
reading was +0.151 ns and +0.007 ns with 1 slew, 3 capacitance and 9
fanout items left for the second pass. ``make kit-check eco-check``:
PASS, 0 barred instances, 309 touched cells (0.20% of 157,096), 32,349
rows, macros, pins and outline unchanged.

``kit2-3`` (the kit ECO's second pass on ``eco-kit-7``, 6 threads, 5,514
s, its extraction after an 18-minute wait for ``signoff-11``'s lock)
started at -0.043 ns and +0.007 ns on the sign-off's extraction of
``kit``. ``repair_design`` put 45 buffers on 143 nets and
``eco::fix_electrical`` 42 more on what it left, and 59 hold buffers went
in (+0.057 ns, +0.040 ns after repair). It added 28 diodes for new gates,
touched 182 cells and 323 nets, and routed to 0 violations, with antenna
rounds of 14 and 1 nets (23 and 1 diodes). ``make kit-check eco-check``:
PASS, 0 barred instances, 463 touched cells (0.29% of 157,096), 32,579
rows, macros, pins and outline unchanged.

Its whole sign-off has not run. ``kit2-quick-1`` (``signoff run
signoff/tdec_eco.toml -D variant=kit2 --only parasitics,electrical,slack
-j 6 --out build/signoff/kit2_quick``, beside the strict check, 328 s)
passed its three groups, SIGNOFF PARTIAL as any ``--only`` run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  slack        36 of 36 items passed, 328 s

Setup +0.133 ns (``func``) and +15.073 ns (``shift``) at slow; hold
+0.041 ns at fast in both modes; recovery +3.552 ns and removal +0.643 ns
at slow, removal +0.229 ns at fast; the scan hop of chain 7 +15.073 ns
setup at slow and +21.248 ns hold at fast; the largest SRAM output load
63.25 fF (``u_core0`` metric B A_DOUT[23], at most 64) at slow.

Own checks on ``kit2-3`` with that extraction: ``make targets-check
FINAL_VARIANT=kit2 SIGNOFF_RC=build/signoff/kit2_quick/parasitics``, open
on its rows only (at slow ``u_carrier1`` 0.777 ns and ``u_ext1`` A 0.776 ns
under the 0.8 ns lead, the other ten clock pins 0.814 to 0.986 ns; at fast
every pin 0.302 to 0.415 ns; the same 2 hold buffers on LLR bank 1's
inputs; zone C at most 63.1%; port register skew 0.167, 0.041 and 0.024 ns
at slow); ``make scan-shift`` on its database, 8 of 8 chains.

``antenna-4``, ``make antenna-check FINAL_VARIANT=kit2`` on ``kit2-3`` (4
threads, 37 minutes, beside ``kit2-quick-1`` and the own checks), ran the
deck to its last rule and failed:

.. code-block:: text

   Ant.b_Metal4: ratio 201 (highest 201) at 220.25 273.12: u_reestimator/u_odd/m2_product_im\[2\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 - -
   Ant.b_Metal4: ratio 201 (highest 201) at 221.13 274.72: u_reestimator/u_odd/m2_product_im\[2\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 - -
   ANTENNA FAIL: 2 gates over a limit (8 items) in build/tdec/results/ihp-sg13g2/tdec/kit2/6_final.gds

The two gates lie under the scan-data pin (SCD) of the flop
``u_reestimator/u_odd/m2_product_im[2]``, at 200.61 times their area on the
cumulative metal ratio up to Metal4 (and so for Metal5, TopMetal1 and
TopMetal2, the eight items; Ant.b, at most 200). Its net,
``u_reestimator/u_odd/m2_magnitude_i[10]``, is no SRAM net: a flop's
output 208 um away (at y = 64 um against 273 um) drives it, with six loads
besides this pin. OpenROAD's ``check_antennas -net ... -verbose`` on the
same database reads a cumulative ratio of 6.97 for the pin at Metal4 and
finds no violation, so the ECO's antenna rounds, which run on that check,
could not see it; the flow's diodes go only to SRAM nets. The other gates
of ``kit2-3``, the SRAM pins among them, are under the limits.

Diodes where the strict check fails
-----------------------------------

The flow now runs the strict check after the ECO stage of each variant
that the sign-off judges, as a step of its own (``make
antenna-fix-closing2``, ``make antenna-fix-kit2``,
``flow/scripts/antenna_fix.sh``), and while it fails puts an
``sg13g2_antennanp`` beside each gate under its markers
(``flow/scripts/antenna_fix.tcl``): the input pin of the standard cell under
the marker, a diode at the cell's corner on that pin's net, legalized with
every other cell locked, the net stripped and routed again with the ECO's
own routing and antenna rounds, then the final report and GDS, for at most
two rounds. It starts from the ECO stage's outputs by their recorded
digests, so a run after a change to the step alone starts from the same
database.

``antenna-fix-1`` ran the OpenROAD part by hand on a copy of ``kit2-3``'s
database (variant ``kit2fix``, 6 threads, the markers of ``antenna-4``
given as points, before the message's marker count was mended to count
pairs): it found the SCD pin of ``u_reestimator/u_odd/m2_product_im[2]``,
added one diode on ``u_reestimator/u_odd/m2_magnitude_i[10]``, and the
macro-diode pass of ``eco::place_new`` added 2 more for macro-net pins that
``kit2-3`` left without a diode within reach; 3 cells and 3 nets touched,
largest legalization move 16.6 um, detailed routing 47, 35, 35, 4, 4, 0
violations, no antenna violation by OpenROAD's check, 19 minutes.
The final report and GDS of the copy followed (9 minutes), then the strict
check (6 threads, 41 minutes), run to its last rule:

.. code-block:: text

   ANTENNA PASS: no gate of build/tdec/results/ihp-sg13g2/tdec/kit2fix/6_final.gds is over a limit

The copy is outside the line: ``make antenna-fix-kit2`` has not run on
``kit2`` itself, and no sign-off has judged the copy.

``make antenna-fix-closing2`` on ``closing2-6`` kept its outputs aside, found
the strict check's stamp of ``antenna-3`` for the same GDS and database, and
ended after 0 rounds in 2 s.
