Sixth and seventh whole sign-off of the slice
=============================================

Both runs were made on a new machine, from a build folder that started empty, with ``signoff run
signoff/rob_slice.toml -j 10`` beside the top's layout (four threads) and, for the seventh, CI's run
(four threads). A run on the slice of layout-5 was started first and stopped after 25 minutes, with every check
so far passed, when the slice's flow changed (``runs/layout_7.rst``).

Sixth run: layout-6 (commit b7364af)
------------------------------------

Layout-6 gives the slice 20 to 25 ps more setup margin in placement, clock-tree and global-route repair, so
that the minimum period of its SS timing view meets the clock (912.4 ps on layout-5, 884.9 ps on layout-6).
The run took 41 minutes and failed on one check:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2432 s
           fail drop/VSS: 1.2387 % (at most 1), 8.67 mV at clkbuf_0__10910_ (95.904, 169.02)
   SIGNOFF FAIL rob_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

The drop lay along the top row's VSS rail alone, rising from 0.3 mV at x = 60 um to 8.7 mV at x = 95 um and
falling again by x = 120 um; the row below read at most 0.7 mV. The grid's report of failed vias
(``reports/3_pdn_failed_vias.rpt``) named seven VSS vias on that rail, each under an M3 pin of the north edge:
the floorplan kept pins clear of the straps on their own layer, but not of the stacks from the M5 straps down
to the rails, which pass M3 and M4. Between the vias at x = 65.1 um and 119.1 um the rail was fed from its ends
only, and layout-6 put the clock tree's first buffers in that stretch of the row, next to the clock pin.

Seventh run: layout-7 (commit 41a6f08)
--------------------------------------

Layout-7 keeps pins clear of those via stacks too; the slice's grid then has no failed VSS via. The run took
51 minutes and gave the slice's second sign-off:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3045 s
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2707 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures of the seventh run (``report.json``):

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
     - 0.52% (3.6 mV), against 0.94% on layout-5
   * - power of the workload
     - 55.4 mW, of which 39.3 mW is the SRAMs' stated power (an estimate)
   * - DRC
     - 0 violations in the 68 windows of 340 that the deck drew; 32,120 markers in the 11 rules that stock
       blocks break too, not judged
   * - mutants
     - 27 of 30 (90%), control logic 15 of 20 (75%)
   * - coverage
     - lines 100%, branches 99.5%

The slice's SS timing view of layout-7 states a minimum period of 878.8 ps for its clock pin. The SRAMs'
timing and power views are typical only, so the paths through them and the macro power are estimates. The
surviving mutants are those of the fifth run: the root clock gate's test enable held at 1, a link count bit
stored with a descriptor, the held tail's low bit, and control terms whose effect no output shows.
