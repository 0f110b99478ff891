Fourth whole sign-off of the top (layout-7)
===========================================

``signoff run signoff/rob_top.toml -j 12`` (signoff 1.6d) on layout-7 at commit 8bfa355: the slice of the
build in which the slice's seventh whole run passed (same GDS, DEF and netlist, by the hashes that run
recorded), and a top built again there with ``make route handoff NUM_THREADS=4 ROUTE_THREADS=4``, whose stage
reports equal those of CI's build of layout-7 line for line. The run started at 18:25 UTC and was stopped at
22:35 UTC, after 4 hours 10 minutes, so that the work could land within the session; it printed no verdict line and
wrote no ``report.json``. Since checks had failed outside the open items, its verdict could only have been
SIGNOFF FAIL.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  size         2 of 2 items passed, 146 s
   PASS  structure    7 of 7 items passed, 192 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 1615 s
   OPEN  mutants      1 of 2 items passed, 1883 s
   PASS  rtl          7 of 7 items passed, 2642 s
   PASS  grid         7 of 7 items passed, 3255 s
   PASS  macros       7 of 7 items passed, 5137 s
   PASS  crossings    8 of 8 items passed, 6279 s
   PASS  placement    4 of 4 items passed, 7377 s
   FAIL  electrical   12 of 13 items passed, 8276 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: read2_valid
   PASS  parasitics   3 of 3 items passed, 8293 s
   FAIL  slack        44 of 45 items passed, 8301 s
           fail setup/func/SS: -9.6e-05 ns (at least 0), ingress5_tag[9] to g_lane[5].u_lane.beat_tag[9]$_DFF_P_/D;
                1 of 58968 endpoints miss, by 9.6e-05 ns in all
   PASS  corners      11 of 11 items passed, 8302 s
   PASS  drc          3 of 3 items passed, 10033 s
   (stopped: lvs, power, ir, routing, clocks, sdc, constrained, exceptions, levels and record not reported)

Figures read from the run's own reports, since it wrote no ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, functional, SS
     - -0.096 ps on one endpoint of 58,968 (the slack check)
   * - hold, functional, SS / FF (first path of ``hold.rpt``)
     - +15.8 / +5.9 ps
   * - setup, shift, SS / TT (first path of ``setup.rpt``)
     - +7.574 / +7.691 ns
   * - hold, shift, SS / TT (first path of ``hold.rpt``)
     - +116.1 / +76.1 ps
   * - slices' minimum period at SS (``min_period.rpt``)
     - 878.8 ps against 909 ps (+30.2 ps)
   * - DRC
     - no violation in the 572 windows of 2,860 that the deck drew; 781,702 markers in 16 rules that stock
       blocks break too, not judged
   * - mutants
     - 25 of 30 (83.3%, bar 85%), control logic 17 of 20

The mutants' survivors are those of the third run: the SNAPSHOT decode of the register slave, an engine queue's
activity flag and two clock-gate enables (power only), the status crossing's acknowledge reset, which the core
clears in the first cycle after reset whatever its reset value, and a reset value of the link network's free
mask; in control logic, a slice's wake flag, the link network's ``head_fresh`` reset and a request credit's
reset value.

Both failures are mended in layout-8 (``runs/layout_8.rst``): the ECO puts a buffer between ``read2_valid`` and
its AND2 and keeps 5 ps of setup in hand. Sign-off's slack and electrical checks, run on layout-8's top alone
(``signoff run signoff/rob_top.toml --only slack,electrical -j 2``, with ``build`` pointed at a folder holding
layout-8's top from the ECO's first run, whose stage reports equal those of CI's build of f4bbb31, and
layout-7's slice), both passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 5542 s
   PASS  slack        45 of 45 items passed, 5548 s
   figures: period_ns=0.909 setup_slack_ns=0.00481 hold_slack_ns=0.005882
   SIGNOFF PARTIAL rob_top (not signed off): 2 passed

The worst setup is now +4.8 ps, from ``ingress5_data[123]`` at SS; the worst hold, +5.9 ps at FF, is the same
scan path as on layout-7.

Time. The run's OpenROAD sessions ran one at a time: the command gives each the memory that it estimates from
the size of the database (the top's final database is 770 MB, and 1,755,676 of its instances are fill cells),
and on this 47 GB machine the estimate leaves room for one. Each mode and corner took about 14 minutes to time.
The constraint audit of the functional mode at SS had run for 1 hour 49 minutes on one core when the run was
stopped; power had written its set-up but not its analysis, and no LVS or IR drop step had begun. At that rate
the six audits alone take longer than a session.
