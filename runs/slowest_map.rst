Slowest tone map
================

The bench run ``workload`` runs the model's worst map found and 205
carriers at 1024-QAM, and gives 10,628 cycles. Maps with nearly every
carrier at 10 bits are slower on the RTL, because every data beat then costs
three cycles and the re-demapping sweep is as long as it gets.

``dense-map-1`` measured four such maps on the RTL at 6751a91: all 1,024
carriers at loading 10, except 40 carriers drawn by NumPy's
``default_rng(1000 + k).choice(1024, 40, replace=False)`` for k = 0 to 3,
which take ``integers(1, 10)`` from the same generator. The model's
``make_cases.decode_case`` wrote them as the ``workload`` case in a scratch
copy of the repository, at an SNR of about 54 dB (noise variance 0.05), and
the bench binary of ``tests/bench/build.sh`` ran ``+test=workload`` on them.
``dense-map-2`` ran the same maps with the bench's ``tdec`` instance set to
``CORES`` = 1 and its cycle bound to 22,000. Neither the maps nor the two
scratch edits are committed, so no check repeats them.

.. code-block:: text

   dense-map-1, CORES = 2
   workload: block 1 done as workload/block0, status 0x02, 10738 cycles (beats 1835, decoding 8399, output 504)
   workload: block 2 done as workload/block1, status 0x02, 10730 cycles (beats 1835, decoding 8391, output 504)
   workload: block 3 done as workload/block2, status 0x02, 10735 cycles (beats 1834, decoding 8397, output 504)
   workload: block 4 done as workload/block3, status 0x02, 10741 cycles (beats 1836, decoding 8401, output 504)
   FIGURE block_cycles 10741

   dense-map-2, CORES = 1
   workload: block 4 done as workload/block3, status 0x02, 16885 cycles (beats 1836, decoding 14545, output 504)
   FIGURE block_cycles 16885

Every block decoded to the model's words (``BENCH PASS``), with the
overfill status bit (0x02) set, since such a map carries about 20,000 coded
bits. The slowest, 10,741 cycles, leaves 259 cycles (2.4%) of the 11,000
bound, and 16,885 cycles with one core leaves 5,115 of the 22,000 bound.
