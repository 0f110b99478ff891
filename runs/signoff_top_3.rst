Third whole sign-off of the top
===============================

The third whole ``signoff run signoff/rob_top.toml -j 6`` judged layout-5 (``runs/layout_5.rst``) at commit
3de5521, beside the slice's fifth whole run (``runs/signoff_slice_4.rst``), whose passing report for the same
slice GDS and RTL stood under the same build folder. DRC took most of the time: 572 windows of the deck on six
cores, about four windows a minute.

The run was stopped after 4 hours 23 minutes, so that CI would have the machine to itself, while its constraint
audit for shift mode at SS had run for 82 minutes on one core. By then 22 checks had reported: 19 passed, mutants
and slack failed on open items, and electrical failed. Routing, exceptions, clocks, constrained, sdc, levels and
record had not reported, and the run printed no verdict line. Since electrical had failed outside the open items,
its verdict could only have been SIGNOFF FAIL.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 170 s
   PASS  size         2 of 2 items passed, 180 s
   PASS  structure    7 of 7 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  bench        16 of 16 items passed, 537 s
   PASS  coverage     3 of 3 items passed, 674 s
   PASS  placement    4 of 4 items passed, 1425 s
   PASS  gatesim      24 of 24 items passed, 2023 s
   OPEN  mutants      1 of 2 items passed, 2536 s
   PASS  rtl          7 of 7 items passed, 3036 s
   PASS  grid         7 of 7 items passed, 5682 s
   PASS  macros       7 of 7 items passed, 6866 s
   PASS  crossings    8 of 8 items passed, 7768 s
   PASS  lvs          7 of 7 items passed, 8167 s
   PASS  power        4 of 4 items passed, 8970 s
   FAIL  electrical   13 of 14 items passed, 10270 s
   PASS  parasitics   3 of 3 items passed, 10277 s
   OPEN  slack        44 of 45 items passed, 10287 s
   PASS  corners      11 of 11 items passed, 10288 s
   PASS  ir           2 of 2 items passed, 10803 s
   PASS  drc          3 of 3 items passed, 11777 s
   (stopped: routing, exceptions, clocks, constrained, sdc, levels and record not reported)

Figures of the run, read from its timing, IR and DRC reports, since it wrote no ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, functional, SS / TT / FF
     - +29.7 / +165.3 / +232.8 ps
   * - hold, functional, SS / TT / FF
     - +11.4 / +11.2 / +6.2 ps
   * - setup, shift, SS
     - +6.45 ns
   * - hold and removal, shift, FF
     - +6.2 ps; removal at the reset synchronizers +36.5 ps (-32.6 ps on layout-2)
   * - static IR drop at the top
     - VDD 0.42% (2.9 mV), VSS 0.50% (3.5 mV), with ideal supplies on the M9 pins
   * - DRC
     - 0 violations in the 572 windows of 2,860 that the deck drew; 785,833 markers in the 17 rules that
       stock blocks break too, not judged
   * - mutants
     - 25 of 30 (83.3%, bar 85%), control logic 17 of 20

Two of the three misses are open items. Mutants: the survivors are the SNAPSHOT decode of the register slave (its
ERROR response comes one wait state later, which the specification leaves free), two clock-gate enables held open,
the status crossing's acknowledge reset and a reset value of the link network's free mask. Slack: the slice's SS
timing view states a minimum clock period of 912.4 ps, so every slice copy misses the 909 ps clock by 3.4 ps. The
view writer states that figure in a session whose own timer reads a minimum period of 858.9 ps for the same slice,
the slice's sign-off reads +56.9 ps of setup at SS, and flat timing of the whole hierarchy +70.2 ps. The cause of
the difference has not been found.

The third miss was a stale open item. The run read ``signoff/pending`` at its start, where the row for the
electrical check of layout-2 (scan enable slew and an unbuffered port) still stood. Every electrical item of
layout-5 passed, so the check failed on the row alone. The row for electrical is now taken out, the row for levels
too (the slice's run on the same GDS and RTL now passes), and the slack row names the minimum period.

The reset removal miss of the second run is gone: shift mode now reads +36.5 ps at FF and +73.2 ps at TT at the
synchronizers. Scan-enable slew and the unbuffered port pass. The levels check, which needs a passing run of the
slice on the same GDS and RTL, had not reported.
