Jellyfish-TDEC verification
===========================

The top-level testbench ``tdec_tb`` (``tb/tdec_tb.sv``) drives ``tdec``
through its ports alone. It checks every output word and status byte against
the reference model's vectors in ``tests/cases``. It also checks every byte
that the ring node passes on, against the rules of the interface document.
The design is instantiated once as ``dut`` with its default parameters.

Running the bench
-----------------

The sign-off builds the bench with Verilator (``--binary --timing``) and
starts each run from the project's root, with the plusargs of one entry of
the ``bench`` section of ``design.json`` and ``+period_ns`` last::

   signoff run signoff/tdec.toml --only design,bench

To build it by hand, give Verilator the bench, the RTL files of
``design.json``, the four SRAM models and the two behavioural SRAM cores of
the PDK, and a behavioural model of ``sg13g2_slgcp_1``::

   verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
     --top-module tdec_tb tb/tdec_tb.sv <RTL files> <SRAM models> <clock gate model>
   obj_dir/Vtdec_tb +test=workload +period_ns=8.333

A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line that starts with ``BENCH FAIL``, with the time, the cycle and what was
expected. A failure that repeats is printed three times and then only
counted, and the run goes on, so that one fault does not hide others. The run
ends with ``BENCH FAIL`` and the number of failed checks.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``workload``
     - the run, from the table of runs below
   * - ``+seed=N``
     - 1
     - random points, gaps and values, and the phase of ``ring_clk``
   * - ``+period_ns=T``
     - 8.333
     - ``clk`` period
   * - ``+ring_window=N``, ``+core_window=N``
     - 100, 80
     - trials of the two parts of ``transfer_resets``
   * - ``+cores=N``
     - 2
     - the ``CORES`` of the build, which selects the expected words: 1 reads
       ``blockN_cores1.hex`` in place of ``blockN_words.hex``

Stimulus and checks
-------------------

``clk`` runs at ``+period_ns`` and ``ring_clk`` at 40 ns. The ring clock
starts at a phase of 1 to 39 ns that depends on the seed, so the two clocks
meet at other points with each seed. Both resets are asserted 2 ns after
time 0, so that no output is judged before a reset has acted. ``ring_rst_n``
is released 240 ns later and ``rst_n`` three ``clk`` cycles after it. ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The FFT source offers the beats of a queue in order, and keeps each beat on
``fft_data`` with ``fft_valid`` high until it is taken. In the ``gaps`` runs
it leaves ``fft_valid`` low before a part of the beats, with bursts of 10 to
200 idle cycles, and drives random data while ``fft_valid`` is low. While
``rst_n`` is low the FFT source and the MAC are in reset, as in the chip, and
the beats in flight are dropped.

The MAC sink compares each word with the expected block as it is taken.
``mac_status`` must be zero on words 0 to 62, and ``mac_last`` must be high
on word 63 alone. A word that is offered and not taken must stay exactly as
it was until it is taken. A word that arrives when no block is expected is a
failure, so a block cut by a reset or by a new block start must give no
output. Where a run allows two outcomes (the old or the new configuration),
the whole block is compared with both vectors and must equal one of them.

The ring master drives each byte on the falling edge of ``ring_clk``. The
ring monitor checks every byte on ``ring_out`` one ring clock after the node
sampled it:

* the hop count of a frame start, less one modulo 256, with the start marker
* bytes 1 to 3 of frames for other nodes, and bytes outside a frame, unchanged
* on a taken read, byte 2 replaced with the register value that the bench
  tracks (``ID``, ``ITERS`` with bits 3 and 7 read as 0, ``ERASE_THR``,
  ``EST_GAIN``), and byte 3 replaced with 0x01
* 0x02 for an unknown address and for a write to ``ID``, ``STATUS`` or
  ``BLOCKS``
* bytes 2 and 3 unchanged on a frame for ``STATUS`` or ``BLOCKS`` while the
  core is in reset

Within one ring clock before and six ring clocks after an edge of ``rst_n``,
a frame for ``STATUS`` or ``BLOCKS`` may be answered or not. The values of
``STATUS`` and ``BLOCKS`` are judged by the runs.

While ``rst_n`` is low, ``fft_ready`` and ``mac_valid`` must be low, checked
1 ps after the assertion and at every ``clk`` edge. While ``ring_rst_n`` is
low, ``ring_out_start`` must be low and ``ring_out`` zero, checked 1 ps after
the assertion and at every edge of either clock.

A configuration written on the ring is given 24 ring clocks to reach the core
before a block that must use it starts. ``STATUS`` and ``BLOCKS`` are read 16
ring clocks after the last word of a block is taken, and must then hold that
block's status and the number of blocks since the last core reset. A
watchdog fails a run after 40,000 ``clk`` cycles without a beat, a word or a
ring frame, and after a limit of simulated time for the run.

Runs
----

Each run reads the cases that it needs with ``$readmemh``. A case that is
missing or malformed fails the run. The sign-off's design check allows at
most twelve runs, so a new case joins the run that fits it best. The times
are the wall times of the sign-off's own logs (Verilator 5.046, one thread)
at commit 0e6a233, except for ``fill_iters``, which gained the
``symbol0_notch`` block at commit c988b0a and was timed there on a machine
shared with a flow run, and for ``maps`` and ``cuts``, which were timed at
commit ff570d6 on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 20 58 8 14

   * - Plusargs
     - What it checks
     - Time
     - State
   * - ``+test=workload``
     - The four worst-map blocks back to back, with the FFT always offering
       and the MAC always ready. Prints ``FIGURE block_cycles N``, the
       largest count from the first estimate beat taken to the first cycle
       in which word 63 is offered, and fails above 11,000. This run gives
       the activity for power.
     - 0.38 s
     - pass
   * - ``+test=maps``
     - The ``mixed``, ``qam1024``, ``reestimate``, ``reestimate_dense``,
       ``strong_channel``, ``fractional_256qam`` and ``fractional_1024qam``
       blocks, with their configurations. The four fractional blocks must
       also decode without a bit error against their sent bits in
       ``tests/cases/sent_bits``, and the run fails if those files are
       missing.
     - 0.59 s
     - pass
   * - ``+test=impulse``
     - The ``impulse`` blocks, whose status carries erasure counts.
     - 0.26 s
     - pass
   * - ``+test=gaps +seed=1``, ``+test=gaps +seed=7``
     - A ``qam1024`` and a ``mixed`` block with seeded gaps on ``fft_valid``
       (15 to 50% of the beats, with bursts) and on ``mac_ready`` (15 to
       60% of the cycles, with bursts of 20 to 200 cycles). ``mac_ready``
       is also held low for 40 to 120 cycles at word 62 of each block, so
       that word 63 and its status wait in the output unit's holding
       register. Checks that the beat order is kept and that a word stays
       unchanged while ``mac_ready`` is low.
     - 0.25 s, 0.22 s
     - pass
   * - ``+test=core_reset +seed=2``
     - ``rst_n`` alone at a random point of each phase (estimate beats, data
       beats, decoding, output), once for 4 ``clk`` cycles and once for 5
       to 60 cycles. The block after each reset must decode correctly. The
       beat offered in the first cycle with ``fft_ready`` high must be taken
       as that block's start. Half of the blocks use config_b's
       configuration, written on the ring before the reset, so the core must
       receive it again after the reset.
     - 0.92 s
     - pass
   * - ``+test=ring_reset +seed=3``
     - ``ring_rst_n`` alone, 4 or 5 to 20 ring clocks, while a write frame
       is on the ring, during decoding, output and data beats. The block in
       flight must come out as decoded with its configuration. A read of
       ``ITERS`` whose start arrives in the first ring clock after the node
       leaves reset must be answered with 0x33. Every register must read its
       reset value. The next block must use the default configuration.
     - 0.37 s
     - pass
   * - ``+test=both_resets +seed=4``
     - Three trials of ``rst_n`` (4 ``clk`` cycles) and ``ring_rst_n`` (4
       ring clocks) together, at a random point of a random block, with a
       random offset that gives either order of release. The next block
       must use the default configuration, and the registers must read
       their reset values.
     - 0.31 s
     - pass
   * - ``+test=transfer_resets``
     - A reset in each ``clk`` cycle of a configuration transfer and of a
       status transfer, described below.
     - 10.0 s
     - pass
   * - ``+test=cuts``
     - ``cut_preamble``, then ``cut_block``. ``cut_preamble`` sends stray
       data beats and estimate beats without the marker, three cut
       preambles (a random length, the first beat alone, all 512 estimate
       beats), then a whole block. Then a block cut by a new block start
       after a random number of data beats, and stray data beats after the
       last block. Only the two whole blocks may come out, and ``BLOCKS``
       must count two. ``cut_block`` is described below.
     - 1.08 s
     - pass
   * - ``+test=fill_iters``
     - The ``underfill`` (two blocks), ``overfill``, ``iters_zero``
       (``ITERS`` = 0x00), ``iters_odd`` (0x21), ``symbol0_overfill``,
       ``symbol0_notch`` and ``framing`` blocks, output and status. These
       cover a capacity that ends inside a duo, symbol 0 alone past 4,096
       bits, loading fields above 10, a notch after such a symbol 0 (the
       early end of the re-estimation sweep), beats out of order and a
       block that ends on symbol 0.
     - 0.56 s
     - pass
   * - ``+test=ring``
     - Reset values of all registers. Writes and read-back, with bits 3 and
       7 of ``ITERS`` set. Frames with hop counts 1, 128, 255 and random
       values, which must pass on and change nothing. Error responses. A
       write frame cut after byte 1 by a new start, which must change
       nothing. Two writes of ``ITERS`` in quick succession, of which the
       later must reach the core. No answer for ``STATUS`` and ``BLOCKS``
       while ``rst_n`` is low, and their reset values after the core has
       sent them again.
     - 0.09 s
     - pass

The sign-off's ``bench`` check gave 14.5 s for the twelve runs together
(``rtl_simulation_s``) at commit 0e6a233, and 22.7 s at commit 65501d9 on
the shared machine, where ``transfer_resets`` alone took 15.8 s. At commit
c988b0a, with the ``symbol0_notch`` block, it gave 14.0 s on the shared
machine, and 8.5 s at commit ff570d6. All are within the 40 s allowed.

Cut blocks
~~~~~~~~~~

``+test=cut_block`` runs the trials of the ``cut_block`` case, which
``model/cut_cases.py`` writes. In each trial a block A sends its 512 estimate
beats and its first data beats, and a QPSK block B then sends its first
estimate beats and at once its 1,024 data beats. ``plan.hex`` gives the
number of each per trial:

.. list-table::
   :header-rows: 1

   * - Trials
     - A's map
     - A's data beats
     - B's estimate beats
   * - 1 (the first)
     - QPSK
     - 8
     - 1
   * - 6
     - QPSK
     - 4, 64
     - 1, 8, 24
   * - 6
     - 1024-QAM on every carrier
     - 4, 64
     - 1, 8, 24
   * - 2
     - QPSK, 1024-QAM on every carrier
     - 2, 64
     - 1, 32

B's carriers whose estimate beats are not sent keep A's estimates, so the
case holds B as the decoder sees it: B's own estimate beats, then A's, then
B's data beats. The bench checks that this view carries A's beats, sends only
B's own, and compares B's 64 words with the model's, status included, which
must have the framing bit set. ``fft_ready`` must rise within 32 cycles of
B's last word. A trial that gives no block within 24,000 cycles (28,000 with
``+cores=1``) fails, and a core reset clears the decoder for the next trial.

The run then sends the ``early_end`` pair three times, each with the gaps
that ``gaps`` draws with seeds 4, 6 and 8. The first block is the 32-pair
notched block, whose re-estimation sweep ends early (Mutant 12, under Own
proofs). The second loads only carriers 0 and 1 and has its first data beat
right behind its marked estimate beat, so its estimate beats 1 to 511 are
discarded, and it reads no field that the first block leaves behind. Both
blocks must decode as the model says within 48,000 cycles. A whole QPSK
block, compared with the model and with its sent bits, ends the run.

The sign-off never overrides a parameter, so its runs are all at ``CORES``
= 2. ``tests/bench/cores1.sh`` copies ``rtl/`` into ``build/cores1``, sets the
default of ``CORES`` in the copy's ``tdec.sv`` to 1, builds the bench on the
copy with ``tests/bench/build.sh`` and runs ``+test=cut_block +cores=1`` from
the project's root::

   bash tests/bench/cores1.sh

It ends with ``cores1: PASS`` and exit status 0 when every run passes.
``RUNS`` (plusargs entries separated by commas), ``JOBS`` (4),
``RUN_SECONDS`` (120), ``CORES1_COPY`` (the folder whose ``rtl/`` is copied)
and ``CORES1_BUILD`` change its defaults. Only ``cut_block`` and ``early_end``
have one-core words.

Transfer sweep
~~~~~~~~~~~~~~

The blocks of config_a and config_b carry the same beats. config_a holds the
default configuration (0x33, 0x0C, 0x80) and config_b holds 0x11, 0x04, 0x00,
so the output of a block tells which of the two configurations the core held
at its start. In each trial the MAC holds back the last word of the block in
flight until the transfer starts, so that the status transfer of that block
and the configuration transfer begin together. The reset then starts
``d`` ``clk`` cycles and half a cycle after that word is taken, for every
``d`` of the window, and lasts its minimum time.

In the first part the core holds config_b's configuration. A first
``ring_rst_n`` of 4 ring clocks returns the registers to config_a's values
and starts their transfer, and the swept ``ring_rst_n`` cuts it. The next
block is offered as the swept reset ends, before a new transfer can complete,
and must come out as config_b's (old) or config_a's (new) output, never as
anything else. A reset that starts more than 18 ring clocks and 6 ``clk``
cycles after the transfer began must leave the new value. The two cases
differ in all three registers, so one write frame cannot move the core from
one case to the other. The transfer that follows a ring reset carries the
whole configuration at once, which is why it is the one that is swept.

In the second part the core holds config_a's configuration, and config_b's
three registers are written in back-to-back frames. The swept ``rst_n``
starts after the last byte of the last frame. After the release the ring node
sends its whole configuration again, so the next block must come out as
config_b's.

Through each trial ``STATUS`` and ``BLOCKS`` are read in turn, and every
answer must be the old value, the new value or the reset value 0x00. After a
ring reset that starts less than one ring clock after the last word is taken,
the status transfer cannot have completed, so it must be sent again and the
new values must be read. After a core reset both must read 0x00.

Not checked
-----------

* Scan: the scan inputs are held at 0 and ``scan_out`` is not looked at.
  The scan shift script below shifts the chains of the netlist instead.
* ``CORES`` = 1 in the sign-off's runs, since the bench never overrides a
  parameter. Only ``cut_block`` runs with one core, through
  ``tests/bench/cores1.sh``.
* The stall-free metric RAMs, which the assertion in ``siso_core`` checks.
* The exact cycle count of each phase. The data phase is held to the sum
  of its beats' costs (Interface checks added, under Mutants) and the block
  to 11,000 cycles on the workload.
* Byte 2 of a read of an unknown address, which the interface does not fix.
* A write frame cut by a start marker at bytes 1 and 2. The bench's
  ``ring`` run cuts a write in place of its response byte (Interface checks
  added, under Mutants), and the ring unit test (``tests/unit/run_ring.sh``)
  cuts writes at bytes 1 to 3.
* The intermediate configurations of several writes in quick succession,
  for which there are no vectors. Only the last value is checked.
* The time at which ``STATUS`` and ``BLOCKS`` reach the ring, beyond the 16
  ring clocks that the bench allows.

Results
-------

The last bench run on the frozen RTL was made with ``signoff run
signoff/tdec.toml --only lock,design,bench,coverage,mutants -j 3`` at commit
c42ee7b. The design and bench checks pass, all twelve runs pass, and
``bench_block_cycles`` is 10,628. On the RTL as it stands, the bench check of
``mutants-1`` at 9f80798 (Mutants) passed 16 of 16 items.

Earlier, ``ring_reset`` and ``transfer_resets`` failed because the bench
started a frame in the first ring clock after the ``ring_rst_n`` pin rose,
while the ring node leaves reset on the second clock edge after that, as the
interface document's Resets section says. The bench's ring model now follows
that document. At commit 0e6a233 the sweep found the old configuration for
ring resets up to 39 cycles into the transfer (40 trials) and the new one
from 40 cycles on (60 trials), the new configuration after each of the 80
core resets, and no torn, lost or doubled ``STATUS`` or ``BLOCKS`` value.

The workload alternates the model's worst map (9,856 cycles a block) with 205
carriers at 1024-QAM (10,628 cycles). The top-level smoke test, which starts
from zero, gives the same counts. ``bench_block_cycles`` is 10,628. The
``symbol0_overfill`` block takes 10,636 cycles in ``fill_iters`` (1,803
cycles of beats, 8,329 of decoding), the slowest map of the bench, though
below the dense maps measured on the RTL (specification, Block phases and
cycle budget). It is not part of the workload and stays below 11,000.

The ``symbol0_notch`` block has the ``symbol0_overfill`` map with carriers
640 to 703 (pairs 320 to 351) unloaded, which leaves 5,520 coded bits in
symbol 0 and none in symbol 1. Tone maps of powerline channels carry such
notches, and this one lies after carrier 482, where symbol 0 passes bit
4,096. The re-estimator's carrier stream pauses in the notch, so the
demapper ends the re-estimation sweep on symbol 0's position before the
sequencer's finish pulse (Mutant 12, under Own proofs). In ``fill_iters``
at commit c988b0a the block takes 10,605 cycles (1,803 of beats, 8,298 of
decoding) with the model's words and status 0x02, and the ``framing``
block that follows it decodes correctly.

The scoreboard was also run on copies of the vectors with one data bit and
one status bit inverted, and reported the first wrong word in each case.

Known faults
------------

The RTL mends the three faults of the table. The frozen RTL and the layouts
of release 1.0.1 built from it (``closing2``, ``kit2``) carry all three, and
``kit3``, whose ECO takes only the ``done`` change below, carries the last
two.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Fault
     - Checked by
     - Frozen RTL
     - RTL
   * - A block that follows a block whose re-estimation sweep ended early,
       and whose first data beat directly follows its marked estimate beat,
       is never decoded
     - the ``early_end`` pairs of ``cut_block``, ``make early-end``
     - each of the three pairs hangs, with one core and with two, and
       ``make early-end`` fails seeds 4, 6 and 8
     - pass
   * - A block that cuts another in its data phase, with its data beats
       right behind its first estimate beats, is decoded with the cut
       block's carriers mixed in, or never
     - ``cut_block`` (``+test=cuts``), ``tests/bench/cores1.sh``
     - three trials, the first one included, give other words than the
       model, one hangs and two data phases overrun their beat cost, with
       one core and with two
     - pass
   * - 1024-QAM and 256-QAM blocks on gains with fractional parts decode
       with bit errors, because the estimate holds whole sample units
     - ``maps`` (``fractional_256qam``, ``fractional_1024qam``)
     - all four blocks give other words than the model, the first three
       with 855 to 1,069 bit errors
     - pass

In the first two faults, carriers of an earlier sweep are still inside the
demapper when a data sweep starts. The early end of a re-estimation sweep
leaves them in the lanes when the sequencer stops the demapper's clock, and
a cut block leaves its last carriers in the lanes and the packer. They are
then counted against the new sweep's ``in_flight`` and merged into its duos.
The RTL clears every carrier in flight at each sweep start and raises
``done`` only once ``in_flight`` is 0 (microarchitecture document, Sweep
start). The third fault is mended by the estimate's unit of 2\ :sup:`-F`
(specification, Demapping and Re-estimation).

The frozen RTL reads the estimate fields as whole units, so it now gives
other words than the model on every block with a loading above 2, the
fractional ones included. The figures of the first two rows on the frozen
RTL come from vectors that ``model/cut_cases.py`` wrote with the frozen
model, so that only the faults show.

``make early-end`` (``tests/early_end/run.sh``) builds the bench on the RTL
with ``tests/bench/build.sh`` (3 jobs, ``JOBS`` to change) into
``build/early_end``, puts the ``early_end`` pair in place of the ``qam1024``
and ``mixed`` cases, and runs ``+test=gaps`` with seeds 1 to 10 (``SEEDS``),
each stopped after 300 s. ``EARLY_END_COPY`` names another folder whose
``rtl/`` is built and ``EARLY_END_CASES`` another case folder. It ends with
``early-end: PASS`` and exit status 0 only when every run passes, and
otherwise with a line that starts with ``early-end: FAIL`` and exit status
1, as for a failed build or a missing block. On the RTL of commit ff570d6
it passed every seed, with a build of 1,484 s on one job on a shared
machine. On the frozen RTL, with the pair that ``model/cut_cases.py`` writes
with the frozen model, it failed three seeds::

   early-end: gaps +seed=4 FAIL (watchdog: the run took longer than 1200.0 us of simulated time), 1 of 2 blocks decoded, 1 s
   early-end: FAIL, a block that directly follows an early end of the re-estimation sweep is not decoded (gaps seeds 4 6 8)

Mutants
-------

On the RTL as it stands, ``mutants-1`` (``signoff run signoff/tdec.toml
--only lock,design,bench,coverage,mutants -j 6`` at 9f80798, 415 s for the
mutants) catches 25 of the 30 mutants that it counts over all modules,
where 26 are needed. It proves mutants 8 and 15 equivalent and sets 14
aside, and mutants 5, 12, 25, 28 and 31 survive. These are the changes of
the survivors 5, 12, 25, 28 and 30 below, mutant 31 being the earlier 30,
so the own proofs (folder ``mutant30`` for mutant 31) cover all but 12. In
control logic it catches 17 of 20, proves 93 and 97 equivalent, and 90, 91
and 95 survive. ``make proofs`` at the same commit (``proofs-4``) ended all
24 runs as expected. The rest of this section was measured on the frozen
RTL.

The sign-off's mutants check draws 32 mutants over all modules and 21 in
control logic. At commit d6e7ae7 it catches 24 of the 30 that it counts over
all modules, where 26 are needed. Mutant 8 is proved equivalent, mutant 14 is
set aside, and mutants 5, 12, 15, 25, 28 and 30 survive. In control logic it
catches 16 of 20, where 14 are needed, proves mutant 97 equivalent, and
mutants 90, 91, 93 and 95 survive. The second ``reestimate`` block catches
mutant 101, which takes the reciprocal of ``N`` as 256 for the fraction bits
11 and leaves the first block's output unchanged. The ``reestimate_dense``
blocks catch mutant 110.

``signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants
-j 3`` at commit c42ee7b, with the RTL, bench and cases of d6e7ae7, draws the
same mutants and gives each the same verdict, so the counts are unchanged.
All twelve runs pass there, in 19.7 s together (``rtl_simulation_s``), and
lines and branches stay at 99.91% and 98.97%.

Prover verdicts
~~~~~~~~~~~~~~~

The sign-off's proofs use ABC, and their logs are kept in ``mutants/proofs``
of the run's folder. For every mutant, ``proofN.log`` compares the mutated
design with the original over the whole model (``dprove``, stopped after
20 s of CPU time). In both runs each of these logs is empty, for caught
mutants and survivors alike. For a mutant that no run catches,
``spreadN.log`` then runs property-directed reachability (``pdr``, stopped
after 36 s) on a model cut down to what the mutant can reach. A proof there
ends in ``Property proved`` (mutants 8 and 97), and a counterexample in a
line such as ``Output 0 of miter "spread" was asserted in frame 10``, which
is how mutant 90 ends. A mutant that neither log settles is counted as
survived, and so is one that the table below argues to be equivalent. Both
runs used the same limits, although the sign-off's ``patience`` was 4 at
d6e7ae7 and 8 at c42ee7b.

The overview of the sign-off command says that ``patience`` multiplies
every tool's time-out. ``mutants-patience32`` ran the mutants check once with
``patience = 32``: ``signoff run`` of a copy of ``signoff/tdec.toml`` that
differs only in that line, ``--only lock,design,bench,mutants -j 4 --out
build/signoff/mutants_patience32`` at commit 3993f98, 809 s. Its proof
commands (``proofN.log.cmd``, ``spreadN.log.cmd``) still stop ``dprove``
after 20 s and ``pdr`` after 36 s of CPU time (``prlimit --cpu=20`` and
``--cpu=36``), so ``patience`` does not reach the mutant prover. The counts
and the survivors were the same as before. The logs stopped as at d6e7ae7:
``proofN.log`` empty for every survivor, ``spreadN.log`` at frame 17
(mutant 5, 25.1 s), 34 (15, 23.9 s), 11 (25, 24.5 s) and 8 (30, 17.6 s), and
empty for mutants 12 and 28.

No survivor over all modules has a counterexample, so there is no stimulus
to replay and no test was added. The last line of each ``spreadN.log`` at
d6e7ae7 is below. The first number is the frame that ``pdr`` had reached and
the last is its time.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Mutant
     - Verdict
     - Last line of ``spreadN.log``
   * - 5
     - undecided
     - ``17 : 0 9 5 4 6 3 7 12 18 14 266 297 348 396 479 296 46 323  368  203  24.57 sec``
   * - 12
     - undecided
     - empty, ABC printed nothing before it was stopped
   * - 15
     - undecided
     - ``34 : ... 1 1 1 1 1 1 1 2 2 1 2 7 4 6 2 1 2 7 4 4 2 2 109 100 79 977  14  352  23.94 sec``
   * - 25
     - undecided
     - ``11 : 0 5 2 1 3 1 303 1 19 15 13 1047  7  674  23.90 sec``
   * - 28
     - undecided
     - empty, ABC printed nothing before it was stopped
   * - 30
     - undecided
     - ``8 : 0 103 136 159 319 266 140 111 388  252  672  18.49 sec``

At c42ee7b the logs stop in the same frames or earlier (frames 17, 32, 11
and 8 for mutants 5, 15, 25 and 30), and those of mutants 12 and 28 are
empty again. Of the control survivors, mutants 91, 93 and 95 are undecided
as well. Mutant 90 has the counterexample above in both runs. ABC does not
write its trace, but the change can act only on a data beat with bit 57 set,
and the data beat table of the interface document (section FFT beats) holds
bits 62 to 56 at zero. The survivors therefore stay, each with the finding
in the table below.

Each finding was measured by building the bench against the mutated netlist
of the sign-off run of commit c07a2a5, whose RTL is that of d6e7ae7 and
c42ee7b, and running it with ``+signoff_mutant=N``:

* The ``reestimate_dense`` blocks, which ``+test=maps`` now runs after
  ``reestimate``, catch mutant 110. Both blocks differ from word 0 on, with
  either Verilator seed. They catch no other survivor.
* The twelve runs of ``design.json`` catch none of the other ten
  survivors. Each run but ``transfer_resets`` was tried with
  ``+verilator+seed+1`` and ``+verilator+seed+2``.
* ``core_reset`` and ``both_resets`` with seeds 11 to 16, and Verilator
  seeds 3 and 4, catch none of mutants 5, 15, 25, 28 and 30. These runs put
  ``rst_n`` of the minimum length into every phase of a block.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Finding
   * - 5
     - bit 1 (overfill) of the sequencer's output status inverted at every
       block start
     - The sequencer writes the whole status in the last half-iteration of
       pass 2, before the output starts, and a block start is taken only
       after the previous block's last word. The inverted bit never reaches
       ``mac_status`` or ``STATUS``. The own proof below shows it for the
       sequencer, output unit and crossbar with free inputs.
   * - 12
     - the 4,096-bit limit of the symbol-0 end in the demapper's
       re-estimation sweep changed to 4,100
     - Not equivalent, and no check of the interface document can see it.
       When symbol 0 alone passes 4,096 bits, the mutant ends the
       re-estimation sweep on the sequencer's finish pulse, and the
       original ends it on its position as soon as no carrier is taken or
       in flight. That happens only if the re-estimator's carriers pause
       long enough after symbol 0 is full, which a notch of 7 unloaded
       pairs there does and one of 6 does not. Pass 2 and every later
       output then come 11 to 14 cycles later with the mutant, with the
       same words and status. The ``symbol0_notch`` block of
       ``fill_iters`` has such a notch, and the mutant delays it by 14
       cycles while the run passes, so it still survives. The original's
       early end also leaves carriers in the demapper, which hung the next
       block in three of ten ``gaps`` runs when that block had a single
       estimate beat, while the mutant passed them all. See Mutant 12 under
       Own proofs.
   * - 14
     - a constant bit of port A's write data in the arm that serves sign
       reads
     - Port A's write enable is low in that arm, so the bit reaches the
       macro only during a read. Set aside by the sign-off.
   * - 15
     - the reset of core 1's forward normalization stage
       (``metric_stage``) removed
     - The clock gate stops from the assertion of ``rst_n`` until the
       sequencer enables the cores again. The stage loads on every gated
       clock edge, and its distance is taken only once ``stage_enable``,
       which keeps its reset, has risen at the first of those edges. The
       value left by a reset is therefore never used. The own proof below
       shows it for ``siso_normalize`` with free inputs.
   * - 25
     - the reset of core 1's input stack output (``read_data``) removed
     - After a reset the output holds the word of the cut half-iteration
       instead of 0, until the first gated clock edge reloads it from the
       stack stage, which keeps its reset. The backward metrics can differ
       from then until the first window load at count 37, and results are
       valid only from count 41, so no result that the crossbar writes
       depends on it. The own proofs below show it in three parts.
   * - 28
     - the reset of the first stage of the core's configuration request
       synchronizer removed
     - The own proof below shows that the change reaches no output of
       ``cfg_sync`` as long as ``clk`` rises at least once between two rising
       edges of ``ring_clk``, which the clock rates of the Ports section
       give. It needs no rule on the length of a reset: the stage is
       overwritten with 0 before the request can rise. Without the clock
       rule the mutant raises ``config_valid`` one cycle early.
   * - 30
     - port B's read enable of extrinsic bank 0 held high during writes
     - The macro model then also loads a port B write into its output,
       which the original keeps at the last word read. The crossbar uses
       port B's output only for a Q read of the re-estimator or a sign read
       of the output unit, so a write could show only if it took port B in
       the cycle of one of those reads. The own proofs below show that the
       change reaches no output of the crossbar and banks unless a core
       write meets such a read, and that the sequencer, core 0, the
       re-estimator and the output unit never let them meet, whatever their
       other inputs do. Equivalent.
   * - 90
     - ``!is_data`` stuck at 1 in the ingest's block start
     - A data beat would start a block only with bit 57 set, which the
       interface document's FFT beats section keeps zero, so no legal beat
       shows the change. The prover's counterexample needs such a beat.
   * - 91
     - the output unit's read condition stuck at 1 for ``sign_address``
     - The address changes in cycles without a read, and the crossbar uses
       it only with ``sign_request``. Equivalent.
   * - 93
     - core 0's backward sample window not closed at ``STEPS`` + 69
     - The cycle count returns to 0 at ``done`` (``STEPS`` + 41) and never
       reaches that point. Equivalent.
   * - 95
     - the core's ``done`` inverted in the sequencer's clear of
       ``half_zero_apriori``
     - The flag then clears one cycle after each pass start. The crossbar
       samples it only with ``half_start``, which is in that cycle, so no
       output depends on it.
   * - 110
     - lane 0 of the demapper loads ``s2_terms`` while the packer stalls
     - Caught by ``+test=maps`` since ``reestimate_dense`` was added. A
       carrier held in stage 2 during a stall takes the noise weighting of
       the next carrier. Every case gives all carriers of a block one noise
       code in its estimate beats, so only the re-estimation sweep, which
       computes a code for each carrier, shows it, and only in a lane that
       carries loaded carriers. The ``reestimate`` blocks load the odd
       carriers alone, which lane 1 demaps.

To check a survivor by hand, build the bench against the sign-off's
``mutants/mutated.v`` (its command is in ``mutants/bench0/build.log.cmd``)
and run it with ``+signoff_mutant=N``. Without that plusarg no mutant is on.
The build takes about ten minutes. Against the netlist ``maps`` runs in
about 3 s and ``transfer_resets`` in about 30 s.

Interface checks added
~~~~~~~~~~~~~~~~~~~~~~

The mutants check counts an output in every cycle, whether it is valid or
not. The bench was therefore compared with everything that the interface
document defines for each output, outside the valid beats and in each phase
of a block. The behaviors below are defined there and were not checked
before. The bench now checks each of them in every cycle or on every frame
of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Defined behavior
     - Section
     - Runs that check it
   * - ``fft_ready`` is low from the cycle after the block-end beat is taken
       until the block's last word is taken, so no beat is taken while the
       block is decoded or sent.
     - FFT beats
     - every run that decodes a whole block
   * - Once ``fft_ready`` has risen after a block or a reset, it stays high
       through the discarded beats and the estimate beats, up to the first
       data beat. A block that cuts another is left out, because the beats of
       the cut block may still hold the port.
     - FFT beats
     - every run
   * - A block offered without gaps takes its data beats in no more cycles
       than their cost, the larger of one cycle and the beat's coded bits
       over 8. A block with an estimate beat among its data beats is left
       out, because the document gives such a beat no cost.
     - FFT beats
     - every run but ``gaps``
   * - ``ring_out`` and ``ring_out_start`` are low at the first and second
       ring clock edges after ``ring_rst_n`` rises.
     - Resets
     - every run at start-up, ``ring_reset``, ``both_resets``,
       ``transfer_resets``
   * - After a core reset, ``fft_ready`` stays low while the ring node is
       still in its own reset, because the configuration must be sent again
       first.
     - Resets
     - every run at start-up, ``both_resets`` where ``rst_n`` is released
       first
   * - A write frame cut by a start marker in place of its response byte
       leaves the register unchanged.
     - Ring
     - ``ring``
   * - ``STATUS`` and ``BLOCKS`` read the previous block's values until the
       block's last word is taken.
     - Ring
     - ``workload``, ``maps``, ``impulse``, both ``gaps`` runs,
       ``fill_iters``, ``core_reset``

The RTL takes data beats faster than the document's cost on dense maps, so
the cost is checked as a bound and not as an exact figure. In the bench
check of the mutants run at commit d211016 (below), the worst map's data
beats took 1,023 cycles against a cost of 1,505 (``workload``), and those of
``symbol0_overfill`` took 1,291 against 1,923 (``fill_iters``). Blocks whose beats carry at most 8 bits take
exactly their cost of 1,023 cycles. The interface document (FFT beats)
now gives the cost as that bound, with the queues taking beats ahead of it.

Each check was seen to fail once. The bench of commit 6e5f78e was built on a
copy of the RTL with one change and run with Verilator seed 1:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Change in the copy
     - Run
     - First failure printed
   * - ``ingest``: ``fft_ready`` not closed by the block-end beat
       (``!closing`` removed)
     - ``workload``
     - ``fft_ready high after the block-end beat, before the last word was
       taken``
   * - ``ingest``: ``fft_ready`` only where the queue and the beats in
       flight come to 0 (limit 1 in place of ``DEPTH``)
     - ``workload``
     - ``fft_ready fell during the estimate beats``
   * - ``ingest``: the same limit set to 2
     - ``workload``
     - ``the data beats took 3067 cycles, more than their cost of 1505``
   * - ``tdec``: the ring node reset straight from ``ring_rst_n``
     - ``ring_reset +seed=3``
     - ``ring_out_start 0, ring_out 0x82 at ring clock edge 2 after
       ring_rst_n rose``
   * - ``sequencer``: ``accept_enable`` without ``config_valid``
     - ``both_resets +seed=4``
     - ``fft_ready rose after a core reset while the ring node was still in
       reset``
   * - ``ring_node``: a write taken even when a start marker arrives in
       place of the response byte
     - ``ring``
     - ``after a write frame cut before its response byte: register 3 read
       0x0e (answered 1), expected 0xf1``
   * - ``sequencer``: the status sent as the output starts, in place of
       after the last word
     - ``workload``
     - ``BLOCKS read 0x01 before the last word of block 1, expected the
       previous 0x00``

These behaviors stay unchecked:

* ``mac_data``, ``mac_last`` and ``mac_status`` while ``mac_valid`` is
  low. The document gives them no value there (``mac_status`` is valid with
  ``mac_last``), so no test is legal.
* Bits 62 to 58 of an estimate beat and 62 to 56 of a data beat. The
  document makes them zero as a rule for the sender and does not say what
  the decoder does with other values, so the bench never sets them.
* ``scan_out`` low until the chains are stitched. The same bench runs on
  the stitched netlist in the sign-off's gate simulation, where
  ``scan_out`` carries the chains.
* The cycle in which ``fft_ready`` rises after the last word or after the
  configuration transfer, for which the document gives no bound. Only the
  ``cuts`` run bounds the rise after a last word (Cut blocks).
* The exact arrival of a configuration at the core and of a status on the
  ring, which the document bounds at 6 and 8 ring clocks (Ring). The bench
  allows the 24 and 16 ring clocks of Stimulus and checks.
* ``BLOCKS`` counting modulo 256. It takes 256 blocks, about 2.5 million
  ``clk`` cycles, which does not fit in the 40 s of the bench.
* The clamped status bit with one of the two iteration counts at 0. The
  cases hold ``ITERS`` = 0x00 alone, and no vectors exist for the others.

Survivors against the added checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor was run with the bench of commit 6e5f78e against the mutated
netlist of release-eco-1 (commit 3426ead), built as the sign-off builds it,
with ``+signoff_mutant=N``. Commit d211016 changed only a printed figure.
The same bench and netlist pass every run without a mutant. Start values of
all ones are those of the sign-off's own runs. Random start values
(``+verilator+rand+reset+2``) fail without a mutant as well, on the check
of ``ring_out`` at the assertion of ``ring_rst_n``, because the netlist's
flops behind a reset synchronizer that starts at 0 see no falling edge and
keep their start values until the next clock edge. Those runs therefore
decide nothing, and start values of zero were used instead.

Two sets of runs were tried on each survivor. Set A is the twelve runs of
``design.json`` with start values of all ones and Verilator seed 1. Set B is
``core_reset`` and ``both_resets`` with seeds 21 to 24, ``gaps`` with seeds
21 and 22, ``ring_reset`` with seed 21 and ``fill_iters``, with start
values of zero and Verilator seed 3.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Mutant
     - Tried
     - Caught
     - Why no added check sees it
   * - 5
     - A, B
     - no
     - The bit reaches ``mac_status`` and ``STATUS`` only after the last
       half-iteration of pass 2 has written it again, and the document
       defines no output that carries it before then.
   * - 12
     - A, B
     - no
     - It can change only the decoding time of a block whose symbol 0 passes
       4,096 bits and whose carriers after that point hold a notch of 7 or
       more unloaded pairs, which no case has. The document bounds no
       decoding time, and the cost check ends at the block-end beat.
   * - 15
     - A, B
     - no
     - It acts only inside core 1 after a core reset. The added reset checks
       look at ``fft_ready``, ``ring_out`` and the registers, which it does
       not reach.
   * - 25
     - A, B
     - no
     - As for mutant 15, in core 1's input stack.
   * - 28
     - A, B
     - no
     - It needs a core reset without a ``clk`` edge, which the minimum low
       time of 4 ``clk`` cycles rules out.
   * - 30
     - A, B
     - no
     - It shows only if a core write took port B of extrinsic bank 0 in
       place of a read, which no stimulus brings about (own proofs below).

``signoff run signoff/tdec.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit d211016 draws the same mutants. It catches 24 of 30 over all
modules, where 26 are needed, and 16 of 20 in control logic, where 14 are
needed. The survivors are again 5, 12, 15, 25, 28 and 30, and 90, 91, 93 and
95 in control logic. Mutant 11, a bit of the ingest queue's count stuck at
0, is now caught first by ``+test=ring`` with ``fft_ready fell between
blocks``, where release-eco-1 caught it with ``+test=gaps +seed=1``. All
twelve runs pass, in 13.7 s together (``rtl_simulation_s``), and lines and
branches stay at 99.91% and 98.97%. In the same runs, ``STATUS`` and
``BLOCKS`` were read during blocks 10,222 times in all, from 516 times in
``core_reset`` to 3,451 in ``maps``.

The ``symbol0_notch`` block was added to ``fill_iters`` to reach mutant
12's difference in the bench. ``signoff run signoff/tdec.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/notch_mutants``
on 26 December 2026 at commit c988b0a (1,090 s for the mutants check) draws
the same mutants and gives each the same verdict as at d211016:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Draw
     - Caught
     - Other verdicts
   * - all modules
     - 24 of 30 (26 needed)
     - mutant 8 proved equivalent, mutant 14 set aside, mutants 5, 12,
       15, 25, 28 and 30 survive
   * - control logic
     - 16 of 20 (14 needed)
     - mutant 97 proved equivalent, mutants 90, 91, 93 and 95 survive

Mutant 12 survives, because the sign-off counts a mutant as caught only
when a run fails or hangs, and ``fill_iters`` passes with it. The bench
built on that run's mutated netlist (``mutants/bench0``) gives these lines
for the block, without and with ``+signoff_mutant=12``::

   block 7 done as symbol0_notch/block0, status 0x02, 10605 cycles (beats 1803, decoding 8298, output 504)
   block 7 done as symbol0_notch/block0, status 0x02, 10619 cycles (beats 1803, decoding 8312, output 504)

These are the original's and the mutant's counts of the 32-pair block in
the comparison under Own proofs. The words and the status are the same, and
every other block of the run keeps its count. All twelve runs pass on the
RTL, in 14.0 s together (``rtl_simulation_s``), and lines and branches stay
at 99.91% (2,222 of 2,224) and 98.97% (769 of 777). Its
``coverage/uncovered.txt`` lists the same points as that of the full
sign-off run of 25 December 2026 in ``build/signoff/tdec``, which read the
same RTL, so the block reaches no line or branch that the other runs miss.

Own proofs
~~~~~~~~~~

``make proofs`` runs ``tests/formal/run.sh``, which proves with SymbiYosys
that a survivor's change reaches no output of a group of modules, and shows
each proof failing once on a changed input. Each survivor that was tried has
a folder in ``tests/formal`` with the patch that makes the mutant copy of the
changed modules, the checks of its group, and a ``proof.sby`` whose tasks are
the proof, a reach check and the failing variant (mutant 25's and mutant 30's
are described below). The patch renames the changed modules (``_mutant``), so
that both copies can be read together. The patches are applied to copies of
``rtl/`` in ``build/formal``, so ``rtl/`` itself is never changed. Every other
patch in a folder (``variant.patch``, ``mutant21.patch``) gets its own patched
copy, named after the patch.

The groups of mutants 5, 25, 30 and 12 are cut out of ``tdec`` itself, so that a
proof covers the wiring of ``rtl/tdec.sv`` as it is and no harness repeats
it. Each copy reads the whole decoder with ``read_slang``, whose options and
the PDK's SRAM macros are listed in ``tests/formal/tdec.f`` (``run.sh``
stops if ``PDK_ROOT`` is not set). A SystemVerilog configuration in the
folder's check file puts the renamed module in place of the instance that the
mutant changes (``instance tdec.u_sequencer use sequencer_mutant``). Then
``tests/formal/group.py`` removes from the flattened netlist every instance
of ``tdec`` that is not named by ``--keep`` in ``proof.sby``:

* What a removed instance drove into the group becomes a free input, named
  after the instance's port (``u_core_reset.sync_rst_n`` is the core reset).
  Both copies are cut alike, so the miter gives them the same free inputs.
* What the group feeds into a removed instance becomes an output, named
  after the port that it feeds (``u_ingest.copy_read_data``), and is compared
  in every cycle. Nets that only pass a free input on through the wiring of
  ``tdec`` are left out, since they are equal in both copies anyway.
* The checks are small modules bound into ``tdec`` with ``bind``. They read
  the group's nets through their ports and its state through hierarchical
  names (``u_output.read_word``), and ``--expose`` shows the nets that the
  proof compares besides the group's outputs.

``group.py`` stops if a named instance or net is missing, or if a bit that
the group reads is left without a driver. Both stops were seen once on 26
December 2026, with a misspelt instance (``--keep u_sequencr``) and with the
buffer that drives ``u_sequencer.rst_n`` deleted from mutant 5's netlist.
Mutants 28 and 15 keep their own wrappers (``cfg_sync`` with both reset
synchronizers, and ``siso_normalize`` alone).

The original and the mutant copy of the group get the same inputs, and every
output of the group is compared in every cycle. An input that the group does
not drive itself is free, so a proof holds whatever the rest of the design
does. Both copies start from one arbitrary state in the first cycle of the
first core reset, which is how the sign-off's bench starts. The flops that
this reset clears start from their reset value, and every other flop of the
original starts from the same free value as its namesake in the mutant
(``tests/formal/miter.py``). Beyond that, only rules of the interface document
are assumed, each named by its section where it is applied, and a lemma that
another task of the folder proves (mutant 30).

Where the group holds a metric RAM, each pair of ``RM_IHPSG13_1P_64x64``
macros is cut. Both copies read one free value in its place, and the proof
asserts that the two macros get the same inputs. The clock gate cell is modelled by
``tests/unit/sg13g2_slgcp_1.sv``, and the flops behind it are moved to
``clk`` with an enable. The run stops if a flop is left on another clock.

Every proof but one uses ABC's ``pdr``, which is unbounded. For the larger
groups ABC's signal correspondence (``&scorr``) first merges the flops that
both copies share. Mutant 25's core proof uses ABC's induction (``ind``) in
place of ``pdr``, as described below. Mutant 5's proof adds an invariant of
the output phase to the property, written in ``tests/formal/output_phase.sv``,
and proves it together with the outputs. The sign reads issued equal the
responses taken plus those in flight, and outside ``OUTPUT_WAIT`` the output
unit has nothing left to send. The invariant is proved and never assumed.

A run that ends in a time-out or an error counts as a miss, and the runner
then exits with 1, so ``make proofs`` fails. ``build/formal/summary.txt``
lists every run, and ``bash tests/formal/run.sh mutant28`` runs the tasks of
one folder. ``bash tests/formal/run.sh`` took 19 minutes on one core at
commit 4305723, 8 of them in mutant 25's core proof.

The figures below are from that run (26 December 2026, 12:40 to 12:59, 1,137
s), in which every run ended as expected. It was made on the shared machine
with a load average of about 12 on 15 cores, so its times are longer than
those of earlier runs. The earlier runs built the same groups from wrappers
that repeated the wiring of ``tdec``. ``make proofs`` at commit 0075a5b and at
the merge commit 18e0c6c (``proofs-2``, 08:57 to 09:06, 508 s) ended every run
as expected, as did mutant 30's six tasks in ``make proofs`` at 17578fd and
mutant 25's seven tasks at 3d4f786 (581 s, with the memory limited to 6 GiB).
In ``make proofs`` at 17578fd four of mutant 25's tasks were stopped with
signal 9 while less than 5 GB of memory was free beside the layout rebuild.
The full run at 3048a52 (``proofs-3``, 13 minutes beside the rebuild) ended
all 24 runs as expected, mutant 25's ``core`` in 315 s. The frames that
``pdr`` reached differ between runs of the same files (32 for mutant 28 and 81 for
mutant 5 in ``proofs-2``), and so can the step of a counterexample (mutant
96's was 25 in runs at e382d0e and e48ed53). A depth is the deepest frame that
``pdr`` built, a time is the task's wall-clock time with the model's build,
and a counterexample is given by the step in which the property fails.

.. list-table::
   :header-rows: 1
   :widths: 7 20 19 12 11 7 7 17

   * - Mutant
     - Group
     - Rules
     - Engine
     - Result
     - Depth
     - Time
     - Failing variant
   * - 28
     - ``cfg_sync``, with both ``reset_sync`` as in ``tdec``
     - Ports: ``clk`` rises at least once between two rising edges of
       ``ring_clk`` (120 and 25 MHz), and ``scan_mode`` is 0
     - ``pdr``, both clocks with free edges
     - proved
     - 34
     - 48 s
     - fails at step 15 without the clock rule
   * - 15
     - ``siso_normalize``
     - none
     - ``pdr``, free clock
     - proved
     - 5
     - 9 s
     - fails at step 3 with ``stage_enable`` also without reset
   * - 5
     - ``sequencer``, ``output_unit`` and ``bank_xbar``
     - none
     - ``&scorr``, then ``pdr``
     - proved
     - 87
     - 20 s
     - mutant 96 fails at step 21
   * - 25
     - core 1 (metric RAMs cut), ``bank_xbar`` and both cores' valids, in
       three parts
     - Ports: ``scan_en`` is 0
     - ``&scorr``, then ``ind`` for core 1 and ``pdr`` for the others
     - proved
     - see below
     - 580 s
     - mutants 21 and 29 fail, as do free fields (see below)
   * - 30
     - ``bank_xbar`` with both extrinsic banks (array left abstract), then
       ``sequencer``, core 0, ``reestimator``, ``output_unit`` and
       ``bank_xbar``, in two parts
     - none
     - ``&scorr``, then ``pdr``, and ``pdr``
     - proved
     - 6 and 177
     - 62 s
     - fails at step 8 without the second part's lemma, and at step 1
       without the start in reset
   * - 12
     - ``demapper``, whose flush entry is compared with the one that the
       mutant's limit gives from the same state
     - none
     - ``pdr``
     - not equivalent, the condition of the difference proved
     - 12
     - 5 s
     - fails at step 1,051 without the early end

Mutant 28's proof assumes no rule on the length of a reset, so it holds
without the four-cycle rule of the Resets section. After ``rst_n`` rises, the
core's synchronizer holds ``cfg_sync`` in reset for two ``clk`` edges, and
the request stays low until the ring side has seen four ``ring_clk`` edges,
so the first stage is overwritten with 0 before it is used. The clock rule is
needed. Without it, four ``ring_clk`` edges can come before the second
``clk`` edge, and the mutant then raises ``config_valid`` one cycle early.

Each proved group also has a reach task, which covers a point past the reset
in the original (a captured status for mutant 28, a loaded distance for
mutant 15, ``output_start`` for mutant 5), so the rules are seen to leave the
copies room to work. Mutant 5's failing variant puts mutant 96, which the
bench catches, in the mutant copy. Its counterexample fails on the
output-phase invariant, in the cycle in which its sequencer enters
``OUTPUT_WAIT`` without writing the status. Mutant 15 has no caught mutant in its module, so its failing variant
also removes the reset of ``stage_enable``, the flop that hides the stage's
old value.

Mutant 25's change is hidden only by the half-iteration schedule. Core 1's
backward recursion loads its first window at count 37, the first valid
result comes at count 41, and the crossbar writes the core's fields only
with a valid result. No prover closed the whole group (both cores and the
crossbar) within 10 minutes. At commit acf478a ``&scorr`` and ``pdr`` stopped
in frame 16 at 603 s, and trials with a ghost count of gated edges, on the
whole group and on core 1 alone, were stopped undecided after 5 to 15
minutes. The mutant is therefore proved in three parts, each a task of
``tests/formal/mutant25/proof.sby``:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Task
     - Copies compared
     - Outputs compared
   * - ``core``
     - Core 1 alone (``g_core1.u_core1`` of ``tdec``, checks in
       ``core.sv``), original and mutant, metric RAMs cut
     - ``out_x0``, ``out_x1``, ``out_x2`` and ``out_papp`` only while
       ``out_valid`` is high, every other output and every macro input in
       every cycle
   * - ``crossbar``
     - ``u_xbar`` of ``tdec`` (checks in ``crossbar.sv``) against itself,
       where the second copy takes free values for core 1's four result
       fields in every cycle in which ``core_out_valid[0]`` is low
     - every output in every cycle
   * - ``lockstep``
     - Both cores of the original ``tdec`` with shared controls and free data
       (checks in ``lockstep.sv``). One copy shows core 0's ``out_valid`` and
       the other core 1's, and both copies are the same design with the
       same inputs and start state.
     - ``out_valid`` of core 0 against that of core 1 in every cycle

Together the three parts show that no output of the group differs. Take the
first cycle in which one of these fails: core 0's outputs are equal, core 1's
are equal (its result fields only while its ``out_valid`` is high), and the
crossbar's are equal. Every output of both cores comes from a flop, so core
1's outputs in that cycle depend only on its inputs in earlier cycles. Those
are inputs of the group, core 0's metrics and the crossbar's ``core_in_*``
outputs, all equal before that cycle, and the ``core`` proof holds for any
inputs that both copies share, so core 1's part holds in the cycle. Core 0 is
the same in both copies and has seen the same inputs, so its outputs are
equal too. By the ``lockstep`` proof core 1's ``out_valid`` equals
``core_out_valid[0]``, so up to that cycle core 1's fields differ only in
cycles in which ``core_out_valid[0]`` is low. That is the freedom that the
``crossbar`` proof gives its second copy, so the crossbar's outputs are equal
in the cycle as well, and no such cycle exists. The crossbar reads core 1's
results only through these four fields (``core_out_valid[1]``,
``core_out_step[1]`` and ``core_done[1]`` are unused), and the only interface
rule assumed is ``scan_en`` at 0, which ``proof.sby`` ties low in the miter.

In ``core`` the crossbar's raw fields are left out of the outputs
(``--hide`` of ``group.py``), and the check module's masked fields are
compared in their place. In ``crossbar`` the check module computes core 1's
fields for the crossbar (``u_fields.x0``), and ``group.py`` feeds the
crossbar from them in place of core 1's free outputs (``--redrive``). The
other values are undriven nets of the check, which ``--free`` turns into free
inputs of both copies. ``lockstep`` shows the chosen ``out_valid`` alone
(``--only``).

The ``core`` property includes helper invariants, proved together with the
outputs and never assumed. Three relate the core's count to the flops that
are decoded from it: all eight backward loads are set at count 37,
``backward_sample`` is set only from count 69, and ``out_valid`` only from
count 41. The others allow a stage of the backward pass to differ between the
copies only up to a count (``--equal-unless`` of ``tests/formal/miter.py``,
limits in ``core.sv``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - State of core 1
     - May differ up to count
   * - ``u_input_stack.read_data``
     - 0
   * - ``u_backward.branch``
     - 1
   * - ``u_soft_output.branch_stage``, ``systematic_stage``,
       ``systematic``
     - 2, 3 and 4
   * - ``u_backward.metric``, ``u_soft_output.pair_best`` and
       ``beta_zero``
     - 37
   * - ``u_backward_normalize.metric_stage``, ``larger_low`` and
       ``larger_high``
     - 38, and never while ``stage_enable`` is high
   * - ``u_soft_output.total``
     - 38
   * - ``u_soft_output.ratio`` and ``parity_ratio``
     - 39
   * - ``u_soft_output.out_x0``, ``out_x1``, ``out_x2`` and ``out_papp``
     - 40

Every other state bit that has the same name in both copies is proved equal
in every cycle (``--equal-rest``). With these terms the property is
inductive over one step once ``&scorr`` has merged the shared flops, and
ABC's ``ind`` proves that step. The ``core_base`` task checks the first three
steps from the reset with ``bmc3``, which is the base case. After ``ind`` has
proved the property ABC skips ``pdr``, and sby reports ``UNKNOWN``, so
``run.sh`` counts the task as passed only when the engine log holds ABC's
``Networks are equivalent`` line. In ``core_mutant21`` that line is missing,
``pdr`` runs after ``ind`` and finds the counterexample. On core 1 alone ``&scorr`` and ``pdr``
stopped at the 600 s limit in frame 9 without the helper terms and in frame
16 with them. Mutant 25's tasks unmap the flops' enables before
``async2sync`` (the other folders do it after), and the compared state of
``core`` includes the clock gate's latch.

The run at commit 4305723 gives these results for mutant 25's tasks:

.. list-table::
   :header-rows: 1
   :widths: 26 22 34 18

   * - Task
     - Engine
     - Result
     - Time
   * - ``core``
     - ``&scorr``, ``ind``
     - proved, induction over one step
     - 501 s
   * - ``core_base``
     - ``bmc3``
     - no failure in 3 steps
     - 52 s
   * - ``crossbar``
     - ``&scorr``, ``pdr``
     - proved, frame 1
     - 15 s
   * - ``lockstep``
     - ``&scorr``, ``pdr``
     - proved, frame 1
     - 12 s
   * - ``core_mutant21``
     - ``&scorr``, ``ind``, ``pdr``
     - fails at step 38
     - 68 s
   * - ``crossbar_free_fields``
     - ``&scorr``, ``pdr``
     - fails at step 3
     - 19 s
   * - ``lockstep_mutant29``
     - ``&scorr``, ``pdr``
     - fails at step 42
     - 14 s

In ``core`` ABC's ``ind`` took 437 s of its 480 s limit, against 286 s for the
whole task at 0075a5b and 334 s for the whole task in a run of the same checks
just before that commit. The model has the same 5,621 latches and 135,204 AND
gates as the wrapper's in ``proofs-2``, and 54 more inputs, which are core 0's
halves of the ports that core 1 shares with it. The longer time is therefore
put down to the machine's load. To keep a busy machine from turning that
into a miss, ``ind`` in ``core`` and ``core_mutant21`` now has 900 s and the
folder's tasks 1,200 s each. A longer limit changes no verdict that the
engine reaches, and a task that still runs out of time counts as a miss.

``core_mutant21`` puts mutant 21, which the bench catches (bit 8 of core 1's
third backward branch metric stuck at 0), in the mutant copy of core 1. Its
counterexample fails on the helper term of ``u_backward.branch`` at count 2.
In ``crossbar_free_fields`` the second copy takes free fields in every
cycle, which leaves out the condition that the other two parts supply, and
port B's write data differs at step 3. ``lockstep_mutant29`` puts mutant 29,
which the bench also catches (core 1's clock gate enable stuck at 0), into
core 1 of the copy that shows core 1's valid. It fails at step 42, when core
0's first result is valid. Mutant 25 has no reach task, and this
counterexample shows in its place that the rules leave the cores room to
reach a valid result. The earlier run at commit acf478a, with the whole group
in one proof, stopped undecided as described above.

Mutant 30
^^^^^^^^^

Mutant 30 ties port B's read enable of extrinsic bank 0 high
(``.B_REN (1'b1)`` in ``sram_ext``). The kit's behavioural model of the
two-port macro (``SRAM_2P_behavioral_bm_bist``) then loads a port B write
into the port's output register as well, where the original keeps the last
word read. The crossbar takes port B's output only into ``app_q_word`` and
``sign_word[1]``, three cycles after it has issued a Q read (``a1_valid``)
or a sign read (``sign_request``) on port B. A core write (``w1_valid``) is
served ahead of both, so the change can only show when a core write and one
of these reads are requested in the same cycle.

No bench check was added, because no stimulus can make them meet, legal or
not. The second part of the proof below holds with every input of its group
free, and the first part shows that without such a cycle no output differs.

Both parts are tasks of ``tests/formal/mutant30/proof.sby``:

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Task
     - Group
     - Assumed
     - Checked
   * - ``banks``
     - ``u_xbar``, ``u_ext0`` and ``u_ext1`` of ``tdec`` (checks in
       ``banks.sv``), the original against a copy whose ``u_ext0`` is the
       mutant ``sram_ext``
     - in the original copy, no cycle with ``w1_valid`` and either
       ``a1_valid`` or ``sign_request``
     - every output in every cycle, and the inputs of both copies' arrays
   * - ``requesters``
     - the original ``sequencer``, core 0, ``reestimator``,
       ``output_unit`` and ``bank_xbar`` of ``tdec`` (checks in
       ``requesters.sv``), one copy
     - ``rst_n`` low in the first step
     - no such cycle, with the helper invariants below

Together the parts show that no output of ``tdec`` differs. The
``requesters`` group holds every source of ``w1_valid``, ``a1_valid`` and
``sign_request``, and its other inputs are free, so its lemma holds in the
original decoder whatever the other modules do. Now give the mutant's
``banks`` group, in every cycle, the inputs that the original decoder gives
its own. By the ``banks`` proof its outputs are then those of the original's
group. The rest of the mutant decoder is the same logic as the original's,
so it sees the same values and gives the group the same inputs. That run is
therefore the mutant decoder's own, which is the only one for a given start
and input, since ``tdec`` has no combinational loop. Core 1 is left out of
the ``requesters`` group with its outputs free, because the crossbar starts
a core write on core 0's valid alone.

In the ``banks`` group the macro is modelled by ``macro.sv`` (``ext_macro``),
which the configurations of ``banks.sv`` put in place of both banks' macros.
The model loads both output registers as the kit's model does and takes the
stored words from a blackbox array (``array.v``). ``--cut macro_array`` of
``tests/formal/miter.py`` gives the arrays of both copies one free word per
port and step, and asserts that both arrays get the same enables, addresses,
data and masks. This is sound because an array's contents follow only from the
writes that it has taken. While both arrays take the same writes, which the
proof asserts in every step, they hold the same contents and return the same
word for the same address, and a free word covers every content. The BIST
multiplexers are left out, since ``sram_ext`` ties both ``BIST_EN`` inputs
low.

The lemma alone is not inductive. In a trial of the group with the lemma
alone (26 December 2026, not committed), ``pdr`` stopped at the 600 s limit
in frame 42. The property of ``requesters`` therefore also holds the
invariants below, which are proved together with the lemma and never
assumed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Invariant
   * - core 0
     - ``running``, ``out_valid`` and ``done`` follow the count: running
       from count 1, results valid from 41 to 552, done at 553
   * - read sweep
     - While ``read_active`` is high, ``r_valid``, ``core_in_valid`` and
       core 0's count are fixed by ``read_step`` (the count is
       ``read_step`` less 4 from step 5 on). After the sweep the last input
       reaches the core at count 511, so ``done`` never comes while inputs
       are in flight.
   * - pass
     - Core 0 counts and the sweep is busy only in ``PASS_START`` and
       ``PASS_WAIT``, where the core clock is enabled. ``half_start`` finds
       the core idle, and ``w1_valid`` is high only in ``PASS_WAIT``.
   * - re-estimation
     - A Q read is requested only while the re-estimator is ``active``,
       which it is only in ``REEST_WAIT`` with its clock enabled and
       ``done`` low. ``reest_start`` comes only in the first cycle of
       ``REEST_WAIT``, and ``a1_valid`` only in ``REEST_WAIT`` and
       ``REEST_DRAIN``.
   * - output
     - mutant 5's output-phase invariant, and ``sign_request`` only in
       ``OUTPUT_WAIT``

The RTL is read with ``--ignore-assertions`` as in the other folders, so the
check files state their rules and checks through the small modules of
``checks.v``, which ``read_verilog -formal`` reads. The property of
``requesters`` is checked from the second step on. The first step is the
reset, in which the flops that it reads show their reset values, and sby
leaves a failure in step 0 out of its summary, which ``run.sh`` reads. The
clock gates of core 0 and the re-estimator are modelled by
``tests/unit/sg13g2_slgcp_1.sv`` and turned into enables by ``formalff
-declockgate``. That pass takes the latch's input as the enable, a
multiplexer on ``clk`` whose other input is undefined, and ``opt_expr
-mux_undef`` on these two multiplexers leaves ``GATE | SCE``, which the
latch holds at the rising edge. The task then stops unless every flop is on
``clk`` and no other cell reads ``clk``. ``scan_en`` is free, so the lemma
holds in scan shift too, and no rule of the interface document is assumed in
either part.

The run at commit 4305723 gives these results:

.. list-table::
   :header-rows: 1
   :widths: 26 22 34 18

   * - Task
     - Engine
     - Result
     - Time
   * - ``banks``
     - ``&scorr``, ``pdr``
     - proved, frame 6
     - 19 s
   * - ``banks_reach``
     - ``smtbmc``
     - a Q read after a port B write to bank 0, at step 7
     - 17 s
   * - ``banks_free_meet``
     - ``&scorr``, ``pdr``
     - fails at step 7
     - 23 s
   * - ``requesters``
     - ``pdr``
     - proved, frame 177
     - 43 s
   * - ``requesters_reach``
     - ``smtbmc``
     - a core write, at step 57
     - 154 s
   * - ``requesters_free_start``
     - ``pdr``
     - fails at step 1
     - 18 s

With the wrappers, ``make proofs`` at commit 17578fd proved ``requesters`` in
frame 160 (27 s), and ``banks_free_meet`` failed at step 8. After the
output-phase invariants moved into one file, ``bash tests/formal/run.sh`` of
mutant 5 and of the three ``requesters`` tasks at commit 7b097bb ended all
six as expected again, with ``requesters`` proved in frame 148 (40 s).

``banks_free_meet`` leaves the lemma out. In its counterexample at commit
9cba78c a core write is requested together with a sign read in step 2 and with
a Q read in step 3, and the mutant copy's ``sign_word`` differs from step 6
and its ``app_q_word`` in step 7. At 17578fd a core write and a Q read were
requested together in step 4, and ``app_q_word`` differed in step 8.
``requesters_free_start`` leaves out the start in reset and fails from an
arbitrary state. No mutant that the bench catches in the ``requesters``
modules was kept as a failing variant. In the first pass the property reads
only core 0's count and the sweep, which none of them changes. The output
phase, where mutant 7 (a bit of the output unit's word count stuck at 1) ends
the block early while sign reads are still issued, comes only after two passes
of about 1,100 cycles each and the re-estimation. A trial with mutant 7 (26
December 2026, not committed) was stopped at frame 455 of ``pdr``, after about
3 minutes, without a counterexample.
Mutant 12
^^^^^^^^^

Mutant 12 raises the symbol-0 end of the demapper's re-estimation sweep
(``end0``) from 4,096 to 4,100 for a block whose symbol 1 starts past bit
4,096, which is a block whose symbol 0 alone carries more than 4,096 coded
bits. Both streams saturate at position 4,097, so the mutant then never
reaches its end on the positions and ends the sweep only on the
sequencer's finish pulse, which comes once the re-estimator has sent its
last carrier. The original can end the sweep on the positions, in the first
cycle after symbol 0's stream has reached bit 4,096 in which no carrier is
taken or in flight. The carriers that it takes after that carry no bits.

The proof in ``tests/formal/mutant12`` makes this exact for the demapper.
It reads the whole decoder, and ``group.py`` keeps ``u_demapper`` and the
check ``u_sweep_end`` alone (``--only``), so every input of the demapper is
free from the first reset. The check (``sweep_end.sv``) is bound into
``tdec`` and computes from the demapper's state the flush entry that the
mutant's limit gives. The mutant differs from the original in this end
alone, and only the flush entry reads it, so the two demappers are in the
same state until the first cycle in which the two entries differ. Only the
original RTL is read. The assumption and the assertions are in
``checks.v``, which is read with ``read_verilog -formal``. The ``proof``
task shows that the entries differ only where the original enters its
flush in a re-estimation sweep before the finish pulse, with
``symbol1_position`` at 4,097 and symbol 0's position at 4,096 or 4,097.
It proves with it, as a helper invariant, that both positions and
``symbol1_position`` never exceed 4,097. The ``same_end`` task claims that
the two entries never differ. For it the check steers one block, a data
sweep of 1024-QAM pairs past bit 4,096 without a symbol-1 carrier and then
a re-estimation sweep whose carriers stop once symbol 0 is full, and
``group.py`` feeds the steered nets to the demapper in place of the outputs
of ``u_core_reset``, ``u_sequencer``, ``u_ingest`` and ``u_xbar``
(``--redrive``). ``scan_en`` stays free, which does not change the
demapper's clock while its clock enable is held at 1. ABC's simulation
(``sim3``) refutes the claim at step 1,051. The steering only narrows the
inputs, so the failure holds for free inputs as well.

``bash tests/formal/run.sh mutant12`` at commit 4739b3a (26 December 2026,
35 s, both tasks as expected) passed ``proof`` in 5 s with ``pdr`` at frame
12, and failed ``same_end`` at step 1,051 in 30 s. These are the figures of
mutant 12's row in the table above. The earlier wrapper, which repeated the
demapper's ports and wiring, was run again from commit f772b44 in the same
build folder. Its AIGER model has the same size (396 latches, 500 inputs and
8,309 AND gates) but another order, and ``pdr`` proved it at frame 5 in 3 s.
In ``make proofs`` at commit 568e8d3 that wrapper passed
``proof`` in 4 s and failed ``same_end`` in 25 s. Without the helper
invariant, ``pdr`` was still in frame 15 after 124 s in a trial and was
stopped.

In the decoder the re-estimator sends the two symbols of each loaded pair in
turn and skips the unloaded pairs, so the carriers in flight keep the original
from ending early unless the stream pauses for a run of unloaded pairs.
``tests/formal/mutant12/compare.sh`` shows where that happens. It builds the
bench, unchanged, on the original RTL and on a copy with the mutant, and runs
``+test=fill_iters`` with the ``symbol0_overfill`` case replaced by five
blocks from ``blocks.py``. Each block has the ``symbol0_overfull`` map, whose
symbol 0 passes bit 4,096 on carrier 482, with a notch of unloaded pairs from
pair 320 on. A trace wrapper (``trace.sv``) prints every output at every clock
edge, and the script compares the two traces line by line and the words
offered. ``bash tests/formal/mutant12/compare.sh`` took 22 minutes on 26
December 2026 at commit e0f9465, most of it in the two Verilator builds on one
thread (635 s and 639 s), and an earlier run at commit 568e8d3 gave the same
figures. With the build in ``tests/bench/build.sh``, ``JOBS=1 bash
tests/formal/mutant12/compare.sh`` on the files of commit 0010110 (26 December
2026, 15:15 to 15:34) took 19 minutes with builds of 553 s and 559 s. It gave
the same block counts, the same first difference and the same gaps results.
Its traces are longer (6,124 of 151,562 lines differ), because ``fill_iters``
has run the ``symbol0_notch`` block after ``symbol0_overfill`` since commit
c988b0a. The bench passed on both copies, with these results:

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Notch
     - Original's re-estimation sweep
     - Block cycles, original
     - Block cycles, mutant
   * - none
     - ends after the finish pulse
     - 10,636
     - 10,636
   * - 6 pairs
     - ends after the finish pulse
     - 10,635
     - 10,635
   * - 7 pairs
     - ends 377 cycles before the finish pulse
     - 10,624
     - 10,635
   * - 8 pairs
     - ends 375 cycles before the finish pulse
     - 10,622
     - 10,635
   * - 32 pairs
     - ends 358 cycles before the finish pulse
     - 10,605
     - 10,619

The script printed::

   compare: first difference at line 88132 of the output trace
     original: OUT clk 72935 0 1 ef3664fa 0 00
     mutant:   OUT clk 72935 0 0 319b2ca7 0 00
   compare: 5691 of 138739 lines differ
   compare: the same words and status offered in the same order

The first difference is ``mac_valid`` of the 7-pair block, which rises 11
cycles earlier in the original. The mutant's sweep always ends after the
finish pulse, so pass 2 and the output of each block with a notch of 7
pairs or more come later with the mutant, by the difference of the block
counts above.

Mutant 12 is therefore not equivalent, and no test can catch it under the
interface document. The words and the status are the same and only come
later. Of the 5,691 lines of the original's trace that differ, 1,942 are
ring bytes. The bench reads ``STATUS`` and ``BLOCKS`` throughout each block,
so a longer block gets more reads, and the bench found every answer
allowed. The document gives no
decoding time and no cycle for any output relative to the inputs, and the
specification's bound of 11,000 cycles is far above both counts. The pairs
after symbol 0's end in ``symbol0_overfill`` and ``framing`` are all loaded,
so those cases do not reach the difference. The ``symbol0_notch`` case
holds the 32-pair map with its own noise, because such notches are normal
in powerline tone maps and the early end is otherwise never run. In
``fill_iters`` the block takes 10,605 cycles on the RTL and 10,619 with the
mutant (Mutants, above), and the run passes with both.

On the frozen RTL the original's early end can also stop the decoder,
which is a fault of that RTL and not a test of the mutant. After the early
end the demapper still takes the remaining loaded pairs, in ``SWEEP_DONE``.
The frozen RTL's sequencer leaves ``REEST_DRAIN`` on the cycle after the
finish pulse and stops the demapper's clock with those carriers still in
the lanes. They carry no bits, and the 512 beats of a normal estimate
phase drain them before the next data sweep starts. The framing rules of the interface
document (FFT beats) also allow a block whose first data beat directly
follows its marked estimate beat, with the other estimate beats discarded
in the data phase. Its data sweep starts while the old carriers are still
in the lanes, and each of them lowers the sweep's ``in_flight`` count as it
leaves, so the count reaches 0 too early or never. The last part of
``compare.sh`` runs ``+test=gaps`` on both copies with the 32-pair block
followed by such a QPSK block (``blocks.py --pair``, in place of the
``qam1024`` and ``mixed`` blocks of that run). In the run at commit e0f9465
the mutant passed with seeds 1 to 10, and the original passed with seven of
them and failed with seeds 4, 6 and 8::

   compare: gaps +seed=4, original FAIL (watchdog: the run took longer than 1200.0 us of simulated time), mutant PASS

With seed 4 the second block never came out. A copy of the bench of commit
438c711 with the demapper's counts printed, run on the same blocks and
seed, showed ``in_flight`` at 9 when the first block's finish pulse stopped
the demapper, and at 31, one below zero, at the second block's finish
pulse, so that data sweep could not end. In seven traced trials without
gaps, each with another map for the second block, the count reached 0 while
real carriers were still in the lanes, the flush began early, the count
read 26 when the sweep ended, and the words were the same as with the
mutant. The mutant passes because its re-estimation sweep takes every
carrier before it ends. The sign-off counts a mutant as caught only when a
run fails with it, and these runs fail without it, so the pair is not a
case of the bench. The frozen RTL keeps the fault, which the RTL as it
stands mends (Known faults), as the ECO design's patch does. The comparison
above was made on the frozen RTL.

Coverage
--------

``signoff run signoff/tdec.toml --only coverage -j 4`` at commit 0e6a233
gives these figures, against a bar of 90% for both:

.. list-table::
   :header-rows: 1

   * - Commit
     - Lines
     - Branches
   * - 20251a5
     - 99.01% (2,205 of 2,227)
     - 96.80% (757 of 782)
   * - 0e6a233
     - 99.91% (2,220 of 2,222)
     - 98.97% (767 of 775)

The new cases reached the framing checks of the ingest, the symbol-0
overflow limits of the demapper and the re-estimator, the demapper's
missing-symbol-1 branch, a duo line that ends past the last duo, the flush
of a partial symbol-1 duo in re-estimation and the upper clip of the channel
update. The word-62 stall reached the output unit's held last word.

These exclusions in ``signoff/tdec.toml`` take seven points out of the
count:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Code
     - Reason
   * - ``sequencer``
     - ``default`` arm of the state case
     - The state register holds only the eleven named codes.
   * - ``demapper``
     - loading limits of ``count0`` and ``count1``
     - The ingest limits the loading to 10 at the port, and the
       re-estimator limits it again when it reads the carrier store.
   * - ``demap_lane``
     - loading limit of ``load_clamped``
     - The same two sources feed the lanes.

These points are reachable through the ports and are not excluded, but no
run reaches them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Code
     - Why no run reaches it
   * - ``demap_packer`` flush states, waiting arms
     - The duo line would have to be full when a flush starts.
   * - ``demap_packer`` and ``reestimator``, reset arms of the assertion
       blocks
     - The clock gates stop while the core reset is asserted, so only
       ``scan_en`` high reaches them.
   * - ``reest_update``, clip at -256
     - The ``strong_channel`` block reaches only the clip at 255. Negated
       and stronger channels tried in the model did not reach -256.
   * - ``reestimator``, loading limit on a store read
     - The store holds loadings of 10 at most, except in a word that no
       block has written since power-up.
   * - ``reset_sync``, ``scan_mode`` bypass
     - The bench holds ``scan_mode`` at 0.

Netlist and layout checks
-------------------------

Four scripts check what the sign-off run leaves out: that the scan chains
shift, that the control outputs come out of reset with known values in a
four-state simulator, the layout and clock targets of the floorplan
document, and the antenna ratios of the GDS with the SRAM macros' own metal
and gates. ``make signoff`` runs all four after the sign-off command, even when
that fails, and each has a target of its own. Each script prints its progress,
a PASS or FAIL line for every item, and a last line with its verdict. A
missing tool, file or database is a failure.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
   * - ``make scan-shift``
     - ``tests/scan_shift/run.sh``
     - a database or netlist, the final database of ``FINAL_VARIANT``
       (``closing2`` by default) or ``FINAL_DB``
   * - ``make four-state``
     - ``tests/four_state/run.sh``
     - a netlist, the synthesized ``1_2_yosys.v`` by default
   * - ``make targets-check``
     - ``tests/targets_check.py``
     - the same database, timed with the sign-off's extraction in
       ``SIGNOFF_RC`` (``build/signoff/tdec/parasitics``)
   * - ``make antenna-check``
     - ``tests/antenna/antenna_check.py``
     - the final GDS of ``FINAL_VARIANT``, with its database to name the
       gates; ``make antenna-cases`` runs it on three small layouts

Scan shift
~~~~~~~~~~

The script writes the netlist from the database with ``write_verilog`` and
traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers and
the lockup latch. A chain that forks, loops or ends elsewhere fails here, and
the traced lengths go to the testbench. The cells are built from the kit's
typical Liberty by Yosys (``read_liberty``). That leaves out the clock gate, so
the clock gate model of the unit tests is used, and the SRAMs are the PDK's
behavioural models. Verilator builds the testbench in about three and a half
minutes without optimization.

The testbench holds ``scan_mode`` and ``scan_en`` high, resets the flops for
three clocks, and runs ``clk`` and ``ring_clk`` in phase at 40 ns. It shifts a
pseudo-random stream of twice the longest chain into each ``scan_in``, and
every ``scan_out`` must give back its own stream bit for bit, delayed by
exactly the chain's length.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus Verilog cannot read the RTL: it rejects the concurrent assertions in
``siso_core``, and the casts and variable array indices in ``ingest`` and
``demap_lane``. The simulation therefore runs the synthesized netlist with the
kit's cell models and primitives and the PDK's behavioural SRAM models. A copy
of the cell models, made at run time, gives every flop output a delay of
0.1 ns. With zero delay, a flop behind a clock gate samples data that the
flops ahead of the gate changed in the same time step.

Both resets are asserted 20 ns into the run. ``ring_rst_n`` is released after
six ring clocks and ``rst_n`` three ``clk`` cycles later, the inputs stay idle
for 4,000 ``clk`` cycles (``IDLE_CYCLES``), and the bench then reads ``ID``
and ``ITERS`` on the ring. From the assertion on, each control output is
sampled at every rising edge of its own clock and must be 0 or 1:

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs
   * - ``clk``
     - ``fft_ready``, ``mac_valid``, ``mac_last``, ``mac_status``,
       ``scan_out[6:0]``
   * - ``ring_clk``
     - ``ring_out_start``, ``ring_out``, ``scan_out[7]``

The two reads must pass on 0x71 and 0x33 with the response 0x01.

Antennas with the macros' metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's antenna check runs ``check_antennas`` on the routed wires,
which reads the SRAM macros' LEF abstracts: they carry none of the macros'
own metal or gates. Its DRC runs the kit's KLayout antenna deck on the GDS,
which counts a net's diffusion, a driver or a diode, for every metal layer
once any layer joins it. A gate is charged, though, by each layer that is
made before its diffusion is joined, so a net into a macro input, routed up
to Metal4 before it reaches its driver, passes both. The own row
``antenna-strict`` of the pending list says so.

The script writes a copy of the installed deck into its output folder at
run time, with three edits: the diode flag is always 0, so every gate is
judged against the limits without diode (200 for the cumulative metal ratio,
Ant.b, and 20 for the cumulative via ratio, Ant.d); and each layer's ratio
is evaluated with the net's diffusion as the layers up to it connect it, and
is 0 where a diffusion of more than 0.16 um2 is joined by then. Each edit
must match the installed deck exactly once, or the check fails. KLayout
runs the copy on the whole GDS, the macros' cells included, with
``ANTENNA_THREADS`` threads (4). The check passes only when the deck reached
its last rule and its report holds no item; for each gate over a limit it
prints the first layer over, its ratio, the highest ratio, and the instance
that holds the gate, with the nearest signal pin and net for a macro.

``make antenna-cases`` writes three small layouts and runs the check on
each: a 0.13 um2 gate under a 100 um2 Metal1 plate must fail (Ant.b from
Metal1, ratio 769), the same with an n-diffusion diode on that Metal1 must
pass, and the same with the diode joined only through Via1 and Metal2 must
fail. The kit's deck, run on the third by hand, reported nothing. ``make
ci`` runs the cases.

The flow runs the same check after the ECO stage of each variant that the
sign-off judges (``make antenna-fix-closing2``, ``make antenna-fix-kit2``,
``flow/scripts/antenna_fix.sh``) and, while it fails, puts a diode beside
each gate under its markers and routes the nets again. A gate inside the
core can fail here too, since ``check_antennas`` counts a net's driver for
every layer: under one flop's scan-data pin of ``kit2-3`` the check read
200.61 where ``check_antennas`` read 6.97 (run record Antenna diodes at the
SRAM macros). The sign-off parts run the check again on the final GDS.

Targets
~~~~~~~

The targets check reads the database with OpenROAD's Python for the layout
figures, and starts one OpenROAD session for each corner for the clock
figures. The slow session loads ``slow_1p08V_125C`` with the SRAMs' slow view,
and the fast session ``fast_1p32V_m40C`` with the SRAMs' ``fast_1p32V_m55C``
view. Each reads ``constraints/func.sdc`` against the built tree and the
sign-off's extraction (``--parasitics``, as ``make targets-check`` passes it)
or a SPEF (``--spef``, or the one beside the database). Without either the
wires are estimated from placement, and the session says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Target
   * - Starting utilization
     - synthesized cells with scan flops, and macros, over the core, in
       ``2_floorplan.odb``
     - 51 to 53%
   * - Final utilization
     - every cell but fill, and the macros, over the core
     - reported only
   * - Zone C local density
     - cell area over free area in 100 um bins, from the halo of extrinsic
       bank 0 to the east edge, in bins that are at least a quarter free
     - below 65% in every bin
   * - SRAM clock lead
     - mean clock arrival at the registers within four cells of an SRAM
       port, less the arrival at its clock pin, late at the slow corner and
       early at the fast corner
     - 0.8 to 1.0 ns at slow, at least 0.3 ns at fast
   * - Hold buffers on SRAM inputs
     - ``hold*`` cells that drive an SRAM input
     - none
   * - Port register skew
     - spread of the clock arrival over the registers on the paths of the
       ``fft_*``, ``mac_*`` and ``ring_in*``/``ring_out*`` ports, at each
       corner
     - at most the clock's setup uncertainty in the functional constraints
       (0.25 ns for ``clk``, 1.2 ns for ``ring_clk``)
   * - Port register insertion delay
     - mean of those arrivals, printed for each interface
     - ``fft_*`` and ``mac_*`` within 0.25 ns of each other

The skew and insertion targets follow from the integration notes, which give
the chip one insertion delay for the FFT and MAC registers. A miss listed in
``signoff/pending`` under a key that starts with ``targets-`` stays open
instead of failing, and such a row under which nothing fails is a failure.
The floorplan check keeps its rows under ``floorplan-`` in the same way, and
both checks take this reporting, the database loading and the reading of
``flow/config.mk`` from ``tests/layout_report.py``. With a row
``floorplan-bogus`` added to ``signoff/pending``, the floorplan check on
``placed.odb`` printed ``FAIL pending row floorplan-bogus: nothing fails
under it, remove the row`` and exited with status 1.

Runs of the checks
~~~~~~~~~~~~~~~~~~

The runs below used the design of commit 20251a5, built by the flow on this
machine, and the scripts as committed with them. The clock figures of
``placed.odb`` come from a database
without a tree and say nothing about the design, and those of ``4_cts.odb``
and ``5_1_grt.odb`` use placement estimates for the wires.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Input
     - Printed
   * - Scan shift
     - ``3_3_place_gp.odb`` (after stitching), ``placed.odb``,
       ``4_cts.odb`` (with the tree and the repair buffers) and the routed
       ``6_final.odb`` (383,491 cells with fill)
     - ``SCAN SHIFT PASS`` on each. The trace found 14,449 scan flops, 1,807
       on chain 0 and 1,806 on each other chain, with the lockup latch on
       chain 7. Every ``scan_out`` gave back 1,808 or 1,809 bits of its
       stream.
   * - Scan shift, chain 3 cut
     - the netlist of ``3_3_place_gp.odb`` with the scan input of chain 3's
       900th flop tied low
     - ``FAIL chain 3 ends nowhere after 899 flops``, then
       ``SCAN SHIFT FAIL: the chains could not be traced``
   * - Scan shift, one scan enable off
     - the same netlist with that flop's scan enable tied low instead
     - the trace passes, then ``FAIL chain 3: 1806 flops, 936 of 1809 bits
       wrong`` and ``SCAN SHIFT FAIL (1 of 8 chains failed)``
   * - Four-state
     - ``1_2_yosys.v``
     - ``FOUR-STATE PASS`` after 4,589 ``clk`` and 956 ``ring_clk`` edges
       with no unknown sample. The reads passed on ``ID`` 0x71 and
       ``ITERS`` 0x33 with the response 0x01.
   * - Four-state
     - the netlist of ``placed.odb``, with the scan chains
     - ``FOUR-STATE PASS``, with the same counts and reads
   * - Four-state, resets never asserted
     - ``1_2_yosys.v``
     - ``FOUR-STATE FAIL`` with 6,358 unknown samples, the first on
       ``fft_ready``, ``mac_valid``, ``mac_last`` and ``mac_status`` at
       20.8 ns
   * - Targets
     - ``placed.odb``
     - starting utilization 52.75% (PASS), 54.81% at placement, zone C at
       most 62.9% in the bin at (4320, 408) (PASS), no hold buffer on an
       SRAM input (PASS). Without a tree the clock arrivals are 20 to 110 ns
       and every clock figure fails.
   * - Targets
     - ``4_cts.odb``, after the tree and its repair
     - starting utilization 52.75% (PASS), 57.47% after the tree, zone C at
       most 70.3% in the bin at (3920, 608) (FAIL), 5 hold buffers on SRAM
       inputs (FAIL). SRAM clock leads of 0.733 to 0.988 ns at slow, with
       ``u_ext1`` A and B and ``u_llr1`` under 0.8 ns (FAIL), and 0.217 to
       0.478 ns at fast, with both metric RAMs of core 0, ``u_ext1`` A and B
       and ``u_llr1`` under 0.3 ns (FAIL). Port registers within 0.214 ns
       (``fft_*``), 0.032 ns (``mac_*``) and 0.031 ns (``ring_*``) at slow,
       with insertion delays of 3.522, 3.731 and 0.443 ns, and the ``fft_*``
       and ``mac_*`` means 0.209 ns apart (PASS).
   * - Targets
     - ``5_1_grt.odb``, after global routing and its repair
     - 57.53%, zone C at most 72.4% in the same bin (FAIL), and the same
       hold buffers, SRAM leads and port figures as ``4_cts.odb``
   * - Targets
     - ``6_final.odb`` with the flow's ``6_final.spef``
     - 57.53%, zone C at most 72.4% (FAIL), 5 hold buffers on SRAM inputs
       (FAIL). SRAM clock leads of 0.779 to 1.083 ns at slow, with
       ``u_core1/u_metric_a`` over 1.0 ns and ``u_llr1`` under 0.8 ns
       (FAIL), and 0.311 to 0.434 ns at fast (PASS). Port registers within
       0.195, 0.027 and 0.034 ns at slow and 0.084, 0.014 and 0.031 ns at
       fast, with insertion delays of 3.061, 3.077 and 0.433 ns at slow and
       1.244, 1.272 and 0.163 ns at fast (PASS).
   * - Scan shift
     - ``6_final.odb`` of the first ECO (variant ``closed``, commit c07a2a5)
     - ``SCAN SHIFT PASS (0 of 8 chains failed)``, 1,806 flops and 1,809
       bits on each of chains 2 to 7
   * - Scan shift
     - ``6_final.odb`` of the closing ECO (variant ``closed2``, commit
       1518b3f)
     - ``SCAN SHIFT FAIL: the testbench did not build``. Verilator stops on
       ``Assigning to input/const variable: 'scan_in'`` at the new buffers of
       ``scan_in[2]`` to ``scan_in[4]``, whose output nets kept the ports'
       names. The ECO script was corrected after this run, and the variant
       has not been rebuilt yet.
   * - Four-state
     - ``1_2_yosys.v`` at commit 1827be3
     - ``FOUR-STATE PASS`` with the same counts and reads
   * - Targets
     - ``6_final.odb`` of ``closed2`` with its ``6_final.spef``
     - 52.75% starting utilization (PASS), zone C at most 74.1% in the bin
       at (3920, 608) (FAIL), 5 hold buffers on SRAM inputs (FAIL). SRAM
       clock leads of 0.781 to 1.081 ns at slow, with ``u_core1/u_metric_a``
       over 1.0 ns and ``u_llr1`` under 0.8 ns (FAIL), and 0.312 to 0.432 ns
       at fast (PASS). Port registers within 0.195, 0.026 and 0.318 ns at
       slow and 0.083, 0.014 and 0.129 ns at fast (PASS).
   * - Targets
     - ``6_final.odb`` of the released ``kit2`` with the extraction of
       ``signoff-eco-4`` (the SPEF views of ``handoff-3``, equal to it but
       for the date), at commit 3be0576 and again with the shared module
       of 7a92c1e
     - 52.77% starting utilization (PASS), zone C at most 63.0% (PASS), 2
       hold buffers on SRAM inputs (OPEN). SRAM clock leads of 0.726 to
       1.088 ns at slow, with ``u_ext1`` A (0.726 ns) and ``u_llr1``
       (0.758 ns) under 0.8 and ``u_ext1`` B (1.088 ns) over 1.0 (OPEN), and
       0.270 to 0.439 ns at fast, with ``u_ext1`` A (0.270 ns) and ``u_llr1``
       (0.292 ns) under 0.3 (OPEN). Port registers within 0.101, 0.047 and
       0.011 ns at slow and 0.046, 0.017 and 0.010 ns at fast (PASS).
       ``TARGETS CHECK OPEN (0 failed, 6 open)``, the same output both times
   * - Scan shift
     - ``6_final.odb`` of ``kit2``, commit bd9d337
     - ``SCAN SHIFT PASS (0 of 8 chains failed)``, 1,807 flops on chain 0
       and 1,806 on each other chain, 1,808 or 1,809 bits out
   * - Targets
     - ``6_final.odb`` of ``closing2`` of the mended RTL with the extraction
       of ``signoff-10``, inside it (commit 69557a5)
     - 53.29% starting utilization (OPEN), zone C at most 60.7% (PASS), 2
       hold buffers on SRAM inputs (OPEN). SRAM clock leads of 0.688 to
       0.929 ns at slow, with ``u_carrier0``, ``u_carrier1`` and ``u_ext1``
       A under 0.8 (OPEN), and 0.267 to 0.408 ns at fast, the same three
       under 0.3 (OPEN). Port registers within 0.167, 0.039 and 0.017 ns at
       slow (PASS). ``TARGETS CHECK OPEN (0 failed, 8 open)``
   * - Targets
     - ``6_final.odb`` of ``kit2`` of the mended RTL with the extraction of
       ``signoff-eco-6`` (commit 1368446)
     - 53.29% (OPEN), zone C at most 63.4% (PASS), 2 hold buffers (OPEN),
       SRAM clock leads of 0.688 to 0.942 ns at slow and 0.264 to 0.418 ns
       at fast, the same three pins outside (OPEN), port registers within
       0.173, 0.045 and 0.016 ns at slow (PASS). ``TARGETS CHECK OPEN (0
       failed, 8 open)``
   * - Scan shift
     - ``6_final.odb`` of ``closing2`` and of ``kit2`` of the mended RTL,
       inside ``signoff-10`` and ``signoff-eco-6``
     - ``SCAN SHIFT PASS (0 of 8 chains failed)`` on both, 1,835 flops on
       chains 0 to 5 and 1,834 on chains 6 and 7

The zone C figure of ``placed.odb`` agrees with the floorplan check on the
same database, which therefore fails the pending row for zone C, since nothing
fails under it there. The SRAM leads of ``4_cts.odb`` agree within 0.02 ns
with the clock-tree stage's own report, which counts 8 pins outside their lead
and 5 hold buffers on memory input nets.
