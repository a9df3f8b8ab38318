Jellyfish-TDEC integration guide
================================

``tdec`` is a flat hard block of 4,748.16 by 1,198.26 um. It is placed
between the FFT block on its south edge and the MAC on its north edge, takes
two clocks and two resets on its west edge, and is powered through vertical
VDD and VSS straps on TopMetal1. Its own wiring stays on Metal2 to Metal5, and
TopMetal2 is left to the chip. This guide tells you what the chip must provide
around the block and which views describe it.

The block that you receive is the kit-update ECO after its second pass,
flow variant ``kit2``, on the layout of the mended RTL (``kit2-2``, after
the first pass ``eco-kit-6``). The RTL mends three faults of release
1.0.1, one of which needs a new unit for the channel estimate that the FFT
block sends (see Channel estimate unit). This ``kit2`` is not a release.
The last release is still 1.0.1 (commit f36845d), which holds the earlier
RTL and a ``kit2`` built from it. Every figure below is of the new ``kit2``
and names the run that made it, and a figure that is still of release
1.0.1 says so. ``signoff-eco-6`` is the complete sign-off run on ``kit2``
(``signoff run signoff/tdec_eco.toml -D variant=kit2 -j 8 --record``),
``signoff-10`` that of its base ``closing2`` (``make signoff-base``), and
``handoff-7`` is the run of the hand-off views. What the sign-off leaves
open is listed under Known limits and open items.

The flow at this commit also puts an antenna diode beside each SRAM macro
input and beside each gate that a macro output drives, since the sign-off's
antenna checks cannot see the macros' own metal and gates (run record
Antenna diodes at the SRAM macros). Its base ``closing2`` with them,
``closing2-6``, ended its sign-off SIGNOFF OPEN on mutants and size
(``signoff-11``) and
passed the strict antenna check (``antenna-3``). Its ``kit2`` with them,
``kit2-3``, has been built, but fails the strict check on two gates of one
flop's scan-data pin (200.61 against 200, ``antenna-4``) and has no whole
sign-off, so the figures and views below are those of ``kit2-2``, the
layout before the diodes. The diodes are standard cells inside the core rows: the outline,
pins, macro places and supply straps stay as they are, and the stages up to
the clock tree are the same databases, digest for digest.

Views
-----

``make handoff`` writes the views of the handed-over database into
``build/tdec/handoff/<variant>``. It only reads what the flow has built and
depends on no flow target, and it stops with a message when the database or
the GDS of the variant is missing. ``HANDOFF_VARIANT`` names the flow variant
under ``build/tdec/results/ihp-sg13g2/tdec`` (``kit2`` by default), so the
views of the block handed over come from::

   make -j2 handoff

The variant sets the defaults of the other make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default for ``kit2`` and ``kit``
     - Default for other variants
     - Use
   * - ``RCX_RULES_slow``, ``_typical``, ``_fast``
     - ``build/kit/slow_1p08V_125C.rules``, ``typ_1p20V_25C.rules``,
       ``fast_1p32V_m40C.rules``
     - ``RCX_RULES``, the kit's ``IHP_rcx_patterns.rules``
     - OpenRCX rules of each corner
   * - ``RCX_SCALE_slow``, ``_typical``, ``_fast``
     - 1, 1, 1
     - 1.12, 1, 0.88
     - capacitance scale of each corner
   * - ``HANDOFF_CELLS``
     - ``$(FLOW_HOME)/platforms/ihp-sg13g2/lib``
     - the same
     - folder of the cell Liberty files
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/tdec_eco``
     - ``build/signoff/tdec``
     - sign-off run that ``make handoff-check`` compares with

The rules of the updated kit in ``build/kit`` (written by ``make kit``)
already carry each corner's capacitance spread and the kit update's 12% on
the wiring layers, so they are read at scale 1, as ``signoff-eco-6`` reads
them. The cell Liberty files are the flow's, the ones that ``signoff-eco-6``
reads, because the updated kit brings no cell timing of its own. The views
of ``kit2`` took 4 minutes 21 seconds (``handoff-7``, 23:31:49 to 23:36:10,
beside its sign-off).

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``tdec.gds``
     - layout, as the flow streamed it
   * - ``tdec.lef``
     - abstract: pins, supply straps, and every layer from Metal1 to
       TopMetal1 obstructed over the whole outline (0 0 to 4748.16
       1198.26 um)
   * - ``tdec.v``
     - flat netlist without the fill cells
   * - ``tdec_slow.spef``, ``tdec_typical.spef``, ``tdec_fast.spef``
     - parasitics of each corner, extracted as the sign-off extracts them
       (names with plain slashes, divider ``|``)
   * - ``tdec_slow.lib``, ``tdec_typical.lib``, ``tdec_fast.lib``
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C`` (SRAMs at ``fast_1p32V_m55C``)
   * - ``tdec_func.sdc``, ``tdec_shift.sdc``
     - the constraints of each mode as OpenSTA read them on the built tree
       at the slow corner, with the port budgets resolved to their
       reference registers
   * - ``tdec_signoff.json``
     - the sign-off report of the handed-off database, as its last whole
       sign-off run wrote it (``build/signoff/tdec_eco/report.json`` for
       ``kit`` and ``kit2``, ``build/signoff/tdec/report.json`` otherwise)
   * - ``tdec_touched.csv``
     - the instances that the kit ECO touched against ``closing2``, by set
       (``kit`` and ``kit2`` only)
   * - ``tdec_signoff_closing2.json``
     - the sign-off report of the frozen database ``closing2``
       (``build/signoff/tdec/report.json``; with ``kit`` and ``kit2``)
   * - ``tdec_touched_closing2.csv``
     - the instances that the closing ECO touched in ``closing2`` against
       the flow's final database, by set (with ``kit`` and ``kit2``)

In ``handoff-7`` the three SPEF files equal the extraction of
``signoff-eco-6`` line for line (6,325,252 lines each), apart from the date,
and the two SDC files equal the constraints that the sign-off read at the
slow corner (485 lines for ``func``, 509 for ``shift``), apart from the
unit of the loads (pF in the views, fF in the sign-off's copy). Each timing
model is written in an OpenROAD session that loads one corner and that
corner's own SPEF, because with several corners loaded the fast model would
get the slow clock-to-output. Read the models with these properties in mind:

* Their delays are nominal. ``write_timing_model`` leaves out the 5% early
  and late derates that the block was signed off with, so apply your own
  derates to the ``tdec`` instance, for its setup and hold arcs too.
* Every port was timed with an ideal transition and with no driving cell or
  load. Time your driver into the pin's capacitance, and read the
  clock-to-output tables at the pin's own capacitance plus your load, since
  the pin capacitance holds the block's wire to the port. The check below
  reads them so.
* ``scan_out[0]``, ``scan_out[1]``, ``scan_out[2]`` and ``scan_out[4]``
  carry 0.30 to 0.53 pF of wire inside the block at the slow corner
  (``handoff-7``), within their tables' last load of 2.4 pF.

``make eco-check`` (``tests/eco_check.py``) writes the touched instances of
an ECO database beside its sign-off report, as
``build/signoff/touched_kit2.csv`` for ``kit2`` (``touched_kit.csv`` for
``kit``), and ``make handoff`` copies that file to ``tdec_touched.csv``.
``make closing-touched`` writes the instances that the closing ECO touched
in the frozen database ``closing2`` as
``build/signoff/touched_closing2.csv``, with the same sets but no barred
cells, and ``make handoff`` copies it to ``tdec_touched_closing2.csv``. The
lists stand outside the sign-off's folders, since a sign-off run empties
its folder and refuses one that holds files of another writer. If a file or
a sign-off report is missing, ``make handoff`` stops and names the target
that writes it, and ``make handoff-check`` fails unless each handed-off
report is a whole sign-off run whose inputs hold the present SHA-256 of the
database that it judged. The file begins with a comment line that names the two databases and
the check, followed by the columns ``set``, ``instance``, ``base_cell``,
``eco_cell`` and ``detail``. Fill, decap, tap and antenna cells are left out.

.. list-table::
   :header-rows: 1

   * - Set
     - Instances
     - Detail
   * - ``barred_swapped``
     - a barred cell given an allowed master in place
     -
   * - ``barred_removed``
     - a barred cell that was removed and replaced
     -
   * - ``barred_replacement``
     - a cell added in place of a removed barred cell (``kit_<name>_<n>``)
     -
   * - ``added``, ``removed``
     - any other cell that the ECO added or removed
     -
   * - ``resized``
     - another master under the same name
     -
   * - ``moved``
     - the same master at another place or orientation
     - base and ECO location in database units, and orientation
   * - ``pins_swapped``
     - the same master, with its inputs trading nets among themselves, as
       pin swapping in timing repair does
     - the pins whose nets changed
   * - ``reconnected``
     - the same master, with a pin on another net, as behind an added or
       removed buffer
     - the pins whose nets changed

A cell that was moved can also be listed under ``pins_swapped`` or
``reconnected``. Nets are compared by name, and the touched share that
``make eco-check`` holds under 4% counts the added, removed, resized and
moved cells only. ``make handoff-check`` reads the copy in the hand-off as
well, and fails if its header line is missing or a row names an unknown set.

``make handoff-check`` (``tests/handoff_check.py``)
compares the models with the sign-off's own timing in the folder that
``HANDOFF_SIGNOFF`` names. For each port group and corner it reads one
clock-to-output and one setup arc and the same path in the sign-off's
reports. On ``kit2`` all 24 arcs agreed within 0.071 ns (the setup arc of
``mac_ready`` at slow), against a tolerance of 0.08 ns, and both handed-off
sign-off reports named their databases as they are (``handoff-7``, against
``signoff-eco-6``). The run record Hand-off views explains the mapping and
the tolerance.

Pins
----

Every signal pin lies on the block's edge. North and south pins are Metal2
shapes of 0.2 by 0.8 um, and west pins are Metal3 shapes of 0.8 by 0.2 um.
Positions are the pin centres along the edge, from the south-west corner of
the outline. The table was written by ``flow/scripts/pin_table.py`` from the
abstract of ``kit2`` (``handoff-7``), and it equals that of release 1.0.1.
The ECO was not allowed to move ports, pins or the outline, and the
sign-off's ``frozen`` check found them equal to those of the base database
``closing2`` (4 of 4 items, ``signoff-eco-6``). ``make kit-check`` also
found 0 of 151 ports on another net.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - From (um)
     - To (um)
     - Pitch (um)
   * - north
     - Metal2
     - ``mac_valid``, ``mac_ready``, ``mac_last``, ``mac_data[0]`` to ``[31]``, ``mac_status[0]`` to ``[7]``
     - 2544.48
     - 2645.28
     - 2.40
   * - south
     - Metal2
     - ``fft_valid``, ``fft_ready``, ``fft_data[0]`` to ``[63]``
     - 2060.16
     - 2216.16
     - 2.40
   * - west
     - Metal3
     - ``scan_out[0]`` to ``[7]``, ``scan_in[0]`` to ``[7]``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_out_start``, ``ring_out[0]`` to ``[7]``, ``ring_in_start``, ``ring_in[0]`` to ``[7]``
     - 550.20
     - 648.48
     - 2.52

To list the pins of another database, run
``python3 flow/scripts/pin_table.py build/tdec/handoff/<variant>/tdec.lef``.

Clocks
------

In the functional mode ``clk`` and ``ring_clk`` are asynchronous to each
other, and in the shift mode they share one waveform (see Scan). The mean
arrival is
the mean over the registers that each clock reaches (14,573 for ``clk`` and
106 for ``ring_clk``), as the sign-off measures it, without derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Uncertainty, setup and hold
     - Pin capacitance (slow)
     - Mean arrival, slow, typical, fast
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - 0.25 ns, 0.05 ns
     - 150 fF
     - 2.793, 1.808, 1.248 ns
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 ns, 0.05 ns
     - 33 fF
     - 0.449, 0.284, 0.193 ns

Periods and uncertainties are those of ``constraints/func.sdc`` and
``constraints/shift.sdc``, the mean arrivals are from ``signoff-eco-6``, and
the pin capacitances from the slow model of ``handoff-7``. The sign-off drove
each clock pin with ``sg13g2_buf_4``, which gave ``clk`` a transition of
0.250 ns and a delay of 0.209 ns into the pin at the slow corner, with the
late derate (``signoff-eco-6``). The mean arrivals count from the clock
source ahead of that driver, so they include its delay. Without derate that
delay is 0.199 ns for ``clk`` and 0.044 ns for ``ring_clk`` at the slow
corner, so the mean arrivals from the pin are 2.594 ns and 0.405 ns there.
The models assume an ideal transition at the pin.

Balance the chip's tree so that the FFT and MAC registers on the other side
of the ports are clocked at the block's pin arrival plus the block's mean
arrival from the pin. Each model also states the earliest and latest clock
arrival inside the block as ``min_clock_tree_path`` and
``max_clock_tree_path`` at the clock pin: 1.68 to 2.92 ns for ``clk`` and
0.36 to 0.39 ns for ``ring_clk`` at the slow corner, from the pin and
without derate (``handoff-7``).

The registers behind the ports are clocked close to the mean. The
sign-off's ``clocks`` check holds each register on a port path within 0.5 ns
of the mean arrival for ``clk`` and within 1.2 ns for ``ring_clk`` at every
corner. It passed 16 of 16 items on ``kit2`` (``signoff-eco-6``).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Both are
active low, assert asynchronously, and release through a two-stage
synchronizer in their own clock, so the logic behind a reset leaves reset on
the second clock edge after the pin rises. Hold each low for at least 4
cycles of its own clock.

The FFT block, the MAC and the decoder's core domain must share one
``rst_n``, so that a transfer that races the assertion is abandoned on both
sides of each port. ``ring_rst_n`` may be asserted on its own, and both may
be asserted together in any order.

You can drive either reset from any clock domain or from a pad. In the
functional mode the constraints bound each reset pin to every register it
reaches to 8 ns, not counting clock latency, and drop the removal check,
because the synchronizers retime the release. In test mode (``scan_mode``
high) the synchronizers are bypassed, and the shift constraints hold both
resets released instead of timing them (see Scan). At the slow
corner the worst reset paths left 4.576 ns (``rst_n``) and 7.133 ns
(``ring_rst_n``) of that bound (``signoff-eco-6``). The timing models turn
the bound into setup arcs of ``rst_n`` against ``clk`` and ``ring_clk`` and
of ``ring_rst_n`` against ``ring_clk`` (-2.207, +0.079 and -0.010 ns at the
slow corner, ``handoff-7``). Where the chip's reset is asynchronous to these
clocks, constrain the reset pins as the block does, with a bound of their
own.

Port budgets
------------

The block was closed to these budgets, in both directions. Every budget
counts from the mean clock arrival at the block's registers. The constraints
take that arrival at the register nearest the mean (``at_mean_arrival``),
which ``tdec_func.sdc`` names (``g_core1.u_core1/u_metric_b/read_data[59]``
for ``clk`` and ``u_cfg_sync/ring_block_count[5]`` for ``ring_clk`` at slow,
``handoff-7``). The
ECO's repairs moved the register nearest the mean, so these names differ
from those of earlier databases. The
functional mode uses the figures below. In the shift mode every port of
``clk`` gets 40% of the 40 ns period as its input budget and 45% as its
output budget, and the ring ports keep 18 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Load on outputs
   * - ``fft_valid``, ``fft_data``, ``fft_ready``
     - ``clk``
     - 3.3 ns, 0
     - 3.3 ns, 0
     - 10 fF
   * - ``mac_ready``, ``mac_valid``, ``mac_data``, ``mac_last``,
       ``mac_status``
     - ``clk``
     - 3.75 ns, 0
     - 3.75 ns, 0
     - 10 fF
   * - ``ring_in``, ``ring_in_start``, ``ring_out``, ``ring_out_start``
     - ``ring_clk``
     - 18 ns, 0
     - 18 ns, 0
     - 20 fF
   * - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 3.333 ns (40%), 0
     - 3.750 ns (45%), 0
     - 20 fF
   * - ``scan_out[7]``
     - ``ring_clk``
     -
     - 18 ns (45%), 0
     - 20 fF

Every input was driven by ``sg13g2_buf_4``. What each neighbour must meet
follows from the budgets:

* An input's data must reach the ``tdec`` pin no later than its maximum
  input delay after the block's mean clock arrival, and must not change
  before that arrival (minimum 0), so the neighbour's launch and wire take
  at most 3.3 ns (FFT) or 3.75 ns (MAC) of the cycle.
* An output's data is at the pin by the period less the maximum output
  delay and the setup uncertainty, after the mean arrival, so the
  neighbour's wire, setup time and clock lateness must fit in the maximum
  output delay. Outputs do not change before the mean arrival, so the
  neighbour's capture register must not be clocked later than the block's
  mean arrival.

The worst port paths in ``signoff-eco-6`` (``func`` mode, setup at the slow
corner, hold at the fast corner) show the room left inside the block:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, input
     - Setup, output
     - Hold, input
     - Hold, output
   * - ``fft``
     - 1.496 ns (``fft_data[63]``)
     - 3.184 ns (``fft_ready``)
     - 0.041 ns (``fft_data[3]``)
     - 0.424 ns (``fft_ready``)
   * - ``mac``
     - 1.596 ns (``mac_ready``)
     - 3.203 ns (``mac_status[3]``)
     - 0.108 ns (``mac_ready``)
     - 0.182 ns (``mac_data[9]``)
   * - ``ring``
     - 18.663 ns (``ring_in[0]``)
     - 20.182 ns (``ring_out[6]``)
     - 0.115 ns (``ring_in_start``)
     - 0.144 ns (``ring_out[7]``)
   * - ``scan``
     - 2.790 ns (``scan_in[1]``)
     - 2.188 ns (``scan_out[3]``)
     - 0.064 ns (``scan_in[5]``)
     - 0.162 ns (``scan_out[7]``)

Every port meets its budget at every corner. The hold margins at the inputs
are small (0.041 to 0.115 ns at fast), so a neighbour that launches before
the block's mean clock arrival takes them away first.

Power
-----

The supply pins are 63 VDD and 63 VSS straps on TopMetal1, 4.0 um wide, that
run the whole height of the core (y from about 7 to 1,191 um). The left
edges of the VSS straps lie at x = 19.28 + 75.6 n um and those of the VDD
straps at x = 27.28 + 75.6 n um, for n = 0 to 62 (abstract of ``handoff-7``),
where they lay in release 1.0.1. The block's grid joins them down to the
Metal1 cell rails and, through Metal5 straps, to the SRAMs' supply pins. The
sign-off's ``grid`` check passed on ``kit2`` (``signoff-eco-6``).

The workload used 138.4 mW at the typical corner, about 115 mA at
1.2 V on average (``signoff-eco-6``). Fed from the chip's assumed TopMetal2
straps below, the sign-off's ``ir`` check found a static drop of 0.052% on
VDD (0.62 mV) and 0.061% on VSS (0.73 mV) at worst (``signoff-eco-6``).
The chip must provide:

* Horizontal TopMetal2 straps across the block that cross every TopMetal1
  strap, with TopVia2 at each crossing of a strap of the same net.
* A feed whose own drop, added to the block's, stays within the 3% per rail
  that the specification allows.

The TopMetal2 straps that the chip is assumed to use are 10 um wide, VDD and
VSS alternating, at a pitch of 150 um per net, with a feed point at every
crossing of a TopMetal1 strap of the same net (run record Static IR drop
with the chip's feed, which gives the reasons from the kit's rules). Other
feeds were tried on release 1.0.1's ``kit2``, whose straps lie where those
of the new ``kit2`` lie. Fed along the whole length of every TopMetal1
strap, its drop was 0.054% on VDD (0.65 mV) and 0.089% on VSS (1.06 mV)
(``signoff-eco-5``), and with the assumed straps 0.059% and 0.090%
(``ir-feed-1``). With a single strap per net at either end of the TopMetal1
straps it was at most 0.74% (8.84 mV on VDD) (``ir-feed-2``,
``ir-feed-3``), so the block's own drop sets no limit on your pitch. The
largest pitch per net that keeps the block within 3% per rail is 1,173 um
for 10 um straps. It is set by geometry: the TopMetal1 straps span
y = 7.34 to 1,190.92 um, and at that pitch each of them meets a strap of its
net wherever your grid lies.

``make chip-feed`` writes the feed points of such a grid as
``signoff/chip_feed.toml`` (``CHIP_FEED_PITCH``, ``CHIP_FEED_WIDTH`` and
``CHIP_FEED_OFFSET`` in um, the last the height of the first VDD strap). The
checked file holds the assumed grid, and both sign-off configurations
include it, so the sign-off's ``ir`` check feeds the block from the assumed
straps from now on. To check your own grid, write its file and run
``signoff run signoff/tdec_eco.toml --only ir`` with its own ``--out``,
which took 26 to 34 minutes with 4 threads (``ir-feed-1`` to
``ir-feed-3``).

The feed points are ideal, so your drop in TopMetal2 and TopVia2 comes on
top and will limit the pitch in practice. As an estimate from the kit's
0.0145 ohm per square and the current of ``signoff-eco-6``, a 10 um strap
that carries an eighth of the block's current, held at the supply at both
ends of the block, drops about 12 mV (1.0%) along its 4,748 um. With one
strap per net it would drop about 100 mV, well over the limit.

TopMetal2 and keep-outs
-----------------------

Nothing of ``tdec`` is drawn on TopMetal2, and all of TopMetal2 over the
block belongs to the chip, for its supply straps and for signal wires that
cross the block. The abstract obstructs Metal1 to TopMetal1 over the whole
outline, the SRAMs included, so keep the chip's cells and its wires on those
layers outside the outline, and reach the pins from outside it. The only
cuts that the chip may place over the block are TopVia2 onto the supply
straps. The block has no keep-out of its own outside its outline, and the
chip decides the halo around it.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 hold
1,835 flops and chains 6 and 7 hold 1,834 each, and all eight shifted
correctly on ``kit2`` (``tests/scan_shift/run.sh`` on its database, in
``build/scan_shift_kit2`` after ``signoff-eco-6``) as on the base
``closing2``. Chains 0 to 6 are clocked by ``clk``. Chain 7 ends on the ring
node's registers behind a lockup latch, so ``scan_out[7]`` is timed against
``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``rst_n``, ``ring_rst_n``
     - Clocks
   * - functional
     - 0
     - 0
     - free
     - ``clk`` 8.333 ns, ``ring_clk`` 40 ns
   * - shift
     - 1
     - 1
     - 1
     - both 40 ns (25 MHz), rising together

Hold ``scan_mode`` and ``scan_en`` low in functional operation. In test mode
the reset synchronizers are bypassed and the clock gates are opened by
``scan_en``.

While you shift, drive ``clk`` and ``ring_clk`` with one waveform, both at
25 MHz with their rising edges together at the pins. Chain 7 passes from
``clk`` to ``ring_clk`` through ``scan_lockup_latch_7``, which is open while
``clk`` is low, and the first ``ring_clk`` flop samples it on the next
``ring_clk`` rising edge. The shift constraints time this hop at that phase,
for setup and hold and with the clock latencies. No other phase is checked,
and some fail. The latch changes half a period plus the ``clk`` latency
after a ``clk`` rising edge, so with the slow-corner latencies under Clocks
a ``ring_clk`` rising edge about 21.5 to 23 ns after the ``clk`` edge
samples it as it changes, and every pattern through chain 7 fails.

Hold ``rst_n`` and ``ring_rst_n`` high for the whole shift. With
``scan_mode`` high both pins reach every flop directly, past the
synchronizers, and the shift constraints hold them at 1 by case analysis
instead of timing their recovery and removal.

The sign-off of ``kit2`` (``signoff-eco-6``) timed the shift mode with these
constraints. The hop from ``scan_lockup_latch_7`` to the first ``ring_clk``
flop of chain 7 had 15.196 ns of setup slack at the slow corner and
21.218 ns of hold slack at the fast corner, and the worst scan port paths at
the slow corner had 19.605 ns (``scan_out[3]``) and 21.790 ns
(``scan_in[1]``) of setup slack. The sign-off of release 1.0.1's ``kit2``
(``signoff-eco-5``) had timed the shift mode with earlier constraints, which
left the hop out. No test patterns come with the block.

Ring
----

The ring is a byte-wide daisy chain on ``ring_clk``. Connect the previous
node's ``ring_out`` and ``ring_out_start`` to ``ring_in`` and
``ring_in_start``, and ``tdec``'s ``ring_out`` and ``ring_out_start`` to the
next node. Every node of the chain must run on the same ``ring_clk``, and
each passes every byte on one ring clock later. A frame is four bytes: a hop
count, a write bit with a register address, data and a response. The node
takes the frame when the hop count is 0 and passes the count less one. While
``ring_rst_n`` is low, and until its synchronizer releases, ``ring_out_start``
and ``ring_out`` stay low. The registers and the frame rules are in the
interface document (Ring).

The ring ports have 18 ns of the 40 ns period on each side of the block,
counted from the mean ``ring_clk`` arrival of 0.449 ns at the slow corner
(``signoff-eco-6``).

Channel estimate unit
---------------------

Release 1.0.1 takes the channel estimate of each estimate beat in whole
sample units. It holds three faults that the mended RTL removes
(verification guide, Known faults). A block that cuts another in its data
phase can be decoded with the cut block's carriers mixed in or hang the
decoder until ``rst_n``, a block that follows an early end of the
re-estimation sweep can hang it too, and whole-unit estimates lose bits at
1024-QAM and at 256-QAM on gains that are not whole numbers of sample units.
The mended RTL takes the estimate in units of 2\ :sup:`-F` sample units,
with ``F = ceil(b/2) - 1`` for the carrier's tone-map loading ``b``, F = 0
for b = 0 to 2 and F = 4 for a loading above 10 (interface, FFT beats). The
``kit2`` handed over is a layout of the mended RTL, so the FFT block must
scale each carrier's estimate by 2\ :sup:`F` before it rounds it. An FFT
block for release 1.0.1 does not.

Known limits and open items
---------------------------

These hold for the new ``kit2``.

* The sign-off's antenna check reads the SRAM macros' abstracts, which carry
  none of their own metal or gates, and the kit's antenna deck counts a
  net's driver or diode for every metal layer once any layer joins it, so
  neither can judge a net that crosses a macro's edge (own row
  ``antenna-strict`` of the pending list). ``make antenna-check`` stands in,
  a strict copy of the kit's deck on the whole GDS. ``kit2-2``, whose views
  this guide describes, has no diodes at the macros and has not been judged
  by it; the base built with the diodes, ``closing2-6``, passed it
  (``antenna-3``), and ``kit2-3`` fails it on one flop's scan-data pin, a
  net that no SRAM touches (``antenna-4``); the flow's antenna fix step
  (``make antenna-fix-kit2``) now puts a diode at such a gate (run record Antenna
  diodes at the SRAM macros).

* The block is not signed off. Its complete sign-off (``signoff-eco-6``)
  passed 28 checks, among them setup, hold, electrical, lvs, rtl, IR and
  DRC with every rule set, and ended SIGNOFF OPEN on the mutant and size
  items, as its base ``closing2`` did (``signoff-10``). The benches catch 25
  of 30 mutants of the mended RTL against the 26 needed, and synthesis gives
  136,123 cells as the size check counts them against the 51,000 it allows
  (``signoff/pending``). None of this changes what the chip must provide.
* Setup is met by 0.173 ns at the slow corner, on paths inside the SISO
  cores' soft-output units (``u_soft_output``, ``signoff-eco-6``). No port
  path is near its budget (see Port budgets), so the margin does not move
  the chip's constraints, but a derate larger than the sign-off's 5% would
  show misses there first.
* The sign-off's IR-drop check feeds the block at the crossings of the
  chip's assumed TopMetal2 straps with ideal supplies, and leaves out the
  drop in TopMetal2 and TopVia2 (see Power).
* The timing models carry no on-chip variation derate (see Views), and the
  hand-off check compares setup arcs and the late clock-to-output only.
* The SRAM clock leads and the hold buffers on SRAM inputs miss their
  targets (``signoff/pending``). At the slow corner the leads of
  ``u_carrier0`` (0.688 ns), ``u_carrier1`` (0.730 ns) and ``u_ext1`` port A
  (0.763 ns) lie outside 0.8 to 1.0 ns, at the fast corner the same three
  (0.264, 0.287 and 0.297 ns) lie below 0.3 ns, and two hold buffers drive
  SRAM inputs (``make targets-check`` with the extraction of
  ``signoff-eco-6``). The sign-off's setup and hold checks on these paths
  passed.
