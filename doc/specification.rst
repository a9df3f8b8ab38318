Jellyfish-TDEC specification
============================

Jellyfish-TDEC (``tdec``) is the receive turbo decoder of a broadband
powerline modem, on IHP SG13G2 at 120 MHz. It takes two carriers per beat
from the FFT block, demaps them into channel LLRs, decodes a duo-binary turbo
code on two SISO cores, refines each carrier's channel and noise estimate
between two outer passes, and sends the decoded block to the MAC. It is one
flat block with ten SRAM macros. The ports, beat formats and registers are
given in the Jellyfish-TDEC interface document.

The Python reference model (``model/``) implements this document bit for bit
and is the golden reference of the testbench.

Block and code
--------------

A block carries 2,048 information bits as 1,024 duo-binary pairs
``(A_k, B_k)``, k = 0 to 1,023. It is coded at rate 1/2 into four coded bits
per pair: ``A_k``, ``B_k``, ``P_k`` and ``Q_k``.

Constituent encoder
~~~~~~~~~~~~~~~~~~~

Both constituent encoders are the same 8-state recursive encoder. The state
is ``s = 4*s1 + 2*s2 + s3`` and the input symbol is ``z = 2a + b``. One step
is::

   u   = a ^ b ^ s1 ^ s3
   p   = u ^ s2 ^ s3
   s1' = u
   s2' = s1 ^ b
   s3' = s2 ^ b

Each encoder starts in state 0 and is not terminated.

Encoder 1 codes the pairs in natural order and gives ``P_k``. Encoder 2
codes them in interleaved order: at step ``j`` it takes pair ``pi(j)``, with
A and B exchanged when ``j`` is odd, and its parity bit is ``Q_j``.

Interleaver
~~~~~~~~~~~

The permutation is almost regular, with N = 1,024, P0 = 43, P1 = 8,
P2 = 28 and P3 = 16::

   pi(j) = (P0*j + D(j mod 4) + 1) mod N
   D(0) = 0,  D(1) = N/2 + P1,  D(2) = P2,  D(3) = N/2 + P3

Because P0 is odd, ``pi(j + 512) = pi(j) + 512 mod 1024``. Core 0 decodes
steps 0 to 511 and core 1 steps 512 to 1,023, so in either order the two
cores always address different banks. The model checks that ``pi`` is a
permutation and that this property holds.

Coded bits on carriers
~~~~~~~~~~~~~~~~~~~~~~

The coded stream is pair after pair in the order 0, 512, 1, 513, ..., 511,
1,023, each pair as A, B, P, Q. Stream position ``q`` (0 to 1,023) holds
pair ``k = q/2`` for even q and ``k = 512 + (q-1)/2`` for odd q, so coded
bit ``n`` is field ``n mod 4`` of position ``n / 4``. Positions ``2i`` and
``2i+1`` form duo ``i``, the pairs ``i`` and ``512 + i``, which lie in
different banks.

The stream fills the loaded carriers of symbol 0 in carrier order, then
those of symbol 1. A carrier of loading ``b`` takes ``b`` bits: the first
``ceil(b/2)`` on the I axis and the other ``floor(b/2)`` on the Q axis,
each axis a Gray-coded PAM. The capacity is twice the sum of the loadings.
Where it is below 4,096 the last coded bits are not sent and their LLRs are
zero. Where it is above, the carrier bits past 4,096 carry no coded bit and
are dropped.

On an axis of ``n`` bits the levels are the odd integers from
``-(2^n - 1)`` to ``2^n - 1``. The first bit is 1 for a negative level. For
``i >= 1``, bit ``i`` is 1 where ``|x_(i-1)| > 2^(n-i)``, with
``x_0 = x`` and ``x_i = 2^(n-i) - |x_(i-1)|``. This is the mapping that the
demapper inverts.

Demapping
---------

The channel estimate ``h`` of a carrier with loading ``b`` is held in units
of 2\ :sup:`-F` sample units, with ``F = ceil(b/2) - 1`` and F = 0 for b = 0
to 2 (F = 1 for b = 3 and 4, up to F = 4 for b = 9 and 10, and for a
loading above 10, which is taken as 10). The outer level
of the I axis, 2\ :sup:`ceil(b/2)` - 1, is at least 2\ :sup:`F`, so every
gain whose outer point fits the 9-bit samples also fits the 9-bit estimate,
and the outer point is resolved to about one sample unit at every loading.
In the data phase F follows the loading of the data beat, in re-estimation
the loading in the carrier store.

Each lane demaps one carrier per cycle. For a received sample ``y``,
channel estimate ``h`` (both 9+9-bit), noise code ``c`` and loading ``b``::

   zI = yI*hI + yQ*hQ
   zQ = yQ*hI - yI*hQ
   E  = hI*hI + hQ*hQ
   m  = [256, 215, 181, 152][c mod 4]
   s  = 6 + c/4
   zI' = floor(zI*m / 2^(s+F)),  zQ' = floor(zQ*m / 2^(s+F)),  E' = floor(E*m / 2^(s+2F))

An integer gain ``g`` sent as ``h = g*2^F`` gives the same LLRs as ``g``
with F = 0.

For an axis of ``n`` bits with scaled coordinate ``z'``::

   l_0 = z'
   l_i = 2^(n-i)*E' - |l_(i-1)|       for i = 1 to n-1
   LLR_i = -clip(l_i, -63, 63)

LLRs are log(P(1)/P(0)) in 7 bits, from -63 to 63. The carrier's LLRs are
the I axis's in order, then the Q axis's. An erased carrier-symbol gives
LLRs of 0. The arithmetic is wide enough that nothing wraps (25 bits for
``l_i``).

The demapper packs the LLRs into duos in stream order. Each field of each
pair is written once, with its own write enable, so a pair whose bits come
from two carriers, two beats or the boundary between the symbols is written
in parts. A, B and P go to the pair's channel LLR word and Q to the Q field
of extrinsic word ``pi(k)`` of the pair ``k``. At the end of the data phase
the fields past the capacity are written with 0.

Decoding
--------

Each outer pass runs ``I`` iterations (``ITERS``, 3 by default). An
iteration is two half-iterations: natural order (steps are pairs, parity P)
and interleaved order (step ``j`` is pair ``pi(j)`` with A and B exchanged
for odd j, parity Q). A half-iteration reads, for each step, the channel
LLRs ``LA``, ``LB``, the parity LLR ``LP`` and the a-priori values
``La(01)``, ``La(10)``, ``La(11)`` (``La(00) = 0``), and writes new values
for the three a-priori fields. The first half-iteration of each pass reads
the a-priori values as 0.

Branch metrics
~~~~~~~~~~~~~~

For a transition with input ``z = 2a + b`` and parity ``p``::

   G(z, p) = La(z) + a*LA + b*LB + p*LP

Metrics are "larger is more likely". Eight values per step, from -252 to
252.

Recursions
~~~~~~~~~~

The forward metric ``alpha_t(s)`` is the metric before step ``t``, the
backward metric ``beta_t(s)`` the metric from step ``t`` to the end::

   alpha_(t+1)(s') = max over (s, z) -> s' of alpha_t(s) + G_t(z, p(s, z))
   beta_t(s)       = max over z of beta_(t+1)(s'(s, z)) + G_t(z, p(s, z))

Both recursions keep 11-bit metrics that wrap modulo 2,048 and compare them
by the sign of their 11-bit difference (modulo normalization). The largest
spread of the eight metrics is 630 (two steps of at most 315, since any state
reaches any other in two steps) and candidates differ by at most
630 + 315 = 945, below 1,024, so every comparison is correct. Each state's
four candidates are reduced in one cycle by a four-way compare-select.

Stored metrics
~~~~~~~~~~~~~~

A metric vector leaves the recursion, for the metric RAMs, the window
boundaries and the other core, as eight 8-bit distances below its largest
entry::

   d(s) = min(255, max(alpha) - alpha(s))

and comes back as ``alpha(s) = -d(s)``. The 64-bit word holds ``d(0)`` in
bits 7:0 up to ``d(7)`` in bits 63:56.

Windows and boundary metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core runs 512 steps as 16 windows of 32. The forward recursion runs
through the core's steps. The backward recursion of a window starts from the
boundary metric of the window's end and runs over the window while the
forward recursion does the next one. The boundary metrics are:

.. list-table::
   :header-rows: 1

   * - Boundary
     - First iteration of a pass
     - Later iterations
   * - alpha at step 0
     - 0 for state 0, -255 for the others
     - the same
   * - alpha at step 512 (core 1's start)
     - 0 for every state
     - core 0's stored alpha at step 512, from the previous iteration of the
       same half type
   * - beta at a window's end inside a core
     - 0 for every state
     - the stored beta at the start of the next window, from the previous
       iteration of the same half type
   * - beta at step 512 (core 0's end)
     - 0 for every state
     - core 1's stored beta at step 512, from the previous iteration of the
       same half type
   * - beta at step 1,024
     - 0 for every state
     - 0 for every state

With one core (``CORES`` = 1) the core runs 1,024 steps as 32 windows, and
the rows for step 512 do not apply.

Soft outputs
~~~~~~~~~~~~

At step ``t`` every transition ``s -> s'`` with input ``z`` and parity ``p``
has the total::

   T = a(s) + G_t(z, p) + b(s')

where ``a(s) = -d(s)`` is the stored forward metric at step ``t`` and
``b(s') = beta_(t+1)(s') - beta_(t+1)(0)`` (11-bit difference, so from -630
to 630). Totals fit 12 bits without wrapping. Then::

   M(z)  = max of T over the transitions with input z
   L(z)  = M(z) - M(00)
   Le(z) = clip(floor(3 * (L(z) - La(z) - Ls(z)) / 4), -63, 63)
   Ls(01) = LB,  Ls(10) = LA,  Ls(11) = LA + LB

In every half-iteration but the last iteration's, the step writes ``Le``
back as the three a-priori fields. In the last iteration of a pass:

* the natural half also writes the parity a-posteriori value::

     Lp   = max of T over p = 1 - max of T over p = 0
     PAPP = clip(floor(Lp / 16), -7, 7)

* the interleaved half writes, in place of the a-priori fields, the
  a-posteriori values of A, B and Q::

     LA_app = max(L(10), L(11)) - max(0, L(01))
     LB_app = max(L(01), L(11)) - max(0, L(10))
     LQ_app = max of T over p = 1 - max of T over p = 0
     field  = clip(floor(L / 4), -63, 63)

In the interleaved order, A and B of an odd step are the pair's B and A, so
the first two fields are exchanged again on the way back, for extrinsic and
a-posteriori values alike.

Order of work inside a half-iteration does not change any value, since each
word is read once and written once, and a half-iteration ends only when all
its writes have landed.

Output
~~~~~~

After the last pass, bit A of pair ``k`` is 1 when its a-posteriori field
is above 0, and likewise B.

Re-estimation
-------------

After every pass but the last, each carrier's channel and noise estimates
are refined from the a-posteriori values, impulse-hit carrier-symbols are
marked for erasure, and the carriers are demapped again.

For carrier ``c`` with loading ``b > 0`` and symbol ``s``:

1. Each of its coded bits ``n`` gives a value ``v``: field 0 or 1 of
   extrinsic word ``k`` for A or B, 4 times PAPP of word ``k`` for P, and
   field 2 of word ``pi(k)`` for Q, where ``k`` is the pair of position
   ``n / 4``. Bits past 4,096 give no value.
2. The hard bits (1 where ``v > 0``) give the decision ``x`` by the mapping
   above (0 on an axis without bits). The reliability ``r`` is the smallest
   ``|v|`` of the carrier-symbol.
3. The residual is ``e = 2^F*y - h*x`` (complex integers, in the
   2\ :sup:`-F` units of ``h``) and its power ``p = |e|^2``. Per axis
   ``|e|`` is at most 19,968 and ``p`` at most 415,498,240, so ``e`` takes
   16 bits and ``p`` 29 bits, and the sums ``D`` and ``P`` below take 22
   and 30 bits.
4. The carrier-symbol is erased when ``codeF(p) >= c + ERASE_THR``, and is
   used for the update when it is not erased, has no bit past 4,096 and
   ``r >= 8``. Since ``codeF()`` saturates at 63, nothing is erased on a
   carrier whose noise code plus ``ERASE_THR`` exceeds 63. This is the soft
   symbol: the decision, weighted 1 when reliable and 0 otherwise.
5. Over the used symbols::

     D = sum of e * conj(x),   N = sum of |x|^2,   P = sum of p,   u = count

   When N > 0, with ``e2 = floor(log2 N)``, ``f`` the two bits below N's
   leading one and ``r = [256, 205, 171, 146][f]``::

     h = clip(h + floor((D * EST_GAIN * r + 2^(15 + e2)) / 2^(16 + e2)), -256, 255)     (each axis)

   The correction is in units of 2\ :sup:`-F` and is rounded to the
   nearest one. With a floor, every slightly negative ``D`` took one unit
   off ``h``, which on 1024-QAM carriers (small ``h``) made the second pass
   decode worse than the first.

   When u > 0::

     c = floor((c + codeF(floor(P / u))) / 2)

``codeF(v)`` is a quarter-octave logarithm of a power in units of
2\ :sup:`-2F`: 0 for v < 2\ :sup:`2F`, otherwise
``min(63, 4*floor(log2 v) + f - 8F)`` with ``f`` the two bits below the
leading one (missing bits read 0). With F = 0 this is the code of a power
in squared sample units, the scale of the noise code, and a residual that is
a whole number of sample units gets the same code at every F.

The carrier is then demapped with the new estimate, its erased
carrier-symbols giving LLRs of 0, and its pairs are written again field by
field. The new estimates are written back to the carrier store. Fields that
hold no carrier bit keep their values from the data phase.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - Carrier store
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - one carrier (even carriers in bank 0, word ``c/2``)
   * - Channel LLR banks
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - pair ``k`` in bank ``k/512``, word ``k mod 512``
   * - Extrinsic banks
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - pair ``k`` in bank ``k/512``, word ``k mod 512``
   * - Metric RAMs
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 per core
     - stored metric vectors

Carrier store word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - symbol 0 sample, I in 8:0
   * - 35:18
     - symbol 1 sample, I in 26:18
   * - 53:36
     - channel estimate, I in 44:36
   * - 59:54
     - noise code
   * - 63:60
     - loading

Channel LLR word: ``LA`` in bits 6:0, ``LB`` in 13:7, ``LP`` in 20:14,
bits 31:21 zero.

Extrinsic word:

.. list-table::
   :header-rows: 1

   * - Bits
     - In the data phase
     - In a half-iteration
     - After a pass
   * - 6:0
     - estimate copy
     - a-priori of 01
     - a-posteriori A
   * - 13:7
     - estimate copy
     - a-priori of 10
     - a-posteriori B
   * - 20:14
     - estimate copy
     - a-priori of 11
     - a-posteriori Q of step j where pi(j) is this pair
   * - 24:21
     - estimate copy (bits 23:21)
     - unused
     - PAPP
   * - 31:25
     - Q of step j where pi(j) is this pair
     - the same
     - the same

The estimate copy of carrier ``c`` is bits 23:0 of word ``c/2`` of
extrinsic bank ``c mod 2``: the channel estimate in bits 17:0 and the noise
code in bits 23:18. The data phase reads it, so the carrier store takes only
the samples and, with each symbol-0 sample, the loading. Every write to an
extrinsic word uses the bit mask to keep the fields that it does not own.

A metric RAM holds the forward metrics of one window in words 0 to 30 (the
last one goes straight from the recursion to the backward unit), and the
window-boundary backward metrics in words 32 to 63. The two RAMs of a core
take the windows in turn, so the forward recursion writes one while the
backward recursion reads the other. The free slot of each window carries
one boundary read and one boundary write, through a holding register, so
the recursions never stall on a metric RAM.

Block phases and cycle budget
-----------------------------

The count starts at the first estimate beat and ends at the last word
offered.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - Estimate beats
     - 512
   * - Data beats with demapping
     - per beat the larger of 1 and its bits over 8
   * - Pass 1, six half-iterations of 512 + 32 + 16
     - 3,360
   * - Re-estimation and re-demapping
     - about 2 cycles per duo read and written, at least 1 per carrier pair
   * - Pass 2
     - 3,360
   * - Output, 1,024 pairs at two per cycle
     - 520

The bound is 11,000 cycles for the worst tone map, without back-pressure,
and 22,000 cycles with ``CORES`` = 1, since the requirements let the
throughput roughly halve with one core. The model's schedule puts its worst
map found at 10,680 cycles (see the reference model document). The slowest
maps measured on the RTL have nearly every carrier at 10 bits: four maps
with all 1,024 carriers at loading 10 but 40 random carriers at loadings 1
to 9 took 10,730 to 10,741 cycles (run ``dense-map-1``), and 16,874 to
16,885 cycles with ``CORES`` = 1 (``dense-map-2``). The testbench's
``workload`` run, on the model's worst map and on 205 carriers at 1024-QAM,
gives 10,628 cycles, and a half-iteration takes 559 cycles.

Size
----

The plan is the requirements' estimate of about 34,000 cells (``cells`` in
the limits), and the sign-off's size check allows 1.5 times that, 51,000.
The synthesized netlist of release 1.0.1 has 142,718 cells (``synth_cells``
of ``release-eco-2`` and ``release-base-2``), 4.2 times the plan, and 133,960
with buffers and ties aside as the check counts them. The RTL with the
changes after freeze below synthesizes to 145,122 cells (136,123 as the
check counts them). The size check therefore fails and stands as a listed
miss in ``signoff/pending``.

The SISO cores take about 28,000 cells each, the demapper 37,000 and the
re-estimator 39,000, where the architecture's estimate allowed 11,000, 7,000
and 5,000 (first synthesis, 133,803 cells without buffers and ties; the
per-unit figures are in the placement record of ``place-4``). The count
comes from the arithmetic that the algorithm above needs at two carriers per
cycle, and the function was neither cut nor padded to reach a figure.
``CORES`` stays 2, since one core takes up to 16,885 cycles a block
(``dense-map-2``).

Outline and RTL freeze
----------------------

The RTL is frozen at commit 79f29ed, the last commit that changed ``rtl/``
before the first routed database. From then on every RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. These changes were made after freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - e96bc65
     - the crossbar builds its Q queue entry with a select on the bank bit
       instead of writes at computed indices, with the same function
     - the ``rtl`` check of ``signoff-1`` found loops through the entry only
       in the RTL and could not match 64 queue registers, and the synthesis
       log reports 48 logic loops at the same lines
   * - 9d7ae11
     - the demapper clears its lanes, pair stage and duo register at every
       sweep start and takes no carrier in that cycle, and reports a sweep
       done only with no carrier in flight
     - a block cut in its data phase and followed by a block with a short
       estimate phase hung the decoder, and a block after an early end of
       the re-estimation sweep did too (bench run ``cuts`` with its
       ``early_end`` pairs, and ``make early-end``)
   * - 1463e03, 22b4b8d, 33a2cf1
     - the channel estimate in units of 2\ :sup:`-F`: the lanes' shifts,
       the re-estimator's residual, erasure test and noise update, and
       the erasure test as a compare with the least power whose code
       reaches the limit
     - 1024-QAM blocks on gains that are not whole numbers of sample units
       did not decode, and 256-QAM blocks that pass 1 decoded lost most
       carrier-symbols to erasure in pass 2 (bench cases
       ``fractional_1024qam`` and ``fractional_256qam``)

The frozen outline follows from a starting utilization of 52% at a ratio of
4:1. The area counted is the synthesized standard cells with their scan
flops plus the ten macros, over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Core (313 rows of 3.78 um, 9,860 sites of 0.48 um)
     - 4,732.80 x 1,183.14 um (5.600 mm2)
   * - Die (margin of 7.68 um across and 7.56 um up)
     - 4,748.16 x 1,198.26 um (5.690 mm2, ``die_area_um2`` = 5,689,530)
   * - Macros
     - 962,901 um2
   * - Starting utilization, frozen RTL (``place-4``, floorplan check)
     - 52.75%
   * - Starting utilization with the changes above (``place-6``, floorplan
       check)
     - 53.29%

The core was sized from the first synthesis as (cells with scan + macros) /
0.52, with the height rounded to whole rows and the width to whole sites.
The frozen RTL's synthesis is 1.7% larger in cells than the first one, which
is inside the 51% to 53% band that the floorplan check allows, so the outline
was kept. The outline, the pins and the macro positions are fixed from here
on. The changes after freeze add 25,500 um2 of synthesized cells, most in
the re-estimator's wider residual, square and correlation, and take the
starting utilization to 53.29%, outside the band. The outline stays
frozen, and the miss is listed in ``signoff/pending``.

Configuration and status
------------------------

The ring node keeps the registers in the ring domain. Configuration crosses
to the core as held data under a four-phase request and acknowledge, each
through a two-stage synchronizer. The held-data registers have no reset and
load only while request and acknowledge are both low, so a reset of either
side cannot tear a value that the other side is capturing. A reset clears
only the request and its control state. The core samples the configuration
only at block start, from a completed transfer. After either reset ends,
the ring node sends the whole configuration again. Status crosses back the
same way after every block and once after a core reset.

Clocks and resets
-----------------

``clk`` feeds all decoding logic and ``ring_clk`` the ring node alone. Each
SISO core, the demapper and the re-estimator has its own clock gate
(``sg13g2_slgcp_1``, test enable on ``scan_en``). Each reset asserts
asynchronously and releases through a two-stage synchronizer in its own
domain, bypassed while ``scan_mode`` is high.
