Timing ECOs on the routed database
==================================

The routed database of ``route-1`` met timing in the flow's own report
(WNS +0.09 ns at nominal RC) and missed it at sign-off (``signoff-1``). Two
ECO stages on the routed database close the gap. Each reads the database
that the stage before wrote, edits it, routes only the touched nets again and
writes a new flow variant. Both ran with 8 threads.

eco-1 (variant ``closed``)
--------------------------

``flow/scripts/eco_timing.tcl`` (``make eco-timing``) reads the flow's own
extraction (``6_final.spef``) with both corners loaded. It repairs slew and
capacitance with 15% margins, upsizes the 2,231 smallest buffers of the core
reset tree to ``sg13g2_buf_4`` for the shift-mode recovery miss, splits the
ring clock root (16 loads), and repairs setup and hold with margins of 0.25
and 0.05 ns. It touched 2,341 cells and 2,482 nets. Detailed routing ended
with 0 violations, and antenna repair found none.

``signoff run signoff/tdec.toml -D variant=closed --only slack,electrical``
then printed::

   fail setup/func/slow_1p08V_125C: -0.035922 ns (at least 0), u_ingest/u_queue/head[0]$_DFFE_PN0P_/Q to u_demapper/position[13]$_DFFE_PN0P_/D; 1 of 29815 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.000958 ns (at least 0), fft_data[56] to u_ingest/in_data[56]$_DFF_PN0_/D; 2 of 29807 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 51 pins over; worst g_core1.u_core1/u_boundary/alpha_pending[42]$_DFFE_PN0P_/Q 376.8 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_ring_clk/X 9 (at most 8)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[4], scan_out[3], scan_out[7]

The recovery miss was gone (shift setup +0.72 ns). Three causes remained.
The ECO had repaired against the nominal extraction, which the sign-off reads
1.12 times larger at the slow corner, so flops in core 1's backward
normalization and boundary store still drove over 300 fF. The split of the
ring clock root left the root with 8 loads plus the new buffer. The scan
ports come with the scan insertion, after the flow's ``buffer_ports``, so
five of them met a flop or a gate directly.

eco-2 (variant ``closed2``)
---------------------------

``flow/scripts/eco_close.tcl`` (``make eco-close``) starts from ``closed``
and times it with the sign-off's own extraction of that database (``signoff
run --only parasitics``), one SPEF for each corner. It buffers every
switching port that meets logic directly, repairs design rules, puts a
buffer behind each driver and ahead of each load pin that repair_design
leaves over its limit, keeps each clock driver within 8 loads, and repairs
setup (margin 0.1 ns) and hold (margin 0.04 ns).

Its first version read the SPEF after the SDC. The port budgets take the
mean clock arrival when the SDC is read, so without parasitics the session
read the fast-corner hold at ``fft_data[56]`` as +0.12 ns, where the sign-off
reads -0.001 ns on the same database and SPEF. That version's result
(``closed2a``) passed setup (+0.046 ns), the port buffers and the fanout
limit, but kept the hold miss (-0.0011 ns), 41 capacitance and 4 slew pins at
slow, and one SRAM output 0.47 fF over its 64 fF limit at fast, since
repair_design inserted only 3 buffers for 72 capacitance violations. Read
before and after the SDC, the session shows the sign-off's figures (WNS
-0.04 ns, hold -0.00 ns), and the explicit buffers cover what repair_design
leaves.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``route-1``
     - ``closed``
     - ``closed2a``
     - ``closed2``
   * - Setup, ``func``, slow (ns)
     - -0.197
     - -0.036
     - +0.046
     - +0.046
   * - Hold, fast (ns)
     - -0.0001
     - -0.0010
     - -0.0011
     - +0.032
   * - Recovery, ``shift``, slow (ns)
     - -0.52
     - met
     - met
     - met
   * - Capacitance pins over, slow
     - 76
     - 51
     - 41
     - 1 (311.4 fF)
   * - Slew pins over, slow
     - 35
     - 5
     - 4
     - 0
   * - Clock fanout over 8
     - 1 (16 loads)
     - 1 (9 loads)
     - 0
     - 0
   * - Ports without a buffer
     - not printed
     - 5
     - 0
     - 0
   * - Cells touched by the stage
     -
     - 2,341
     - 149
     - 106

The figures of ``closed2`` come from ``signoff-3``. The stage inserted 48
buffers where repair_design left capacitance or slew over the limits, buffered
the five scan ports, moved 2 of the ring clock root's 9 loads behind a new
buffer, upsized 2 cells for setup and inserted 39 hold buffers. Detailed
routing ended with 0 violations. Antenna repair took two rounds (19 nets,
then 2, then none), each with another detailed route, so the stage took 1 hour
54 minutes from reading the SPEF to the GDS.

One pin stayed over its limit: ``g_core1.u_core1/u_boundary/alpha_pending[38]``
drives 311.4 fF against 300. It was under the limit when the stage read it,
and rose once its neighbours were routed again, so the script now buffers
drivers from 95% of the limit.

The stage also left a fault that the sign-off's structure check and the scan
shift testbench found. When it buffered ``scan_in[2]`` to ``scan_in[4]``, the
nets behind the new buffers kept the ports' names, so a netlist written from
the database connects the buffers' outputs to the ports::

   fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[2], scan_in[3], scan_in[4]
   %Error-ASSIGNIN: build/scan_shift/netlist.v:388631:38: Assigning to input/const variable: 'scan_in'

The database's own connections are right (timing, routing, equiv, gatesim,
lvs and rtl passed), but every netlist view of ``closed2`` is wrong at those
three ports.
The script now gives the port's name to the new net at the port. ``closed2``
has not yet been rebuilt with it.
