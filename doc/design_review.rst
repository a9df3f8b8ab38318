Design review
=============

Each fault below was shown with a concrete failing case. The table keeps
the case, its severity, the fix now in the specification and the test or run
that covers it. Rows R1 to R8 come from the first reading of the plan against
the requirements, S1 to S4 from a second reading, and D1 to D4 were found
while the specification and RTL were written. E1 to E7 come from a reading
of the changes after release 1.0.1, the channel estimate in units of 2^-F
and the demapper's sweep start.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Two LLR-bank writes per pair (word k, and Q at word pi(k)) make a
       beat cost max(1, bits/4) cycles. 205 carriers at 1024-QAM, or 206
       at 64-QAM with 818 at BPSK, then need 11,080 to 11,180 cycles, over
       the 11,000 bound. QPSK is not the worst map.
     - Q of step j is kept in extrinsic word pi(j), so each pair costs one
       LLR write and a beat max(1, bits/8) cycles.
     - The model's search for the worst tone map; the bench run
       ``workload`` on that map, which prints ``FIGURE block_cycles``.
   * - R2
     - medium
     - Each metric RAM is busy in all 32 cycles of a window, and the
       window-boundary metric needs one more read and write: 66 accesses
       in 64 slots, so both cores stall 190 to 360 cycles a block.
     - The last forward metric of a window bypasses the RAM, which frees
       the slot for the boundary read and, through a holding register, the
       boundary write.
     - The assertion in ``siso_core`` that each metric RAM takes at most
       one access a cycle and that inputs never pause; the cycle count of
       ``workload``.
   * - R3
     - high
     - SRAM data and mask hold is up to 1.04 ns at the slow corner, so an
       SRAM clock only 0.4 to 0.6 ns early leaves about 770 inputs short of
       hold, and hold repair fills them with cells that the kit update bars.
     - SRAM clock pins are tapped 0.8 to 1.0 ns ahead of their registers at
       the slow corner and at least 0.3 ns at the fast corner.
     - The clock-tree stage's report of SRAM clock-pin latency at both
       corners and its count of hold buffers on SRAM inputs.
   * - R4
     - medium
     - Between its two metric RAMs a core has 0.22 mm2 for 0.17 to 0.21 mm2
       of logic, 78 to 94% local density, with no room to grow in the ECO.
     - Zone C is at least 1,100 um wide and each core extends west of its
       RAMs below 65% local density.
     - The floorplan check in CI, which reads the local density of zone C
       on the placed design.
   * - R5
     - medium
     - After a core reset alone, a block cut in mid-stream is framed with
       the next one at the MAC, and a resumed FFT stream stores estimate
       beat 157 as carriers 0 and 1.
     - The FFT block and the MAC share ``rst_n``. Estimate beats carry the
       carrier pair index and a first-beat marker, and the ingest discards
       beats until a block's first estimate beat.
     - Bench runs ``core_reset`` (a reset in each phase, an access in the
       first cycle after release) and ``cuts`` (its ``cut_preamble``
       part).
   * - R6
     - medium
     - A ring reset while the core captures the iteration register leaves
       a torn count, and a status edge detector reports a block twice or
       loses one.
     - Four-phase request and acknowledge in both directions; the source
       holds its data until the acknowledge falls, a transfer cut by a
       reset is sent again, and the core samples configuration only at
       block start.
     - Bench run ``transfer_resets`` (a reset in each cycle of a
       configuration and of a status transfer) and the ring unit test.
   * - R7
     - medium
     - QPSK with 100 carriers notched leaves the last pairs with the
       previous block's LLRs, and an iteration count of 0 sends the
       estimate copy's signs to the MAC, with nothing in the status.
     - Fields past the capacity are written with 0 and an excess is
       dropped, each with a status bit. Iteration counts of 0 are taken as
       1, with a status bit.
     - Bench run ``fill_iters`` against the model's ``underfill``,
       ``overfill`` and ``iters_zero`` cases.
   * - R8
     - low
     - The 4-input AND-OR cells exist in one size only, so the kit update
       cannot swap them. Each becomes two cells, about 0.3 ns slower at the
       slow corner, likely in the recursions' selects.
     - The ECO restructures them; the frozen design keeps setup margin on
       those paths and density headroom.
     - The ECO run's count of restructured instances and its slack before
       and after.
   * - S1
     - high
     - 8-bit modulo metrics wrap at the planned LLR widths: three inputs of
       7 bits favouring the sent symbol by 63 give a branch difference of
       189, read as -67, so the recursion keeps the wrong path. A model
       with the same 8 bits agrees with the RTL.
     - The recursions are 11 bits wide, since the spread is at most 630 and
       candidates differ by at most 945. The metric RAMs keep each vector
       as 8-bit distances below its best state, clipped at 255.
     - The model's measured largest spread and candidate difference; the
       SISO unit test against the model.
   * - S2
     - medium
     - A core reset alone returns the core's configuration to its defaults
       while the ring still reports the written values, and no transfer is
       in flight to resend.
     - After either reset ends, the ring node sends its whole
       configuration again, and after a core reset ``fft_ready`` stays low
       until that transfer has completed.
     - Bench runs ``core_reset`` and ``ring_reset``, which check the
       configuration used by the next block.
   * - S3
     - medium
     - The sending domain's asynchronous reset clears the held data while
       the receiver captures it, so a torn and possibly metastable word is
       taken as a completed transfer. RTL simulation clears all bits at
       once and cannot show it.
     - The held-data registers have no reset and load only while request
       and acknowledge are both low. A reset clears only the request and its
       control state.
     - The crossing structure in the sign-off's crossing check, and the
       absence of a reset on the held data in the netlist.
   * - S4
     - medium
     - During the data beats, the estimate-copy read (port A, word b) and a
       Q write (port B, word pi(k)) meet on one word about twice a block.
       The macro does not define the read's result.
     - The crossbar holds such a write for one cycle; the same holds in
       re-estimation.
     - The assertion in ``sram_ext`` on every bench run; the model's count
       of such meetings per block.
   * - D1
     - medium
     - With the Q field in bits 27:21, a Q write that lands before the
       estimate copy of that word has been read overwrites the top bits of
       the noise code, and the carrier is demapped with a wrong weight.
     - The Q field is bits 31:25 and the estimate copy bits 23:0.
     - The bench runs that compare every word with the model.
   * - D2
     - low
     - Adding 11-bit modular backward metrics to the 12-bit soft-output sums
       without normalizing them first gives a wrong maximum when the
       metrics straddle the wrap.
     - The soft-output unit uses ``beta(s) - beta(0)``, at most 630 in size,
       so the sums fit 12 bits without wrapping.
     - The SISO unit test against the model.
   * - D3
     - medium
     - A core reset of 4 clk cycles (33 ns) can fall between two edges of
       the 40 ns ring clock, so a level synchronizer in the ring domain
       misses it, the configuration is never resent and ``fft_ready`` stays
       low for good.
     - The ring domain sees the core reset through a reset synchronizer of
       ``rst_n``, whose asynchronous assertion catches a pulse of any
       length.
     - Bench run ``both_resets`` at the minimum lengths and the ring unit
       test.
   * - D4
     - low
     - The carrier store word is full, so erasure marks found in
       re-estimation cannot wait there for a second sweep, and a second
       sweep over the a-posteriori values would exceed the cycle budget.
     - Each carrier pair is demapped again right after its update, with two
       stream positions (symbol 0 and symbol 1) kept side by side.
     - The bench runs ``impulse`` and ``workload`` against the model.
   * - E1
     - high
     - An FFT block built to the changed interface feeds release 1.0.1's
       ``kit2``, which takes whole units, estimates up to 16 times too
       large: the frozen RTL's bench on the new vectors decodes 8 of the 10
       blocks of ``maps`` and all 4 fractional blocks wrongly.
     - The interface and the integration guide say that releases up to
       1.0.1 take whole units, and that the 2^-F unit belongs to layouts of
       the mended RTL.
     - The bench on the new vectors, which fails on the frozen RTL.
   * - E2
     - high
     - The mended RTL fills 53.29% of the frozen core, outside the
       floorplan check's band of 52% plus or minus 1 (52.77% before).
     - None within the frozen outline, pins and macros: the miss is listed
       (``floorplan-start-utilization``) and the outline stays.
     - The floorplan check in ``make ci``, open on its row.
   * - E3
     - medium
     - No bench run loaded the two fractional cases, and no other vector
       carries estimate fields with fraction bits at F = 2 to 4.
     - The bench run ``maps`` runs ``fractional_256qam`` and
       ``fractional_1024qam`` and counts bit errors against the sent bits.
     - Bench run ``maps``.
   * - E4
     - medium
     - The hang after a cut block had no test, and the model's expected
       words for the block after a cut must hold what the decoder keeps of
       the cut block (its estimate beats for the carriers that the short
       block does not send).
     - ``model/cut_cases.py`` writes each trial's expected words from the
       beats as the decoder holds them.
     - Bench run ``cuts`` at ``CORES`` = 2 and ``tests/bench/cores1.sh`` at
       ``CORES`` = 1.
   * - E5
     - low
     - For a loading above 10, ``F = ceil(b/2) - 1`` gives 5 to 7, but the
       decoder takes the loading as 10 and F as 4: an estimate sent by the
       formula turns 4,096 of 10,240 hard bits wrong.
     - The interface and the specification give F = 4 above loading 10.
     - The model test of F per loading.
   * - E6
     - low
     - The model guide's rows at 35 dB keep the noise code of the 40 dB
       blocks, so their erasures count the small code as well as the
       estimate.
     - The model guide states the noise code of each row.
     - ``model/estimate_resolution.py``.
   * - E7
     - low
     - The specification's table of changes after freeze had no rows for
       the mends, and the README and the verification guide still called
       the early-end fault open.
     - The table lists the mends with their reasons, and ``make early-end``
       passes on the mended RTL.
     - ``make early-end``; the ``early_end`` pairs of the bench run
       ``cuts``.
