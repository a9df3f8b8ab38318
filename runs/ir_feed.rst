Static IR drop with the chip's feed
===================================

The 63 VDD and 63 VSS straps of ``kit2`` on TopMetal1 are the block's
supply pins, so the sign-off's ``ir`` check feeds each net along the whole
length of every strap. In the chip a strap is fed only where a TopMetal2
strap of the same net crosses it and lands on it with TopVia2. The runs
below repeat the check on ``kit2`` with feed points at those crossings,
first for the TopMetal2 grid that the chip is assumed to use and then for
the sparsest grid that still reaches every strap.

Assumed TopMetal2 straps
------------------------

The chip is assumed to run horizontal TopMetal2 straps across the block,
10 um wide, VDD and VSS alternating, at a pitch of 150 um per net (75 um
from a VDD strap to the next VSS strap). The kit's layout rules and
technology LEF set the width:

* TopMetal2 is at least 2.00 um wide with 2.00 um space (TM2.a, TM2.b), and
  lines wider than 5 um that run beside each other for more than 50 um
  should be 5.00 um apart (TM2.bR). Straps 75 um apart meet all three.
* A 10 um strap holds a row of five TopVia2 cuts (0.90 um, 1.06 um apart,
  0.50 um enclosure in TopMetal1 and TopMetal2 by TV2.a to TV2.d), and the
  4 um TopMetal1 strap holds two, so each crossing gets 10 cuts. At the
  LEF's 2.2 ohm per cut that is 0.22 ohm per crossing.
* TopMetal2 has 0.0145 ohm per square and 16 mA/um of average current in
  the LEF, so one 10 um strap of each net could carry the block's whole
  116 mA.

The pitch is twice the block's TopMetal1 pitch of 75.6 um per net, the usual
ratio between crossing top-level straps, and gives eight straps per net over
the 1,198 um height. The straps then cover 13% of TopMetal2 over the block,
and the chip's fill and wiring must bring it up to the 25% global minimum
(TM2.c).

Method
------

``make chip-feed`` reads the database, collects the vertical TopMetal1
shapes of VDD and VSS (pins and special wires), places the straps from the
offset (VDD at ``CHIP_FEED_OFFSET``, default a quarter pitch, VSS half a pitch
above) and writes a feed point at the centre of each crossing with a strap
of the same net (``flow/scripts/chip_feed.tcl``). A strap must lie wholly
inside the die. The target stops when the width leaves no room between the
nets, when no strap of a net crosses the block, or when the database is
missing, as seen with ``CHIP_FEED_PITCH=15``, with ``CHIP_FEED_PITCH=5000
CHIP_FEED_OFFSET=2000`` and with ``CHIP_FEED_DB=build/none.odb``.

Each run used a scratch configuration ``build/ir/eco_feed_P<pitch>.toml``,
which is ``signoff/tdec_eco.toml`` with the include list
``["signoff/tdec.limits.toml", "build/ir/feed_P<pitch>.toml"]``. The runs
were made from a build folder of their own, so the configuration's
``build/tdec`` and ``build/kit`` paths were pointed at the main build
folder, whose ``kit2`` database, GDS, netlist and updated kit are the ones
of ``signoff-eco-5``. The commands were::

   make chip-feed CHIP_FEED_PITCH=150 CHIP_FEED_WIDTH=10 CHIP_FEED=build/ir/feed_P150.toml
   /usr/bin/time -v signoff run build/ir/eco_feed_P150.toml --only ir -j 4 --out build/signoff/ir_P150

and the same with the pitch, offset and folder of each run. ``--only ir``
judges the ``ir`` check alone, but it runs what the check's power needs: the
workload simulation on the final netlist (``gatesim``, ``activity``), the
extraction (``parasitics``), the power session (``power``) and the layout
survey. Other long runs, a flow run among them, shared the machine during all
three runs. The peak memory below is the largest resident set of a
single process of the run, as ``/usr/bin/time -v`` reports it.

All runs were made on 2026-12-26 at commit a41d08a. The generator was
changed after the runs to join pieces of a TopMetal1 strap that share their
x extent, and it writes the same feed files for ``kit2`` as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Pitch per net, width, first VDD strap
     - Feed points per net
     - Wall time
     - Peak memory
   * - ``ir-feed-1`` (``build/signoff/ir_P150``)
     - 150 um, 10 um, y = 37.5 um
     - 504 (8 per strap)
     - 33 min 26 s (04:45 to 05:18)
     - 2.50 GB
   * - ``ir-feed-2`` (``build/signoff/ir_P2347``)
     - 2,347.16 um, 10 um, y = 12.34 um (VSS at y = 1,185.92 um)
     - 63 (1 per strap)
     - 26 min 13 s (05:19 to 05:45)
     - 2.51 GB
   * - ``ir-feed-3`` (``build/signoff/ir_P2347n``)
     - 2,347.16 um, 10 um, y = 1,185.92 um (VSS at y = 12.34 um)
     - 63 (1 per strap)
     - 27 min 2 s (05:46 to 06:13)
     - 2.51 GB

Results
-------

The check passed in every run. The drop stays far below the specification's
3% per rail even when each strap is fed at one end only.

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - VDD drop
     - VDD worst place
     - VSS drop
     - VSS worst place
   * - ``signoff-eco-5``
     - whole length of every TopMetal1 strap
     - 0.054%, 0.647 mV
     - ``hold56598`` (2569.51, 548.377)
     - 0.089%, 1.06 mV
     - ``clkbuf_leaf_289_clk_regs`` (1207.44, 166.709)
   * - ``ir-feed-1``
     - assumed straps, 150 um per net
     - 0.059%, 0.710 mV
     - ``hold56598`` (2569.51, 548.377)
     - 0.090%, 1.08 mV
     - ``clkbuf_leaf_289_clk_regs`` (1207.44, 166.709)
   * - ``ir-feed-2``
     - one strap per net, VDD at the south end, VSS at the north end
     - 0.737%, 8.84 mV
     - ``clkbuf_6_63__f_clk_regs`` (2575.44, 1159.95)
     - 0.686%, 8.23 mV
     - ``u_ext1/u_macro`` (3057.62, 117.445)
   * - ``ir-feed-3``
     - one strap per net, VDD at the north end, VSS at the south end
     - 0.682%, 8.18 mV
     - ``u_ext1/u_macro`` (3057.62, 90.74)
     - 0.725%, 8.69 mV
     - ``clkbuf_6_63__f_clk_regs`` (2575.44, 1157.07)

The report items of ``ir-feed-2`` read::

   drop/VSS  0.68575 % (at most 3), 8.23 mV at u_ext1/u_macro (3057.62, 117.445)
   drop/VDD  0.73683 % (at most 3), 8.84 mV at clkbuf_6_63__f_clk_regs (2575.44, 1159.95)

In ``ir-feed-1`` the worst places are those of ``signoff-eco-5``, and the
drop rose by 0.063 mV on VDD and 0.018 mV on VSS. The largest rise at any
pin in ``ir/VDD.voltage.csv`` is 0.067 mV, at y = 555.66 um between the
feeds at 487.5 and 637.5 um. In ``ir-feed-2`` and ``ir-feed-3`` the worst
places lie at the far end of the straps from their only feed, and they swap
nets when the ends are swapped: the clock buffer
``clkbuf_6_63__f_clk_regs`` near the north edge and the SRAM
``u_ext1/u_macro`` near the south edge.

Choosing the second pitch
-------------------------

A TopMetal1 strap is 4 um wide at 0.021 ohm per square, 5.25 mohm/um. In
``ir/VDD.current.csv`` of ``ir-feed-1`` the TopVia1 currents sum to at most
3.8 mA per strap (median 1.9 mA) over a strap of about 1,184 um, about 3.2
uA/um. Between two feed points P apart the strap adds j r P^2 / 8, which is
0.05 mV at 150 um, and 0.09 mV over the 103.5 um that the VDD straps run
past their last feed, of the order of the rise that ``ir-feed-1`` measured.
At that rate a strap fed at one end only adds j r L^2 / 2 instead, about 12
mV (1.0%), and no pitch can reach 3% through the TopMetal1 straps. The
second run therefore went straight to the sparsest feed that still reaches
every strap: one TopMetal2 strap per net, each at the end of the TopMetal1
straps (the shortest span is y = 7.34 to 1,190.92 um), VDD at the south end
and VSS at the north end. It measured 8.8 mV, below the estimate, which
takes each strap to carry its own current alone and evenly spread. The third
run swaps the ends, so that each net is also fed from its other end.

Largest pitch
-------------

A strap fed once is worst when the feed is at one of its ends, and both ends
of both nets are covered by ``ir-feed-2`` and ``ir-feed-3``. Any grid in
which every TopMetal1 strap meets at least one TopMetal2 strap of its net
therefore keeps the block within 0.74% (8.84 mV) per rail, and the block's
drop sets no limit on the pitch. The limit is geometric: with 10 um straps
at pitch P per net, every strap meets one of its net wherever the grid lies
if P is at most the 1,183.58 um span less the width, 1,173 um.

What was not run
----------------

* The feed points are ideal. TopMetal2 and TopVia2 are not in the check,
  and their drop belongs to the chip. At 150 um a crossing carries at most
  about 0.5 mA, 0.1 mV across its 0.22 ohm; fed once, the heaviest strap's
  3.8 mA gives 0.84 mV.
* The check draws each feed as a square as wide as the TopMetal1 strap
  (4 by 4 um), smaller than the 4 by 10 um crossing, which errs on the safe
  side.
* Pitches between 150 and 1,173 um and other offsets were not run. They
  are bounded by the argument above, not measured.
* The check is static, at the typical corner and the workload's
  138.8 mW. Dynamic drop and current density were not judged. The largest
  TopMetal1 segment current was 3.96 mA on VDD in ``ir-feed-2``, against
  the LEF's 15 mA/um (60 mA for a 4 um strap).

After these runs both sign-off configurations (``signoff/tdec.toml`` and
``signoff/tdec_eco.toml``) include ``signoff/chip_feed.toml`` at the assumed
grid, so the next complete sign-off of each design judges its ``ir`` check
with this feed instead of the whole strap length. The figures above are
from the scratch configurations, not yet from a complete sign-off.
