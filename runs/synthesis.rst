First synthesis of the full design
==================================

``synth-1`` is the first synthesis of ``tdec`` with every unit at its planned
size (``CORES`` = 2), in the flow's hierarchical synthesis with the ABC area
script and the Kogge-Stone carry map. The cells per unit come from
``flow/scripts/unit_cells.py`` on the flow's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Without buffers
     - Estimate of the plan
   * - SISO core 0
     - 28,190
     - 27,130
     - 11,000
   * - SISO core 1
     - 28,321
     - 27,241
     - 11,000
   * - Crossbar and interleavers
     - 3,734
     - 3,225
     - 2,500
   * - Demapper with two lanes
     - 34,114
     - 31,451
     - 7,000
   * - Re-estimator
     - 39,617
     - 37,077
     - 5,000
   * - Ingest, output unit, sequencer
     - 5,158
     - 4,784
     - 2,000
   * - Ring node and crossings
     - 750
     - 717
     - 1,000
   * - ``tdec``
     - 140,247
     - 131,965
     - 34,000

The count is about four times the planned 34,000 and about twice the 68,000
of the limits. Nothing was cut or padded: the demapper and the re-estimator
carry far more arithmetic than the plan allowed for (six 9 x 9 products per
lane and pipeline registers for 25-bit LLR chains, eight complex products and
two squarers per carrier-symbol pair, the gain products of the update), and
the cores keep 13,900 flip-flops with their input stacks. Mapped with an area
script outside the flow, the same RTL gives about 17,600 cells per core,
24,900 for the demapper and 29,200 for the re-estimator.

Two other mappings were tried on the same RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Cells
     - Area with macros
   * - ``synth-1``
     - ABC area script, Kogge-Stone carries
     - 140,247
     - 2.80 mm2
   * - ``synth-2``
     - ABC speed script
     - 142,708
     - 3.04 mm2
   * - ``synth-3``
     - Booth multipliers, ripple carries
     - 131,243
     - 2.75 mm2

The speed script is larger and no faster at placement, so the area script
stays. Ripple carries would save 6% of the cells but lengthen the 11-bit
recursion adders, which have no pipeline stage to spare, so they were not
taken. The size check of the sign-off (1.5 times the planned cells) will fail
on this count, and the miss is listed as pending with its figure.

The outline was sized from this synthesis at the specification's 52% (see the
floorplan document): 4,748.16 by 1,198.26 um.
