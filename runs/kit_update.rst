Kit update after freeze
=======================

The customer's requirements (section "Kit update, after freeze") change the
kit after the block is signed off. Every delay cell, the weakest buffer and
inverter, and the AND-OR and OR-AND cells with four or more inputs are barred
from every instance, the clock tree included. Wire capacitance rises by 12%
on Metal1 to Metal5 and TopMetal1, both in the extraction rules and in the
technology LEF, and resistance stays as it is. The block signed off on the
installed kit is taken through the update by an ECO on its routed database
and signed off again as ``tdec_eco`` against the same locked limits.

The updated kit is never committed. ``make kit`` runs
``flow/scripts/kit_update.py``, which reads the installed kit and writes
``build/kit``. The run below (``kit-1``) was made at commit 4f4d954 and takes
about two seconds.

.. list-table::
   :header-rows: 1

   * - File in ``build/kit``
     - Derived from
   * - ``sg13g2_tech.lef``
     - the flow platform's ``lef/sg13g2_tech.lef``, which the flow and the
       sign-off both read
   * - ``slow_1p08V_125C.rules``, ``typ_1p20V_25C.rules``,
       ``fast_1p32V_m40C.rules``
     - the kit's OpenRCX rules ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
   * - ``barred_cells.txt``
     - the flow platform's ``sg13g2_stdcell_typ_1p20V_25C.lib``
   * - ``summary.txt``
     - the script's printed summary

Technology LEF
--------------

Only the ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` lines of the six
layers change, which are 12 of the file's lines. Every other byte, the
``RESISTANCE RPERSQ`` lines included, is the platform's.

.. list-table::
   :header-rows: 1

   * - Layer
     - CPERSQDIST before (pF/um2)
     - after
     - EDGECAPACITANCE before (pF/um)
     - after
   * - Metal1
     - 3.49E-05
     - 3.9088E-05
     - 3.16E-05
     - 3.5392E-05
   * - Metal2
     - 1.81E-05
     - 2.0272E-05
     - 4.47E-05
     - 5.0064E-05
   * - Metal3
     - 1.20E-05
     - 1.344E-05
     - 4.48E-05
     - 5.0176E-05
   * - Metal4
     - 8.94E-06
     - 1.00128E-05
     - 4.50E-05
     - 5.04E-05
   * - Metal5
     - 7.13E-06
     - 7.9856E-06
     - 4.37E-05
     - 4.8944E-05
   * - TopMetal1
     - 5.64E-06
     - 6.3168E-06
     - 5.08E-05
     - 5.6896E-05
   * - TopMetal2
     - 3.23E-06
     - unchanged
     - 4.18E-05
     - unchanged

Extraction rules
----------------

The sign-off extracts every corner with the one rules file of the kit
(``extract_parasitics -ext_model_file .../IHP_rcx_patterns.rules`` in its
parasitics script) and then scales the SPEF's ``C_UNIT`` by 1.12 at the slow
corner and 0.88 at the fast one. It scales only a file of that name. Rules
of your own are taken as they are, so each derived corner file carries that
spread as well as the update. The rules number the routing layers in the
LEF's order (``LayerCount 7``, 1 to 5 for Metal1 to Metal5, 6 for TopMetal1,
7 for TopMetal2).

Each row of a ``DIST`` table holds the spacing, the coupling capacitance, the
fringe capacitance and the resistance. The script scales the coupling and
fringe columns of the ``OVER``, ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER``
tables of each wire layer and leaves the ``RESOVER`` tables alone, because
their rows hold spacings and the resistance only. It then compares every
number of each derived file with the kit's file and stops if a spacing or a
resistance changed, or if a ratio is off its layer's factor by more than
1e-5 (the rules print six digits).

.. list-table::
   :header-rows: 1

   * - Corner
     - Ratio, Metal1 to TopMetal1
     - Ratio, TopMetal2
     - Resistance and spacing numbers changed
   * - slow_1p08V_125C
     - 1.2544 (1.12 x 1.12)
     - 1.12
     - none
   * - typ_1p20V_25C
     - 1.12
     - unchanged
     - none
   * - fast_1p32V_m40C
     - 0.9856 (0.88 x 1.12)
     - 0.88
     - none

The changed numbers are the same in every corner. For example the slow file
changes 12 fringe numbers of the Metal1 ``OVER`` table and 72 of its
``UNDER`` tables (their coupling columns are zero), 53 coupling and 72 fringe
numbers of the TopMetal1 ``OVER`` tables, and 56 coupling and 84 fringe
numbers of the TopMetal2 ``OVER`` tables. Every changed slow number of
Metal1 to TopMetal1 lies between 1.25439 and 1.25441 times the kit's. ``build/kit/summary.txt`` lists
each layer, table kind and column with its count and ratio range.

The sign-off's own extraction of the same database with the derived rules
(``signoff run signoff/tdec_eco.toml -D variant=study -D base=study --only
parasitics``, run ``kit12``, where ``study`` links the database of the timing
study below) sums 1433.79 pF of wire at slow, against 1280.17 pF with the
kit's rules in ``signoff-3``. That is a ratio of 1.1200, as expected, since
the routing uses no TopMetal wire.

Barred cells
------------

Each rule reads the Liberty's pin directions, output ``function``,
``max_capacitance`` and first ``cell_rise`` value (smallest slew and load).

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells found
   * - Delay cell: a one-input buffer (output function equal to its input)
       whose unloaded ``cell_rise`` is over twice the fastest buffer's
       (0.0497 ns)
     - sg13g2_dlygate4sd1_1 (0.1151 ns), sg13g2_dlygate4sd2_1 (0.1670 ns),
       sg13g2_dlygate4sd3_1 (0.3451 ns)
   * - Weakest buffer: the smallest ``max_capacitance`` among the other
       buffers
     - sg13g2_buf_1 (0.3 pF)
   * - Weakest inverter: the smallest ``max_capacitance`` among the
       one-input inverters
     - sg13g2_inv_1 (0.3 pF)
   * - AND-OR or OR-AND: a read-once sum of products or product of sums of
       plain inputs, inverted or not, with four or more inputs
     - sg13g2_a22oi_1 (4 inputs), sg13g2_a221oi_1 (5 inputs)

The kit has no OR-AND cell of four or more inputs (``o21ai_1`` has three),
so that half of the rule finds nothing. The two-input tri-state buffers and
inverters are not one-input cells, and the multiplexers read their select
twice, so neither is taken. The found set is the one that the requirements
expect.

The script stops with exit 1 when a rule finds nothing or a file cannot be
read. Both were seen once, with a Liberty copy from which the three delay
cells were cut (in ``/tmp``)::

   $ python3 flow/scripts/kit_update.py --liberty /tmp/kit_no_delay.lib --out /tmp/kit_bad
   ...
   kit_update: the rule 'delay cell: a one-input buffer with an unloaded cell_rise over 2 times the fastest buffer's' finds no cell
   exit 1

   $ python3 flow/scripts/kit_update.py --liberty /tmp/missing.lib --out /tmp/kit_bad
   kit_update: cannot read /tmp/missing.lib: No such file or directory

Neither run wrote ``/tmp/kit_bad``.

Sign-off configuration
----------------------

``signoff/tdec_eco.toml`` includes the locked ``signoff/tdec.limits.toml``
and copies the modes, macros, inserted scan, coverage exclusions, allowed
items, crossings and patience of ``signoff/tdec.toml``. It differs in these
parts:

- ``[platform] lef`` gives the derived technology LEF and the platform's
  cell LEF. The GDS and netlist stay the kit's.
- A second ``[[corner]]`` entry of each locked corner gives its derived rules
  as ``rcx``.
- ``[frozen]`` starts from the base's final database and keeps ports, pins,
  pin order and outline.
- ``[vars]`` hold ``variant = "kit"`` for the ECO's database and ``base =
  "closed2"`` for the frozen start, so you can point both elsewhere with
  ``-D``. Equivalence is against ``base/1_2_yosys.v``.

``signoff validate signoff/tdec_eco.toml`` prints "The keys, types and limits
are valid." The ``kit12`` run above read it through the parasitics group.
The ``kit`` variant does not exist yet, so no full run was made.

ECO check
---------

``tests/eco_check.py`` (``make eco-check``, with ``BASE`` and ``ECO``
defaulting to the ``closed2`` and ``kit`` databases) judges what the
sign-off does not. It takes about 20 seconds.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - Barred cells
     - ``build/kit/barred_cells.txt`` exists, every name in it is a master
       of the ECO's libraries, and no ECO instance uses one
   * - Macros
     - every macro of the base is in the ECO with the same master, location
       and orientation, and the ECO adds none
   * - Touched cells
     - the touched count is under 4% of the base's cells

Fill, tap and antenna diode cells are left out of both databases. A cell is
touched when it is added, removed, resized (master changed) or moved
(location or orientation changed). The replacement of barred cells is not
counted, which covers a barred instance that keeps its name and only changes
master, a removed barred instance, and an added cell named
``kit_<removed barred instance>_<n>``. Any other added cell counts, ``kit_``
prefix or not.

The check was seen to fail on three bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The ``closed2`` database checked against itself
     - ``FAIL 27001 instances of barred cells in the ECO, none allowed``
       (11305 sg13g2_buf_1, 12573 sg13g2_inv_1, 1022 sg13g2_dlygate4sd3_1,
       1891 sg13g2_a22oi_1, 210 sg13g2_a221oi_1), exit 1
   * - A copy with macro ``g_core1.u_core1/u_metric_a/u_macro`` moved 10 um
       east by an odb script in ``/tmp``, and a missing barred list
     - ``FAIL barred cell list /tmp/barred_none.txt is missing`` and ``FAIL
       macro g_core1.u_core1/u_metric_a/u_macro at (3955680, 7560) MX, in the
       ECO at (3965680, 7560) MX``, exit 1
   * - A copy with 1000 sg13g2_buf_1 swapped to sg13g2_buf_2, 10 resized and
       5 moved cells, one sg13g2_a22oi_1 replaced by three ``kit_`` cells
       and one more ``kit_extra_buffer``
     - ``INFO touched: 1 added, 0 removed, 10 resized, 5 moved`` and ``PASS
       16 touched cells, 0.01% of the base's 154800``, as built, with the
       barred check failing on the cells left

The ``closed2`` database holds 27,001 barred instances (17% of its 154,800
logic cells), so a replacement ECO will touch far more than 4% of the cells.
The 4% limit holds only because those replacements are not counted.

Timing with 12% more wire capacitance
-------------------------------------

To choose a setup margin for the next base rebuild, the closing ECO's routed
database of commit 1518b3f (variant ``closed2``, the database that
``signoff-3`` judged) was timed with the kit's and the raised extraction.
``tests/cap_study/run.sh`` (``make cap-study STUDY_DB=...``) extracts it
with both rules in the sign-off's way, scales the kit's SPEF by the corner's
spread, and times each in OpenSTA (``openroad -threads 2``) in the ``func``
mode. The session reads the SPEF before the constraints, because the port
budgets follow the clock arrivals, and takes the cells' Liberty from the
flow platform as the sign-off does. With the kit's newer copy the pin
capacitance ranges are wider and the same path came out 0.28 ns worse. Both
extractions together take about 4 minutes and each timing session about 6.

The kit-rules run reproduces ``signoff-3`` on the same database (setup
+0.0457 ns at slow, hold +0.0317 ns at fast, 1280.17 pF of wire at slow), so
the raised figures can be read against the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure (run ``cap-study-1``)
     - Kit's extraction
     - Raised extraction
   * - Wire capacitance at slow (pF)
     - 1280.2
     - 1433.8
   * - Setup WNS at slow (ns)
     - +0.0457
     - -0.1633
   * - Setup TNS at slow (ns)
     - 0
     - -1.8975
   * - Failing setup endpoints at slow
     - 0
     - 26
   * - of these, with a failing path through sg13g2_a22oi_1 or sg13g2_a221oi_1
     - 0
     - 11
   * - Endpoints below +0.3 ns at slow
     - 25
     - 133
   * - of these, whose worst path passes such a cell
     - 5
     - 60
   * - of these, with any path through such a cell
     - 8
     - 85
   * - Wire capacitance at fast (pF)
     - 1005.8
     - 1126.5
   * - Hold WNS at fast (ns)
     - +0.0317
     - +0.0316
   * - Failing hold endpoints at fast
     - 0
     - 0

The design holds 2,101 such cells (1,891 sg13g2_a22oi_1 and 210
sg13g2_a221oi_1). The worst raised setup path runs from
``u_ingest/u_queue/head[0]`` to ``u_demapper/position[13]``, the path that
``signoff-2`` failed on the first ECO.

The requirements put the replacement of these cells at about 0.3 ns slower
at slow. Under the raised extraction, 60 endpoints have a worst path through
one of them and a slack below +0.3 ns, so each of these will fail after the
replacement unless it is repaired. The session also charges 0.3 ns for each
such cell on the worst path of every endpoint within 0.9 ns. That estimate
gives a WNS of -0.430 ns, a TNS of -11.62 ns and 93 failing endpoints under
the raised extraction (-0.254 ns and 8 endpoints under the kit's). It sees
only each endpoint's worst path, so the true figures can be worse.

The 12% alone costs 0.21 ns of setup WNS at slow, and the replacement adds up
to about 0.27 ns more on the worst endpoints. A setup margin of at least
0.5 ns at slow over the kit's extraction covers both on this database. Hold
at fast does not move.

Unchecked
---------

- Typical-corner timing and the ``shift`` mode were not timed with the raised
  extraction. The ``kit12`` sign-off run times them, and its result was not
  read for this record.
- The replacement estimate charges a flat 0.3 ns for each cell and does not
  time any replacement netlist.
- ``tests/cap_study/timing.tcl`` finds 599 drivers without parasitics in
  both runs. The sign-off reports every routed net annotated on the same
  SPEF, so these are taken to be nets with no wire.
