Routing
=======

``route-1`` took the placed and clock-tree databases of ``place-4`` (RTL
79f29ed, flow 20251a5 with the global-route layer settings of commit
47703d5) to a routed database and GDS on 8 threads. It is the first route of
the frozen RTL.

Global routing gives Metal2 and Metal3 less capacity than the layers above
(adjustments of 0.65, 0.5 and 0.15), so that pin access on the lower layers
stays free. It found no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          400955        235217           58.66%             0 /  0 /  0
   Metal3          736238        370708           50.35%             0 /  0 /  0
   Metal4          967268        236163           24.42%             0 /  0 /  0
   Metal5         1255130        171867           13.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 10042293 um

With global-route parasitics, the repair after global routing left one
setup path at -0.53 ns, the re-estimator's residual code into
``u_reestimator/u_even/used``, and met hold. Antenna repair inserted 140
jumpers and 162 diodes, and the check then found none.

Detailed routing went from 35,634 violations after the first pass to none
after the eighth. The check after it found 10 antenna violations, and one
round of repair and routing cleared them. The stage took 1 h 32 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - 0 overflow, 10.04 m of wire, 31 min with pin access and repair
   * - Detailed route
     - 0 violations, 0 antenna violations, 7.43 m of wire, 1,050,277 vias
   * - Finish (flow report, nominal RC, both corners in one session)
     - setup WNS +0.09 ns, TNS 0, ``clk`` minimum period 8.24 ns, static IR
       drop 0.87% on the flow's own grid analysis
   * - Sign-off (``signoff-1``, extracted at 1.12 times the capacitance at slow)
     - see runs/signoff.rst

The routed picture is ``runs/routed.png`` (``make routed-picture``, reduced from
the flow's final routing picture).
