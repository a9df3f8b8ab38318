Jellyfish-TDEC microarchitecture
================================

This document gives the units of ``tdec``, their ports and the timing at
each boundary between them. Widths follow the specification: LLRs and
extrinsic values are 7-bit two's complement (-63 to 63), PAPP is 4-bit,
stored metric vectors are 64-bit.

Every unit runs on ``clk`` except the ring node. ``rst_n`` inside the block
means the synchronized core reset. A unit with a clock gate takes the free
clock, a ``clock_enable`` input and a ``scan_enable`` input (the gate's test
enable), and instantiates ``clock_gate`` (ports ``clk``, ``enable``,
``test_enable``, ``gated_clk``) as ``u_clock_gate``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_ingest``
     - ``ingest``
     - FFT port, beat framing, carrier store and estimate-copy writes,
       carrier stream to the demapper in the data phase
   * - ``u_demapper``
     - ``demapper`` (``u_lane0``, ``u_lane1`` of ``demap_lane``)
     - equalization, LLRs, erasure zeroing, duo packing
   * - ``u_reestimator``
     - ``reestimator``
     - decisions, residuals, estimate update, erasure marks, carrier stream
       to the demapper in re-estimation
   * - ``u_core0``, ``u_core1``
     - ``siso_core``
     - max-log-MAP half-iterations, with ``u_metric_a`` and ``u_metric_b``
   * - ``u_xbar``
     - ``bank_xbar``
     - every port of the LLR and extrinsic banks, queues, intra-pair swap
   * - (inside ``u_xbar`` and the units that need it)
     - ``interleaver``
     - ``pi(j)`` and the swap flag
   * - ``u_output``
     - ``output_unit``
     - reads the a-posteriori signs and drives the MAC port
   * - ``u_sequencer``
     - ``sequencer``
     - phases, iteration counts, clock enables, status
   * - ``u_ring``
     - ``ring_node``
     - ring protocol and registers, ring domain
   * - ``u_cfg_sync``
     - ``cfg_sync``
     - configuration and status crossings
   * - ``u_carrier0``, ``u_carrier1``
     - ``sram_carrier``
     - carrier store banks
   * - ``u_llr0``, ``u_llr1``
     - ``sram_llr``
     - channel LLR banks
   * - ``u_ext0``, ``u_ext1``
     - ``sram_ext``
     - extrinsic banks
   * - ``u_core_reset``, ``u_ring_reset``
     - ``reset_sync``
     - reset synchronizers

Each wrapper contains its macro as ``u_macro``. Synchronizers are
``sync_2ff`` instances whose names contain ``u_sync``.

Memory wrappers
---------------

All four wrappers have the same timing. The caller drives the request,
address, write data and mask from flip-flops in cycle ``t``. The macro
samples them at the end of cycle ``t`` and the wrapper's read register
captures the macro's output at the end of cycle ``t+1``, so ``rdata`` is
valid in cycle ``t+2`` and holds until the next read. The mask is per bit,
1 for a bit to be written. ``A_DLY`` and ``B_DLY`` are tied to 1 and the
BIST inputs are tied off.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``sram_carrier``, ``sram_llr``, ``sram_metric``
     - ``clk``, ``request``, ``write``, ``address``, ``write_data``,
       ``write_mask``, ``read_data``
   * - ``sram_ext``
     - the same for port A (``a_`` prefix) and port B (``b_`` prefix)

``sram_ext`` asserts that its two ports never request one address in the
same cycle while either writes.

SISO core
---------

``siso_core`` has the parameters ``STEPS`` (512 with two cores, 1,024 with
one), ``FIRST`` (its first step is step 0, known start state) and ``LAST``
(its last step is the block's last, uniform end).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``clock_enable``, ``scan_enable``
     - in
     - 1
     - free clock, reset, clock gate enable, its test enable
   * - ``start``
     - in
     - 1
     - pulse one or more cycles ahead of the first step of a half-iteration
   * - ``interleaved``
     - in
     - 1
     - half type, held through the half-iteration
   * - ``first_iteration``
     - in
     - 1
     - first iteration of a pass: boundary metrics are uniform
   * - ``last_iteration``
     - in
     - 1
     - last iteration of a pass: write a-posteriori values
   * - ``in_valid``
     - in
     - 1
     - high for exactly ``STEPS`` consecutive cycles, one step each, in
       forward order
   * - ``in_la``, ``in_lb``, ``in_lp``
     - in
     - 7 each
     - channel LLRs of the step (A and B already exchanged for odd
       interleaved steps, ``in_lp`` is P or Q)
   * - ``in_apriori_01``, ``in_apriori_10``, ``in_apriori_11``
     - in
     - 7 each
     - a-priori values of the step (exchanged likewise, 0 in the first
       half-iteration of a pass)
   * - ``out_valid``
     - out
     - 1
     - one result
   * - ``out_step``
     - out
     - 10
     - the core's local step of the result
   * - ``out_x0``, ``out_x1``, ``out_x2``
     - out
     - 7 each
     - ``Le(01)``, ``Le(10)``, ``Le(11)``, or in the last interleaved half
       ``LA_app``, ``LB_app``, ``LQ_app``, in the core's orientation
   * - ``out_papp``
     - out
     - 4
     - PAPP, meaningful in the last natural half
   * - ``done``
     - out
     - 1
     - pulse after the last result of the half-iteration
   * - ``alpha_out``, ``alpha_out_valid``
     - out
     - 64, 1
     - stored forward metric after the core's last step
   * - ``alpha_in``, ``alpha_in_valid``
     - in
     - 64, 1
     - the other core's ``alpha_out``, kept per half type for the next
       iteration
   * - ``beta_out``, ``beta_out_valid``
     - out
     - 64, 1
     - stored backward metric at the core's first step
   * - ``beta_in``, ``beta_in_valid``
     - in
     - 64, 1
     - the other core's ``beta_out``, kept per half type

The two cores start each half-iteration in the same cycle, so a core's
``alpha_out`` and ``beta_out`` reach the other core within the half-iteration
that made them, long before the next one of the same half type reads them.

The core never stalls: once ``in_valid`` rises it takes one step per cycle,
and its results leave in backward order within each window. It must finish
(``done``) within 48 cycles after its last input. An assertion in the core
checks that ``in_valid`` stays high for ``STEPS`` cycles and that each metric
RAM gets at most one access per cycle.

Demapper
--------

The demapper takes a carrier pair per transfer and writes duos.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``clock_enable``, ``scan_enable``
     - in
     - 1
     -
   * - ``start``
     - in
     - 1
     - pulse before a sweep; ``reestimate`` is held through it. It clears
       every carrier in flight, and no carrier is taken in its cycle
   * - ``reestimate``
     - in
     - 1
     - 0: data phase, one running stream position for both symbols. 1:
       re-estimation, symbol 0 from position 0 and symbol 1 from the
       position at which symbol 1 started in the data phase
   * - ``finish``
     - in
     - 1
     - pulse after the last carrier of a sweep. In the data phase the
       fields past the capacity are then written with 0
   * - ``car_valid``, ``car_ready``
     - in, out
     - 1
     - carrier pair handshake, ``car_ready`` from registers
   * - ``car_symbol``
     - in
     - 1
     - OFDM symbol of the pair
   * - ``car_y``, ``car_h``
     - in
     - 2 x 18
     - sample and channel estimate per lane, I in the low 9 bits, the
       estimate in units of 2\ :sup:`-F`
   * - ``car_noise``, ``car_load``, ``car_erase``
     - in
     - 2 x 6, 2 x 4, 2 x 1
     - noise code, loading (above 10 taken as 10), erasure mark per lane
   * - ``duo_valid``, ``duo_ready``
     - out, in
     - 1
     - duo write handshake
   * - ``duo_index``
     - out
     - 9
     - duo ``i``: pairs ``i`` and ``512 + i``
   * - ``duo_la``, ``duo_lb``, ``duo_lp``, ``duo_lq``
     - out
     - 2 x 7 each
     - LLRs of the two pairs
   * - ``duo_write``
     - out
     - 2 x 4
     - field write enables of each pair: A, B, P, Q in bits 0 to 3
   * - ``done``
     - out
     - 1
     - level: every duo of the sweep has been handed over and no carrier
       is left in the lanes
   * - ``underfill``, ``overfill``
     - out
     - 1
     - valid from ``done`` of the data phase to the next ``start``
   * - ``symbol1_position``
     - out
     - 13
     - first stream bit of symbol 1, from the data phase

Both lanes and the packer's first stage move on one enable, which is a
register. It is computed a cycle ahead from the count of complete duos
waiting in the packer (at most four) and the pair that the next cycle will
hold, not from the duo that leaves in the same cycle. ``car_ready`` is that
enable while a sweep runs, so neither ``car_ready`` nor any lane register
depends on ``duo_ready`` in the same cycle.

The channel estimate is held in units of 2\ :sup:`-F` (specification,
Demapping). Each lane takes F = ceil(b/2) - 1 from the carrier's loading,
limited to 10, in its input stage (0 for an unloaded carrier) and adds it to
the noise exponent beside the multipliers.
The shift stage then shifts the equalized point by s + F and the energy by
s + 2F, each by its own registered amount, so no stage gets deeper. The
lane's widths are unchanged, because the 9-bit fields bound every operand
as before.

A data-phase sweep ends at ``finish``. A re-estimation sweep ends when both
streams reach the positions at which they ended in the data phase, or at
``finish``, which the sequencer pulses once the re-estimator is done. The
second way matters only where the loadings that the carrier store holds
differ from those of the symbol-1 beats.

Sweep start
~~~~~~~~~~~

A sweep can start while carriers of the sweep before it are still inside
the demapper. A new block's marked estimate beat can cut a block in its data
phase, and its first data beat can follow at once, while the cut block's
carriers are still in the lanes. A re-estimation sweep can end early (see
below) and leave carriers in the lanes when the sequencer stops the clock.
Left there, they would reach the packer in the new sweep, be merged into its
duos and be counted against its ``in_flight``. The count would then reach 0
with carriers of the new sweep still inside, which starts the flush early,
or never reach 0, which leaves the sequencer waiting in ``FINISH``.

``start`` therefore clears the lanes' valid bits, the packer's pair stage,
partial duos and line, and the duo output register, and ``in_flight``
restarts from 0. ``car_ready`` is low in the start cycle, so a carrier is
never taken while the clear is under way. The first carrier of a data sweep
arrives two cycles after ``start`` and that of a re-estimation sweep later
still, and neither is dropped. Duo writes that the crossbar has already
taken from the old sweep still land, ahead of every duo of the new sweep.
A data sweep writes every field of the block, the fields past the capacity
included, so they are all overwritten.

A re-estimation sweep can also end on its positions before the re-estimator
has sent its last carrier, when symbol 0 passes bit 4,096 and a run of
unloaded pairs follows. The carriers taken after that carry no bits.
``done`` rises only once ``in_flight`` is 0, so the sequencer, which stops
the demapper's clock on ``done``, never stops it with carriers in the lanes.
This is the change of the ECO design's patch (``eco/demapper_done.patch``),
which the RTL now contains (verification guide, Known faults).

Re-estimator
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``clock_enable``, ``scan_enable``
     - in
     - 1
     -
   * - ``start``, ``done``
     - in, out
     - 1
     - start pulse, done level until the next start
   * - ``erase_threshold``, ``estimator_gain``
     - in
     - 8 each
     - configuration of the block
   * - ``symbol1_position``
     - in
     - 13
     - first stream bit of symbol 1, from the demapper
   * - ``store_request``, ``store_write``, ``store_address``
     - out
     - 1, 1, 9
     - carrier store access, both banks at once (word ``m``: carriers
       ``2m`` and ``2m+1``)
   * - ``store_write_data``, ``store_write_mask``, ``store_read_data``
     - out, out, in
     - 2 x 64 each
     - bank 0 in the low half
   * - ``app_request``, ``app_ready``, ``app_duo``
     - out, in, out
     - 1, 1, 9
     - read of a duo's a-posteriori words
   * - ``app_valid``, ``app_word``, ``app_q_word``
     - in
     - 1, 2 x 32, 2 x 32
     - response, in request order: words ``i`` and ``512 + i``, and words
       ``pi(i)`` and ``pi(512 + i)``
   * - ``car_*``
     - out
     - as the demapper's
     - carriers to the demapper, with erasure marks and new estimates
   * - ``erased``
     - out
     - 4
     - erased carrier-symbols of the block, saturating at 15

The re-estimator holds up to two carrier pairs for the demapper and steps
its pipeline while a slot is free, so ``car_ready`` reaches only the two
slots and never the pipeline.

The re-estimator works in the estimate's units of 2\ :sup:`-F`, with F
from the loading in the carrier store. ``reest_symbol`` shifts the sample by
F beside the decision multipliers, so the residual ``e = 2^F*y - h*x`` is
formed exactly by the same three-input sum as before. It shifts the
correlation ``y*conj(x)`` by F after its sum, and the update forms
``D = sum of 2^F*y*conj(x) - h*N``. The widths follow from the 9-bit fields
and the levels of the loading, largest at F = 4:

.. list-table::
   :header-rows: 1

   * - Term
     - Largest magnitude
     - Width
   * - residual axis
     - 256 * (5 * 2^F - 2) = 19,968
     - 17-bit sum, 15-bit magnitude
   * - residual power ``p``, and each axis's square
     - below 2^29, the square of ``2^F*|y| + |h|*|x|``
     - 29 bits
   * - correlation of one carrier-symbol
     - 2^F * 2 * 256 * 31 = 253,952
     - 19 bits signed
   * - correlation sum of a carrier
     - 507,904
     - 20 bits signed
   * - ``D``
     - 507,904 + 256 * 3,844 = 1,491,968
     - 22 bits signed
   * - ``P``
     - below 2^30
     - 30 bits

The erasure test needs no logarithm on its path. For a limit
``c + ERASE_THR`` of 1 to 63, ``codeF(p) >= c + ERASE_THR`` holds exactly
when the code ``4*floor(log2 p) + f`` reaches ``c + ERASE_THR + 8F``, and so
when ``p`` reaches the least power with that code: 2 for a code up to 4,
3 up to 6, 4 up to 8, and ``(4 + code mod 4) * 2^(floor(code/4) - 2)``
above. That power is at most 7 * 2^21 and is formed a stage ahead, and the
test is the sign of the sum of the two squares less it. A limit of 0 erases every loaded carrier-symbol
and a limit above 63 none, as the saturation rule requires. The noise update
registers the raw code of ``floor(P/u)`` and, one stage later beside the
multiplication of ``D``, subtracts 8F, limits the result to 0 to 63 and
averages it with ``c``, so the update keeps its latency.

Crossbar
--------

``bank_xbar`` owns every port of the four banks. In each phase it serves:

.. list-table::
   :header-rows: 1

   * - Phase
     - LLR banks
     - Extrinsic port A
     - Extrinsic port B
   * - Estimate beats
     - idle
     - estimate copy writes (bank = carrier parity)
     - idle
   * - Data beats
     - duo writes of A, B, P
     - estimate copy reads (bank = lane)
     - Q writes to ``pi(k)``, held one cycle when port A reads the same
       word
   * - Half-iteration
     - core reads, at ``k`` or ``pi(j)``
     - core reads
     - core writes
   * - Re-estimation
     - duo writes
     - a-posteriori reads
     - a-posteriori Q reads and Q writes
   * - Output
     - idle
     - sign reads
     - sign reads

The interleaver is ``interleaver``: a pipelined ``pi(j)`` and swap flag,
instantiated where it is needed.

Ring node and crossings
-----------------------

``ring_node`` runs on ``ring_clk`` and keeps the registers. ``cfg_sync``
has a ring side and a core side. On the core side it gives the
configuration (``iterations_pass1``, ``iterations_pass2`` before clamping,
``erase_threshold``, ``estimator_gain``) and ``config_valid``, high once a
transfer has completed since the core's reset. It takes the status byte and
block count with a send pulse. On the ring side it tells the ring node
whether the core is out of reset (a reset synchronizer of ``rst_n`` in the
ring domain, which catches a reset pulse of any length).
