Jellyfish-TDEC interface
========================

This document gives everything that is seen at the ports and registers of
``tdec``. A testbench that follows it and the reference model can check
every output word and status byte.

Ports
-----

Every core-domain port is registered at the boundary. The two valid/ready
ports use a skid buffer, so ``fft_ready`` and ``mac_valid`` come straight
from flip-flops and ``fft_valid`` and ``mac_ready`` go straight into one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asynchronous assertion, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, asynchronous assertion, active low
   * - ``fft_valid``
     - in
     - 1
     - clk
     - beat offered
   * - ``fft_ready``
     - out
     - 1
     - clk
     - beat accepted when both are high at a rising edge
   * - ``fft_data``
     - in
     - 64
     - clk
     - estimate beat or data beat
   * - ``mac_valid``
     - out
     - 1
     - clk
     - word offered
   * - ``mac_ready``
     - in
     - 1
     - clk
     - word taken when both are high at a rising edge
   * - ``mac_data``
     - out
     - 32
     - clk
     - decoded bits, first bit in bit 0
   * - ``mac_last``
     - out
     - 1
     - clk
     - last word of a block
   * - ``mac_status``
     - out
     - 8
     - clk
     - block status, valid with ``mac_last``, zero on other words
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - byte from the previous ring node
   * - ``ring_in_start``
     - in
     - 1
     - ring_clk
     - first byte of a frame
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - byte to the next ring node
   * - ``ring_out_start``
     - out
     - 1
     - ring_clk
     - first byte of a frame
   * - ``scan_mode``
     - in
     - 1
     -
     - static test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - clk, ring_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk, ring_clk
     - scan chain outputs, driven low until the chains are stitched

The FFT block and the MAC are reset by the same ``rst_n`` as the core
domain. A transfer that races the assertion of ``rst_n`` is abandoned on
both sides.

FFT beats
---------

The FFT block sends one block as 512 estimate beats followed by 1,024 data
beats. Bit 63 tells the kinds apart. A carrier pair index ``m`` (0 to 511)
names the carriers ``2m`` (even, first in the beat) and ``2m+1``. Samples
and channel estimates are two's complement, I in the lower field.

Estimate beat (bit 63 = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0, 17:9
     - channel estimate of carrier 2m, I and Q, in units of 2\ :sup:`-F`
   * - 23:18
     - noise code of carrier 2m
   * - 32:24, 41:33
     - channel estimate of carrier 2m+1, I and Q, in units of 2\ :sup:`-F`
   * - 47:42
     - noise code of carrier 2m+1
   * - 56:48
     - carrier pair index m
   * - 57
     - first-beat marker, set on the beat with m = 0
   * - 62:58
     - zero
   * - 63
     - 0

The channel estimate is sent in units of 2\ :sup:`-F` sample units, where
``F = ceil(b/2) - 1`` for the carrier's tone-map loading ``b`` and F = 0 for
b = 0 to 2. A gain of 4.3 - 2.6j on a 1024-QAM carrier (F = 4) is therefore
sent as 69 and -42. The Jellyfish-TDEC specification, section Demapping,
gives the decoder's use of it. A noise code ``c`` (0 to 63) stands for a
noise variance of 2\ :sup:`c/4` in squared sample units, per complex
sample.

Data beat (bit 63 = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0, 17:9
     - received sample of carrier 2m, I and Q
   * - 26:18, 35:27
     - received sample of carrier 2m+1, I and Q
   * - 44:36
     - carrier pair index m
   * - 48:45
     - loading of carrier 2m, in bits (0 to 10)
   * - 52:49
     - loading of carrier 2m+1
   * - 53
     - OFDM symbol number (0 or 1)
   * - 54
     - block-start marker, set on the first data beat (symbol 0, m = 0)
   * - 55
     - block-end marker, set on the last data beat (symbol 1, m = 511)
   * - 62:56
     - zero
   * - 63
     - 1

A loading above 10 is taken as 10. The estimate beat's index and the data
beat's index and symbol number give the address, so beats need not be
counted. The decoder expects the order of a normal block: estimate beats
m = 0 to 511, symbol 0 data beats m = 0 to 511, symbol 1 data beats m = 0 to
511. The loading of the symbol-0 beat is the carrier's tone-map entry. The
symbol-1 beat is demapped with its own loading, and the decoder assumes it
equals the tone map.

Framing and recovery:

* After reset, and after each block, every beat is discarded until an
  estimate beat with the first-beat marker arrives. That beat starts a
  block. A stream cut by a reset therefore realigns on the next block.
* The first data beat after at least one estimate beat ends the estimate
  phase. A data beat that arrives before any estimate beat of the block is
  discarded.
* The data beat with the block-end marker ends the data phase. The decoder
  then decodes and accepts no beat until the block's last word is taken by
  the MAC.
* An estimate beat with the first-beat marker always starts a new block
  while beats are accepted. A block cut this way is dropped without output.
* A beat whose index or symbol number is not the next of a normal block, or
  an estimate beat without the marker in the data phase (which is
  discarded), sets the framing status bit. The block is still decoded with
  what was received.

``fft_ready`` is low while ``rst_n`` is low or its synchronizer has not
released, until the configuration has been received after a core reset,
while a block is decoded or sent, and while the demapper cannot take the
next beat. The demapper writes 8 coded bits a cycle, so a data beat costs
the larger of one cycle and its coded bits over 8 (rounded up). The ingest
and crossbar queues take beats ahead of that rate while they have room, so
the data beats of a block offered without gaps are all accepted within the
sum of their costs, and on dense maps sooner.

MAC words
---------

A block leaves as 64 words of 32 bits. Decoded bit ``n`` (0 to 2,047) is in
word ``n / 32``, bit ``n mod 32``. Information pair ``k`` (0 to 1,023)
carries bits ``2k`` (A) and ``2k+1`` (B). ``mac_last`` is high on word 63,
and ``mac_status`` carries the block status on that word and is zero on
the others.

Block status:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - underfill
     - the tone map carries fewer than 4,096 coded bits over both symbols
   * - 1
     - overfill
     - the tone map carries more than 4,096 coded bits; the excess is dropped
   * - 2
     - clamped
     - an iteration count of 0 was read and taken as 1
   * - 3
     - framing
     - a beat arrived out of the order of a normal block
   * - 7:4
     - erased
     - carrier-symbols marked for erasure in the block, saturating at 15

Ring
----

The ring is a byte-wide daisy chain on ``ring_clk``. Each node passes every
byte on one ring clock later. A frame is four bytes, the first marked by
``ring_in_start``:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
     - What this node does
   * - 0
     - hop count
     - takes the frame when the count is 0, and passes the count less one
       (modulo 256)
   * - 1
     - bit 7 write, bits 6:0 register address
     - passes it unchanged
   * - 2
     - data
     - on a read that it takes, replaces it with the register's value
   * - 3
     - response
     - on a frame that it takes and answers, replaces it with 0x01 (done)
       or 0x02 (error: unknown address, or a write to a read-only register)

A node that takes a frame for a core register while the core is in reset
does not answer: bytes 2 and 3 pass unchanged. The core counts as in reset
from the assertion of ``rst_n`` until it has sent its status again after the
release, which takes at most 16 ring clocks. Bytes that arrive without a
frame start are passed unchanged. A start marker in the middle of a frame
begins a new frame, and the cut frame has no effect: a write takes effect
only when its response byte passes the node.

Registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0x71
     - block identifier
   * - 0x01
     - ``ITERS``
     - read, write
     - 0x33
     - bits 2:0 iterations of pass 1, bits 6:4 iterations of pass 2; bits 3
       and 7 read 0. A count of 0 is taken as 1 and sets the clamped status
       bit.
   * - 0x02
     - ``ERASE_THR``
     - read, write
     - 0x0C
     - erasure threshold, in quarter octaves of residual power over the
       noise variance
   * - 0x03
     - ``EST_GAIN``
     - read, write
     - 0x80
     - channel estimator gain, in 256ths
   * - 0x04
     - ``STATUS``
     - read, core
     - 0x00
     - status of the last block sent
   * - 0x05
     - ``BLOCKS``
     - read, core
     - 0x00
     - blocks sent since the core's reset, modulo 256

A write to ``ITERS``, ``ERASE_THR`` or ``EST_GAIN`` takes effect at the
start of the next block, if its transfer to the core has completed by then
(about 3 ring clocks after the frame's response byte). A block
that starts during a transfer keeps the previous values. Two writes in
quick succession reach the core in order, and the core uses the later one
from the first block that starts after its transfer completes.

``STATUS`` and ``BLOCKS`` are the core's and reach the ring about 4 ring
clocks after the block's last word is taken. They read their reset values
after a core reset, once the core has sent them again, and after a ring
reset until the next block's status arrives.

Resets
------

Each reset asserts asynchronously and releases through a two-stage
synchronizer in its own domain, so the logic behind it leaves reset on the
second clock edge after the pin rises. ``ring_out`` and ``ring_out_start``
stay low until then.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the core domain: the block in progress, the core's copy of the
       configuration, the status and the block count. ``fft_ready`` and
       ``mac_valid`` are low from the assertion. After the release, the
       ring node sends its whole configuration again, and ``fft_ready``
       stays low until that transfer completes.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node: the registers return to their reset values and are
       sent to the core, which uses them from the next block start. While
       ``ring_rst_n`` is low, ``ring_out_start`` is low and ``ring_out`` is
       zero. The core keeps decoding.

Both resets may be asserted together, in any order and at any time. A
configuration or status transfer cut by either reset is sent again after
the release, so no value is torn, lost or doubled. The first access after
a release is served normally: a beat offered in the first cycle in which
``fft_ready`` is high is accepted, and a frame whose start arrives in the
first ring clock after the ring node leaves reset is taken.

Requests that meet
------------------

* A ring write to a register while its previous value is still crossing to
  the core: the later value wins, and is sent after the transfer in flight
  completes.
* A ring read of ``STATUS`` in the ring clock in which a new status arrives:
  the read returns either the old or the new value, never a mix.
* A beat offered while the decoder is busy waits with ``fft_valid`` high;
  the order of beats is kept.
* Inside the decoder, a write and a read of one extrinsic word in the same
  cycle cannot happen: the crossbar holds the write for one cycle.

Scan
----

In test mode (``scan_mode`` high) the reset synchronizers are bypassed and
the clock gates are enabled by ``scan_en``. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``. Both clocks run at 25 MHz in shift.
