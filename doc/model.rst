Reference model
===============

The reference model (``model/tdec_model.py``) is a Python 3.11 and NumPy
implementation of the Jellyfish-TDEC specification. It encodes a block, maps
it onto carriers, passes it through a powerline channel, produces the
1,536 FFT beats, and decodes them exactly as the decoder must: same widths,
same floors and clips, same field writes. The top-level testbench compares
every MAC word and status byte of the RTL with the model's, and the unit
testbenches of the SISO core, the demapper and the re-estimator compare
their streams with its traces.

You need only NumPy (``pip install numpy``), and pytest for the tests. Every
script runs single-threaded from the repository root.

Running the model
-----------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``python3 -m pytest tests/test_model.py``
     - model tests, including a decode of every committed vector
     - 20 s
   * - ``python3 model/make_cases.py``
     - writes the testbench vectors into ``tests/cases/``
     - 20 s
   * - ``python3 model/cut_cases.py``
     - writes the ``cut_block`` and ``early_end`` cases, with words for
       ``CORES`` = 2 and 1
     - not timed
   * - ``python3 model/sent_bits.py``
     - draws the error-free blocks again, checks them against the committed
       beats and words and writes their sent bits, so it runs after the other
       two generators
     - not timed
   * - ``python3 model/dump_units.py``
     - writes the unit dumps of one block into ``tests/cases/unit_*``
     - 2 s
   * - ``python3 model/worst_map.py --steps 20000 --starts 6 --output model/worst_tone_map.txt``
     - worst tone map search and its schedule
     - 70 s
   * - ``python3 model/widths.py``
     - largest recursion spread and candidate difference
     - 16 s
   * - ``python3 model/queues.py``
     - crossbar queue depths and Q-write collisions
     - 4 s
   * - ``python3 model/decoding_gain.py``
     - decoding gain of the second pass, clean-channel check
     - 50 s
   * - ``python3 model/estimate_resolution.py``
     - fractional gains with the whole-unit and the 2\ :sup:`-F` estimate
     - 130 s

The main functions are these:

.. list-table::
   :header-rows: 1

   * - Function
     - Use
   * - ``encode_block(info_bits)``
     - A, B, P and Q of 2,048 information bits (``Q[j]`` is step j's parity)
   * - ``pi(j)``, ``check_permutation(...)``
     - the interleaver, and the check that it is a permutation with the
       two-core bank property
   * - ``coded_stream``, ``map_carriers``, ``carrier_point``, ``demap``
     - stream order, Gray PAM mapping per loading, and the demapper
   * - ``make_block(rng, loads, noise_var, impulses, ...)``
     - a block over a multipath channel with AWGN and impulse-hit
       carrier-symbols, with the preamble estimate, noise code and beats
   * - ``make_fractional_block(rng, loads, low, high, snr_db, code)``
     - a block over flat gains with fractional parts, for the estimate
       resolution
   * - ``estimate_fraction(load)``, ``estimate_fields(gain, loads)``
     - the fraction bits F of a loading, and gains rounded to the 2\ :sup:`-F`
       grid of the estimate fields
   * - ``decode_block(beats, config, cores=2, trace=False)``
     - 64 output words, status and, with ``trace``, the memories after
       every phase and half-iteration, each core's input and output stream,
       and the demapper's transfers and duo writes
   * - ``half_iteration(...)``
     - one half-iteration of both cores, for the SISO unit testbench
   * - ``schedule(loads, config)``
     - cycles per phase, queue depths and collisions of one block

Channel
-------

Each carrier has a complex integer gain, the response of four multipath taps
with its magnitude squeezed into 0.55 to 1 and scaled so that the outermost
point of the carrier's constellation stays inside the 9-bit sample range.
Noise of variance ``N0`` (squared sample units per complex sample) is added
to every sample, and an impulse of standard deviation 600 to each hit
carrier-symbol, before rounding and clipping to 9 bits. The preamble estimate
is the gain plus noise of variance ``N0 / 64``, rounded to whole sample units
and sent as ``h*2^F``, so the data phase gives the same LLRs as with an
estimate in whole units. The noise code is ``N0 + 1/6`` on the
quarter-octave scale. SNR figures are the mean ``Es/N0`` of the loaded
carriers.

``make_fractional_block`` gives each carrier a flat gain ``A e^(j phi)``,
with ``A`` uniform between two bounds and ``phi`` uniform, and sends the
exact gain rounded to the 2\ :sup:`-F` grid. Its noise variance sets the
given ``Es/N0`` at the mean amplitude, and the noise code is given
separately. There are no impulses.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the simplest
reading:

* The natural half of the last iteration writes its extrinsic values as
  well as PAPP. Only the interleaved half of the last iteration writes
  a-posteriori values in place of the extrinsic values.
* The forward metric that bypasses the metric RAM is used in its stored
  8-bit form, like the other 31 of the window.
* A coded bit past 4,096 gives the re-estimator a hard bit of 0, so the
  decision of a partly or wholly dropped carrier-symbol is still formed and
  its erasure test still counts. The transmitter of the model sends 0 on
  such bits.
* The carrier store keeps the loading of the symbol-0 beat, limited to 10.
  The re-estimator uses it for both symbols, and symbol 1 starts at the
  position that symbol 1's first data beat had in the data phase.
* A data beat costs its coded bits, so bits past 4,096 cost nothing.
* Memories start at zero for every block. Normal blocks never read a field
  before it is written, so this is invisible, but a block with missing beats
  (framing bit set) leaves fields that the RTL keeps from the previous block.
* Bit 24 of an extrinsic word is 0 in the model until PAPP is written.

Testbench vectors
-----------------

``tests/cases/<case>/`` holds ``config.hex`` (ITERS, ERASE_THR and
EST_GAIN, two hex digits each), ``block<N>_beats.hex`` (1,536 beats in
stream order, 16 hex digits) and ``block<N>_words.hex`` (64 words of 11 hex
digits: ``mac_last`` in bit 40, ``mac_status`` in bits 39:32 and
``mac_data`` in bits 31:0). ``info.txt`` gives each block's tone map, SNR,
impulse count, expected status, schedule estimate and bit errors after
pass 2. Every file is written by a generator, which must be run again
rather than the files edited: ``model/cut_cases.py`` for ``cut_block`` and
``early_end``, ``model/sent_bits.py`` for ``sent_bits`` and
``model/make_cases.py`` for the others.

.. list-table::
   :header-rows: 1

   * - Case
     - Configuration
     - Blocks
     - Status per block
   * - ``workload``
     - 33 0C 80
     - worst tone map, N0 0.05
     - 0x02 0x02 0x02 0x02
   * - ``mixed``
     - 33 0C 80
     - QPSK, mixed map with 1024-QAM and notches, random notched map
     - 0x10 0x00 0x00
   * - ``qam1024``
     - 33 0C 80
     - 204 carriers at 1024-QAM, then 205 (overfull, N0 0.2)
     - 0x00 0x02
   * - ``impulse``
     - 33 0C 80
     - QPSK with 10 and 160 hit carrier-symbols
     - 0x80 0xf0
   * - ``underfill``
     - 33 0C 80
     - QPSK with 100 carriers notched (3,696 bits), then the same map with
       carrier 10 at 8-QAM (3,698 bits)
     - 0x11 0x01
   * - ``overfill``
     - 33 0C 80
     - 16-QAM on every carrier (8,192 bits)
     - 0x12
   * - ``iters_zero``
     - 00 0C 80
     - QPSK
     - 0x14
   * - ``iters_odd``
     - 21 06 40
     - QPSK with 40 hits
     - 0xf0
   * - ``config_a``
     - 33 0C 80
     - QPSK with 100 hits
     - 0xf0
   * - ``config_b``
     - 11 04 00
     - the same beats as ``config_a``
     - 0xf0
   * - ``reset``
     - 33 0C 80
     - QPSK, 16-QAM, notched QPSK
     - 0x10 0x12 0x01
   * - ``reestimate``
     - 33 30 FF
     - two blocks of 16-QAM on the odd carriers alone, N0 200, estimate
       noise 3000
     - 0x00 0x00
   * - ``symbol0_overfill``
     - 33 0C 80
     - 300 carriers at 1024-QAM, 300 at 64-QAM and 424 at QPSK (5,648 bits
       in symbol 0 alone), loading fields of 10 written as 10 to 15
     - 0x02
   * - ``symbol0_notch``
     - 33 0C 80
     - the ``symbol0_overfill`` map with pairs 320 to 351 unloaded (5,520
       bits in symbol 0)
     - 0x02
   * - ``strong_channel``
     - 33 0C FF
     - QPSK with gains up to the 9-bit limit, N0 4000, estimate noise 3000
     - 0xf0
   * - ``framing``
     - 33 40 80
     - notched QPSK with beats out of order, then the ``symbol0_overfill``
       map ended on symbol 0
     - 0x09 0x02
   * - ``reestimate_dense``
     - 33 30 FF
     - two blocks of 16-QAM on carriers 0 to 511 alone, N0 200, estimate
       noise 3000
     - 0x00 0x00
   * - ``fractional_256qam``
     - 33 0C 80
     - two blocks of 256-QAM on carriers 0 to 256, flat gains with ``A``
       from 6.2 to 10.4, noise code 1, 40 dB
     - 0x12 0x02
   * - ``fractional_1024qam``
     - 33 FF 80
     - two blocks of 1024-QAM on carriers 0 to 409, flat gains with ``A``
       from 3.0 to 5.0, noise code 0, 40 dB
     - 0x02 0x02
   * - ``cut_block``
     - 33 0C 80
     - 15 trials of a QPSK or 1024-QAM block cut in its data phase by a QPSK
       block whose data beats follow its first estimate beats, each second
       block as the decoder holds it, then a whole QPSK block. ``plan.hex``
       gives each trial's beats, and ``block<N>_cores1.hex`` the words for
       ``CORES`` = 1.
     - none for a cut block, 0xf8 after it, 0x00 for the whole block
   * - ``early_end``
     - 33 0C 80
     - the ``symbol0_notch`` map, then QPSK on carriers 0 and 1 alone with
       its first data beat right behind its marked estimate beat, with words
       for ``CORES`` = 1 as well
     - 0x02 0x09
   * - ``sent_bits``
     - none
     - no beats: ``<case>_block<N>.hex`` holds the sent bits of a block that
       must decode without a bit error (the whole block of ``cut_block``, the
       first of ``early_end`` and those of both fractional cases), as 64
       words in the layout of ``mac_data``
     - none

``config_a`` and ``config_b`` differ in all 64 words. The generator picks
their block so that each of the eight mixtures of the two configurations'
registers gives a different output, so a torn configuration cannot pass for
either one. The notched QPSK blocks end with 17 and 19 bit errors, because
the 100 unfilled pairs at the end of each half have no channel values. The
second ``qam1024`` block ends with 14 (see below).

The ``reestimate`` blocks start from preamble estimates with a noise
variance of 3,000, and their threshold of 0x30 erases no carrier, so every
loaded carrier is updated with the largest gain. They still end with 710 and
706 bit errors, and 23 of their 4,096 estimate fields are clipped at the
9-bit limit. Their output therefore changes with almost any change in the
channel update, the odd-carrier residual or the extrinsic values, which makes
them a sensitive check of the re-estimator and the soft output. The second
block was added because the first one's output stays the same when the
reciprocal of ``N`` for the fraction bits 11 is taken as 256, and the
second one's does not.

The ``reestimate_dense`` blocks are made in the same way, with the loaded
carriers next to each other instead of on the odd carriers alone. Both
demapper lanes therefore carry the second sweep, in which the noise codes
differ from carrier to carrier, and the packer stalls the lanes during
that sweep. They end with 723 and 708 bit errors.

The ``symbol0_overfill`` map fills symbol 0 alone past 4,096 bits, so
symbol 1 carries no coded bit, and its 1024-QAM carriers carry 10 to 15 in
the loading field, which the decoder takes as 10. The ``strong_channel``
gains reach the limit of the 9-bit estimate, so the channel update clips.

The ``framing`` blocks set the framing bit. In the first, estimate beats 510
and 511 and data beats 0 and 1 are exchanged, and the symbol-1 beat of
notched pair 240 is replaced by an estimate beat without the marker. The
second ends on symbol 0's last beat, which carries the end marker, and
symbol 1's beats follow as strays that the decoder discards. Both blocks
leave symbol-1 samples unwritten, which the RTL keeps from the previous
block. These samples belong to notched carriers or to bits past 4,096, so
only an erasure decision could read them, and the case sets ``ERASE_THR`` to
0x40 so that nothing is erased.

The ``fractional`` cases hold gains that are not whole sample units, where
the estimate resolution decides the result. The generator stops with an
error unless each of their blocks decodes without a bit error.

The unit dumps in ``tests/cases/unit_siso``, ``unit_demapper`` and
``unit_reestimator`` come from one block of mixed loadings (capacity 5,520
bits, status 0xc2) and each folder's ``README`` gives its line format.

Cycle schedule
--------------

``schedule()`` counts the cycles of a block from the first estimate beat to
the last word offered, with the FFT always offering and the MAC always
ready:

* Estimate beats take 512 cycles, a half-iteration 512 + 32 + 16 and the
  output 520.
* A data beat takes max(1, ceil(coded bits / 8)) cycles. Its estimate-copy
  read is in its first cycle, and its duo writes enter the crossbar six
  cycles later, one per cycle. The phase ends when the last write, including
  the zero fill past the capacity, has landed.
* In re-estimation, a duo is read by the first carrier pair that has bits in
  it, so a carrier pair takes max(1, 2 * new duos) cycles. Port B reads in
  the pair's first cycles and takes the Q writes in the others.

.. list-table:: Cycles per phase (``python3 model/worst_map.py ...``)
   :header-rows: 1

   * - Phase
     - QPSK, all carriers
     - 205 at 1024-QAM
     - 206 at 64-QAM, 818 BPSK
     - Worst map found
   * - Estimate beats
     - 512
     - 512
     - 512
     - 512
   * - Data beats
     - 1,030
     - 1,433
     - 1,230
     - 1,505
   * - Pass 1
     - 3,360
     - 3,360
     - 3,360
     - 3,360
   * - Re-estimation
     - 1,289
     - 1,433
     - 1,240
     - 1,423
   * - Pass 2
     - 3,360
     - 3,360
     - 3,360
     - 3,360
   * - Output
     - 520
     - 520
     - 520
     - 520
   * - Total
     - 10,071
     - 10,618
     - 10,222
     - 10,680

The worst map found takes 10,680 cycles, 320 (2.9%) within the
specification's 11,000. It has about 120 carrier pairs of 17 bits (9 + 8 or
10 + 7 bits) and the rest unloaded. The search ranks 578 maps of
parametrised families (one loading on n carriers at several spacings, beat
patterns of two loadings, two-level maps) and then climbs from the best six
by single-carrier changes, swaps and moves of one bit, 20,000 steps each.
None of the climbs found a higher paced cost. The reason is simple: the
re-estimation reads about 512 duos at 2 cycles each plus 1 cycle per carrier
pair without a new duo, and a beat of 17 bits pays 2 extra data cycles for
the fewest bits. With 120.5 such pairs needed for 4,096 bits, the variable
part is 1,024 + 2 * 120 * 2 + 1,024 + 392, about 2,920 cycles.

Note that the bound holds only because bits past 4,096 cost no demapping
cycles. If a beat cost all its bits, a map of 1024-QAM on every carrier
would take 3,072 data cycles and 12,155 in all.

Recursion widths
----------------

``python3 model/widths.py`` decodes blocks of eight kinds (QPSK from clean to
Es/N0 of 0.7 dB, 16-QAM, the worst map, 1024-QAM mixed, random maps with
impulses), each with one and two cores and seven iterations per pass, and
200 half-iterations on random inputs at the ends of the 7-bit range. The
model raises an error if a spread or candidate difference reaches 1,024,
because the 11-bit modulo compare would then differ from the true maximum.

.. list-table::
   :header-rows: 1

   * - Figure
     - Largest seen
     - Bound
   * - Spread of the eight metrics
     - 439
     - 630
   * - Difference between the candidates of a state
     - 630
     - 945
   * - ``|b(s')|`` in the soft output
     - 433
     - 630
   * - Soft-output totals
     - -882 to 630
     - -2,048 to 2,047

Queues and collisions
---------------------

``python3 model/queues.py`` runs the schedule's crossbar model. Inside a
half-iteration no write can meet a read of the same word, because each word
is read once and written at least a window later. In the data phase a Q
write to word ``pi(k)`` is held one cycle when port A reads the same word
offset for a beat's estimate copy. In the re-estimation model port A reads
only in the cycles in which port B reads, so the two never collide there.

.. list-table:: Data phase with a write latency of 6 cycles
   :header-rows: 1

   * - Map
     - Collisions per block
     - LLR queue
     - Port B queue
     - Re-estimation port B queue
   * - QPSK, all carriers
     - 2
     - 0
     - 1
     - 2
   * - 205 at 1024-QAM
     - 0
     - 1
     - 0
     - 3
   * - 206 at 64-QAM, 818 BPSK
     - 2
     - 1
     - 1
     - 4
   * - Worst map found
     - 4
     - 0
     - 1
     - 4
   * - 60 random maps of 4,096 bits
     - 1.7 mean, 6 largest
     - 5
     - 1
     - 5

Queue depths are the writes still waiting at the end of a cycle. With write
latencies of 4 and 8 cycles the collision counts stay between 0 and 4 on the
named maps. The LLR queue grows when a beat's bits touch one duo more than
its cycle count, because a pair split between two beats is written in two
parts.

Decoding gain of the second pass
--------------------------------

``python3 model/decoding_gain.py`` decodes 30 blocks a point of QPSK on every
carrier, with 160 of the 2,048 carrier-symbols (7.8%) hit by impulses, at the
default configuration.

.. list-table::
   :header-rows: 1

   * - N0
     - Es/N0 (dB)
     - BER pass 1
     - BER pass 2
     - Block errors pass 1
     - Block errors pass 2
     - Erased per block
   * - 3,000
     - 10.7
     - 2.05e-3
     - 2.93e-4
     - 0.63
     - 0.13
     - 137.7
   * - 4,500
     - 8.9
     - 1.58e-3
     - 3.09e-4
     - 0.57
     - 0.10
     - 116.2
   * - 6,000
     - 7.7
     - 1.14e-3
     - 5.70e-4
     - 0.43
     - 0.17
     - 101.9

The same run decodes five blocks each of QPSK, 16-QAM, the mixed 1024-QAM
map and the worst map at high SNR without impulses, and all 20 decode
without a bit error after both passes.

Known behaviour
---------------

With the channel estimate in whole sample units, rounding moves a 1024-QAM
gain (at most about 5.8 units per axis) by up to 12% and its outer point by
up to about 30 sample units, and at 256-QAM the rounding error times ``|x|``
leaves a residual power well above the erasure point of a small noise code. ``python3 model/estimate_resolution.py`` decodes 40 draws
of each block of the ``fractional`` cases at two values of ``Es/N0``, with
the 2\ :sup:`-F` estimate and with the same gains rounded to whole units
(F taken as 0, which is the earlier decoder exactly). With whole units pass 2
ended with 793 (256-QAM) and 324 (1024-QAM) bit errors on average at 40 dB,
and the 256-QAM blocks, clean after pass 1, lost most carrier-symbols to
erasure. With the 2\ :sup:`-F` estimate every block decodes without a bit
error after both passes. Every block keeps the noise code of its case (1 at
256-QAM, 0 at 1024-QAM) at both values of ``Es/N0``, so at 35 dB, where
``N0`` is 3.7 (code 8) on the 256-QAM blocks, their erasures follow from
the small noise code as well as from the estimate.

.. list-table:: Blocks with bit errors out of 40, and carrier-symbols erased per block
   :header-rows: 1

   * - Block
     - Es/N0 (dB)
     - Whole units, pass 1
     - Whole units, pass 2
     - 2\ :sup:`-F`, pass 1
     - 2\ :sup:`-F`, pass 2
     - Erased, whole units
     - Erased, 2\ :sup:`-F`
   * - 257 carriers at 256-QAM
     - 40
     - 0
     - 40
     - 0
     - 0
     - 364.1
     - 1.8
   * - 257 carriers at 256-QAM
     - 35
     - 0
     - 40
     - 0
     - 0
     - 377.4
     - 51.3
   * - 410 carriers at 1024-QAM
     - 40
     - 40
     - 40
     - 0
     - 0
     - 0
     - 0
   * - 410 carriers at 1024-QAM
     - 35
     - 40
     - 40
     - 0
     - 0
     - 0
     - 0

The channel update rounds its correction to the nearest 2\ :sup:`-F` unit. An earlier
reading with a floor took one unit of gain off every carrier whose
correlation sum was slightly negative, and with 205 carriers at 1024-QAM
pass 2 then ended with 907 and 1,949 bit errors over four blocks at N0 of 0.3
and 1.0. With rounding, the same run decodes those blocks without error
after both passes (``model/decoding_gain.py``).

The quarter-octave code saturates at 63, so no carrier-symbol can be erased
when its noise code plus ERASE_THR exceeds 63. With the default threshold
this happens above a noise variance of about 6,900.
