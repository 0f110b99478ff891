Fourth and fifth whole sign-off of the slice
============================================

Both runs judged the slice of layout-4, the flow of commit 81e36c0 built by the CI run of commit 6cf9d71
(``runs/layout_4.rst``). Layout-5 (commit df2e28e) changes only the top, and its build wrote a slice with
byte-identical DEF, netlist, GDS, LEF and Liberty views, so the fifth run judged the same layout.

The fourth run (``signoff run signoff/rob_slice.toml -j 8 --record``, commit 8df6133, 56 minutes) passed 27
checks and failed one: ``record`` found nothing failing under the open-item row ``rob_slice:record`` and asked
for the row to be removed. The run wrote the slice's figures to ``runs/signoff.csv``, and commit 3de5521 took
the row out.

The fifth run (``signoff run signoff/rob_slice.toml -j 4``, commit 3de5521, 100 minutes beside the top's
whole run, paused twice while memory was short) gave the slice's first sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures of the fifth run (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, functional, SS / TT / FF
     - +56.9 / +157.3 / +208.5 ps
   * - hold, functional, SS / TT / FF
     - +30.2 / +23.1 / +15.0 ps
   * - setup, shift, SS
     - +7.594 ns
   * - clock latency, skew, slew
     - 295 ps at SS, 36.5 ps, 29.1 ps
   * - placed cells, utilization
     - 47,893, 64.7%
   * - static IR drop
     - 0.94% (6.6 mV)
   * - power of the workload
     - 55.5 mW, of which 39.3 mW is the SRAMs' stated power (an estimate)
   * - DRC
     - 0 violations in the 68 windows of 340 that the deck drew; 31,896 markers in the 11 rules that stock
       blocks break too, not judged
   * - mutants
     - 27 of 30 (90%), control logic 15 of 20 (75%)
   * - coverage
     - lines 100%, branches 99.5%

The surviving mutants are the root clock gate's test enable held at 1, a link count bit stored with a
descriptor, the held tail's low bit, and five clock-gate enable terms, whose effect no output shows. The SRAMs'
timing and power views are typical only, so the paths through them and the macro power are estimates.
