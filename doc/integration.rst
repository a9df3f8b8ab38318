Jellyfish-TDEC integration notes
================================

``tdec`` is placed between the FFT block on its south edge and the MAC on its
north edge. This document lists what the chip must provide around it. Port
timing is in the interface document, and the outline, pins and grid in the
floorplan document.

Resets
------

The FFT block, the MAC and the decoder's core domain must share one
``rst_n``. A transfer that races the assertion of ``rst_n`` is then abandoned
on both sides of each port, and the MAC never frames the cut end of a block
with the next one. ``ring_rst_n`` belongs to the register ring and may be
asserted on its own. Hold each reset low for at least the minimum length in
the interface document (4 cycles of its own clock).

Clocks
------

``clk`` (120 MHz) and ``ring_clk`` (25 MHz) enter on the west edge at
mid-height and are asynchronous to each other. The block's port budgets count
from the mean arrival of ``clk`` at the registers behind the ports, so the
chip's clock tree must deliver ``clk`` to the FFT and MAC registers at the
same insertion delay as it reaches the block's clock pin plus the block's own
insertion delay, which the block's timing model states. In scan shift both
clocks run at 25 MHz.

Power
-----

The block's supply pins are vertical TopMetal1 straps (VDD and VSS) across the
whole height of the block. TopMetal2 belongs to the chip: run its straps
horizontally across the block and drop vias onto every TopMetal1 strap that
they cross. The static IR-drop
limit of 3% per rail is for the whole chain, so the block's own drop from the
TopMetal1 pins to its cells must stay within its share, which the sign-off run
reports.

Test
----

``scan_mode`` must be 0 and ``scan_en`` 0 in functional operation. In test
mode, the reset synchronizers are bypassed and the clock gates are opened by
``scan_en``. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain
7 ends on the ring node's registers, so ``scan_out[7]`` is timed against
``ring_clk``.

Views
-----

``make handoff`` writes the block's views from the final database into
``build/tdec/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``tdec.gds``
     - layout, as the flow streamed it
   * - ``tdec.lef``
     - abstract, with the occupied layers blocked
   * - ``tdec.v``
     - netlist without fill cells
   * - ``tdec.spef``
     - parasitics that the flow extracted from the final database
   * - ``tdec.sdc``
     - the functional constraints as read against the built tree
   * - ``tdec_slow.lib``, ``tdec_typical.lib``, ``tdec_fast.lib``
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``

Each timing model is written in an OpenROAD session that loads its own corner
alone, because with several corners loaded the fast model gets the slow
clock-to-output. The models are written from the functional constraints
without their driving cells, so the chip does not count the port drivers
twice.

On the routed database of 20251a5 the layout, slow and fast sessions wrote
their views. The clock-to-output of ``mac_valid`` at the smallest slew and load
is 3.30 ns in the slow model and 1.55 ns in the fast one. The typical model
and a full ``make handoff`` have not been run yet.
