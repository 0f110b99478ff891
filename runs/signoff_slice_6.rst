Eighth whole sign-off of the slice
==================================

The run was made on a new machine, from a build folder that started empty, with ``signoff run
signoff/rob_slice.toml -j 7`` (signoff 1.6d) at commit 207f43a, beside the top's layout (eight threads). The
slice of that build is layout-9's, which is layout-8's slice: the same flow and settings, and a final report
equal to layout-8's line for line (``runs/layout_9.rst``). The GDS file carries the date of its writing, so
the top's sign-off needs a passing run of the slice on this very file. The run took 43 minutes (23:43 to
00:26 UTC) and gave the slice's third sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 391 s
   PASS  drc          3 of 3 items passed, 2340 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  mutants      2 of 2 items passed, 2565 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure of the run equals the seventh run's (``runs/signoff_slice_5.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, functional, SS / TT / FF
     - +56.7 / +159.9 / +211.6 ps
   * - hold, functional, SS / TT / FF
     - +32.4 / +21.0 / +14.2 ps
   * - setup, shift, SS
     - +7.628 ns
   * - clock latency, skew, slew
     - 310 ps at SS, 36.9 ps, 31.4 ps
   * - placed cells, utilization
     - 48,388, 64.8%
   * - static IR drop
     - 0.52% (3.6 mV)
   * - power of the workload
     - 55.4 mW, of which 39.3 mW is the SRAMs' stated power (an estimate)
   * - DRC
     - 0 violations; 32,120 markers in the rules that stock blocks break too, not judged
   * - mutants
     - 27 of 30 (90%), control logic 15 of 20 (75%)
   * - coverage
     - lines 100%, branches 99.5%

The SRAMs' timing and power views are typical only, so the paths through them and the macro power are
estimates.
