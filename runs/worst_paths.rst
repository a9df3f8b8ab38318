Worst paths of the signed-off database
======================================

``make worst-paths`` (``tests/worst_paths/summary.py``) timed the variant
``closing2`` (the closing ECO's second pass, third run, ``closing2-3``) with
the sign-off's own extraction of it from ``signoff-9``
(``build/signoff/tdec/parasitics``): setup at the slow corner and hold at
the fast corner in ``func``, both with the sign-off's derates and
uncertainty. The tables below are the ten worst setup and the ten worst hold
paths over every path group, taken from the command's printed tables and
its reports in ``build/worst_paths/closing2``. "Depth" is the number of
logic cells between the two flops: the command counts the pin rows of the
data path (launching clock pin, each cell's output, endpoint pin), and the
table gives that count less three. "Largest stage" is the slowest single
stage. The sign-off's own worst figures on the
same database are setup +0.208 ns and hold +0.039 ns (``signoff-8``, and the
slack check of ``signoff-9``).

Setup at slow (``slow_1p08V_125C``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Depth
     - Largest stage
     - What limits it
   * - 0.208
     - ``u_reestimator/u_even/m3_square_i[4]``
     - ``u_reestimator/u_even/used``
     - 46
     - flop clock-to-output, 0.505 ns
     - depth: the even lane's squaring, log code and erase decision in one
       cycle; its capture clock arrives 0.28 ns before the launch clock
   * - 0.243
     - ``u_reestimator/u_odd/m3_square_i[3]``
     - ``u_reestimator/u_odd/used``
     - 48
     - ``sg13g2_sdfrbpq_2`` clock-to-output, 0.382 ns
     - the same decision in the odd lane; its capture flop is the one that
       the closing ECO delayed by three buffers (useful skew)
   * - 0.326
     - ``g_core1.u_core1/u_soft_output/pair_best[33]``
     - ``g_core1.u_core1/u_soft_output/total[23]``
     - 34
     - ``sg13g2_buf_1`` placement buffer, 0.644 ns
     - depth of the soft output's best-pair sum, with one weak buffer on a
       long net
   * - 0.348
     - ``u_reestimator/u_odd/m3_square_i[3]``
     - ``u_reestimator/u_odd/erase``
     - 50
     - ``sg13g2_sdfrbpq_2`` clock-to-output, 0.382 ns
     - depth, as the odd lane's ``used``; also a useful-skew capture flop
   * - 0.358
     - ``u_core0/u_boundary/boundary[24]``
     - ``u_core0/u_forward/metric[24]``
     - 25
     - flop clock-to-output, 1.306 ns
     - the boundary register drives 4 loads over a long net with its
       smallest size, then the forward recursion's add-compare-select
   * - 0.362
     - ``u_core0/u_boundary/boundary[24]``
     - ``u_core0/u_forward/metric[17]``
     - 26
     - flop clock-to-output, 1.306 ns
     - as above
   * - 0.365
     - ``u_core0/u_boundary/boundary[24]``
     - ``u_core0/u_forward/metric[25]``
     - 25
     - flop clock-to-output, 1.306 ns
     - as above
   * - 0.370
     - ``u_core0/u_boundary/boundary[24]``
     - ``u_core0/u_forward/metric[23]``
     - 25
     - flop clock-to-output, 1.306 ns
     - as above
   * - 0.372
     - ``u_core0/u_boundary/boundary[24]``
     - ``u_core0/u_forward/metric[22]``
     - 25
     - flop clock-to-output, 1.306 ns
     - as above
   * - 0.385
     - ``g_core1.u_core1/u_boundary/boundary[24]``
     - ``g_core1.u_core1/u_forward/metric[22]``
     - 25
     - ``sg13g2_nand2_1``, 0.724 ns
     - the same boundary-to-recursion path in the second core, limited by a
       small NAND on a long net

All ten are in the ``clk`` path group. The other groups' worst setup slacks
are far larger:
recovery and removal (``asynchronous``) +3.669 ns from the core reset's
synchronizer into ``g_core1``, the input ``rst_n`` +4.584 ns, ``ring_clk``
+6.774 ns from ``scan_lockup_latch_7``, and the ring inputs from
``ring_in_start`` +18.70 ns.

Hold at fast (``fast_1p32V_m40C``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Depth
     - Largest stage
     - What limits it
   * - 0.039
     - ``u_demapper/u_lane0/tag[190]``
     - ``u_sequencer/block_underfill``
     - 0
     - flop clock-to-output, 0.150 ns
     - clock skew against a direct scan hop; the hold repair's margin of
       0.04 ns (1 ps under it after rounding)
   * - 0.039
     - ``u_demapper/u_packer/duo_lp[13]``
     - ``u_xbar/ext_a_write_data[39]``
     - 0
     - flop clock-to-output, 0.144 ns
     - as above
   * - 0.040
     - ``u_reestimator/held_im[14]``
     - ``u_cfg_sync/status_next[7]``
     - 0
     - flop clock-to-output, 0.167 ns
     - as above
   * - 0.041
     - ``u_demapper/u_lane0/level[121]``
     - ``u_carrier0/read_data[41]``
     - 0
     - flop clock-to-output, 0.169 ns
     - as above
   * - 0.041
     - ``u_reestimator/queue[284]``
     - ``u_ingest/u_queue/beats[58]``
     - 0
     - flop clock-to-output, 0.146 ns
     - as above
   * - 0.042
     - ``u_demapper/u_lane1/s1_hi_hi[8]``
     - ``u_carrier1/read_data[5]``
     - 0
     - flop clock-to-output, 0.156 ns
     - as above
   * - 0.042
     - ``u_reestimator/out_slot[128]``
     - ``u_carrier1/read_data[37]``
     - 0
     - flop clock-to-output, 0.154 ns
     - as above
   * - 0.042
     - ``u_reestimator/u_stream/remaining[20]``
     - ``u_ingest/copy_write_data[27]``
     - 0
     - flop clock-to-output, 0.166 ns
     - as above
   * - 0.043
     - ``u_demapper/u_packer/duo_lp[11]``
     - ``u_xbar/llr_write_mask[38]``
     - 0
     - flop clock-to-output, 0.148 ns
     - as above
   * - 0.043
     - ``u_demapper/u_packer/duo_lp[8]``
     - ``u_ingest/u_queue/estimates[189]``
     - 0
     - flop clock-to-output, 0.141 ns
     - as above

All ten end on a flop's scan input ``SCD``, driven straight from the
previous flop's ``Q`` in its chain with no cell between, and timed in
``func`` where the scan path is live as well; the capture clock arrives
about 0.2 ns after the launch clock, and the closing ECO's hold repair left
them at its margin of 0.04 ns. In ``ring_clk`` the worst
hold path is +0.080 ns from the input ``ring_in_start``; recovery and
removal hold at +0.236 ns.
