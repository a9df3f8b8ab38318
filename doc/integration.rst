Jellyfish-TDEC integration guide
================================

``tdec`` is a flat hard block of 4,748.16 by 1,198.26 um. It is placed
between the FFT block on its south edge and the MAC on its north edge, takes
two clocks and two resets on its west edge, and is powered through vertical
VDD and VSS straps on TopMetal1. Its own wiring stays on Metal2 to Metal5, and
TopMetal2 is left to the chip. This guide tells you what the chip must provide
around the block and which views describe it.

The released block will be the kit-update ECO (variant ``kit``, signed off as
``tdec_eco``). The hand-off was built and checked on the closing ECO's
database (variant ``closed2``), so every figure below is of ``closed2`` and
names the run that made it. ``signoff-3`` is the sign-off run on ``closed2``
(runs/signoff.rst), and ``handoff-1`` is the run of the hand-off views and
their check (runs/handoff.rst).

Views
-----

``make handoff`` writes the views of the final database into
``build/tdec/handoff/<variant>``. It only reads what the flow has built and
depends on no flow target, and it stops with a message when the database or
the GDS of the variant is missing. Choose the variant and the kit's files with
make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FINAL_VARIANT``
     - ``closed2``
     - flow variant under ``build/tdec/results/ihp-sg13g2/tdec``
   * - ``RCX_RULES``
     - the kit's ``IHP_rcx_patterns.rules``
     - OpenRCX rules for the parasitics
   * - ``RCX_SCALE_slow``, ``_typical``, ``_fast``
     - 1.12, 1, 0.88
     - capacitance scale of each corner, as the sign-off applies it to the
       nominal rules
   * - ``HANDOFF_CELLS``
     - ``$(FLOW_HOME)/platforms/ihp-sg13g2/lib``
     - folder of the cell Liberty files, the ones that the flow and the
       sign-off read

For the kit-update ECO, run ``make -j2 handoff FINAL_VARIANT=kit`` with
``RCX_RULES`` and ``HANDOFF_CELLS`` set to the updated kit's files. On
``closed2`` the whole target took 11 minutes with two jobs (``handoff-1``).

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``tdec.gds``
     - layout, as the flow streamed it
   * - ``tdec.lef``
     - abstract: pins, supply straps, and every layer from Metal1 to
       TopMetal1 obstructed over the whole outline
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

In ``handoff-1`` the three SPEF files equal the sign-off's own extraction
line for line, apart from the date, and the two SDC files equal the
constraints that the sign-off read at the slow corner, apart from the unit
of the loads. Each timing model is written in an OpenROAD session that loads
one corner and that corner's own SPEF, because with several corners loaded
the fast model would get the slow clock-to-output. Read the models with these
properties in mind:

* Their delays are nominal. ``write_timing_model`` leaves out the 5% early
  and late derates that the block was signed off with, so apply your own
  derates to the ``tdec`` instance, for its setup and hold arcs too.
* Every port was timed with an ideal transition and with no driving cell or
  load. Time your driver into the pin's capacitance, and read the
  clock-to-output tables at the pin's own capacitance plus your load, since
  the pin capacitance holds the block's wire to the port. The check below
  reads them so.
* The ``scan_out`` pins carry up to 0.56 pF of wire inside the block at the
  slow corner, beyond the tables' last load of 0.30 pF, so a timer
  extrapolates those arcs.

``make handoff-check`` (``tests/handoff_check.py``) compares the models with
the sign-off's own timing in the folder that ``HANDOFF_SIGNOFF`` names
(``build/signoff/tdec`` by default). For each port group and corner it
reads one clock-to-output and one setup arc and the same path in the
sign-off's reports. On ``closed2`` all 24 arcs agreed within 0.069 ns, against
a tolerance of 0.08 ns (``handoff-1``). runs/handoff.rst explains the mapping
and the tolerance.

Pins
----

Every signal pin lies on the block's edge. North and south pins are Metal2
shapes of 0.2 by 0.8 um, and west pins are Metal3 shapes of 0.8 by 0.2 um.
Positions are the pin centres along the edge, from the south-west corner of
the outline. The table was written by ``flow/scripts/pin_table.py`` from the
abstract of ``closed2`` (``handoff-1``).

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

``clk`` and ``ring_clk`` are asynchronous to each other. The block's tree
starts at its pins, so the insertion delays below count from the pin. The
mean arrival is the mean over the registers that each clock reaches, as the
sign-off measures it.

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
     - 151 fF
     - 3.085, 1.965, 1.333 ns
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - 1.2 ns, 0.05 ns
     - 28 fF
     - 0.486, 0.310, 0.210 ns

Periods and uncertainties are those of ``constraints/func.sdc`` and
``constraints/shift.sdc``, the mean arrivals are from ``signoff-3``, and the
pin capacitances from the slow model of ``handoff-1``. The sign-off drove
each clock pin with ``sg13g2_buf_4``, which gave ``clk`` a transition of
0.25 ns and a delay of 0.215 ns into the pin at the slow corner
(``signoff-3``). The models assume an ideal transition at the pin.

The registers behind the ports are clocked close to the mean: at the slow
corner, the furthest ``clk`` port register is 0.497 ns from the mean (limit
0.5 ns), and the furthest ``ring_clk`` one 0.159 ns (limit 1.2 ns)
(``signoff-3``). Balance the chip's tree so that the FFT and MAC registers on
the other side of the ports are clocked at the block's pin arrival plus the
block's mean arrival. Each model also states the earliest and latest clock
arrival inside the block as ``min_clock_tree_path`` and
``max_clock_tree_path`` at the clock pin: 1.75 to 3.38 ns for ``clk`` and
0.25 to 0.56 ns for ``ring_clk`` at the slow corner, without derate
(``handoff-1``).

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

You can drive either reset from any clock domain or from a pad. The
constraints bound each reset pin to every register it reaches to 8 ns, not
counting clock latency, and drop the removal check, because the
synchronizers retime the release. In test mode (``scan_mode`` high) the
synchronizers are bypassed, so the reset then reaches the registers
directly, and the same 8 ns bound applies in the shift mode. The timing
models turn the bound into setup arcs of ``rst_n`` against ``clk`` and
``ring_clk`` and of ``ring_rst_n`` against ``ring_clk`` (-2.197, -0.034 and
+0.154 ns at the slow corner, ``handoff-1``). Where the chip's reset is
asynchronous to these clocks, constrain the reset pins as the block does,
with a bound of their own.

Port budgets
------------

The block was closed to these budgets, in both directions. Every budget
counts from the mean clock arrival at the block's registers. The constraints
take that arrival at the register nearest the mean (``at_mean_arrival``),
which ``tdec_func.sdc`` names. The functional mode uses the figures below. In the shift
mode every port of ``clk`` gets 40% of the 40 ns period as its input budget
and 45% as its output budget, and the ring ports keep 18 ns.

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

The worst port paths in ``signoff-3`` (``func`` mode, setup at the slow
corner, hold at the fast corner) show the room left inside the block:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, input
     - Setup, output
     - Hold, input
     - Hold, output
   * - ``fft``
     - 2.155 ns (``fft_data[63]``)
     - 3.779 ns (``fft_ready``)
     - 0.049 ns (``fft_data[30]``)
     - 0.253 ns (``fft_ready``)
   * - ``mac``
     - 1.285 ns (``mac_ready``)
     - 3.038 ns (``mac_data[7]``)
     - 0.064 ns (``mac_ready``)
     - 0.197 ns (``mac_data[6]``)
   * - ``ring``
     - 18.636 ns (``ring_in[0]``)
     - 19.982 ns (``ring_out[7]``)
     - 0.090 ns (``ring_in[7]``)
     - 0.097 ns (``ring_out[1]``)
   * - ``scan``
     - 1.949 ns (``scan_in[0]``)
     - 1.988 ns (``scan_out[0]``)
     - 0.296 ns (``scan_in[7]``)
     - 0.256 ns (``scan_out[5]``)

Power
-----

The supply pins are 63 VDD and 63 VSS straps on TopMetal1, 4.0 um wide, that
run the whole height of the core (y from about 7 to 1,191 um). The left
edges of the VSS straps lie at x = 19.28 + 75.6 n um and those of the VDD
straps at x = 27.28 + 75.6 n um, for n = 0 to 62. The block's grid joins them down to
the Metal1 cell rails and, through Metal5 straps, to the SRAMs' supply pins.

The workload used 133.8 mW at the typical corner (``signoff-3``), about
112 mA at 1.2 V on average. The static drop was 0.065% on VDD and 0.058% on
VSS (``signoff-3``), but that figure assumed an ideal supply along the whole
length of every TopMetal1 strap. The chip must provide:

* Horizontal TopMetal2 straps across the block that cross every TopMetal1
  strap, with TopVia2 at each crossing of a strap of the same net.
* A feed whose own drop, added to the block's, stays within the 3% per rail
  that the specification allows.

The drop with the chip's real feed points has not been computed. Once your
TopMetal2 grid is known, give its via positions to the sign-off as
``[power]`` sources (``sources.VDD``, ``sources.VSS``) and run its ``ir``
check.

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

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with 1,806 flops each
(``tests/scan_shift/run.sh`` on ``closed``). Chains 0 to 6 are clocked by
``clk``. Chain 7 ends on the ring node's registers behind a lockup latch, so
``scan_out[7]`` is timed against ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 8.333 ns, ``ring_clk`` 40 ns
   * - shift
     - 1
     - 1
     - both 40 ns (25 MHz)

Hold ``scan_mode`` and ``scan_en`` low in functional operation. In test mode
the reset synchronizers are bypassed and the clock gates are opened by
``scan_en``. In the shift mode at the slow corner, the worst scan paths had
19.40 ns (``scan_out[0]``) and 20.95 ns (``scan_in[0]``) of setup slack
(``signoff-3``). No test patterns come with the block.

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
counted from the mean ``ring_clk`` arrival of 0.486 ns at the slow corner
(``signoff-3``).

Known limits and open items
---------------------------

These stand in ``signoff/pending`` or were found by the hand-off, and hold
for ``closed2``:

* The netlist of ``closed2`` drives ``scan_in[2]`` to ``scan_in[4]`` from the
  closing ECO's port buffers, and leaves the delay cells behind them
  undriven (``tdec.v`` of ``handoff-1`` shows the same). The ECO script is
  corrected, and the next build of the final database must be checked for
  it before its netlist is used. The scan-shift testbench does not build on
  ``closed2`` for the same reason.
* One flop output drives 311.4 fF against its limit of 300 fF at the slow
  corner (``signoff-3``).
* DRC has not been run on ``closed2``. ``signoff-2`` found 0 errors on the
  first ECO's database.
* The IR-drop figure assumes a feed along every TopMetal1 strap (see Power).
* The timing models carry no on-chip variation derate (see Views).
* The views of ``closed2`` are timed with the flow's cell files (revision
  0.1.3), as the sign-off was. The kit under ``$PDK_ROOT`` is revision 0.1.4,
  and its cell files time ``mac_ready`` 0.17 ns slower at the slow corner
  (runs/handoff.rst), so the kit-update ECO must be handed off with its own
  files.
* The block is larger than planned (133,803 logic cells against at most
  102,000), 24 of 30 mutants are caught against the 26 needed, and the SRAM
  clock leads, the hold buffers on SRAM inputs and the density of zone C
  miss their targets. None of these changes what the chip must provide.
