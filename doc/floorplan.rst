Floorplan, power grid and clocks
================================

The ``tdec`` block is a shallow strip between the FFT block on its south edge
and the MAC on its north edge. Ten SRAM macros stand in two rows along the long
edges with their pin edges facing a central band of logic, and the data flows
from west to east through that band: front end, pin gap, banks, cores. The
flow scripts in ``flow/scripts`` find every macro, pin and clock net by query,
so the same scripts serve any synthesis of the RTL that keeps the instance
names below.

Outline
-------

The outline is 4:1 with the long edges horizontal. Its area comes from a
starting utilization of 52%, counted as the synthesized standard cells with
their scan flops plus the macros, over the core. The figures come from the
first synthesis of the full design (``CORES`` = 2), after the ABC buffers are
removed and the flops are replaced by scan flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells with scan (132,843 cells, 14,001 scan flops)
     - 1,944,055 um2
   * - Macros (2 x 512x64, 2 x 512x32, 2 x two-port 512x32, 4 x 64x64)
     - 962,901 um2
   * - Core at 52%
     - 5.59 mm2
   * - Core, 313 rows of 3.78 um by 9,860 sites of 0.48 um
     - 4,732.80 x 1,183.14 um
   * - Die, with a margin of 7.68 um across and 7.56 um up
     - 4,748.16 x 1,198.26 um
   * - Starting utilization as built
     - 51.9%

The cell area is three times the early estimate of 0.65 mm2, so the outline is
wider than first planned. If a later synthesis moves the cell area by more than
2%, recompute the core as (cells with scan + macros) / 0.52 at a ratio of 4:1,
round the height to whole rows and the width to whole sites, and set
``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``. The floorplan check fails
when the starting utilization leaves 51% to 53%.

Zones and macros
----------------

The zones follow the data flow from west to east. ``flow/scripts/macro_place.tcl``
lays them out from the east edge: zone C takes its set width
(``TDEC_CORE_ZONE``, 1,300 um), the banks and the pin gap follow, and zone A
takes the rest. Zone A is the widest, because its band holds the demapper and
the re-estimator, which are about half of the logic.

.. list-table::
   :header-rows: 1

   * - Zone (west to east)
     - North row (R0)
     - South row (MX)
     - Band
   * - A, front end
     - carrier store 0 at its east end
     - carrier store 1 at its east end
     - ring node, demapper, re-estimator
   * - Pin gap
     - LLR bank 0, then the MAC pins
     - FFT pins, then LLR bank 1
     - ingest and output registers
   * - B, banks
     - extrinsic bank 0
     - extrinsic bank 1
     - crossbar, interleaver, output unit
   * - C, cores (1,300 um)
     - metric RAM 0a
     - metric RAM 1a
     - core 0 north of the spine, core 1 south

Every macro pin lies on one edge in Metal2. North-row macros are placed R0 and
south-row macros MX, so every pin edge faces the band. In zone C the metric
RAMs 0b (MX) and 1b (R0) stand back to back on the centre line, one row apart,
so each core lies between its own two metric RAMs with all four pin edges
facing it. The metric RAMs are flush with the east edge, and each core extends
west of them through the open part of zone C.

The macros are placed on the row and site grid and fixed (FIRM), so the stock
macro placer leaves them alone.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Size (um)
   * - Carrier store 0, 1
     - ``u_carrier0/u_macro``, ``u_carrier1/u_macro``
     - 784.48 x 191.34
   * - LLR bank 0, 1
     - ``u_llr0/u_macro``, ``u_llr1/u_macro``
     - 416.64 x 191.34
   * - Extrinsic bank 0, 1
     - ``u_ext0/u_macro``, ``u_ext1/u_macro``
     - 685.49 x 219.77
   * - Metric RAMs
     - ``u_core0/u_metric_a/u_macro`` and so on
     - 784.48 x 64.36

Keep-outs
~~~~~~~~~

Every macro has a halo of 20 um (``MACRO_PLACE_HALO``), in which the rows are
cut, so no standard cell stands there. Adjacent macros in a row are 40 um apart.
Soft placement blockages of 40 um depth cover the mouths of the two narrow
channels, between carrier store 0 and LLR bank 0 and between LLR bank 1 and
extrinsic bank 1, so global placement leaves room there for the wires that
leave the channel. Raise the halo if global routing shows overflow along the
macro edges.

Pins
----

``flow/scripts/pin_place.tcl`` places every pin in bit order and fixes it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Pitch
     - Position
   * - ``fft_valid``, ``fft_ready``, ``fft_data``
     - south
     - Metal2
     - 2.4 um
     - centred in the pin gap between carrier store 1 and LLR bank 1
   * - ``mac_valid``, ``mac_ready``, ``mac_last``, ``mac_data``, ``mac_status``
     - north
     - Metal2
     - 2.4 um
     - centred in the pin gap between LLR bank 0 and extrinsic bank 0
   * - ``scan_out``, ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``,
       ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_out_start``,
       ``ring_out``, ``ring_in_start``, ``ring_in``
     - west
     - Metal3
     - 2.52 um
     - centred on the die's mid-height, south to north in this order

The pin gap is 200 um wide (``TDEC_PIN_GAP``), which leaves room beside the 66
FFT pins for the wires into the band.

Power grid
----------

``flow/scripts/pdn.tcl`` builds the grid. Signals route on Metal2 to Metal5, and
nothing of the block is drawn on TopMetal2, which belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - row
     - cell rails, joined to TopMetal1 by via stacks
   * - Metal5
     - horizontal
     - 1.6 um
     - 16 um, VDD and VSS 8 um apart
     - straps over each macro, across its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0 um
     - 75.6 um, VDD and VSS 8 um apart
     - block supply pins, fed where the chip's TopMetal2 straps cross them

The stock grid never reaches an SRAM, whose supply pins run upright on Metal4.
The memory grid crosses them with Metal5 straps, and ``VDD!`` and
``VDDARRAY!`` both join VDD. ``VDD!`` covers only the lowest 39 to 47 um of a
macro and ``VDDARRAY!`` the rest, so the 16 um pitch puts a VDD strap across
each in either orientation. The flow fails when ``check_power_grid`` finds an
unconnected shape on VDD or VSS.

Clocks
------

Both clocks enter at mid-height on the west edge. ``clk`` feeds the decoding
logic and ``ring_clk`` the ring node alone. The tree builder runs from the
west pins along the band, with at most 8 sinks per leaf (``CTS_CLUSTER_SIZE``),
because the kit's fanout limit of 8 binds the clock nets too, and buffers every
200 um on the way (``CTS_BUF_DISTANCE``). A repeater every 100 um gave an
insertion delay of about 4 ns at the slow corner, most of it in single-fanout
repeaters. Each SISO core, the demapper and the
re-estimator have their own clock gate, and the tree builder balances each
gated branch below it.

The SRAM clock pins run ahead of the registers around them, 0.8 to 1.0 ns at
the slow corner and at least 0.3 ns at the fast corner. The lead is the mean
clock arrival at the flops within four logic levels of the SRAM's pins less the
arrival at its clock pin, both late at the slow corner or both early at the fast
corner. That early clock meets
the SRAM input hold times without hold buffers, and gives the read paths more
margin. ``flow/scripts/cts_pre.tcl`` takes the SRAM clock pins off their nets
before the tree is built. ``flow/scripts/memory_clock.tcl`` then follows the
clock path of the flop nearest each SRAM clock pin among those that read it
(or else feed it) back towards the clock pin, hangs the SRAM clock pin through a
buffer on the tree net that arrives about 0.9 ns ahead, and moves the tap one
level up or down where the measured lead misses at either corner. Each level is
tried once, and a tap that still misses returns to the level that missed least. Where that
net lies above the SRAM's clock gate, the tap is a copy of the gate with the
same enables. The clock-tree stage prints the lead of every SRAM clock pin
against its registers at both corners, and the number of hold buffers on SRAM
input nets.

After the tree, ``flow/scripts/cts_post.tcl`` reads the constraints again with
``clock_tree_built`` set, so the port budgets count from the mean clock arrival
at the registers, and then repairs setup and hold at both corners.

Scan
----

``flow/scripts/scan_replace.tcl`` replaces every flop by its scan twin before
the grid is built, with the shift enable on ``scan_en``.
``flow/scripts/scan_stitch.tcl`` stitches the flops by location after global
placement into eight chains that differ by at most one flop. Each chain is a
slice of the die from west to east, ordered in bands that run east and west in
turn, so it starts and ends near the west edge. Chain 7 is the westmost slice
and ends on the ring node's flops behind a lockup latch (``sg13g2_dllrq_1``,
clocked by the last ``clk`` flop's clock, reset tied off), so
``scan_out[7]`` is timed against ``ring_clk``. No chain ends on the first
stage of a synchronizer.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - the synthesized netlist, also copied to ``build/tdec/synth.v``
   * - ``make floorplan``
     - macros, pins, scan flops and grid
   * - ``make place``
     - the placed database, also copied to ``build/tdec/placed.odb``, after
       the placement checks
   * - ``make cts``
     - the clock tree with the memory taps, and the first timing repair
   * - ``make route``
     - global and detailed routing
   * - ``make final``
     - the final database, netlist, SPEF and GDS
   * - ``make eco-closing``
     - the closing ECO on the final database, as the variant ``closing``

The stage results stay under ``build/tdec/results/ihp-sg13g2/tdec/main``. Each
stage runs again only when the content of its settings file in
``flow/stages``, its scripts or the stage before it has changed
(``flow/scripts/stamped.sh``), or its thread count has. Its wall time is
added to ``build/tdec/stamps/times.log`` and the SHA-256 of its outputs is
written to ``build/tdec/stamps/``. Dates play no part, so a fresh checkout of
the same commit redoes nothing that a build folder already holds. Each stage
runs with the thread count that made the signed-off databases (7 threads for
synthesis to placement, 8 from the clock tree to the closing ECO, 6 for the
kit update's ECO, set in ``flow/flow.mk``), because placement and routing can
give another result with another count. ``make rebuild-compare`` compares
every stage's outputs with the digests of the signed-off line in
``runs/stage_digests.sha256``. The placement stage fails when the constraints name an
object that does not exist, when ``check_setup`` reports an unconstrained
endpoint or an unclocked register, when a cell or macro is illegal, or when a
supply pin or shape is unconnected. ``tests/floorplan_check.py`` then holds the
placed design to the outline, keep-outs, pin sides, macro orientations, the
local density of zone C (below 65% in every 100 um bin), the eight chains and
the routing layers.

Closure settings
----------------

The flow's own stages carry every fix that the earlier routed-database ECOs
made, so the closing ECO only finishes the last violations.

Wire RC. The platform's layer table reads 15 to 20% more capacitance than
the extraction on Metal2 to Metal4 and about half of it on Metal5, so global
routing read long nets 27% low against the nominal extraction of ``route-1``
(0.731 of the extracted capacitance on the 632 nets above 0.1 pF), and short
nets twice too high. A least-squares fit of the nominal extraction of
``route-1`` against each net's routed length per layer (154,665 nets) gives
0.140, 0.159, 0.142 and 0.156 fF/um on Metal2 to Metal5.
``flow/scripts/layer_rc.tcl`` sets these per corner, times 1.12 at the slow
corner and 0.88 at the fast corner, which is how the sign-off scales the same
extraction. Resistance keeps the platform's values, since the sign-off does
not scale it.

Zone C density. Zone C's densest 100 um bin was 62.9% placed and 74.1% after
the tree, hold buffers, repair and both ECOs (factor 1.18). A partial
placement blockage over zone C (``flow/scripts/zone_density.tcl``) lets global
placement fill it to 84% of the free area that the rest of the core gets, and
is removed before detailed placement. In ``place-5`` this put the densest bin
at 56.1% after global placement, against 62.6% without it, which is less
than the 84% asked for: global placement lets the densest bins overshoot.

Reset trees and ports. The buffers that repair puts on the ``rst_n`` and
``ring_rst_n`` trees are upsized to ``sg13g2_buf_4`` before detailed placement
(2,244 in ``place-5``), since the shift mode bounds both resets at 8 ns from
the port and a tree of the smallest buffers missed that by 0.52 ns. Scan ports
that meet logic directly get a buffer at the port at the same point (11 in
``place-5``), because the scan chains are stitched after the flow's own port
buffering.

Clock tree. After the memory taps, every clock net with more than 8 loads is
split over buffers of at most 8 loads (``flow/scripts/clock_fanout.tcl``), so
the ring clock's root (16 loads) meets the Liberty fanout limit. The memory
taps aim at a lead of 0.9 ns at slow, and also keep the earliest flop that
feeds a memory input at least 0.25 ns behind the memory clock at fast: the
inputs' 0.30 ns hold time plus 0.05 ns of uncertainty and the 0.02 ns margin,
against a 0.12 ns clock-to-output. The closing ECO moves any tap whose routed
lead, timed with the sign-off's extraction, lies outside its window
(``flow/scripts/memory_retap.tcl``).

Setup margin. The tree and global-route stages repair setup to 0.1 ns, for
the residual error of the calibrated estimate. The kit update is left to its
own ECO. Timed with 12% more wire capacitance, the closing ECO's database of
the earlier line missed setup by 0.163 ns at 26 endpoints, and about 60 more
endpoints had their worst path through an AND-OR cell that the update bars,
which comes to a few hundred repaired cells against an allowance of about
6,000 (runs/kit_update.rst). A base margin of 0.5 ns, which would cover both,
was not carried, because repair at that margin costs area in every path of
the design for a change that touches few of them.
