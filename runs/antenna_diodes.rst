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

``antenna-1``, ``make antenna-check FINAL_VARIANT=main`` on the flow's
final GDS (4 threads, 45 minutes, 6.2 GB at most):

.. code-block:: text

   ANTENNA PASS: no gate of build/tdec/results/ihp-sg13g2/tdec/main/6_final.gds is over a limit

The GDS read held 414 cells, the SRAMs' bit cells among them, and the
deck ran to its last rule (Ant.i) with an empty report.
