Fifth whole sign-off of the top (layout-9)
==========================================

``signoff run signoff/rob_top.toml -j 8`` (signoff 1.6d) judged layout-9 (``runs/layout_9.rst``) at commit
22f7658, in the build where the slice's eighth whole run had passed on the same GDS file
(``runs/signoff_slice_6.rst``). It is the first whole run of the top to reach its verdict: it started at 01:21 and
ended at 03:57 UTC, after 2 hours 35 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1820 s
   PASS  electrical   13 of 13 items passed, 2131 s
   PASS  slack        45 of 45 items passed, 2152 s
   PASS  lvs          7 of 7 items passed, 2185 s
   PASS  power        4 of 4 items passed, 2532 s
   PASS  ir           2 of 2 items passed, 3182 s
   PASS  sdc          21 of 21 items passed, 7766 s
   PASS  drc          3 of 3 items passed, 8392 s
   PASS  routing      6 of 6 items passed, 9278 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rob_top: run once with --record, and commit it
   SIGNOFF OPEN rob_top (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

Every check but the record passed. The record compares a run's main figures with the rows of
``runs/signoff.csv``, which has none for the top. Sign-off writes them only in a run made with ``--record``, and
this run was made without it, so the item stays open (``rob_top:record``) until a whole run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, functional, SS / TT / FF
     - +4.8 / +159.3 / +231.0 ps
   * - hold, functional, SS / TT / FF
     - +15.8 / +11.0 / +5.9 ps
   * - setup, shift, SS / TT / FF
     - +6.730 / +7.129 / +7.346 ns
   * - core clock latency, skew, slew
     - 642 ps at SS (slices' views included), 50.2 ps, 37.6 ps
   * - placed cells, utilization of the top's rows
     - 139,475, 77.3%
   * - static IR drop, ideal supplies on the M9 pins
     - VDD 0.42% (2.9 mV), VSS 0.49% (3.5 mV)
   * - power of the workload
     - 417.1 mW, of which 332.1 mW is the six slices at their own run's 55.35 mW (an estimate, as the slices'
       SRAM power is)
   * - DRC
     - 0 violations in the 572 windows of 2,860 that the deck drew; 781,665 markers in 16 rules that stock
       blocks break too, not judged
   * - router's rules
     - 0 violations; the first tile size showed 286 markers, none of which recurred at the other two
   * - mutants
     - 26 of 30 (86.7%), control logic 17 of 20 (85%)
   * - coverage
     - lines 99.8%, branches 99.1%
   * - timed endpoints, exceptions
     - 120,428, 14 exceptions on 1,010 endpoints

Time. The run took 2 hours 35 minutes, against more than 4 hours for the fourth run, which was stopped before its
verdict. Layout-9's database (424 MB against 770 MB) let the timing of all six modes and corners end within 36
minutes, and both constraint audits, which trace every port on its own (about 2 s an input), ran side by side
from 02:00 to 03:26 and 03:31. DRC (8,392 s) and the router's rule check (9,278 s, three tile sizes one after the other)
were the last to end.

Two earlier tries of this run on the same build were stopped by the kernel for want of memory, 11 and 12 minutes
in, while other jobs shared the machine: the simulator's build of the routed netlists for the idle power check
(9 GB), then a mutant run of the bench beside it. Sign-off's own process reached 17.5 GB in the second. The
run above had the machine to itself, with 24 GB of swap added, of which it used about 2 GB.
